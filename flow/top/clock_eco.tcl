# cayenne_top clock correction on the routed tree's extracted parasitics, before the ECO
#
# The tree stage balances the tiles against the top's registers on global-route
# parasitics, and those read the tree differently from its detailed route. On the top
# built at ef38182 the tree stage left the tiles +6.0 ps from their target, yet on the
# routed and extracted layout the tiles' registers came +68.8 ps after the top's at SS and
# +45.6 ps at FF: global route had put 46 um of one level net of the register tree
# (clknet_1_0_0_core_clk) on M2, which read 120 ps where the extracted route reads 64, and
# half of the register tree was late by that much on its estimate. The tiles' eject-ready
# inputs then missed hold by up to 77.3 ps at SS with about 60 ps of setup slack, a window
# that delay cells cannot meet, and the ECO's repair left them.
#
# This stage measures the tree on extracted parasitics and corrects it where it is cheap:
# - each register (or latch) whose clock pin shares a net with clock buffers gets a clock
#   buffer of its own beside it;
# - each tile whose registers come before the latest tile's gets the number of clock
#   buffers (pads) in front of its clock pin that brings it nearest the latest tile;
# - the tiles as a whole then lose buffers from the delay chain ahead of the tile tree's
#   root (tile_delay_*, put in by the tree stage) when late, or gain buffers there when
#   early, until their mean is within half a buffer of tile_lag after the top's register mean;
# - SRAM groups early against their collar by more than the tree stage's tolerance get
#   buffers in front of their group buffer, as the tree stage pads them.
# Only the nets these edits change are routed again. The errors before and after, each on
# its own extraction, are in reports/7_clock.txt.
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/reroute.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
# Detailed routing runs at 8 threads, as in the route stage.
set_thread_count 8
source flow/common/eco.tcl

read_db $out/7_route.odb
read_views {SS TT FF}
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }
set_routing_layers -signal $signal_layers -clock M6-M7
elapsed "read"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
source flow/top/clock_balance.tcl
set tile_pins [tile_clock_pins]

# The SDC counts its port budgets from a register chosen on the parasitics it is read
# with, so it is read again after each SPEF (as in the ECO stage).
rename read_spef read_spef_alone
proc read_spef {args} {
  read_spef_alone {*}$args
  read_sdc sdc/cayenne_top.sdc
}

