# cayenne_top clock tree, early SRAM clock branches, timing repair at both corners, detailed placement
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# Views at the slow, typical and fast corners
# The SRAM has a typical view only, which every corner reads with the SDC's derate.
read_db $out/4_place.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(TILE_LIB_$corner)
}
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
# The kit's clock estimate is 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, well before the registers,
# so their pins are taken off here and given an early branch of the register tree below.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {u_rb([0-7])} [$inst getName] -> stop]} { error "cts: SRAM [$inst getName] is in no group" }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks $stop $iterm
    $iterm disconnect
  }
}

# Tree
set clock_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Nets of the core clock tree, from the port down through its buffers
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc fast_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk FF]} { error "cts: no core_clk arrival at $pin_name" }
  return [expr {[dict get $times core_clk FF] * 1e12}]
}

# Early SRAM branches
# Each SRAM's two clock pins (25 fF each) hang on a buffer of their own, and the five
# buffers of a group are fed from the tree net near the group whose arrival at FF lies
# closest to the group's collar registers less the offset. The SRAM then samples its
# inputs early enough for its 50 ps hold. The offset is the plan's 30 ps at FF, and the
# buffer is counted at about 20 ps.
set sram_clock_offset 30.0
set sram_branch_delay 20.0
set sram_tap_radius 120.0
estimate_parasitics -placement
set tree [tree_nets [[$block findBTerm core_clk] getNet]]
set report_lines {}
dict for {stop iterms} $sram_clocks {
  set collar_times {}
  foreach inst [$block getInsts] {
    if {[string match "u_collar$stop.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend collar_times [fast_arrival [$inst getName]/CLK]
    }
  }
  if {![llength $collar_times]} { error "cts: no registers in collar $stop" }
  set collar_mean [expr {[tcl::mathop::+ {*}$collar_times] / [llength $collar_times]}]
  set target [expr {$collar_mean - $sram_clock_offset - $sram_branch_delay}]

  # Centre of the group's clock pins
  set rams [dict create]
  foreach iterm $iterms { dict lappend rams [$iterm getInst] $iterm }
  set xs {}
  set ys {}
  foreach ram [dict keys $rams] {
    set box [$ram getBBox]
    lappend xs [$box xMin]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

  set best ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      if {hypot($dx - $x, $dy - $y) > $sram_tap_radius * $dbu} continue
      set arrival [fast_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $net $arrival] }
    }
  }
  if {$best eq ""} { error "cts: no tree net within $sram_tap_radius um of SRAM group $stop" }

  # One buffer a SRAM, in the pin room on its west side
  set index 0
  dict for {ram pins} $rams {
    set box [$ram getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "sram_clock_buffer_${stop}_$index"]
    $buffer setLocation [expr {[$box xMin] - round(3.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $best 0]
    set branch [odb::dbNet_create $block "sram_clock_${stop}_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach iterm $pins { $iterm connect $branch }
    incr index
  }
  lappend report_lines [format "group %d: collar mean %.1f ps at FF, tap %s at %.1f ps" $stop $collar_mean \
    [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect

# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc sdc/cayenne_top.sdc
detailed_placement
estimate_parasitics -placement
write_db $out/5_1_tree.odb

# Repair
# Delay cells give hold delay in one cell instead of three buffers, so the two largest
# are freed for this step only.
set hold_margin 4
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -setup -setup_margin $setup_margin
foreach pattern $hold_cells { unset_dont_use [get_lib_cells $pattern] }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
foreach pattern $hold_cells { set_dont_use [get_lib_cells $pattern] }

# Detailed placement
detailed_placement
optimize_mirroring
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
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

# Clock arrivals: registers against their mean, tiles' clock pins, SRAM groups
set clocks [open $reports/5_cts_clock.txt w]
foreach line $report_lines { puts $clocks $line }
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {SS TT FF} {
  set times [lmap corners [dict values $arrivals] { expr {[dict get $corners $corner] * 1e12} }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $clocks [format "%s registers %d, mean %.1f ps, earliest %+.1f, latest %+.1f" $corner [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  foreach pattern {u_stop*/clk u_rb*/wclk} {
    set pin_times {}
    foreach pin [get_pins $pattern] {
      set vertex [lindex [$pin vertices] 0]
      lappend pin_times [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
    }
    puts $clocks [format "%s %-12s %d pins, %+.1f to %+.1f ps from the register mean" $corner $pattern [llength $pin_times] \
      [expr {[tcl::mathfunc::min {*}$pin_times] - $mean}] [expr {[tcl::mathfunc::max {*}$pin_times] - $mean}]]
  }
}
close $clocks
report_design_area
