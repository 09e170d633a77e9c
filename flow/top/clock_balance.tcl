# Clock balance of the top: procedures of the clock tree stage and of the global route
# stage, which set block, dbu and clock_buffer before sourcing this file. Arrivals are
# the core clock's at a corner's rising edge, in ps.

proc arrival_at {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk $corner]} { error "clock: no core_clk arrival at $pin_name at $corner" }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc fast_arrival {pin_name} {
  return [arrival_at $pin_name FF]
}

proc mean_arrival {iterms {corner FF}} {
  set times [lmap iterm $iterms { arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean arrival over the core clock's registers of the top
proc register_mean {corner} {
  set times [lmap corners [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
    expr {[dict get $corners $corner] * 1e12}
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The tile's own latency at a corner: the mean of its view's clock-tree paths
proc tile_view_latency {corner} {
  set view [open $::env(TILE_LIB_$corner)]
  set view_text [read $view]
  close $view
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*timing_sense[^;]*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text]
  if {[llength $paths] == 0} {
    set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text]
  }
  if {[llength $paths] != 4} { error "clock: no clock-tree paths in $::env(TILE_LIB_$corner)" }
  return [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
}

proc place_buffer {name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drive_net {buffer name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Registers on level nets
# A register whose clock pin sits on a net that also feeds clock buffers hangs on a level
# wire of the tree: on top run 6 u_reset.tile_branch[6].first shared a repeater's net with
# five leaf buffers, 100 um from the repeater, and read 83.8 ps of clock slew at TT (limit
# 60 ps) and a latency 122 ps under the register mean at SS; the scan hop into it from a
# lockup latch 238 ps later in the tree missed setup by 15.1 ps at SS. Such a net also
# counts as a leaf net for global route, which then routes it on the signal layers: on top
# run 13 the level net clknet_3_6_1_core_clk, with u_reset.tile_branch[2].first and five leaf
# buffers 76 um north across u_stop2, went on M1 to M5 round the tile and read 285.5 ps
# at SS in the tree stage's global route, which set the padding target of the whole tree
# late. Each such register gets a clock buffer of its own beside it. Returns one line for
# each.
proc buffer_level_registers {} {
  set edits {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend registers $iterm
      } elseif {[string match BUF* [$master getName]]} {
        incr buffers
      }
    }
    if {$buffers == 0} continue
    foreach pin $registers {
      set name "register_leaf_[incr ::delay_index]"
      while {[$::block findInst $name] ne "NULL"} { set name "register_leaf_[incr ::delay_index]" }
      lassign [$pin getAvgXY] found x y
      set buffer [place_buffer $name $x $y]
      [$buffer findITerm A] connect $net
      $pin disconnect
      $pin connect [drive_net $buffer ${name}_net]
      lappend edits [format "%s: a clock buffer of its own (its clock net %s also feeds %d clock buffers)" \
        [[$pin getInst] getName] [$net getName] $buffers]
    }
  }
  return $edits
}

# Clock buffers in front of an instance's input, at its place, each on a net of its own
proc delay_ahead {inst count prefix} {
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set feed [$input getNet]
    # Names stay free of the buffers that an earlier stage put in
    set name "${prefix}_[incr ::delay_index]"
    while {[$::block findInst $name] ne "NULL"} { set name "${prefix}_[incr ::delay_index]" }
    set buffer [place_buffer $name $x $y]
    [$buffer findITerm A] connect $feed
    $input disconnect
    $input connect [drive_net $buffer ${name}_net]
  }
}
if {![info exists delay_index]} { set delay_index 0 }

# The buffer that drives a net whose loads are all clock pins (CLK) of registers, and
# those pins; an empty list for any other net
proc leaf_of {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [[$iterm getMTerm] getName] ne "CLK"} { return {} }
    lappend sinks $iterm
  }
  if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} { return {} }
  return [list $driver $sinks]
}

# Leaf buffers of the register tree and the mean arrival of their registers at a corner
proc leaf_means {corner} {
  sta::worst_slack_cmd max
  set means {}
  foreach net [$::block getNets] {
    set leaf [leaf_of $net]
    if {![llength $leaf]} continue
    lassign $leaf driver sinks
    set times {}
    foreach iterm $sinks {
      set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/CLK"] vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $arrivals core_clk $corner]} { set times {}; break }
      lappend times [expr {[dict get $arrivals core_clk $corner] * 1e12}]
    }
    if {![llength $times]} continue
    lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $driver [llength $times]]
  }
  return [lsort -real -index 0 $means]
}

