# cayenne_tile routing: global route with repair, then detailed route
# TILE_ROUTE_STEP is global or detailed, so that the global result can be judged first.
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
set step $::env(TILE_ROUTE_STEP)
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
read_db [expr {$step eq "global" ? "$out/5_cts.odb" : "$out/6_groute.odb"}]
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script
set_max_fanout $max_fanout [current_design]
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers
# Signals stay on M2 to M5, under the M6 supply straps. M5 carried under a third of
# the demand in the first global routes while M3 held the most overflow, so M5 keeps
# the smallest reserve and M2, which also takes the pin access, the largest.
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10

if {$step eq "global"} {
  # Global route
  global_route -congestion_iterations 50 -congestion_report_file $reports/6_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners $reports/6_groute_before_repair.txt

  # Repair on global-route parasitics
  # The incremental reroute after legalizing the repairs ran over 20 minutes without
  # ending, and a second global route in the same session counted about 15% more
  # demand than the first. The repaired placement is therefore routed afresh in the
  # detailed step's own session.
  # The detailed step's own global route and the extracted wires read 20 to 70 ps
  # worse than this estimate on the tile's long slot-pipe nets, so repair keeps a margin.
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 25
  repair_timing -hold -hold_margin 6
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
} else {
  # Global route of the repaired placement
  # It must be free of overflow. TILE_ALLOW_CONGESTION=1 lets a known overflow go on
  # to the detailed router, for a run that is recorded as such.
  set congestion_args {}
  if {[info exists ::env(TILE_ALLOW_CONGESTION)] && $::env(TILE_ALLOW_CONGESTION)} { set congestion_args -allow_congestion }
  global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose {*}$congestion_args
  estimate_parasitics -global_routing
  report_corners $reports/7_groute_timing.txt

  # Detailed route
  detailed_route -output_drc $reports/7_route_drc.rpt \
    -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} { error "route: nets left unrouted" }
  write_db $out/7_route.odb
}
