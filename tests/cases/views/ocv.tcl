# The OCV procedure of the timing views (flow/views/ocv.tcl) on the placed tile, at FF:
# a model's checks equal the slacks it is measured from, the deltas are the derates' own,
# and two bad inputs are refused.
source flow/common/platform.tcl
source flow/views/ocv.tcl
set out $::env(VIEWS_TEST_OUT)
set failures 0
proc expect {name condition message} {
  # condition is evaluated in the caller
  if {[uplevel 1 [list expr $condition]]} { puts "views-ocv: pass $name" } else { puts "views-ocv: FAIL $name: $message"; incr ::failures }
}

read_lef $tech_lef
foreach tag [dict keys $cell_lefs] { read_lef [dict get $cell_lefs $tag] }
foreach lib [kit_liberty FF [dict keys $cell_lefs] $out/kit_FF] { read_liberty $lib }
read_db $::env(VIEWS_TEST_DB)
read_sdc flow/views/cayenne_tile_views.sdc
source $kit_rc_script
estimate_parasitics -placement
set model $out/model_FF.lib
write_timing_model -library_name test -cell_name cayenne_tile $model
set checks [scalar_checks [read_lines $model]]
expect checks-read {[llength $checks] > 1000} "[llength $checks] checks in the model"

# Without derates a hold check is minus the worst hold slack from its pin and edge, and a
# setup check the period minus the worst setup slack.
set period [get_property [get_clocks core_clk] period]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set worst 0.0
set compared 0
foreach check [lrange $checks 0 399] {
  lassign $check line pin related type edge value
  set kind [expr {[string match hold_* $type] ? "min" : "max"}]
  set slack [get_property [get_ports $pin] slack_${kind}_$edge]
  set expected [expr {$kind eq "min" ? -$slack : $period - $slack}]
  set worst [expr {max($worst, abs($expected - $value))}]
  incr compared
}
expect model-equals-slack {$worst < 0.01} [format "%d checks, largest difference %.3f ps" $compared $worst]
unset_input_delay -clock core_clk [all_inputs -no_clocks]

# Bad inputs: constraints without derates, and a related pin that is no clock
set channel [open $out/no_derates.sdc w]
puts $channel "create_clock -name core_clk -period 888.888 \[get_ports clk\]"
close $channel
set refused [catch {ocv_lines $out/no_derates.sdc} message]
expect refuses-no-derates {$refused && [string match "*set_timing_derate lines*" $message]} $message
set bogus [list [list 0 ej_rsp_ready scan_en hold_rising rise 0.0]]
set refused [catch {ocv_deltas sdc/cayenne_tile.sdc $bogus} message]
expect refuses-no-clock {$refused && [string match "*is no clock source*" $message]} $message

# The deltas: none negative, hold and setup both grow somewhere, and the largest hold delta
# stays below a tenth of the largest hold check (a 5% derate on each side of the check).
set deltas [ocv_deltas sdc/cayenne_tile.sdc $checks]
expect all-checks {[dict size $deltas] == [llength $checks] && ![llength $::ocv_left_out]} \
  "[dict size $deltas] deltas for [llength $checks] checks, left out: $::ocv_left_out"
set low 0.0
set high {hold 0.0 setup 0.0}
set largest_check 0.0
foreach check $checks {
  lassign $check line pin related type edge value
  set delta [dict get $deltas [list $pin $related $type $edge]]
  set class [expr {[string match hold_* $type] ? "hold" : "setup"}]
  set low [expr {min($low, $delta)}]
  dict set high $class [expr {max([dict get $high $class], $delta)}]
  if {$class eq "hold"} { set largest_check [expr {max($largest_check, abs($value))}] }
}
expect none-negative {$low >= 0.0} "smallest delta $low"
expect both-grow {[dict get $high hold] > 0.5 && [dict get $high setup] > 0.5} $high
expect bounded {[dict get $high hold] < 0.1 * $largest_check + 1.0} "[dict get $high hold] ps against checks up to $largest_check ps"
puts "views-ocv: [ocv_summary $deltas]"
puts "views-ocv: $failures failed"
exit [expr {$failures ? 1 : 0}]
