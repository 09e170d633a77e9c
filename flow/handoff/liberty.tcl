# Liberty timing model of cayenne_top at one corner, one corner a session
source flow/common/platform.tcl
source flow/views/ocv.tcl

set corner $::env(HANDOFF_CORNER)
if {![dict exists $corner_names $corner]} { error "liberty: unknown corner $corner" }

foreach lib [kit_liberty $corner [dict keys $cell_lefs] $::env(HANDOFF_WORK)/kit_$corner] { read_liberty $lib }
foreach lib $::env(HANDOFF_MACRO_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

read_sdc flow/handoff/cayenne_top_views.sdc
set_propagated_clock [all_clocks]

# The delivered SPEF, so that the view and the parasitics agree
read_spef $::env(HANDOFF_SPEF)

set view_lib $::env(HANDOFF_OUT)
write_timing_model -library_name cayenne_top_$corner -cell_name cayenne_top $view_lib

# OCV on the checks (flow/views/ocv.tcl), with the derates of the top's constraints: without
# them a check at an agent input counts the top's tree, the tile's tree and the path into the
# tile at nominal delay. Pins with checks against more than one clock or clock edge keep
# their nominal checks and are named in the log.
set lines [read_lines $view_lib]
set checks [scalar_checks $lines]
if {![llength $checks]} { error "liberty: no setup or hold checks in $view_lib" }
set ocv [ocv_deltas sdc/cayenne_top.sdc $checks]
foreach check $checks {
  lassign $check line_number pin related type edge value
  set key [list $pin $related $type $edge]
  if {![dict exists $ocv $key]} continue
  set next [expr {$line_number + 1}]
  set text [lindex $lines $next]
  if {![regsub {values\("[^"]+"\)} $text [format {values("%.5f")} [expr {$value + [dict get $ocv $key]}]] text]} {
    error "liberty: no value to change after line $line_number"
  }
  lset lines $next $text
}
set channel [open $view_lib w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "liberty: [ocv_summary $ocv] at $corner; nominal checks kept at: [lsort $::ocv_left_out]"
