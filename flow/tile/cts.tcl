# cayenne_tile clock tree, timing repair at both corners, detailed placement
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# Views at the slow, typical and fast corners
read_db $out/4_place.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
}
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script

# The kit's clock estimate is 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set_max_fanout $max_fanout [current_design]
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Tree
set clock_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Sinks far from their leaf buffer
# Sink clustering can leave one sink far from the rest of its cluster. In top run 17 the
# register ej_rsp_tag[0] sat 37.3 um from its leaf buffer, which the tree's estimate put at
# 24.9 ps of clock slew and the routed tile read at 73.9 ps at TT (sign-off's limit is 60).
# A sink more than 20 um from its leaf buffer moves to the nearest leaf buffer of the same
# tree (the leaf nets' name ends in the tree's root net) if that is less than half as far.
# Leaf buffers of one tree are balanced, so the sink's latency changes by a few ps, and
# the repair below sees it.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  return {}
}
set leaf_far 20000
set leaf_drivers [dict create]
set leaf_names [lsort [lmap net [[ord::get_db_block] getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} continue
  set name [$net getName]
}]]
foreach name $leaf_names {
  set net [[ord::get_db_block] findNet $name]
  regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> tree
  set xy [leaf_driver $net]
  if {$xy ne ""} { dict lappend leaf_drivers $tree [list $name {*}$xy] }
}
set moved 0
foreach name $leaf_names {
  set net [[ord::get_db_block] findNet $name]
  regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> tree
  set xy [leaf_driver $net]
  if {$xy eq ""} continue
  lassign $xy dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $leaf_far} continue
    set best ""
    set best_distance $distance
    foreach driver [dict get $leaf_drivers $tree] {
      lassign $driver other ox oy
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$other ne $name && $d < $best_distance} { set best $other; set best_distance $d }
    }
    set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq "" || 2 * $best_distance >= $distance} {
      puts [format "cts: sink %s %.1f um from its leaf buffer, none of its tree nearer by half, kept" $sink [expr {$distance / 1000.0}]]
      continue
    }
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $best]
    incr moved
    puts [format "cts: sink %s moved from %s (%.1f um) to %s (%.1f um)" $sink $name [expr {$distance / 1000.0}] \
      $best [expr {$best_distance / 1000.0}]]
  }
}
puts "cts: $moved sinks moved to a nearer leaf buffer"

# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc sdc/cayenne_tile.sdc
estimate_parasitics -placement
detailed_placement
write_db $out/5_1_tree.odb

# Repair
# Each input port needs about 30 ps of hold delay at FF, because its budget counts
# from the mean arrival with no common path to remove the derates. The delay cells
# give that in one cell instead of three buffers, which kept the cells near the ring
# pins legal, so the two largest are freed for this step only.
set setup_margin 5
set hold_margin 4
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
foreach pattern $hold_cells { unset_dont_use [get_lib_cells $pattern] }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
foreach pattern $hold_cells { set_dont_use [get_lib_cells $pattern] }

# Detailed placement, without optimize_mirroring for the reason the placement stage gives
detailed_placement
check_placement -verbose
write_db $out/5_cts.odb

# Reports
estimate_parasitics -placement
set timing [open $reports/5_cts_timing.txt w]
foreach corner {SS TT FF} {
  puts $timing [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $timing
report_clock_skew -setup -digits 1 >> $reports/5_cts_timing.txt
report_clock_skew -hold -digits 1 >> $reports/5_cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

# Register clock arrivals against their mean, and clock-pin slew
# The slew property is the worst over the loaded corners, which bounds the TT figure.
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set clocks [open $reports/5_cts_clock.txt w]
foreach corner {SS TT FF} {
  set times [lmap corners [dict values $arrivals] { expr {[dict get $corners $corner] * 1e12} }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $clocks [format "%s registers %d, mean %.1f ps, earliest %+.1f, latest %+.1f" $corner [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
set slews [lmap pin [dict keys $arrivals] { get_property $pin slew_max }]
puts $clocks [format "clock-pin slew at registers, worst over corners %.1f ps" [tcl::mathfunc::max {*}$slews]]
close $clocks
report_design_area
