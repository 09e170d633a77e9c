# cayenne_top global route of the placed tree, repair on its parasitics, detailed placement
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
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
read_views {SS TT FF}
source $kit_rc_script
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers
# Signals up to M7, under the M8 and M9 power mesh. The clock keeps the tree's M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7

set block [ord::get_db_block]

# Global route
# It stops on any overflow left after its congestion iterations. Layers are assigned by
# resistance only in the detailed step: here, repair_design's incremental reroute stopped
# with a heap underflow (GRT-0183) on one of its own new nets when they were. Repair
# therefore sees the long runs on M2 and M3 and buffers them more than the final
# route needs.
# The SDC is read before it too, since global route takes the clock nets that the timer
# knows for clock nets: without clocks it put 46 um of a level net of the register tree
# (clknet_1_0_0_core_clk) on M2 on the top built at ef38182, which read 120 ps at SS
# where the tree stage's route, made with clocks, reads less.
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# Constraints, read once the parasitics are known
# The SDC counts the port budgets from the register nearest the core clock's mean
# arrival, chosen when it is read. Read before any parasitics, it chose a register that
# global route put 163 ps after the mean at SS, which read -145.4 ps of setup at the
# tiles' eject-ready inputs on the top built at 623c26e, against -93.7 and +5.8 ps on
# placement estimates before and after reading it again.
read_sdc sdc/cayenne_top.sdc

# Clock figures on global-route parasitics
# Placement estimates of the tree fall short of its global routes: on a trial build of
# this flow, leaves within 17 ps of each other on placement estimates spread the registers
# over 158 ps at FF after global route (a level net of the register tree read 93.6 ps
# where the estimate read 27.6, its route 57% longer than the estimate's). The tree stage
# therefore ends with padding passes on global-route parasitics; here repair_design
# stopped with EST-0104 (inconsistent parasitics state) after such passes in the same
# session, so this stage only reports the tree, on a global route of the same placement.
set clock_buffer BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
source flow/top/clock_balance.tcl
set tile_pins [tile_clock_pins]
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
