# Top-level scan on an odb block: twin swap of the top's own flops, stitching after placement
source flow/common/scan.tcl

# Same rebuild as scan_swap, for the flops on the given clocks only: the TAP's stay off
# the chains, and the tiles are macros. Each SI reads its own QN until the chains are
# stitched.
proc scan_top_swap {block enable_net clocks} {
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_of [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[scan_clock_root [$inst findITerm CLK]] ni $clocks} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [find_master $twin] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable_net
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
      [$flop findITerm QN] connect [dict get $nets QN]
    }
    [$flop findITerm SI] connect [dict get $nets QN]
    incr count
  }
  return $count
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "scan: no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Branches of the top's tree
# The tree is not built yet, so a branch is the region it will serve: the west column,
# the east column, or one stop's share of the die (its tile, its SRAM group and collar,
# and its half of the middle channel).
proc scan_branches {block} {
  set columns {}
  set middle_low {}
  set middle_high {}
  for {set stop 0} {$stop < 4} {incr stop} {
    set north [[$block findInst u_stop$stop] getBBox]
    set south [[$block findInst u_stop[expr {7 - $stop}]] getBBox]
    lappend columns [list [expr {min([$north xMin], [$south xMin])}] [expr {max([$north xMax], [$south xMax])}]]
    lappend middle_low [$south yMax]
    lappend middle_high [$north yMin]
  }
  set middle [expr {([tcl::mathfunc::max {*}$middle_low] + [tcl::mathfunc::min {*}$middle_high]) / 2}]
  return [dict create columns $columns middle $middle]
}

# Branch of a point, and its place on the chains' route: north from the middle of the
# west column, east along the north row, down the east column, west along the south row
# and north again to the middle of the west column
proc scan_branch_of {branches x y} {
  set columns [dict get $branches columns]
  set middle [dict get $branches middle]
  set north [expr {$y >= $middle}]
  if {$x < [lindex $columns 0 0]} {
    return [list west [expr {$north ? 0 : 10}]]
  }
  if {$x >= [lindex $columns 3 1]} {
    return [list east 5]
  }
  for {set column 0} {$column < 4} {incr column} {
    if {$column < 3 && $x >= ([lindex $columns $column 1] + [lindex $columns [expr {$column + 1}] 0]) / 2} continue
    if {$north} { return [list stop$column [expr {1 + $column}]] }
    return [list stop[expr {7 - $column}] [expr {9 - $column}]]
  }
}

# Serpentine order inside a leg of the route: bands across the direction of travel,
# walked alternately one way and the other
proc scan_route_key {leg x y middle band} {
  switch $leg {
    0 { set along [expr {$y - $middle}]; set across $x }
    5 { set along [expr {-$y}]; set across $x }
    10 { set along $y; set across $x }
    default {
      if {$leg < 5} { set along $x } else { set along [expr {-$x}] }
      set across $y
    }
  }
  set strip [expr {int(floor($along / $band))}]
  return [list $strip [expr {$strip % 2 ? -$across : $across}]]
}

# A chain must not end on a synchronizer's first stage
proc scan_first_stage {inst} {
  return [regexp {u_[A-Za-z0-9_]*sync[\\./]+first_stage} [$inst getName]]
}

# A synchronizer's first stage must feed its second stage and nothing else that scan_en
# leaves live, so it may not end a chain or stand before a lockup latch (whose D input is
# always live). Each such first stage changes places with the nearest cell before it of the
# same clock and branch that is not a first stage. Where its clock and branch have no such
# cell (the APB side's two first stages sat alone in the stop0 branch), and its clock is
# not the core clock, whose tree has the branches, it moves in front of the nearest cell of
# its clock in the chain that is not a first stage and takes that cell's branch: apb_clk
# has a small tree of its own, and the branch only marks where a cell lies. A run is a
# list of stitching entries {inst leg strip across clock branch rank}.
proc scan_guard_first_stages {run} {
  set count [llength $run]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set cell [lindex $run $index]
    if {![scan_first_stage [lindex $cell 0]]} continue
    set next [lindex $run [expr {$index + 1}]]
    if {[llength $next] && [lindex $next 4] eq [lindex $cell 4] && [lindex $next 5] eq [lindex $cell 5]} continue
    set partner -1
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      set other [lindex $run $earlier]
      if {[lindex $other 4] ne [lindex $cell 4] || [lindex $other 5] ne [lindex $cell 5]} break
      if {![scan_first_stage [lindex $other 0]]} { set partner $earlier; break }
    }
    if {$partner >= 0} {
      set run [lreplace $run $partner $partner $cell]
      set run [lreplace $run $index $index $other]
      continue
    }
    if {[lindex $cell 4] eq "core_clk"} {
      error "scan: first stage [[lindex $cell 0] getName] has no cell of its clock and branch to follow it"
    }
    set best -1
    for {set other_index 0} {$other_index < $count} {incr other_index} {
      set other [lindex $run $other_index]
      if {$other_index == $index || [lindex $other 4] ne [lindex $cell 4] || [scan_first_stage [lindex $other 0]]} continue
      if {$best < 0 || abs($other_index - $index) < abs($best - $index)} { set best $other_index }
    }
    if {$best < 0} { error "scan: first stage [[lindex $cell 0] getName] has no cell of its clock in its chain" }
    set moved [lreplace $cell 5 5 [lindex $run $best 5]]
    set run [lreplace $run $index $index]
    if {$best > $index} { incr best -1 }
    set run [linsert $run $best $moved]
    puts "scan: [[lindex $cell 0] getName] moved in front of [[lindex $run [expr {$best + 1}] 0] getName]"
    # The cells from here on have shifted; start again from the end.
    set index $count
  }
  return $run
}

