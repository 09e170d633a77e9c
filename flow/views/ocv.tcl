# Checks of a timing model, and the OCV that write_timing_model leaves out of them
#
# write_timing_model ignores set_timing_derate, so a model's setup and hold checks count the
# level's clock and data paths at nominal delay, where the level alone and flat timing derate
# them by its constraints' OCV. The reader derates a model's delay arcs as cells of its own,
# but no derate of the reader reaches a check. ocv_deltas measures, for each check, the
# difference that the level's derates make to the worst slack from the check's pin and edge,
# with the pin timed from its clock's edge: the min slack for hold, the max for setup. Without
# derates a check equals minus that slack (hold) or the period minus it (setup), to the digit
# on the tile's ej_rsp_ready, inj_req_data[94] and cfg_wdata[0] (top run 12's tile, FF).

# The scalar checks of one model, in order: line number, pin, related pin, type, edge, value
proc scalar_checks {lines} {
  set checks {}
  set pin ""
  set related ""
  set type ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} continue
    if {![regexp {^\s*(rise|fall)_constraint\(scalar\) \{} $line -> edge]} continue
    if {![regexp {^(setup|hold)_(rising|falling)$} $type]} { error "views: a scalar constraint of type $type at $pin" }
    if {![regexp {^\s*values\("([^"]+)"\);} [lindex $lines [expr {$i + 1}]] -> value]} {
      error "views: no value after line $i: $line"
    }
    lappend checks [list $i $pin $related $type $edge $value]
  }
  return $checks
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# The set_timing_derate lines of a constraints file
proc ocv_lines {sdc} {
  set lines [lsearch -all -inline -regexp [read_lines $sdc] {^set_timing_derate }]
  if {[llength $lines] < 4} { error "views: [llength $lines] set_timing_derate lines in $sdc, at least 4 expected" }
  return $lines
}

# {{pin related type edge} delta} for every check of a pin whose checks all count from one
# clock edge; the pins left out are returned in ::ocv_left_out. Sets an input delay of 0 on
# each such pin and leaves the derates applied.
proc ocv_deltas {sdc checks} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] $clock }
  }
  set anchors {}
  foreach check $checks {
    lassign $check line pin related type edge
    dict lappend anchors $pin [list $related [lindex [split $type _] 1]]
  }
  set timed {}
  set ::ocv_left_out {}
  dict for {pin list} $anchors {
    set list [lsort -unique $list]
    if {[llength $list] != 1} { lappend ::ocv_left_out $pin; continue }
    lassign [lindex $list 0] related clock_edge
    if {![dict exists $clock_of $related]} { error "views: $related, the related pin of $pin, is no clock source" }
    set_input_delay 0 -clock [dict get $clock_of $related] [get_ports $pin]
    lappend timed $pin
  }
  set keys {slack_min_rise slack_min_fall slack_max_rise slack_max_fall}
  set before {}
  foreach pin $timed { foreach key $keys { dict set before $pin $key [get_property [get_ports $pin] $key] } }
  foreach line [ocv_lines $sdc] { eval $line }
  set deltas {}
  foreach check $checks {
    lassign $check line pin related type edge
    if {$pin in $::ocv_left_out} continue
    set key [expr {[string match hold_* $type] ? "slack_min" : "slack_max"}]_$edge
    set nominal [dict get $before $pin $key]
    set derated [get_property [get_ports $pin] $key]
    if {![string is double -strict $nominal] || ![string is double -strict $derated] ||
        abs($nominal) > 1e6 || abs($derated) > 1e6} {
      error "views: $pin has no finite $key ($nominal, $derated) for its $type check"
    }
    set delta [expr {$nominal - $derated}]
    if {$delta < -0.05} { error "views: the derates improve $key at $pin by [expr {-$delta}] ps" }
    dict set deltas [list $pin $related $type $edge] [expr {max($delta, 0.0)}]
  }
  return $deltas
}

# The largest delta of each class, for the log
proc ocv_summary {deltas} {
  set largest {hold 0.0 setup 0.0}
  dict for {check delta} $deltas {
    set class [expr {[string match hold_* [lindex $check 2]] ? "hold" : "setup"}]
    dict set largest $class [expr {max([dict get $largest $class], $delta)}]
  }
  return [format "OCV adds up to %.1f ps to a hold check and %.1f ps to a setup check" \
    [dict get $largest hold] [dict get $largest setup]]
}
