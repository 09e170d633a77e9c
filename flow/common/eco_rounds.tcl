# Repair rounds of the ECO stages of the tile and the top: extraction, repair, legalization
# of new and changed cells, routing and reports (see flow/common/eco.tcl).

# Parasitics before repair
# Repair estimates the nets that it changes from placement and keeps the extracted
# values on every other net, so the estimate is made first and the SPEF read over it.
# The level's script may name another routed database in eco_input.
if {![info exists eco_input]} { set eco_input 7_route.odb }
# A level may restrict setup repair to some of its moves (setup_options).
if {![info exists setup_options]} { set setup_options {} }
estimate_parasitics -placement
extract $out/$eco_input 7_eco_before
set figures [misses]
elapsed "extraction before repair"

set slew_index 0
set cells_before [llength [[ord::get_db_block] getInsts]]
for {set round 1} {$round <= $max_rounds && ![clean $figures]} {incr round} {
  set before [connections]
  if {$round > 1} { dict with later_margins {} }
  global_route -start_incremental

  # Slew and capacitance, by the level's own step, then the pins that repair_design leaves
  design_repair
  add_slew_buffers
  elapsed "round $round repair_design"

  # Setup, then hold
  if {$repair_setup} { repair_timing -setup -setup_margin $setup_margin {*}$setup_options }
  elapsed "round $round setup repair"
  foreach pattern $hold_cells { unset_dont_use [get_lib_cells $pattern] }
  repair_timing -hold -hold_margin $hold_margin
  foreach pattern $hold_cells { set_dont_use [get_lib_cells $pattern] }

  # Hold endpoints left by repair (RSZ-0064) get delay cells in front of them, by the
  # level's hold_delay_cells. Their names and slacks are read first, since a change to
  # the netlist leaves the paths found before it invalid.
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    list [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }]
  foreach endpoint $endpoints { hold_delay_cells {*}$endpoint }
  elapsed "round $round hold repair"

  # Legalize added and resized cells only
  set after [connections]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  elapsed "round $round detailed placement"

  # Nets to route again
  set changed_cells 0
  set nets [dict create]
  dict for {name view} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $view} continue
    incr changed_cells
    # A macro that keeps its master has only its changed pins' nets routed again: a delay
    # cell at one of a tile's inputs would otherwise reroute the tile's thousand other nets.
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $view 0] &&
        [[[ord::get_db] findMaster [lindex $view 0]] isBlock]} {
      set old [lindex [dict get $before $name] 1]
      foreach {pin net} [lindex $view 1] {
        if {[dict exists $old $pin] && [dict get $old $pin] eq $net} continue
        dict set nets $net 1
        if {[dict exists $old $pin]} { dict set nets [dict get $old $pin] 1 }
      }
      continue
    }
    foreach {pin net} [lindex $view 1] { dict set nets $net 1 }
    if {[dict exists $before $name]} { foreach {pin net} [lindex [dict get $before $name] 1] { dict set nets $net 1 } }
  }
  dict for {name view} $before {
    if {[dict exists $after $name]} continue
    incr changed_cells
    foreach {pin net} [lindex $view 1] { dict set nets $net 1 }
  }
  set cleared 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  set summary [format "round %d: %d cells added, removed or changed (%d locked), %d nets cleared for routing" \
    $round $changed_cells [llength $locked] $cleared]
  puts "eco: $summary"

  # Route
  global_route -end_incremental -congestion_report_file $reports/7_eco_round${round}_congestion.rpt -verbose
  elapsed "round $round incremental global route"
  route $round $cleared
  if {![design_is_routed]} { error "eco: round $round left nets unrouted" }
  # A level may accept as many routing violations as its route stage left (the top's
  # accepted_route_violations; the tile's is 0), and no more.
  set violations [detailed_route_num_drvs]
  if {$violations > $accepted_route_violations} {
    error "eco: round $round ended with $violations routing violations, over the $accepted_route_violations accepted"
  }
  if {$violations > 0} { puts "eco: round $round ended with $violations routing violations, as the route stage did" }
  elapsed "round $round detailed route"

  # Parasitics after the round
  write_db $out/7_eco_round$round.odb
  extract $out/7_eco_round$round.odb 7_eco_round$round
  set previous $figures
  set figures [misses]
  set report [open $reports/7_eco_round${round}_timing.txt a]
  puts $report $summary
  close $report
  elapsed "round $round extraction"

  # A round that made the worst miss larger is reported, and the next round repairs on its
  # routed parasitics. Ending the repair there left a tile without optimize_mirroring at
  # -52.1 ps setup after one round (from -29.2); one more round brought it to +18.6 ps
  # (top run 9's record). max_rounds bounds the repair.
  if {[dict get $figures setup] < min(0, [dict get $previous setup]) ||
      [dict get $figures hold] < min(0, [dict get $previous hold]) ||
      [dict get $figures slew] > [dict get $previous slew] ||
      [dict get $figures capacitance] > [dict get $previous capacitance]} {
    puts "eco: round $round made a miss larger: $previous before, $figures after"
  }
}
if {![clean $figures]} { puts "eco: misses remain: $figures" }
write_db $out/7_eco.odb

# Reports
report_corners $reports/7_eco_timing.txt
set report [open $reports/7_eco_timing.txt a]
puts $report [format "cells %d before, %d after" $cells_before [llength [[ord::get_db_block] getInsts]]]
close $report
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/7_eco_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/7_eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
report_design_area
elapsed "reports"
