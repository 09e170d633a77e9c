# Spread of core_clk arrival over every register and SRAM clock pin of the top and its tiles, one corner a session
#   OWN_MODE=func OWN_CORNER=SS sta -no_init -exit scripts/own/clock_skew.tcl

set limit 100.0

if {[catch {
  source scripts/own/flat_design.tcl
  set name ${own_mode}_$own_corner

  own_link cayenne_top
  own_parasitics cayenne_top
  own_constraints cayenne_top
  # The placed stage has no tree, and ideal clocks would show no skew at all.
  set_propagated_clock [all_clocks]

  # Sinks
  set sinks {}
  foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set cell [[[$pin instance] cell] name]
    if {![string match ICG* $cell] && $cell ne "fakeregfile_64x64"} { lappend sinks $pin }
  }
  set sram_pins {}
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    lappend sram_pins {*}[get_pins -of_objects $sram -filter "name == wclk || name == rclk"]
  }
  if {[llength $sram_pins] != 80} { error "found [llength $sram_pins] SRAM clock pins, not 80" }
  lappend sinks {*}$sram_pins

  # Arrival midway between the early and late paths, so that the derates cancel
  set groups {}
  set missing {}
  foreach pin $sinks {
    set full [get_full_name $pin]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend missing $full
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend missing $full
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[[[$pin instance] cell] name] eq "fakeregfile_64x64"} {
      set group sram
    } elseif {[regexp {^(u_stop\d)/} $full -> tile]} {
      set group $tile
    } else {
      set group top
    }
    dict lappend groups $group [list $arrival $full]
  }

  # Spread overall and by group
  file mkdir $own_out/clock_skew
  set report [open $own_out/clock_skew/$name.rpt w]
  puts $report [format "%-8s %7s %9s %9s  %s" group sinks "min ps" "max ps" "earliest / latest"]
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    lappend all {*}$sorted
    puts $report [format "%-8s %7d %9.1f %9.1f  %s / %s" $group [llength $sorted] \
      [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
  }
  puts $report "no core_clk arrival: [llength $missing] [lrange $missing 0 9]"
  close $report
  if {![llength $all]} { error "no clock pin reached by core_clk" }

  set all [lsort -real -index 0 $all]
  set spread [expr {[lindex $all end 0] - [lindex $all 0 0]}]
  set verdict [expr {$spread <= $limit && ![llength $missing] ? "PASS" : "FAIL"}]
  own_result clock_skew $own_corner $verdict [format \
    "spread %.1f ps (limit %.0f) over %d clock pins, %.1f to %.1f ps, %d pins without core_clk; %s" \
    $spread $limit [llength $all] [lindex $all 0 0] [lindex $all end 0] [llength $missing] [own_stage_note propagated]]
} message]} {
  puts "RESULT FAIL clock_skew: $message"
  exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
