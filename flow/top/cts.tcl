# cayenne_top clock tree, early SRAM clock branches, timing repair at both corners, detailed placement
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# Views at the slow, typical and fast corners
read_db $out/4_place.odb
read_views {SS TT FF}
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
# The kit's clock estimate is 51 ohm/um; the tree runs on M6 and M7 at 12.
# On M4 and M5 (19 to 20 ohm/um) the tree's level nets over the SRAM groups, about
# 140 x 75 um with nine leaf buffers, read 436 ps of slew at SS after global route,
# against the library's 320; on M6 and M7 none of the register tree's pins was over.
set_wire_rc -clock -layer M6
set clock_layers M6-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, well before the registers,
# so their pins are taken off here and given an early branch of the register tree below.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {u_rb([0-7])} [$inst getName] -> stop]} { error "cts: SRAM [$inst getName] is in no group" }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks $stop $iterm
    $iterm disconnect
  }
}

# Tile clock pins off the tree
# The builder's macro tree spread the eight tile pins over 96 ps, so they get a balanced
# tree of their own below.
set tile_clocks {}
foreach stop {0 1 2 3 4 5 6 7} {
  set iterm [[$block findInst u_stop$stop] findITerm clk]
  lappend tile_clocks $iterm
  $iterm disconnect
}

# Tree
set clock_buffer BUFx12_ASAP7_75t_L
source flow/top/clock_balance.tcl
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Leaf buffers beside their registers
# The builder left some leaf buffers at their branch point, far from the registers they
# drive: tap_tck's leaf for seven TAP registers north of the upper tile row sat in the
# middle channel, 75 um away across a tile, and its net read 452 ps of slew at SS after
# global route. A leaf buffer more than 20 um from the centre of its registers moves
# there; its own input net then carries the distance with a single load. Buffers that
# repair_clock_nets put in count as well: one such, 40 um above ten TAP registers spread
# over 77 um, gave u_tap.dr_shift[32]/CLK 60.69 ps of slew at TT on top run 2 (limit 60).
# A leaf drives clock pins (CLK) of registers only.
set leaf_distance 20.0
set moved_leaves 0
foreach net [$block getNets] {
  set leaf [leaf_of $net]
  if {![llength $leaf]} continue
  lassign $leaf driver sinks
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set xs {}; break }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  if {hypot($x - $driver_x, $y - $driver_y) / $dbu <= $leaf_distance} continue
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their registers"

# Registers on level nets get a clock buffer of their own (flow/top/clock_balance.tcl), so
# that every net above the leaves carries clock buffers only and is routed on M6 and M7.
set level_registers [buffer_level_registers]
foreach edit $level_registers { puts "cts: $edit" }
puts "cts: [llength $level_registers] registers on level nets buffered"

# Nets of the core clock tree, from the port down through its buffers
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Free tree net near a point whose driver's arrival at FF is closest to a time. A tap
# that is early can be held back by clock buffers (below) and one that is late cannot, so
# lateness weighs 25 times as much as earliness; SRAM group 1 of the top built at 623c26e
# took a near tap 117 ps late at FF.
proc best_tap {x y wanted radius taken} {
  set best ""
  foreach net $::tree {
    if {[$net getName] in $taken} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y) / $::dbu}]
      if {$distance > $radius} continue
      set arrival [fast_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set late [expr {$arrival - $wanted}]
      set miss [expr {($late > 0 ? 5.0 * $late : -0.2 * $late) + 0.1 * $distance}]
      if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $arrival $dx $dy] }
    }
  }
  return $best
}

