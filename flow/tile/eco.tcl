# cayenne_tile repair on extracted parasitics of the routed tile, then routing afresh
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
# The full detailed route of the round runs at 8 threads.
set_thread_count 8
source flow/common/eco.tcl

# Detailed route
# Routing only the changed nets among the kept wires left 8 to 21 M2 shorts beside the new
# cells, which no iteration cleared. Every signal net is therefore routed afresh along its
# guides, the global route's for the changed nets and the route stage's for the rest.
# A later round changes a few cells only; it routes just their cleared nets first, and
# everything afresh only if that leaves a violation.
proc route {round cleared} {
  if {$round > 1 && $cleared <= $::incremental_net_limit} {
    detailed_route -output_drc $::reports/7_eco_round${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
    if {[design_is_routed] && [detailed_route_num_drvs] == 0} return
    puts "eco: round $round left [detailed_route_num_drvs] violations on its own nets, routing every net afresh"
  }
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
}
set ::clock_tree_built 1
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script
set_max_fanout $max_fanout [current_design]
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Layers as in the route stage
set clock_layers M4-M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
elapsed "read"

# The port budgets count from the register mean on the parasitics they are read with, so
# the constraints are read again after every extraction.
rename read_spef read_spef_alone
proc read_spef {args} {
  read_spef_alone {*}$args
  read_sdc sdc/cayenne_tile.sdc
}

# Slew and capacitance
# repair_design passes over nets that case analysis holds constant, which leaves the
# scan_en fanout tree alone, so its case is lifted for this step (0 is func and capture).
proc design_repair {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Repair rounds
# Steiner estimates of the changed nets read shorter than their routes, so repair keeps
# margins. The first round routes every signal net afresh (see route above).
# Setup: the fresh detailed route moves a critical path by up to about 35 ps against the
# repair's estimate. With a margin of 10 ps repair read +11.6 ps and the rerouted block
# -8.8 ps at SS (sign-off run 6); with 30 ps, +30.2 and -4.3 ps on another endpoint (an
# ICG enable). The margin is 50 ps.
# Hold: the block keeps 8 ps at every corner. Flat timing across the hierarchy read -1.9 ps
# at FF on paths from the top's agent ports into the tiles (top run 11) where the tile alone
# reads +16.8 to +25.1 ps, so no margin here covers it. An extra 15 ps on the input paths
# stalled the first round's route beside the inject pins (top run 12's record).
set slew_margin 20
set cap_margin 20
set setup_margin 50
set hold_margin 8
# A second round mends what the first round's route left, with small margins so that it
# changes few cells and routes only their nets (run 8's first round left one pin 9.9 ps
# over the slew limit, with setup +3.4 ps and hold +3.0 ps). Its setup repair removes no
# buffer: in top run 18 OpenROAD stopped with a segmentation fault in the buffer-removal move
# (UnbufferMove, estimateSlewsAfterBufferRemoval) of the second round, on 3 endpoints
# 12.8 ps short at SS after the first round's route.
set later_margins {slew_margin 10 cap_margin 10 setup_margin 5 hold_margin 2 setup_options -skip_buffer_removal}
set incremental_net_limit 200
set hold_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set slew_buffer BUFx4f_ASAP7_75t_R
set max_rounds 2
set accepted_route_violations 0
set repair_setup 1
source flow/common/eco_rounds.tcl