# Delay of one clock buffer in a chain, averaged over SS and FF, from the chain ahead of
# the tile tree's root as routed
proc chain_of {root {pattern tile_delay_*}} {
  set chain {}
  set inst $root
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match $pattern [$driver getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc buffer_delay {chain {corners {SS FF}}} {
  set delays {}
  foreach buffer $chain {
    set name [$buffer getName]
    set sum 0.0
    foreach corner $corners {
      set sum [expr {$sum + [arrival_at $name/Y $corner] - [arrival_at $name/A $corner]}]
    }
    lappend delays [expr {$sum / [llength $corners]}]
  }
  if {![llength $delays]} { return $::leaf_buffer_delay }
  return [expr {[lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]}]
}

# The first count buffers of a chain, next to its root, go: the root takes their input net.
proc remove_chain {chain count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex $chain $index]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} { $iterm disconnect; $iterm connect $input }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Worst setup slack over the given pins of a leaf's registers
proc leaf_slack {sinks pins} {
  set worst 1e9
  foreach iterm $sinks {
    set inst [[$iterm getInst] getName]
    foreach pin $pins {
      set sta_pin [sta::find_pin $inst/$pin]
      if {$sta_pin eq "NULL"} continue
      set slack [get_property $sta_pin slack_max]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}
# Figures: each tile's error against the register mean, averaged over SS and FF, and each
# SRAM group's error against its collar at FF (the tree stage's measure)
proc tile_errors {} {
  set errors {}
  foreach pin $::tile_pins {
    lappend errors [expr {([mean_arrival [list $pin] SS] + [tile_view_latency SS] - [register_mean SS] +
                           [mean_arrival [list $pin] FF] + [tile_view_latency FF] - [register_mean FF]) / 2.0 - $::mean_shift}]
  }
  return $errors
}

proc report_clock {title} {
  set lines [list $title]
  foreach corner {SS FF} {
    set mean [register_mean $corner]
    lappend lines [format "%s registers' mean %.1f ps; tiles' registers %s" $corner $mean \
      [join [lmap pin $::tile_pins {
        format "%+.1f" [expr {[mean_arrival [list $pin] $corner] + [tile_view_latency $corner] - $mean}]
      }] " "]]
    set sram_times {}
    foreach {stop buffer pins collar} [sram_groups] {
      lappend lines [format "%s SRAM group %d: %+.1f ps from the register mean, %+.1f from its collar's" $corner $stop \
        [expr {[mean_arrival $pins $corner] - $mean}] [expr {[mean_arrival $pins $corner] - [mean_arrival $collar $corner]}]]
      foreach pin $pins { lappend sram_times [mean_arrival [list $pin] $corner] }
    }
    set register_times [lsort -real [lmap corners [dict values [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
      expr {[dict get $corners $corner] * 1e12}
    }]]
    set sram_times [lsort -real $sram_times]
    lappend lines [format "%s top registers %.1f to %.1f ps, SRAM clock pins %.1f to %.1f ps (midway between early and late)" $corner \
      [lindex $register_times 0] [lindex $register_times end] [lindex $sram_times 0] [lindex $sram_times end]]
  }
  set channel [open $::reports/7_clock.txt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

file delete $reports/7_clock.txt
estimate_parasitics -placement
extract $out/7_route.odb 7_clock_before
report_clock "Routed tree (7_route.odb), extracted"

# Edits
set tile_root [$block findInst tile_clock_buffer_1_0]
if {$tile_root eq "NULL"} { error "clock: no tile tree root tile_clock_buffer_1_0" }
set chain [chain_of $tile_root]
set step [buffer_delay $chain]
set slow_step [buffer_delay $chain SS]
puts [format "clock: %d buffers ahead of the tile tree's root, %.1f ps each (SS and FF averaged), %.1f at SS" \
  [llength $chain] $step $slow_step]

# Leaves of the top's register tree
# The tree stage pads early leaves on global-route parasitics, which read the tree
# differently from its route: on top run 7 the top's registers spread from 703 to 801 ps
# at SS, the latest behind four padding buffers, and set the skew across the hierarchy
# (129.2 ps against 100). Each leaf more than three quarters of a buffer from the register
# mean (SS and FF averaged) gains buffers when early or loses padding buffers when late,
# as long as the paths that the move shortens keep leaf_setup_margin beyond it. All are
# measured here, before any edit.
set leaf_setup_margin 20.0
set mean_both [expr {([register_mean SS] + [register_mean FF]) / 2.0}]
set leaf_moves {}
set leaf_notes {}
set mean_shift 0.0
set leaf_registers 0
foreach leaf [averaged_leaves clock] {
  lassign $leaf time driver count
  incr leaf_registers $count
  set error [expr {$time - $mean_both}]
  if {abs($error) < 0.75 * $step} continue
  set buffers [expr {int(round(abs($error) / $step))}]
  set sinks [lindex [leaf_of [[$driver findITerm Y] getNet]] 1]
  if {$error > 0} {
    set padding [chain_of $driver leaf_delay_*]
    set buffers [expr {min($buffers, [llength $padding])}]
    if {$buffers == 0} {
      lappend leaf_notes [format "%s: %.1f ps late, no padding buffer ahead of it" [$driver getName] $error]
      continue
    }
    set slack [leaf_slack $sinks {D SI}]
  } else {
    set slack [leaf_slack $sinks {QN Q}]
  }
  set shift [expr {$buffers * $step}]
  if {$slack < $shift + $leaf_setup_margin} {
    lappend leaf_notes [format "%s: %+.1f ps, left, since the paths it shortens have %.1f ps of setup slack" [$driver getName] $error $slack]
    continue
  }
  set sign [expr {$error > 0 ? -1 : 1}]
  lappend leaf_moves $driver [expr {$sign * $buffers}] $error $slack
  set mean_shift [expr {$mean_shift + $sign * $shift * $count}]
}
if {$leaf_registers == 0} { error "clock: no leaf of the top's register tree found" }
set mean_shift [expr {$mean_shift / $leaf_registers}]
foreach line $leaf_notes { puts "clock: $line" }
set errors [tile_errors]

# SRAM groups, measured before any edit
# Each group's clock pins sit at most sram_lead before the register mean at SS, so that
# they stay inside the skew window with the tiles' latest registers; the hold of the
# SRAM's 50 ps is left to the ECO's repair on its inputs. As in the tree stage a group is
# also held no earlier than sram_offset before its collar's registers at FF.
set sram_lead 35.0
set slow_mean [expr {[register_mean SS] + $mean_shift * $slow_step / $step}]
set sram_moves {}
foreach {stop buffer pins collar} [sram_groups] {
  set collar_error [expr {[mean_arrival $pins FF] - ([mean_arrival $collar FF] - $sram_offset)}]
  set lead [expr {$slow_mean - [mean_arrival $pins SS]}]
  set count 0
  if {$collar_error < -$leaf_tolerance} { set count [expr {max(1, int(round(-$collar_error / $step)))}] }
  if {$lead > $sram_lead + 5.0} { set count [expr {max($count, int(ceil(($lead - $sram_lead - 5.0) / $slow_step)))}] }
  if {$count > 0} { lappend sram_moves $stop $buffer $count $lead $collar_error }
}

set before [connections]
global_route -start_incremental
set edits {}

# Registers on level nets (flow/top/clock_balance.tcl), again after the route's edits
foreach edit [buffer_level_registers] { lappend edits $edit }
# Far registers on the test clocks' leaves
# The tree stage clusters the few registers of tap_tck and apb_clk over the whole die: on top
# run 11 a tap_tck leaf buffer in the middle channel drove two TAP shift bits 208 um away,
# which read 123.9 ps of clock slew at TT against 60. Registers of those clocks farther than
# clock_reach from their leaf buffer are grouped by place, and each group gets a chain of
# clock buffers towards it, one every clock_reach. core_clk's leaves are left to the
# balancing above, since a chain would move their registers' latency.
set clock_reach 80.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $clock_reach} { lappend far [list $iterm $x $y] }
  }
  if {![llength $far]} continue
  set first [lindex $far 0 0]
  set clocks [lmap clock [get_property [sta::find_pin "[[$first getInst] getName]/[[$first getMTerm] getName]"] clocks] { get_name $clock }]
  if {"core_clk" in $clocks} continue
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $clock_reach / 2} { lappend group $sink } else { lappend rest $sink }
    }
    set far $rest
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])}]
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $clock_reach)))}]
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
      set name "clock_reach_[incr ::delay_index]"
      while {[$block findInst $name] ne "NULL"} { set name "clock_reach_[incr ::delay_index]" }
      set buffer [place_buffer $name [expr {$driver_x + ($centre_x - $driver_x) * $index / $count}] \
        [expr {$driver_y + ($centre_y - $driver_y) * $index / $count}]]
      [$buffer findITerm A] connect $feed
      set feed [drive_net $buffer ${name}_net]
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $feed
    }
    lappend edits [format "%s: %d registers %.1f um from its driver (%s) get a chain of %d clock buffers" \
      [$net getName] [llength $group] $distance [join $clocks ,] $count]
  }
}

