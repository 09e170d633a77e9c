# cayenne_tile constraints (ps, fF); port budgets are derived in doc/tile_budgets.rst

# Mode from signoff, func in the flow
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift capture}} {
  error "cayenne_tile.sdc: unknown mode $mode"
}

# core_clk
set period [expr {$mode eq "shift" ? 10000.0 : 888.888}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_en selects the scan input of every flop and opens every clock gate. The tester
# holds it low in func and capture and high in shift. The SI checks stay timed in
# every mode, so shift hold is repaired from the func constraints too.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {ring_out_*}]
set_load 10 [get_ports {inj_req_ready inj_rsp_ready ej_req_* ej_rsp_* rb_* cfg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ring links
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$outside -max 560 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 560 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Agent inject ports
set inject_inputs [get_ports {inj_req_valid inj_req_dest* inj_req_tag* inj_req_data* inj_rsp_valid inj_rsp_dest* inj_rsp_tag* inj_rsp_data*}]
set inject_outputs [get_ports {inj_req_ready inj_rsp_ready}]
set_input_delay {*}$outside -max 420 $inject_inputs
set_input_delay {*}$outside -min 0 $inject_inputs
set_output_delay {*}$outside -max 420 $inject_outputs
set_output_delay {*}$outside -min 0 $inject_outputs

# Agent eject ports
set eject_inputs [get_ports {ej_req_ready ej_rsp_ready}]
set eject_outputs [get_ports {ej_req_valid ej_req_src* ej_req_tag* ej_req_data* ej_rsp_valid ej_rsp_src* ej_rsp_tag* ej_rsp_data*}]
set_input_delay {*}$outside -max 460 $eject_inputs
set_input_delay {*}$outside -min 0 $eject_inputs
# Flow margin on the eject-ready inputs
# Each ready input enables the clock gate of its 268-bit eject output register, and the tree
# clocks that gate about 155 ps ahead of the tile's registers (117 ps against the registers'
# mean of 272 ps at SS on top run 18a's tile), so these two inputs have the least room of any
# port: that tile read +10.2 ps here, its worst path. At the top the budget counts from a
# register whose clock path shares only its first 200 ps with the tile's, and no
# reconvergence credit applies across the reference pin, so the top reads these inputs
# about 45 ps worse than the tile does (-12.2 to -44.3 ps at SS on top run 18a's routed
# top). The flow therefore times them against a later arrival than their budget: 60 ps once
# the tree is built, and 60 ps plus the gate's 155 ps before it, when the clock is ideal and
# the gate's early clock is not yet seen. Sign-off (SIGNOFF_MODE set) times the budget alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set eject_margin [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 60 : 215}]
  set_input_delay {*}$outside -max [expr {460 + $eject_margin}] $eject_inputs
}
set_output_delay {*}$outside -max 460 $eject_outputs
set_output_delay {*}$outside -min 0 $eject_outputs

# Receive buffer SRAMs
set buffer_outputs [get_ports {rb_wen rb_waddr* rb_wdata* rb_ren rb_raddr*}]
set_output_delay {*}$outside -max 220 $buffer_outputs
set_output_delay {*}$outside -min -15 $buffer_outputs
set_input_delay {*}$outside -max 250 [get_ports {rb_rdata*}]
set_input_delay {*}$outside -min 100 [get_ports {rb_rdata*}]

# Configuration bus, reset and stop number
# stop_id is tied at the top and never toggles; it takes the channel budget so that
# the eject match and ownership logic behind it are timed as ordinary paths.
set channel_inputs [get_ports {rst_n stop_id* cfg_valid cfg_write cfg_stop* cfg_pool* cfg_wdata*}]
set_input_delay {*}$outside -max 350 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 350 [get_ports {cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata*}]

# Scan
if {$mode eq "shift"} {
  set scan_input_delay 4000
  set scan_output_delay 4000
} else {
  set scan_input_delay 350
  set scan_output_delay 200
}
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
