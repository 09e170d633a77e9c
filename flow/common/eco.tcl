# Procedures of the ECO stages of the tile and the top, sourced by each level's script
# once it has set out, reports and threads. The level's script then reads its database,
# views and constraints, sets the margins and cells, defines design_repair (slew and
# capacitance) and route {round cleared}, and sources flow/common/eco_rounds.tcl.
set started [clock seconds]

proc elapsed {step} {
  puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

proc report_corners {file_name} {
  set lines {}
  foreach corner {SS TT FF} {
    lappend lines [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  lappend lines [format "slew violators %d, capacitance violators %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set report [open $file_name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# Extraction into every corner
# extract_parasitics rewrites the routed wires of its session's database, and a detailed
# route after it read over 600,000 violations. Each extraction therefore runs in a
# session of its own on a written database, and only its SPEF is read here.
set extract_script $out/7_eco_extract.tcl
set channel [open $extract_script w]
puts $channel {source flow/common/platform.tcl
source flow/common/extract.tcl
read_db $::env(ECO_EXTRACT_DB)
extract_routed
write_spef $::env(ECO_EXTRACT_SPEF)}
close $channel

proc extract {database stem} {
  set spef $::out/$stem.spef
  file delete $spef
  set ::env(ECO_EXTRACT_DB) $database
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $::threads -exit $::extract_script > $::out/$stem.extract.log 2>@1
  if {![file exists $spef]} { error "eco: extraction of $database wrote no SPEF, see $::out/$stem.extract.log" }
  read_spef $spef
  report_corners $::reports/${stem}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stem}_electrical.txt
}

# Worst setup and hold over the corners, and the violator counts
proc misses {} {
  set setup [tcl::mathfunc::min {*}[lmap corner {SS TT FF} { sta::worst_slack -max -scene $corner }]]
  set hold [tcl::mathfunc::min {*}[lmap corner {SS TT FF} { sta::worst_slack -min -scene $corner }]]
  dict create setup $setup hold $hold \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

# Nets with a pin over its slew limit, read from the violator report
proc slew_nets {} {
  set file $::out/7_eco_slew.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "eco: unparsed slew violator line: $line"
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $nets} { lappend nets $net }
  }
  return $nets
}

# One delay cell in front of a hold endpoint that repair left; a level may define its own.
proc hold_delay_cells {pin_name slack} {
  puts [format "eco: delay cell at %s (hold %.1f ps)" $pin_name $slack]
  insert_buffer -buffer_cell $::hold_buffer -load_pins [get_pins $pin_name]
}

# A level may ask for hold beyond zero (hold_goal) before the rounds end.
proc clean {figures} {
  set goal [expr {[info exists ::hold_goal] ? $::hold_goal : 0.0}]
  expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= $goal &&
        [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0}
}

# Master and pin connections of every cell
proc connections {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $found
}


# Slew pins that repair_design leaves get a buffer beside their net's driver, which then
# drives only that buffer. In the tile's run 9 a scan flop (one size only) drove 23 fF over
# 34 um, and its load pin stayed 10.8 ps over the limit through two rounds. (insert_buffer
# stopped with a segmentation fault on such a net, so the buffer is made in the database.)
proc add_slew_buffers {} {
  foreach net_name [slew_nets] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { puts "eco: slew on net $net_name, which no cell drives, left"; continue }
    set name "eco_slew_buffer_[incr ::slew_index]"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::slew_buffer] $name]
    set driven [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $driven }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: $name on net $net_name"
  }
}