foreach {driver buffers error slack} $leaf_moves {
  if {$buffers > 0} {
    delay_ahead $driver $buffers leaf_delay
    lappend edits [format "leaf %s: %d buffers added (%.1f ps early, %.1f ps of setup slack after its registers)" \
      [$driver getName] $buffers [expr {-$error}] $slack]
  } else {
    remove_chain [chain_of $driver leaf_delay_*] [expr {-$buffers}]
    lappend edits [format "leaf %s: %d padding buffers taken out (%.1f ps late, %.1f ps of setup slack into its registers)" \
      [$driver getName] [expr {-$buffers}] $error $slack]
  }
}
if {[llength $leaf_moves]} {
  lappend edits [format "register mean moved by %+.1f ps (SS and FF averaged) by the leaf edits" $mean_shift]
}

# A pad in front of a tile's clock pin moves the tile further than a buffer of the root's
# delay chain does, since the pad also takes over the drive of the tile's clock pin. On a
# copy of top run 20's routed top one pad moved its tile by 35.3 ps at SS and 23.3 at FF,
# two by 53.0 and 33.4, where a chain buffer is 17.7 ps (SS and FF averaged). Counted as
# chain buffers, stops 3 and 4 took two pads for a 27 ps gap and came 23 ps after the
# latest tile, where u_stop3/scan_out[13] missed output setup in shift by 3.5 ps. Pads now
# count as pad_entry plus one chain buffer each, and a tile takes the number of pads that
# brings it nearest the latest tile.
set pad_entry 11.6
proc pad_delay {count} {
  if {$count == 0} { return 0.0 }
  return [expr {$::pad_entry + $count * $::step}]
}
set latest [tcl::mathfunc::max {*}$errors]
foreach pin $tile_pins error $errors {
  set gap [expr {$latest - $error}]
  set count 0
  while {abs($gap - [pad_delay [expr {$count + 1}]]) < abs($gap - [pad_delay $count])} { incr count }
  if {$count == 0} continue
  set tile [$pin getInst]
  for {set index 0} {$index < $count} {incr index} {
    set name "tile_pad_[incr ::delay_index]"
    while {[$block findInst $name] ne "NULL"} { set name "tile_pad_[incr ::delay_index]" }
    lassign [$pin getAvgXY] found x y
    set buffer [place_buffer $name $x $y]
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect [drive_net $buffer ${name}_net]
  }
  lappend edits [format "%s: %d buffers ahead of its clock pin (%.1f ps before the latest tile, %.1f ps estimated for the pads)" \
    [$tile getName] $count $gap [pad_delay $count]]
}
# The tiles' registers are held tile_lag after the top's register mean (SS and FF averaged).
# Each tile's eject-ready inputs enable clock gates that its tree clocks about 155 ps ahead
# of its registers, and their budget counts from a top register with no reconvergence credit
# across the reference pin, so those inputs bind setup at SS. On top run 20 this stage
# brought the latest tile to the mean and the four earliest 28 ps earlier than they were,
# and setup at SS went from -4.8 to -9.4 ps (u_stop1/ej_rsp_ready). Held 15 ps late, on a
# copy of that run's routed top, the tiles came +8.7 to +37.1 ps after the mean at SS, and
# setup read +11.5 ps at SS after this stage and +5.3 ps after the ECO (hold +1.7 ps at FF).
set tile_lag 15.0
set mean_error [expr {$latest - $tile_lag}]
set count [expr {int(round($mean_error / $step))}]
if {$count > 0} {
  if {$count > [llength $chain]} { error "clock: the tiles are $mean_error ps late, over the $step ps each of [llength $chain] chain buffers" }
  remove_chain $chain $count
  lappend edits [format "tile tree: %d buffers taken out of its root's delay chain (tiles %.1f ps late)" $count $mean_error]
} elseif {$count < 0} {
  delay_ahead $tile_root [expr {-$count}] tile_delay
  lappend edits [format "tile tree: %d buffers added to its root's delay chain (tiles %.1f ps early)" [expr {-$count}] [expr {-$mean_error}]]
}
foreach {stop buffer count lead collar_error} $sram_moves {
  delay_ahead $buffer $count sram_delay
  lappend edits [format "SRAM group %d: %d buffers ahead of its group buffer (%.1f ps before the register mean at SS, %+.1f from its collar's less the offset at FF)" \
    $stop $count $lead $collar_error]
}
foreach line $edits { puts "clock: $line" }
set channel [open $reports/7_clock.txt a]
puts $channel "Edits"
foreach line $edits { puts $channel "  $line" }
close $channel

