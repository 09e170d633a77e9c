# cayenne_top global route of the placed tree, repair on its parasitics, detailed placement
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

proc report_corners {file_name} {
  set report [open $file_name w]
  foreach corner {SS TT FF} {
    puts $report [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $report
}

# Views at the slow, typical and fast corners
read_db $out/5_cts.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(TILE_LIB_$corner)
}
source $kit_rc_script
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers
# Signals up to M7, under the M8 and M9 power mesh. The clock keeps the tree's M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7

# M6 beside the tiles
# The tiles draw their M6 up to their edges. On top run 1 the detailed router left two M6
# spacing markers where the wrap net ring_data[135] ran along the west edges of u_stop0
# and u_stop7 (41.02 um). An M6 routing blockage 0.3 um wide around each tile keeps the
# top's M6 wires off its edges; the tiles' pins are on M4 and M5, below it.
set tile_m6_gap 0.3
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set gap [expr {round($tile_m6_gap * [$block getDbUnitsPerMicron])}]
set tile_blockages 0
foreach inst [$block getInsts] {
  if {![string match u_stop* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach rect [list \
    [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] $x0 [expr {$y1 + $gap}]] \
    [list $x1 [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] \
    [list $x0 [expr {$y0 - $gap}] $x1 $y0] \
    [list $x0 $y1 $x1 [expr {$y1 + $gap}]]] {
    odb::dbObstruction_create $block $m6 {*}$rect
    incr tile_blockages
  }
}
if {$tile_blockages != 32} { error "groute: $tile_blockages M6 blockages beside the tiles, not 32" }

# Global route
# It stops on any overflow left after its congestion iterations. Layers are assigned by
# resistance only in the detailed step: here, repair_design's incremental reroute stopped
# with a heap underflow (GRT-0183) on one of its own new nets when they were. Repair
# therefore sees the long runs on M2 and M3 and buffers them more than the final
# route needs.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# Constraints, read once the parasitics are known
# The SDC counts the port budgets from the register nearest the core clock's mean
# arrival, chosen when it is read. Read before any parasitics, it chose a register that
# global route put 163 ps after the mean at SS, which read -145.4 ps of setup at the
# tiles' eject-ready inputs on the top built at 623c26e, against -93.7 and +5.8 ps on
# placement estimates before and after reading it again.
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc

# Clock figures on global-route parasitics
# Placement estimates of the tree fall short of its global routes: on a trial build of
# this flow, leaves within 17 ps of each other on placement estimates spread the registers
# over 158 ps at FF after global route (a level net of the register tree read 93.6 ps
# where the estimate read 27.6, its route 57% longer than the estimate's). Padding the
# early leaves again in this stage, between global routes, brought that to 85 ps, but
# repair_design then stopped with EST-0104 (inconsistent parasitics state) in the same
# session, so this stage only reports the tree.
set clock_buffer BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
source flow/top/clock_balance.tcl
set tile_pins [lmap stop {0 1 2 3 4 5 6 7} { [$block findInst u_stop$stop] findITerm clk }]

# SRAM groups: clock pins and their collar's registers
proc sram_groups {} {
  set groups {}
  foreach stop {0 1 2 3 4 5 6 7} {
    set pins {}
    set collar {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[string match "u_rb$stop.*" $name] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend pins [$inst findITerm wclk] [$inst findITerm rclk]
      } elseif {[string match "u_collar$stop.*" $name] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend collar [$inst findITerm CLK]
      }
    }
    set buffer [$::block findInst sram_clock_buffer_$stop]
    if {![llength $pins] || ![llength $collar] || $buffer eq "NULL"} { error "groute: SRAM group $stop incomplete" }
    lappend groups $stop $buffer $pins $collar
  }
  return $groups
}
set groups [sram_groups]

set lines {}
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {SS FF} {
  set times [lmap corners [dict values $arrivals] { expr {[dict get $corners $corner] * 1e12} }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%s registers %d, mean %.1f ps, earliest %+.1f, latest %+.1f; tiles' registers %+.1f" $corner \
    [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] \
    [expr {[mean_arrival $tile_pins $corner] + [tile_view_latency $corner] - $mean}]]
  foreach {stop buffer pins collar} $groups {
    lappend lines [format "%s group %d: SRAM pins %+.1f ps from the register mean, %+.1f from their collar's" $corner $stop \
      [expr {[mean_arrival $pins $corner] - $mean}] [expr {[mean_arrival $pins $corner] - [mean_arrival $collar $corner]}]]
  }
}
set channel [open $reports/6_groute_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_corners $reports/6_groute_before_repair.txt

# Repair on global-route parasitics
# The detailed step routes the repaired placement afresh, and extracted wires read worse
# than this estimate on long nets, so repair keeps a margin.
set route_setup_margin 20
set route_hold_margin 10
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $route_setup_margin
# Hold on the same parasitics. Every delay cell reroutes its nets at once, which is slow
# for thousands of endpoints (4,803 had not finished after 40 minutes when the tree ran on
# M4 and M5 and the tree stage had repaired hold on placement estimates), but with the
# tree on M6 and M7 global route reads about 70 misses. Delay cells give hold delay in one
# cell instead of three buffers, so the two largest are freed for this step only.
foreach pattern $hold_cells { unset_dont_use [get_lib_cells $pattern] }
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
foreach pattern $hold_cells { set_dont_use [get_lib_cells $pattern] }
detailed_placement
check_placement -verbose
write_db $out/6_groute.odb

# Reports
estimate_parasitics -global_routing
report_corners $reports/6_groute_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/6_groute_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/6_groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.txt
report_design_area