# A chain starts on a core clock cell. Its scan input is timed against the core clock's
# mean register arrival, and outside shift a first cell on apb_clk kept the crossing's
# bound of one core period from that arrival: 961.7 ps of input delay against 888.9 ps at
# SS, -164.2 ps on global route of the top built at 623c26e, whose chain 112 began on the
# APB core-reset synchronizer. Where the run begins on another clock, its first core clock
# cell that is not a first stage moves to the front.
proc scan_core_first {run} {
  if {[lindex $run 0 4] eq "core_clk"} { return $run }
  for {set index 1} {$index < [llength $run]} {incr index} {
    set cell [lindex $run $index]
    if {[lindex $cell 4] eq "core_clk" && ![scan_first_stage [lindex $cell 0]]} {
      puts "scan: [[lindex $cell 0] getName] moved to the start of its chain"
      return [linsert [lreplace $run $index $index] 0 $cell]
    }
  }
  error "scan: a chain has no core clock cell to start it"
}

# Stitch the top's scan cells into chains along the route above, cut into runs of equal
# length. A lockup latch goes between consecutive cells on different clocks or branches,
# clocked like the cell before it and placed beside it, so the next cell sees the data
# change half a cycle later.
proc scan_top_stitch {block chain_count first_port latch_master band report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set branches [scan_branches $block]
  set middle [dict get $branches middle]
  set cells {}
  foreach inst [scan_cells $block] {
    lassign [cell_centre $inst] x y
    lassign [scan_branch_of $branches $x $y] branch leg
    set clock [scan_clock_root [$inst findITerm CLK]]
    set key [scan_route_key $leg [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($middle) / $dbu}] $band]
    lappend cells [list $inst $leg {*}$key $clock $branch]
  }
  if {![llength $cells]} { error "scan: no scan cells to stitch" }

  # Route order: leg, clock, then the serpentine, so the cells of one clock in a branch
  # come together and one lockup separates the clocks. The return legs take the clocks
  # in the opposite order, so the chains change clock once in each half of the west column.
  set clocks [lsort -unique [lmap cell $cells {lindex $cell 4}]]
  set cells [lmap cell $cells {
    set rank [lsearch -exact $clocks [lindex $cell 4]]
    if {[lindex $cell 1] >= 5} { set rank [expr {[llength $clocks] - 1 - $rank}] }
    linsert $cell end $rank
  }]
  set cells [lsort -real -index 3 $cells]
  set cells [lsort -integer -index 2 $cells]
  set cells [lsort -integer -index 6 $cells]
  set cells [lsort -integer -index 1 $cells]

  # Chains of equal length, each starting on the core clock, no first stage at a chain's
  # end or before a lockup latch
  set total [llength $cells]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run [lrange $cells [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set run [scan_guard_first_stages [scan_core_first $run]]
    if {[lindex $run 0 4] ne "core_clk"} { error "scan: chain $chain starts on [lindex $run 0 4]" }
    lappend chains $run
  }

  set latch [find_master $latch_master]
  set report [open $report_file w]
  set lengths {}
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set out_term [$block findBTerm "scan_out\[$port\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port scan_in\[$port\] or scan_out\[$port\]" }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $in_term connect $previous
    }

    set run [lindex $chains $chain]
    set chain_latches 0
    set lines {}
    set before {}
    foreach cell $run {
      lassign $cell inst leg strip across clock branch rank
      if {[llength $before] && ([lindex $before 4] ne $clock || [lindex $before 5] ne $branch)} {
        set source [lindex $before 0]
        set lockup [odb::dbInst_create $block $latch "scan_lockup_${port}_$chain_latches"]
        lassign [$source getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$source findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${port}_${chain_latches}_q"]
        [$lockup findITerm Q] connect $previous
        lappend lines "  scan_lockup_${port}_$chain_latches lockup [lindex $before 4]/[lindex $before 5] to $clock/$branch"
        incr chain_latches
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend lines "  [$inst getName] $clock $branch"
      set before $cell
    }

    # The last QN drives the port in place of the RTL's constant
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} { error "scan: scan_out\[$port\] has no net" }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set drives 0
        foreach term [$driver getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { incr drives }
        }
        if {!$drives} { odb::dbInst_destroy $driver }
      }
    }
    $out_term disconnect
    if {![llength [$out_net getITerms]]} { odb::dbNet_destroy $out_net }
    $out_term connect $previous

    lappend lengths [llength $run]
    incr latches $chain_latches
    set last [lindex $run end 0]
    puts $report "chain $port length [llength $run] lockups $chain_latches scan_in\[$port\] scan_out\[$port\] last [$last getName]"
    puts $report [join $lines \n]
  }
  close $report
  return [list $lengths $latches]
}
