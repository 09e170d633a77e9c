# cayenne_tile repair on extracted parasitics of the routed tile, then routing afresh
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
# The full detailed route of the round runs at 8 threads.
set_thread_count 8
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

proc report_corners {file_name} {
  set lines {}
  foreach corner {SS TT FF} {
    lappend lines [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  lappend lines [format "slew violators %d, capacitance violators %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# Extraction into every corner
# extract_parasitics rewrites the routed wires of its session's database, and a detailed
# route after it read over 600,000 violations. Each extraction therefore runs in a
# session of its own on a written database, and only its SPEF is read here.
set extract_script $out/7_eco_extract.tcl
set channel [open $extract_script w]
puts $channel {source flow/common/platform.tcl
source flow/common/extract.tcl
read_db $::env(ECO_EXTRACT_DB)
extract_routed
write_spef $::env(ECO_EXTRACT_SPEF)}
close $channel

proc extract {database stem} {
  set spef $::out/$stem.spef
  file delete $spef
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $::threads -exit $::extract_script > $::out/$stem.extract.log 2>@1
  if {![file exists $spef]} { error "eco: extraction of $database wrote no SPEF, see $::out/$stem.extract.log" }
  read_spef $spef
  report_corners $::reports/${stem}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stem}_electrical.txt
}

# Worst setup and hold over the corners, and the violator counts
proc misses {} {
  set setup [tcl::mathfunc::min {*}[lmap corner {SS TT FF} { sta::worst_slack -max -scene $corner }]]
  set hold [tcl::mathfunc::min {*}[lmap corner {SS TT FF} { sta::worst_slack -min -scene $corner }]]
  dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

proc clean {figures} {
  expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0 &&
        [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0}
}

# Master and pin connections of every cell
proc connections {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $found
}

# Detailed route
# Routing only the changed nets among the kept wires left 8 to 21 M2 shorts beside the new
# cells, which no iteration cleared. Every signal net is therefore routed afresh along its
# guides, the global route's for the changed nets and the route stage's for the rest.
proc route {round} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
}

# Views at the slow, typical and fast corners
read_db $out/7_route.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script
set_max_fanout $max_fanout [current_design]
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers as in the route stage
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
elapsed "read"

# Parasitics before repair
# Repair estimates the nets that it changes from placement and keeps the extracted
# values on every other net, so the estimate is made first and the SPEF read over it.
estimate_parasitics -placement
extract $out/7_route.odb 7_eco_before
set figures [misses]
elapsed "extraction before repair"

# Repair rounds
# Steiner estimates of the changed nets read shorter than their routes, so repair keeps
# margins. One round is run, since each costs a full detailed route.
set slew_margin 20
set cap_margin 20
set setup_margin 10
set hold_margin 3
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer HB4xp67_ASAP7_75t_R
set max_rounds 1
set cells_before [llength [[ord::get_db_block] getInsts]]
for {set round 1} {$round <= $max_rounds && ![clean $figures]} {incr round} {
  set before [connections]
  global_route -start_incremental

  # Slew and capacitance
  # repair_design passes over nets that case analysis holds constant, which leaves the
  # scan_en fanout tree alone, so its case is lifted for this step (0 is func and capture).
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
  elapsed "round $round repair_design"

  # Setup, then hold
  repair_timing -setup -setup_margin $setup_margin
  elapsed "round $round setup repair"
  foreach pattern $hold_cells { unset_dont_use [get_lib_cells $pattern] }
  repair_timing -hold -hold_margin $hold_margin
  foreach pattern $hold_cells { set_dont_use [get_lib_cells $pattern] }

  # Hold endpoints left by repair (RSZ-0064) get one delay cell in front of them.
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts [format "eco: delay cell at %s (hold %.1f ps)" [get_full_name $pin] [get_property $path slack]]
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin
  }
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
  route $round
  if {![design_is_routed]} { error "eco: round $round left nets unrouted" }
  set violations [detailed_route_num_drvs]
  if {$violations != 0} { error "eco: round $round ended with $violations routing violations" }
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

  # A round that made the worst miss larger ends the repair.
  if {[dict get $figures setup] < min(0, [dict get $previous setup]) ||
      [dict get $figures hold] < min(0, [dict get $previous hold]) ||
      [dict get $figures slew] > [dict get $previous slew] ||
      [dict get $figures capacitance] > [dict get $previous capacitance]} {
    puts "eco: round $round did not converge, no further round"
    break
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
