# cayenne_top repair on extracted parasitics of the routed top, then routing of the changed nets
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
# Detailed routing runs at 8 threads, as in the route stage.
set_thread_count 8
source flow/common/eco.tcl

# Detailed route
# The top's full detailed route takes about an hour, so each round routes only the nets
# it cleared, and every net afresh only if that leaves a violation. (In the denser tile,
# routing only the changed nets left M2 shorts beside the new cells.)
proc route {round cleared} {
  detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {[design_is_routed] && [detailed_route_num_drvs] <= $::accepted_route_violations} return
  puts "eco: round $round left [detailed_route_num_drvs] violations on its own nets, routing every net afresh"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
}

# Views at the slow, typical and fast corners
read_db $out/7_route.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner {L R} $out/lib] { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(TILE_LIB_$corner)
}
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
set slew_margin 20
set cap_margin 20
set setup_margin 15
set hold_margin 5
set later_margins {slew_margin 10 cap_margin 10 setup_margin 5 hold_margin 2}
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer HB4xp67_ASAP7_75t_R
set slew_buffer BUFx4f_ASAP7_75t_R
set max_rounds 2
# No setup repair: on the routed top (5d44d0a) it stopped with GRT-0703 (no routed segment
# at a pin) in its incremental global route, while slew and hold repair ran through.
set repair_setup 0

# The route stage's own violations, from its final report: the ECO may end with as many.
set route_report [open $reports/7_route_drc.rpt]
set accepted_route_violations [regexp -all {violation type:} [read $route_report]]
close $route_report
puts "eco: the route stage left $accepted_route_violations routing violations"
source flow/common/eco_rounds.tcl