# Legalize the new buffers only, clear the changed nets and route them
set after [connections]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
# Nets of the pins that changed, pin by pin: a tile's clock pin changes its net and the
# tile's thousand other pins keep theirs.
set nets [dict create]
dict for {name view} $after {
  set old [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 1] : {}}]
  foreach {pin net} [lindex $view 1] {
    if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
      dict set nets $net 1
      if {[dict exists $old $pin]} { dict set nets [dict get $old $pin] 1 }
    }
  }
}
set cleared 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "clock: [llength $edits] edits, $cleared nets cleared for routing"
global_route -end_incremental -congestion_report_file $reports/7_clock_congestion.rpt -verbose
# As many routing violations as the route stage left, and no more; where the changed nets
# leave more, the marked nets are routed again, and then every net afresh, as in the ECO stage.
set route_report [open $reports/7_route_drc.rpt]
set accepted [regexp -all {violation type:} [read $route_report]]
close $route_report
detailed_route -output_drc $reports/7_clock_drc.rpt -drc_report_iter_step 10 -verbose 1
if {[design_is_routed] && [detailed_route_num_drvs] > $accepted} { reroute_marked $reports/7_clock_drc.rpt 2 }
if {![design_is_routed] || [detailed_route_num_drvs] > $accepted} {
  puts "clock: [detailed_route_num_drvs] routing violations on the changed nets, routing every net afresh"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/7_clock_drc.rpt -drc_report_iter_step 10 -verbose 1
}
if {![design_is_routed]} { error "clock: nets left unrouted" }
if {[detailed_route_num_drvs] > $accepted} {
  error "clock: [detailed_route_num_drvs] routing violations, over the route stage's $accepted"
}
set channel [open $reports/7_clock_violations.txt w]
puts $channel [detailed_route_num_drvs]
close $channel
write_db $out/7_clock.odb
elapsed "edits and routing"

extract $out/7_clock.odb 7_clock_after
report_clock "Corrected tree (7_clock.odb), extracted"
elapsed "reports"