# Clock buffers on the straight line from a net's driver to one of its loads, at most
# max_length um apart; the load then hangs at the end of the chain. Returns their number.
proc repeat_to {load max_length prefix} {
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    lassign [$driver getLocation] x0 y0
  } else {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "cts: net [$net getName] has no single driver" }
    set box [[lindex $bterms 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
  }
  lassign [[$load getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set count [expr {int(ceil($length / $max_length)) - 1}]
  if {$count <= 0} { return 0 }
  $load disconnect
  set feed $net
  for {set index 1} {$index <= $count} {incr index} {
    set name "${prefix}_[incr ::repeater_index]"
    set buffer [place_buffer $name [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}] \
      [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]]
    [$buffer findITerm A] connect $feed
    set feed [drive_net $buffer ${name}_net]
  }
  $load connect $feed
  return $count
}
set repeater_index 0

proc retap {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

estimate_parasitics -placement
set tree [tree_nets [[$block findBTerm core_clk] getNet]]
set register_arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set register_times [lmap corners [dict values $register_arrivals] { expr {[dict get $corners FF] * 1e12} }]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

# Tile tree
# The eight pins face each other across the middle channel, so pairs, halves and the whole
# row are joined at the midpoints along it: three levels of equal wire. The tile's own
# latency at FF is the mean of its view's clock-tree paths, and its pins must lead the
# top's registers by that much.
set tile_latency [tile_view_latency FF]
set pins {}
foreach iterm $tile_clocks {
  lassign [$iterm getAvgXY] ok x y
  lappend pins [list $x $y $iterm]
}
set pins [lsort -integer -index 0 $pins]
set channel_y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / 8.0}]
set level {}
foreach {left right} $pins {
  set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
  set buffer [place_buffer "tile_clock_buffer_3_[llength $level]" $x $channel_y]
  set net [drive_net $buffer "tile_clock_3_[llength $level]"]
  [lindex $left 2] connect $net
  [lindex $right 2] connect $net
  lappend level [list $x $buffer]
}
foreach depth {2 1} {
  set upper {}
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    set buffer [place_buffer "tile_clock_buffer_${depth}_[llength $upper]" $x $channel_y]
    set net [drive_net $buffer "tile_clock_${depth}_[llength $upper]"]
    [[lindex $left 1] findITerm A] connect $net
    [[lindex $right 1] findITerm A] connect $net
    lappend upper [list $x $buffer]
  }
  set level $upper
}
lassign [lindex $level 0] tile_root_x tile_root

# Tap of the tile tree
# The tile tree hangs on the net that feeds the core clock tree's roots, so that clock
# buffers put ahead of those roots below delay the top's registers and not the tiles.
# The builder gives the core clock two roots on that feed, clkbuf_regs_0_core_clk for the
# registers and clkbuf_0_core_clk for its other sinks; buffers ahead of the second alone
# (40 of them) left the tiles 67.8 ps after their target at FF. Long wires of the tile
# tree, its feed of about 300 um from the clock entry above all, then get buffers at most
# 150 um apart on the straight line to each far load (the resizer puts the fastest
# repeater distance on M6 at 178 um). repair_clock_nets did that for every clock net, and
# one of its repeaters then drove eight leaf buffers of the register tree across a tile
# row, whose pins read 462 ps of slew at SS after global route.
set register_roots {}
foreach name {clkbuf_0_core_clk clkbuf_regs_0_core_clk} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend register_roots $inst }
}
if {![llength $register_roots]} { error "cts: no root buffer of the core clock's tree" }
set root_feeds [lsort -unique [lmap root $register_roots { [[$root findITerm A] getNet] getName }]]
if {[llength $root_feeds] != 1} { error "cts: the core clock's roots sit on different nets: $root_feeds" }
set taken {}
[$tile_root findITerm A] connect [[[lindex $register_roots 0] findITerm A] getNet]
set tile_repeaters 0
set tile_loads [list [$tile_root findITerm A]]
foreach inst [$block getInsts] {
  if {[string match tile_clock_buffer_2_* [$inst getName]]} { lappend tile_loads [$inst findITerm A] }
}
foreach load $tile_loads { incr tile_repeaters [repeat_to $load 150.0 tile_clock_repeater] }
puts "cts: $tile_repeaters repeaters on the tile tree"
estimate_parasitics -placement
lappend taken [[[$tile_root findITerm A] getNet] getName]

# Early leaves held back
# The builder's tree spread the top's registers over 167 ps at FF on placement estimates
# (361 to 528 ps on the top built at 623c26e) and over 248 ps at SS after global route,
# while the skew across the hierarchy may be 100 ps with the SRAMs' early branches in it.
# Early leaves get clock buffers in front of them (flow/top/clock_balance.tcl); the global
# route stage does the same again on its parasitics.
set padding_buffers [balance_leaves cts {estimate_parasitics -placement} {} {}]
puts "cts: $padding_buffers padding buffers in front of early leaves"

