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

# Delay cells at the hold endpoints that repair leaves (RSZ-0064)
# insert_buffer stopped with a segmentation fault (in odb's makeNewInstName) at the first of
# them on the routed top built at ef38182 (the tile pin u_stop1/ej_req_ready, -77.3 ps) and on
# the tile built at 6fbf153 (s1_data[228], -2.9 ps), so the cells are made in the database,
# as add_slew_buffers makes its buffers. Each endpoint gets a chain of at most six cells,
# each sized up the ladder below, from a small buffer to the largest delay cell, until hold
# is met with the round's margin. A size after which setup at SS reads negative goes back
# one step (or the cell out again) and ends the chain: the tiles' eject-ready inputs keep a
# window of only 27 to 52 ps of setup at SS for hold misses of 1 to 12 ps once the tree is
# corrected, and one HB4 cell took up to 90 ps of setup there in a trial.
set hold_index 0
set hold_ladder {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
# Worst slack of the paths to a pin (min or max; max at SS only); a pin without such a
# path has no check of that kind and reads 1e9.
proc pin_slack {pin_name side} {
  if {$side eq "max"} {
    set paths [find_timing_paths -path_delay max -scene SS -to $pin_name]
  } else {
    set paths [find_timing_paths -path_delay min -to $pin_name]
  }
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc hold_delay_cells {pin_name slack} {
  foreach name $::hold_ladder {
    if {[[ord::get_db] findMaster $name] eq "NULL"} { error "eco: no master $name" }
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL"} { error "eco: $pin_name is no cell pin" }
  set sizes {}
  set hold $slack
  set setup [pin_slack $pin_name max]
  set stopped ""
  while {$hold < $::hold_margin && [llength $sizes] < 6 && $stopped eq ""} {
    set net [$iterm getNet]
    set name "eco_hold_cell_[incr ::hold_index]"
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $::hold_ladder 0]] $name]
    set driven [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $iterm disconnect
    $iterm connect $driven
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $driven
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set step 0
    while 1 {
      set new_setup [pin_slack $pin_name max]
      if {$new_setup < 0} {
        set stopped [format "%s would leave setup at SS at %.1f ps" [lindex $::hold_ladder $step] $new_setup]
        if {$step == 0} {
          $iterm disconnect
          $iterm connect $net
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $driven
          set cell ""
        } else {
          incr step -1
          $cell swapMaster [[ord::get_db] findMaster [lindex $::hold_ladder $step]]
        }
        set hold [pin_slack $pin_name min]
        set setup [pin_slack $pin_name max]
        break
      }
      set setup $new_setup
      set hold [pin_slack $pin_name min]
      if {$hold >= $::hold_margin || $step == [llength $::hold_ladder] - 1} break
      incr step
      $cell swapMaster [[ord::get_db] findMaster [lindex $::hold_ladder $step]]
    }
    if {$cell ne ""} { lappend sizes [lindex $::hold_ladder $step] }
  }
  puts [format "eco: %d delay cells at %s (%s), hold %.1f ps before, %.1f after; setup at SS %.1f after%s" \
    [llength $sizes] $pin_name [join $sizes ", "] $slack $hold $setup [expr {$stopped eq "" ? "" : "; $stopped"}]]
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

