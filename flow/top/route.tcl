# cayenne_top detailed route of the repaired placement
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/reroute.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
# The detailed route of the top runs at 8 threads, twice the other stages, since at 4 its
# first iteration alone took half an hour.
set_thread_count 8

read_db $out/6_groute.odb
read_views {SS TT FF}
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock M6-M7

# Global route, which must be free of overflow
# Constraints before it, so that it routes the clock nets as clock nets (see the global
# route stage), and again once the parasitics are known
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
read_sdc sdc/cayenne_top.sdc
set report [open $reports/7_groute_timing.txt w]
foreach corner {SS TT FF} {
  puts $report [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $report

# M3 tracks through the turned tiles' pins
# The turned tiles sit on the M5 and M4 tracks, which leaves their M3 pins 6 nm off the M3
# tracks (no position puts both vertical layers on track), and the router then found no
# access point for them. A second M3 pattern at the pins' own phase puts a track through
# each. It is added after the global route, whose capacity it would otherwise double.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m3 [[ord::get_db_tech] findLayer M3]
set m3_grid [$block findTrackGrid $m3]
set m3_origin [lindex [$m3_grid getGridX] 0]
set m3_pitch [expr {[lindex [$m3_grid getGridX] 1] - $m3_origin}]
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cayenne_tile"} continue
  foreach iterm [$inst getITerms] {
    set layers [lmap box [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] { $mpin getGeometry }]] { $box getTechLayer }]
    if {$m3 ni $layers} continue
    set box [$iterm getBBox]
    set phase [expr {(([$box xMin] + [$box xMax]) / 2) % $m3_pitch}]
    if {$phase != $m3_origin % $m3_pitch && $phase ni $phases} { lappend phases $phase }
  }
}
foreach phase $phases {
  $m3_grid addGridPatternX $phase [expr {[[$block getDieArea] dx] / $m3_pitch}] $m3_pitch
  puts "route: M3 tracks added at phase [expr {double($phase) / $dbu}] um"
}

# Detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} { error "route: nets left unrouted" }
reroute_marked $reports/7_route_drc.rpt 2
if {![design_is_routed]} { error "route: nets left unrouted" }
write_db $out/7_route.odb
