# Slew at every pin of the clock network against the SDC's set_max_transition -clock_path, one level, mode and corner a session
#   OWN_LEVEL=cayenne_top OWN_MODE=shift OWN_CORNER=SS sta -no_init -exit scripts/own/clock_slew.tcl
# The tile is timed alone under its own SDC, the top flat with its tiles under the top's.

if {[catch {
  source scripts/own/flat_design.tcl
  set level [own_setting OWN_LEVEL]
  set name ${level}_${own_mode}_$own_corner

  # The SDC first, with ideal clocks, to learn whether it limits clock paths at all
  own_link $level
  own_constraints $level ideal
  if {![llength $own_clock_path_limits]} {
    own_result clock_slew $name NONE "[own_sdc $level] sets no set_max_transition -clock_path in $own_mode"
    exit 0
  }

  own_parasitics $level
  set_propagated_clock [all_clocks]
  # A pin's slew property reads 0 until the delays are computed, so they are computed first.
  sta::worst_slack_cmd max

  # Clock network: buffers, gates, muxes and the register and SRAM clock pins
  # is_clock crashes sta on a hierarchical pin, so those are left out first.
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [get_property $pin is_clock]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no pin in the clock network" }
  set over {}
  set checked 0
  set unmeasured 0
  set worst -1e9
  set worst_pin ""
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set limit ""
    foreach entry $own_clock_path_limits {
      lassign $entry value limited
      set applies [expr {![llength $limited]}]
      foreach clock $clocks { if {$clock in $limited} { set applies 1 } }
      if {$applies && ($limit eq "" || $value < $limit)} { set limit $value }
    }
    if {$limit eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    incr checked
    # A slew of exactly zero means the delay calculator gave up on the net, as it does on an
    # unbuffered clock net of thousands of loads, and counts as a failure.
    if {$slew <= 0.0} {
      incr unmeasured
      continue
    }
    if {$slew - $limit > $worst} {
      set worst [expr {$slew - $limit}]
      set worst_pin "[get_full_name $pin] [format %.1f $slew] ps against $limit"
    }
    if {$slew > $limit} { lappend over [list $slew $limit [get_full_name $pin]] }
  }
  if {!$checked} { error "the limits [list $own_clock_path_limits] cover no clock pin" }

  file mkdir $own_out/clock_slew
  set report [open $own_out/clock_slew/$name.rpt w]
  puts $report "limits (value, clocks): $own_clock_path_limits"
  foreach entry [lsort -real -decreasing -index 0 $over] { puts $report [format "%8.1f ps over %6.1f  %s" {*}$entry] }
  close $report

  set verdict [expr {[llength $over] || $unmeasured ? "FAIL" : "PASS"}]
  own_result clock_slew $name $verdict \
    "[llength $over] of $checked clock pins over the limit, $unmeasured without a slew, worst $worst_pin; [own_stage_note propagated]"
} message]} {
  puts "RESULT FAIL clock_slew: $message"
  exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