# Register tree held back for the tiles
# Even from the trunk at the clock entry the tiles' tree is slower at FF than the
# register tree, so clock buffers go in front of the tree's roots until the tiles'
# registers meet the top's: one, then as many at once as its delay says are missing.
set delay_buffers 0
set step 1
while {1} {
  estimate_parasitics -placement
  set register_times [lmap corners [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
    expr {[dict get $corners FF] * 1e12}
  }]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set tile_target [expr {$register_mean - $tile_latency}]
  set error [expr {[mean_arrival $tile_clocks] - $tile_target}]
  if {$error < 10.0 || $delay_buffers >= 40} break
  # After the first buffer, as many at once as the delay of one buffer says are missing
  if {$delay_buffers > 0} {
    set per_buffer [expr {($last_error - $error) / $step}]
    set step [expr {$per_buffer > 1.0 ? max(1, int(($error - 5.0) / $per_buffer)) : 1}]
    set step [expr {min($step, 40 - $delay_buffers)}]
  }
  set last_error $error
  for {set index 0} {$index < $step} {incr index} {
    set feed [[[lindex $register_roots 0] findITerm A] getNet]
    lassign [[lindex $register_roots 0] getLocation] x y
    set buffer [place_buffer "register_tree_delay_$delay_buffers" $x $y]
    [$buffer findITerm A] connect $feed
    set delayed [drive_net $buffer "register_tree_delay_${delay_buffers}_net"]
    foreach root $register_roots {
      set input [$root findITerm A]
      if {[$input getNet] ne $feed} { error "cts: root [$root getName] left its feed" }
      $input disconnect
      $input connect $delayed
    }
    incr delay_buffers
  }
}
# Tiles held back where the padded register tree now arrives after them
set tile_delay_buffers 0
for {set pass 0} {$pass < 4 && $error < -10.0} {incr pass} {
  set count [expr {max(1, int(round(-$error / $leaf_buffer_delay)))}]
  delay_ahead $tile_root $count tile_delay
  incr tile_delay_buffers $count
  estimate_parasitics -placement
  set error [expr {[mean_arrival $tile_clocks] - $tile_target}]
}
puts "cts: $delay_buffers buffers ahead of the register tree, $tile_delay_buffers ahead of the tile tree, tiles [format %+.1f $error] ps from their target at FF"
estimate_parasitics -placement
set tile_times [lmap iterm $tile_clocks { fast_arrival "[[$iterm getInst] getName]/clk" }]
set report_lines [list [format "tiles: pins %.1f to %.1f ps at FF against %.1f (registers %.1f less the view's %.1f), tap %s" \
  [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] $tile_target $register_mean $tile_latency \
  [[[$tile_root findITerm A] getNet] getName]]]

# Early SRAM branches
# Each group gets a branch of its own: a buffer on a tree net near the group, then one
# buffer for each SRAM's two clock pins (25 fF each). The tap is the tree net, not taken
# by another group, whose arrival at FF lies closest to the group's collar registers less
# the offset and the two buffers. The SRAM then samples its inputs early enough for its
# 50 ps hold. The offset is the plan's 30 ps at FF, and a buffer with its wire is counted at 45 ps.
set sram_clock_offset 30.0
set sram_buffer_delay 45.0
set sram_tap_radius 200.0
set groups [dict create]
dict for {stop iterms} $sram_clocks {
  set collar_times {}
  foreach inst [$block getInsts] {
    if {[string match "u_collar$stop.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend collar_times [fast_arrival [$inst getName]/CLK]
    }
  }
  if {![llength $collar_times]} { error "cts: no registers in collar $stop" }
  set target [expr {[tcl::mathop::+ {*}$collar_times] / [llength $collar_times] - $sram_clock_offset}]

  # Centre of the group's clock pins
  set rams [dict create]
  foreach iterm $iterms { dict lappend rams [$iterm getInst] $iterm }
  set xs {}
  set ys {}
  foreach ram [dict keys $rams] {
    set box [$ram getBBox]
    lappend xs [lindex [sram_pin_edge $ram] 0]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

  set tap [best_tap $x $y [expr {$target - 2 * $sram_buffer_delay}] $sram_tap_radius $taken]
  if {$tap eq ""} { error "cts: no free tree net within $sram_tap_radius um of SRAM group $stop" }
  lappend taken [[lindex $tap 0] getName]

  # Group buffer halfway from the tap's driver to the group, then one buffer a SRAM in the
  # pin room beside its pin edge
  set group_buffer [place_buffer "sram_clock_buffer_$stop" [expr {([lindex $tap 3] + $x) / 2}] [expr {([lindex $tap 4] + $y) / 2}]]
  [$group_buffer findITerm A] connect [lindex $tap 0]
  set group_net [drive_net $group_buffer "sram_clock_$stop"]
  set index 0
  dict for {ram pins} $rams {
    set box [$ram getBBox]
    lassign [sram_pin_edge $ram] edge side
    set buffer [place_buffer "sram_clock_buffer_${stop}_$index" [expr {$edge + $side * 3.0 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$buffer findITerm A] connect $group_net
    set branch [drive_net $buffer "sram_clock_${stop}_$index"]
    foreach iterm $pins { $iterm connect $branch }
    incr index
  }
  dict set groups $stop [list $group_buffer $target $x $y $iterms]
}

# Second look at the taps
# The branch's own delay is only known once it is built, so each group moves to the tap
# whose arrival is earlier or later by the error seen at its SRAM pins, twice over.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  dict for {stop group} $groups {
    lassign $group group_buffer target x y iterms
    set error [expr {[mean_arrival $iterms] - $target}]
    if {abs($error) < 5.0} continue
    set old_tap [[$group_buffer findITerm A] getNet]
    set others [lsearch -all -inline -not -exact $taken [$old_tap getName]]
    set tap [best_tap $x $y [expr {[fast_arrival "[$group_buffer getName]/A"] - $error}] $sram_tap_radius $others]
    if {$tap eq "" || [lindex $tap 0] eq $old_tap} continue
    set taken [concat $others [list [[lindex $tap 0] getName]]]
    retap $group_buffer [lindex $tap 0]
    $group_buffer setLocation [expr {round(([lindex $tap 3] + $x) / 2)}] [expr {round(([lindex $tap 4] + $y) / 2)}]
  }
}
# Early groups held back
# A group still more than 10 ps early after its second look gets clock buffers in front
# of its group buffer, as the early leaves do.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  dict for {stop group} $groups {
    lassign $group group_buffer target x y iterms
    set error [expr {[mean_arrival $iterms] - $target}]
    if {$error >= -10.0} continue
    delay_ahead $group_buffer [expr {max(1, int(round(-$error / $leaf_buffer_delay)))}] sram_delay
  }
}
estimate_parasitics -placement
dict for {stop group} $groups {
  lassign $group group_buffer target x y iterms
  lappend report_lines [format "group %d: SRAM pins %.1f ps at FF against %.1f, tap %s" $stop \
    [mean_arrival $iterms] $target [[[$group_buffer findITerm A] getNet] getName]]
}
global_connect

# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc sdc/cayenne_top.sdc
detailed_placement
estimate_parasitics -placement
write_db $out/5_1_tree.odb

# Repair
# Setup only. Hold is repaired once, on global-route parasitics: on this tree, placement
# estimates read 5,384 hold misses at FF (worst -179.6 ps, nearly all at the tiles' inputs)
# where global route read 66 (worst -69.1 ps), and repairing them here put thousands of
# delay cells on paths that did not need them.
repair_timing -setup -setup_margin $setup_margin

# Detailed placement, without optimize_mirroring for the reason the tile's placement gives
detailed_placement

# Balance on global-route parasitics
# Placement estimates of the tree fall short of its global routes: leaves within 17 ps of
# each other here spread the top's registers over 158 ps at FF after global route in a
# trial build (a level net of the register tree read 93.6 ps where the estimate read 27.6,
# its route 57% longer than the estimate's). The tree is therefore routed globally, with
# the global-route stage's layers, and padded again on those parasitics
# (flow/top/clock_balance.tcl). The global-route stage routes the same placement afresh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_command {global_route -congestion_iterations 50}
eval $route_command
set balance [balance_on_global_route cts $tile_root $route_command]
puts "cts: on global route, [dict get $balance leaf_delay] buffers before early leaves,\
  [dict get $balance tile_delay] before the tile tree, [dict get $balance sram_delay] before SRAM groups"
check_placement -verbose
write_db $out/5_cts.odb

# Reports
estimate_parasitics -placement
set timing [open $reports/5_cts_timing.txt w]
foreach corner {SS TT FF} {
  puts $timing [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/5_cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

# Clock arrivals: registers against their mean, tiles' clock pins, SRAM groups
set clocks [open $reports/5_cts_clock.txt w]
foreach line $report_lines { puts $clocks $line }
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {SS TT FF} {
  set times [lmap corners [dict values $arrivals] { expr {[dict get $corners $corner] * 1e12} }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $clocks [format "%s registers %d, mean %.1f ps, earliest %+.1f, latest %+.1f" $corner [llength $times] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  foreach pattern {u_stop*/clk u_rb*/wclk} {
    set pin_times {}
    foreach pin [get_pins $pattern] {
      set vertex [lindex [$pin vertices] 0]
      lappend pin_times [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
    }
    puts $clocks [format "%s %-12s %d pins, %+.1f to %+.1f ps from the register mean" $corner $pattern [llength $pin_times] \
      [expr {[tcl::mathfunc::min {*}$pin_times] - $mean}] [expr {[tcl::mathfunc::max {*}$pin_times] - $mean}]]
  }
}
close $clocks
report_design_area
