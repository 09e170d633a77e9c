# Flat setup and hold of the top with its eight tiles, one mode and corner a session
#   OWN_MODE=func OWN_CORNER=SS sta -no_init -exit scripts/own/flat_timing.tcl

if {[catch {
  source scripts/own/flat_design.tcl
  set name ${own_mode}_$own_corner

  own_link cayenne_top
  own_parasitics cayenne_top
  own_constraints cayenne_top

  # Registers that no clock reaches would pass untimed
  set unclocked 0
  foreach pin [get_pins [all_registers -clock_pins]] {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "no path was timed (worst slack $setup / $hold)" }

  file mkdir $own_out/flat_timing
  set report $own_out/flat_timing/$name.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

  set verdict [expr {$setup >= 0 && $hold >= 0 && !$unclocked ? "PASS" : "FAIL"}]
  own_result flat_timing $name $verdict [format \
    "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d unclocked registers; %s" \
    $setup $setup_tns $hold $hold_tns $unclocked [own_stage_note]]
} message]} {
  puts "RESULT FAIL flat_timing: $message"
  exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