# Leaves with their registers' mean arrival averaged over SS and FF, earliest first
proc averaged_leaves {stage} {
  set slow [dict create]
  foreach leaf [leaf_means SS] { dict set slow [lindex $leaf 1] [lindex $leaf 0] }
  set means {}
  foreach leaf [leaf_means FF] {
    lassign $leaf time driver count
    if {![dict exists $slow $driver]} { error "$stage: leaf [$driver getName] has no core_clk arrival at SS" }
    lappend means [list [expr {($time + [dict get $slow $driver]) / 2.0}] $driver $count]
  }
  if {![llength $means]} { error "$stage: no leaf buffer of the core clock's registers found" }
  return [lsort -real -index 0 $means]
}

# Arrival of the leaf at the leaf_percentile of the registers
proc leaf_target {means} {
  set total [tcl::mathop::+ {*}[lmap leaf $means { lindex $leaf 2 }]]
  set seen 0
  foreach leaf $means {
    incr seen [lindex $leaf 2]
    if {$seen >= $::leaf_percentile * $total} { return [lindex $leaf 0] }
  }
  return [lindex $means end 0]
}

# Buffers in front of an early leaf: the gap less half the tolerance over one buffer's delay
proc leaf_padding {gap} {
  return [expr {max(1, int(round(($gap - $::leaf_tolerance / 2.0) / $::leaf_buffer_delay)))}]
}

# Early leaves held back
# Each leaf buffer whose registers arrive more than leaf_tolerance before the leaf at the
# leaf_percentile of all leaves (by register count) gets clock buffers in front of it, at
# its place, as many at once as the gap over the delay of one buffer: measured on the
# first pass and counted at 20 ps before it, so that the first pass falls short rather
# than over. The target is set on the first pass: the leaves after it are never padded
# and keep their arrivals, and a few late sinks would otherwise hold back the whole tree.
# SS and FF are averaged, since the buffers and the tree's wires scale differently
# between them. estimate makes the parasitics; begin and end go round each pass's edits.
# Returns the number of buffers.
set leaf_tolerance 10.0
set leaf_percentile 0.9
set leaf_buffer_delay 20.0
proc balance_leaves {stage estimate begin end} {
  set buffers 0
  set first_gaps {}
  for {set pass 0} {$pass < 6} {incr pass} {
    eval $estimate
    set means [averaged_leaves $stage]
    if {$pass == 0} { set target [leaf_target $means] }
    if {$pass == 1 && [llength $first_gaps]} {
      set gains {}
      foreach {driver before count} $first_gaps {
        foreach leaf $means {
          if {[lindex $leaf 1] eq $driver} { lappend gains [expr {([lindex $leaf 0] - $before) / $count}] }
        }
      }
      set gains [lsort -real $gains]
      if {[llength $gains]} { set ::leaf_buffer_delay [expr {max(3.0, [lindex $gains [expr {[llength $gains] / 2}]])}] }
      puts [format "%s: %.1f ps a padding buffer (SS and FF averaged)" $stage $::leaf_buffer_delay]
    }
    set early {}
    foreach leaf $means {
      lassign $leaf time driver
      set gap [expr {$target - $time}]
      if {$gap > $::leaf_tolerance} { lappend early $leaf }
    }
    puts [format "%s: pass %d, leaves %.1f to %.1f ps (SS and FF averaged), target %.1f, %d leaves to pad" \
      $stage $pass [lindex $means 0 0] [lindex $means end 0] $target [llength $early]]
    if {![llength $early]} break
    eval $begin
    set first_gaps {}
    foreach leaf $early {
      lassign $leaf time driver
      set count [leaf_padding [expr {$target - $time}]]
      delay_ahead $driver $count leaf_delay
      lappend first_gaps $driver $time $count
      incr buffers $count
    }
    eval $end
  }
  return $buffers
}

