# cayenne_tile floorplan: outline, rows, taps, pins and scan twins
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set_thread_count $threads

# Views and netlist
read_lef $tech_lef
foreach tag {L R} { read_lef [dict get $cell_lefs $tag] }
foreach lib [kit_liberty SS {L R} $out/lib] { read_liberty $lib }
read_verilog $out/1_synth.v
link_design $top
read_sdc sdc/cayenne_tile.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Core area is the cell area after the scan swap and port buffering, both counted
# here, grown for the tree and repair, at the target utilization. The die adds the
# margin and snaps to whole groups of rows and M2/M4 tracks in height, and to a
# multiple of the site and of the M3 and M5 pitches in width.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin_of [$master getName]]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area [find_master $twin]] - [master_area $master]}]
  }
}
set port_count [expr {[llength [$block getBTerms]] - 1}]
set buffer_growth [expr {$port_count * [master_area [find_master $port_buffer]]}]
set core_area [expr {($cell_area + $scan_growth + $buffer_growth) * $tree_repair_growth / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set die_height [expr {round(($core_height + 2 * $core_margin) / $die_height_step) * $die_height_step}]
set die_width [expr {ceil(($core_area / ($die_height - 2 * $core_margin) + 2 * $core_margin) / $die_width_step) * $die_width_step}]
set die_height [format %.3f $die_height]
set die_width [format %.3f $die_width]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "outline: cells %.1f um2, scan +%.1f, port buffers +%.1f, core %.1f um2 at %.0f%%, die %s x %s um" \
  $cell_area $scan_growth $buffer_growth $core_area [expr {$target_utilization * 100}] $die_width $die_height]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $kit_tracks_script

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pin slots on an edge: every second track of each layer, merged west to east
proc edge_slots {layers xmin xmax} {
  set slots {}
  foreach layer $layers {
    set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step 0
    foreach x $grid {
      set x [expr {double($x) / $dbu}]
      if {$x < $xmin || $x > $xmax} continue
      if {[incr step] % 2} { lappend slots [list $x $layer] }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Ports of a bus in bit order, or the scalar itself
proc bus_pins {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} { return [list $name] }
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] && $base eq $name} { lappend bits [list $bit $pin] }
  }
  if {![llength $bits]} { error "bus_pins: no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge_pins {names slots y} {
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} { error "place_edge_pins: $count pins for $available slots" }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]] x layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] \
      -pin_size [list $width $::pin_depth] -force_to_die_boundary
  }
}

# Ring pins, west and east at equal heights through the middle
set ring_pins {}
foreach bus {hdr data crd} { lappend ring_pins {*}[bus_pins ring_in_$bus] }
set layer_object [[ord::get_db_tech] findLayer $ring_pin_layer]
set ring_grid [[$block findTrackGrid $layer_object] getGridY]
set ring_pitch [expr {$ring_pin_tracks * ([lindex $ring_grid 1] - [lindex $ring_grid 0])}]
set ring_span [expr {[llength $ring_pins] * $ring_pitch}]
set first_track [lsearch -bisect -integer $ring_grid [expr {int(($die_height * $dbu - $ring_span) / 2)}]]
set ring_width [expr {[$layer_object getWidth] / double($dbu)}]
set index 0
foreach name $ring_pins {
  set y [expr {double([lindex $ring_grid [expr {$first_track + $index * $ring_pin_tracks}]]) / $dbu}]
  place_pin -pin_name $name -layer $ring_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $ring_width] -force_to_die_boundary
  place_pin -pin_name [string map {ring_in_ ring_out_} $name] -layer $ring_pin_layer \
    -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth $ring_width] -force_to_die_boundary
  incr index
}

# North pins: agents and receive buffer, west to east in data-flow order
set north_pins {}
foreach class {req rsp} {
  foreach port {valid ready dest tag data} { lappend north_pins {*}[bus_pins inj_${class}_$port] }
}
foreach port {rb_wen rb_waddr rb_wdata rb_ren rb_raddr rb_rdata} { lappend north_pins {*}[bus_pins $port] }
foreach class {req rsp} {
  foreach port {valid ready src tag data} { lappend north_pins {*}[bus_pins ej_${class}_$port] }
}
set edge_clearance [expr {$core_margin / 2}]
place_edge_pins $north_pins [edge_slots $north_pin_layers $edge_clearance [expr {$die_width - $edge_clearance}]] \
  [expr {$die_height - $pin_depth / 2}]

# South pins: clock, reset, configuration and scan, centred
set south_pins {}
foreach port {clk rst_n stop_id cfg_valid cfg_write cfg_stop cfg_pool cfg_wdata cfg_rdata scan_en scan_in scan_out} {
  lappend south_pins {*}[bus_pins $port]
}
set south_span [expr {[llength $south_pins] * $south_pin_pitch}]
set south_start [expr {($die_width - $south_span) / 2}]
place_edge_pins $south_pins [edge_slots $south_pin_layers $south_start [expr {$south_start + $south_span}]] \
  [expr {$pin_depth / 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: $unplaced" }

# Scan twins
set swapped [scan_swap $block [[$block findBTerm scan_en] getNet]]
puts "scan: $swapped flops swapped for their scan twins"

# Reports
file mkdir $out/reports
set report [open $out/reports/2_floorplan.txt w]
puts $report [format "die_um          %s x %s" $die_width $die_height]
puts $report [format "core_um2        %.1f" [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]]
puts $report [format "synth_area_um2  %.1f" $cell_area]
puts $report [format "scan_growth     %.1f" $scan_growth]
puts $report [format "buffer_growth   %.1f" $buffer_growth]
puts $report [format "scan_flops      %d" $swapped]
close $report
report_design_area

write_db $out/2_floorplan.odb
