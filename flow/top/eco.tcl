# cayenne_top repair on extracted parasitics of the routed top, then routing of the changed nets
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

# Detailed route
# The top's full detailed route takes about an hour, so each round routes only the nets
# it cleared, then the nets that its markers name (flow/top/reroute.tcl), and every net
# afresh only if violations remain over those the route stage left. (In the denser tile,
# routing only the changed nets left M2 shorts beside the new cells.)
proc route {round cleared} {
  detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {[design_is_routed] && [detailed_route_num_drvs] <= $::accepted_route_violations} return
  if {[design_is_routed]} { reroute_marked $::reports/7_eco_round${round}_drc.rpt 2 }
  if {[design_is_routed] && [detailed_route_num_drvs] <= $::accepted_route_violations} return
  puts "eco: round $round left [detailed_route_num_drvs] violations on its own nets, routing every net afresh"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
}

# Views at the slow, typical and fast corners
# The routed database after the clock correction (flow/top/clock_eco.tcl)
set eco_input 7_clock.odb
read_db $out/$eco_input
read_views {SS TT FF}
set ::clock_tree_built 1
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers as in the route stage
set_routing_layers -signal $signal_layers -clock M6-M7
elapsed "read"

# Slew and capacitance (the flow mode leaves scan_en free, so its tree is repaired too)
proc design_repair {} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
}

# The buffer that add_slew_buffers puts beside a driver does nothing for a clock net's long
# wire, and would put a data buffer into the tree, so clock nets are left out of it.
rename slew_nets all_slew_nets
proc slew_nets {} {
  lmap name [all_slew_nets] {
    if {[[sta::sta_to_db_net [get_nets $name]] getSigType] eq "CLOCK"} {
      puts "eco: slew on clock net $name, left"
      continue
    }
    set name
  }
}

# Slew buffers at their loads
# add_slew_buffers puts its buffer beside the net's driver, which serves a weak driver but not
# a long wire. On top run 11 the scan_en branch into u_collar6 ran 75 um from the middle
# channel to four pins at the south SRAM row, and two such buffers in a row beside its driver
# left all four at 357 ps against 320 at SS, which sign-off reads in every mode. A buffer
# whose loads lie more than slew_buffer_reach from it is moved to their centre, so that it
# drives only short wires and its driver the long one into a single pin.
set slew_buffer_reach 20.0
rename add_slew_buffers add_slew_buffers_beside
proc add_slew_buffers {} {
  set first [expr {$::slew_index + 1}]
  add_slew_buffers_beside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set index $first} {$index <= $::slew_index} {incr index} {
    set buffer [$block findInst "eco_slew_buffer_$index"]
    if {$buffer eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {!$loads} continue
    set x [expr {round($sum_x / $loads)}]
    set y [expr {round($sum_y / $loads)}]
    lassign [$buffer getLocation] from_x from_y
    set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
    if {$distance <= $::slew_buffer_reach} continue
    $buffer setLocation $x $y
    puts [format "eco: eco_slew_buffer_%d moved %.1f um to its %d loads" $index $distance $loads]
  }
}

# Constraints after each SPEF
# The SDC counts the port budgets from the register nearest the core clock's mean
# arrival, chosen when it is read; read before any parasitics it may choose a register far
# from the mean on the routed tree (see the global route stage), so it is read again after
# every extraction that the rounds read.
rename read_spef read_spef_alone
proc read_spef {args} {
  read_spef_alone {*}$args
  read_sdc sdc/cayenne_top.sdc
}

# Repair rounds
# Steiner estimates of the changed nets read shorter than their routes, so repair keeps
# margins; the routes of the nets it does not touch stay as they are, so the margins are
# smaller than the tile's, whose ECO routes every net afresh. A second round mends what
# the first round's route left, with smaller margins still.
# Hold: the tiles' views read a tile's clock-to-output 7 ps longer at FF than the flat
# netlist does, so hold from a tile output into an SRAM read +3.3 ps here and -3.5 ps in
# flat timing on top run 7. Hold keeps 12 ps in the first round and 9 ps after, and a
# second round runs while any hold slack is under 7 ps.
set slew_margin 20
set cap_margin 20
set setup_margin 15
set hold_margin 12
set later_margins {slew_margin 10 cap_margin 10 setup_margin 5 hold_margin 9}
set hold_goal 7.0
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set slew_buffer BUFx4f_ASAP7_75t_R
set max_rounds 2
# Setup repair by cell sizing only. With buffering, on the routed top (5d44d0a) it stopped
# with GRT-0703 (no routed segment at a pin) in its incremental global route. Without any,
# top run 15 ended at -27.9 ps at SS: cfg_wdata[6] from the west column into u_stop4 and
# u_stop3 across the die (its detailed route 50 ps slower than its global route), and the
# delay cell at stop2_ej_rsp_ready, whose setup was estimated from placement (+5.7 ps)
# and read -5.7 once routed.
set repair_setup 1
set setup_options {-skip_buffering -skip_gate_cloning -skip_buffer_removal}

# The routing violations that the route stage left, as the clock correction counted them
# after its own routing: the ECO may end with as many.
set channel [open $reports/7_clock_violations.txt]
set accepted_route_violations [string trim [read $channel]]
close $channel
if {![string is integer -strict $accepted_route_violations]} { error "eco: no violation count in 7_clock_violations.txt" }
puts "eco: the route and clock stages left $accepted_route_violations routing violations"
source flow/common/eco_rounds.tcl