# The tiles' clock pins
proc tile_clock_pins {} {
  lmap stop {0 1 2 3 4 5 6 7} { [$::block findInst u_stop$stop] findITerm clk }
}

# The tiles' registers (clock pin and the view's latency) against the top's register
# mean, averaged over SS and FF
proc tile_error {tile_pins} {
  set errors [lmap corner {SS FF} {
    expr {[mean_arrival $tile_pins $corner] + [tile_view_latency $corner] - [register_mean $corner]}
  }]
  return [expr {([lindex $errors 0] + [lindex $errors 1]) / 2.0}]
}

# SRAM groups: stop, group buffer, clock pins and the collar's register clock pins
proc sram_groups {} {
  set groups {}
  foreach stop {0 1 2 3 4 5 6 7} {
    set pins {}
    set collar {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[string match "u_rb$stop.*" $name] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend pins [$inst findITerm wclk] [$inst findITerm rclk]
      } elseif {[string match "u_collar$stop.*" $name] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend collar [$inst findITerm CLK]
      }
    }
    set buffer [$::block findInst sram_clock_buffer_$stop]
    if {![llength $pins] || ![llength $collar] || $buffer eq "NULL"} { error "clock: SRAM group $stop incomplete" }
    lappend groups $stop $buffer $pins $collar
  }
  return $groups
}

# Balance on global-route parasitics
# Passes on a routed design, each ending with detailed placement and a full global route:
# the early leaves as above (target set on the first pass), then the tile tree until the
# tiles' registers meet the top's register mean averaged over SS and FF, and each SRAM
# group until its pins lead its collar's registers by sram_offset at FF, both by three
# quarters of their gap at a time (13 buffers for the tiles' -200.9 ps at once left them
# 35.9 ps late). Incremental global routes between the passes routed the clock nets
# differently from a full route of the same placement (registers over 78 ps at FF on
# them, 131 ps on the full route that followed). Returns the buffer counts.
set sram_offset 30.0
proc balance_on_global_route {stage tile_root route} {
  set tile_pins [tile_clock_pins]
  set groups [sram_groups]
  set counts [dict create leaf_delay 0 tile_delay 0 sram_delay 0]
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -global_routing
    set means [averaged_leaves $stage]
    if {$pass == 0} { set target [leaf_target $means] }
    set edits {}
    foreach leaf $means {
      lassign $leaf time driver
      set gap [expr {$target - $time}]
      if {$gap > $::leaf_tolerance} { lappend edits $driver [leaf_padding $gap] leaf_delay }
    }
    set tile_gap [tile_error $tile_pins]
    if {$tile_gap < -10.0} {
      lappend edits $tile_root [expr {max(1, int(round(-0.75 * $tile_gap / $::leaf_buffer_delay)))}] tile_delay
    }
    foreach {stop buffer pins collar} $groups {
      set error [expr {[mean_arrival $pins FF] - ([mean_arrival $collar FF] - $::sram_offset)}]
      if {$error < -10.0} {
        lappend edits $buffer [expr {max(1, int(round(-0.75 * $error / $::leaf_buffer_delay)))}] sram_delay
      }
    }
    puts [format "%s: global-route pass %d, leaves %.1f to %.1f ps (SS and FF averaged, target %.1f), tiles %+.1f ps, %d edits" \
      $stage $pass [lindex $means 0 0] [lindex $means end 0] $target $tile_gap [expr {[llength $edits] / 3}]]
    if {![llength $edits]} break
    foreach {inst count prefix} $edits {
      delay_ahead $inst $count $prefix
      dict incr counts $prefix $count
    }
    detailed_placement
    eval $route
  }
  return $counts
}
