# cayenne_top: routing markers left against the tiles, repaired on the routed database
# The route can end with a marker or two where a top net's M5 or M6 ends within spacing of a
# tile's outline at a wrap edge, on the via stack that lifts a ring pin's M4 escape to the
# links' vertical run: top run 9 kept one (ring_data[9], M6, 61 nm from u_stop7's west edge)
# through its route's last 40 iterations and both ECO rounds, moving along the edge from round
# to round. For each such marker this stage blocks the marker's layer in a band outside the
# tile's edge, along the whole edge, clears the marked nets' wires and routes them again, so
# that their stacks stand clear of the tile. Markers of any other kind, or any left
# after the new route, stop the stage.
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count 8

read_db $out/7_eco.odb
set_routing_layers -signal $signal_layers -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# The band: wide enough for the layer's end-of-line spacing to the outline, and as long as the
# tile's edge, since a band as long as the marker only moved it along the edge (to y = 111.7 um
# from 102.9 um on top run 9's clock stage).
set band_width 0.15

# The markers of the ECO's last round, by its log, since an earlier build may have left the
# report of a later round
set channel [open $out/logs/7_eco.log]
set rounds [regexp -all -inline {eco: round ([0-9]+): } [read $channel]]
close $channel
if {![llength $rounds]} { error "route_fix: no ECO round in $out/logs/7_eco.log" }
set last $reports/7_eco_round[lindex $rounds end]_drc.rpt
if {![file exists $last]} { error "route_fix: no $last" }
set channel [open $last]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set count [regexp -all {violation type:} $text]
if {[llength $markers] != 8 * $count} { error "route_fix: [expr {[llength $markers] / 8}] of $count markers parsed in $last" }
puts "route_fix: $count markers in [file tail $last]"

set nets {}
set bands 0
set made [dict create]
set band_boxes {}
foreach {all type sources x1 y1 x2 y2 layer_name} $markers {
  set tile ""
  set marked {}
  # Names as the database holds them, escaped brackets included, so not read as a list
  foreach {all kind name} [regexp -all -inline {(inst|net):(\S+)} $sources] {
    if {$kind eq "inst"} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq "cayenne_tile"} { set tile $inst }
    } elseif {$name ni {VDD VSS}} {
      lappend marked $name
    }
  }
  if {$tile eq "" || ![llength $marked] || $layer_name ni {M5 M6}} {
    error "route_fix: a marker this stage does not repair: $type, $sources, ($x1, $y1) - ($x2, $y2) on $layer_name"
  }
  # The band lies on the side of the tile's edge that the marker touches.
  set box [$tile getBBox]
  set x_lo [expr {round($x1 * $dbu)}]
  set x_hi [expr {round($x2 * $dbu)}]
  set width [expr {round($band_width * $dbu)}]
  if {abs($x_hi - [$box xMin]) <= abs($x_lo - [$box xMax])} {
    set band [list [expr {[$box xMin] - $width}] [$box xMin]]
  } else {
    set band [list [$box xMax] [expr {[$box xMax] + $width}]]
  }
  set layer [$tech findLayer $layer_name]
  set key "[$tile getName] $layer_name $band"
  if {[dict exists $made $key]} { continue }
  dict set made $key 1
  odb::dbObstruction_create $block $layer [lindex $band 0] [$box yMin] [lindex $band 1] [$box yMax]
  lappend band_boxes [list [lindex $band 0] [$box yMin] [lindex $band 1] [$box yMax]]
  incr bands
  foreach name $marked { if {$name ni $nets} { lappend nets $name } }
  puts [format "route_fix: %s on %s at (%.3f, %.3f) beside %s: band x %.3f to %.3f um, nets %s" \
    $type $layer_name $x1 $y1 [$tile getName] [expr {[lindex $band 0] / double($dbu)}] \
    [expr {[lindex $band 1] / double($dbu)}] [join $marked {, }]]
}

# Every net whose pins come within reach of a band is routed again too: a wire that lay there
# lawfully (ring_data[90], 125 nm from u_stop7's edge on top run 9) would short the band
# otherwise. (The wires' own boxes are not readable from Tcl here.)
set reach [expr {round(0.5 * $dbu)}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $nets} continue
  set wire_box [$net getTermBBox]
  foreach band_box $band_boxes {
    lassign $band_box bx1 by1 bx2 by2
    if {[$wire_box xMin] < $bx2 + $reach && [$wire_box xMax] > $bx1 - $reach &&
        [$wire_box yMin] < $by2 + $reach && [$wire_box yMax] > $by1 - $reach} {
      lappend nets [$net getName]
      break
    }
  }
}

set report [open $reports/7_fix.txt w]
puts $report "markers before: $count ([file tail $last]), bands: $bands, nets routed again: [llength $nets]"
if {$count > 0} {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_fix: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/7_fix_congestion.rpt -verbose
  detailed_route -output_drc $reports/7_fix_drc.rpt -verbose 1
  if {![design_is_routed]} { error "route_fix: nets left unrouted" }
  set left [detailed_route_num_drvs]
  puts $report "markers after: $left"
  close $report
  if {$left > 0} { error "route_fix: $left routing markers left, see $reports/7_fix_drc.rpt" }
} else {
  puts $report "markers after: 0 (nothing to repair)"
  close $report
}
write_db $out/7_fix.odb
