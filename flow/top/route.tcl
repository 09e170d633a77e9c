# cayenne_top detailed route of the repaired placement
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/6_groute.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(TILE_LIB_$corner)
}
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock M4-M5

# Global route, which must be free of overflow
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $reports/7_groute_timing.txt w]
foreach corner {SS TT FF} {
  puts $report [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} { error "route: nets left unrouted" }
write_db $out/7_route.odb
