# cayenne_top constraints (ps, fF), one file for the modes func, shift, capture and mbist

# Mode: signoff names it, otherwise the flow's own mode, which is func with test_mode
# and scan_en left free so that the reset bypass and scan paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::top_sdc_mode]} {
  set mode $::top_sdc_mode
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "cayenne_top.sdc: unknown mode $mode"
}

# Clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 888.888}]
set apb_period 10000.0
set tck_period 20000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which every corner reads, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Test controls
# test_mode bypasses the reset synchronizers and scan_en selects the scan path, as the
# tester drives them in each mode. The flow leaves both free, with the bound below.
switch $mode {
  func -
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Agent ports
# The budgets hold in every mode, against the 10 ns clock in shift.
set core_outside [at_mean_arrival core_clk]
set inject_inputs [get_ports {stop*_inj_*_valid stop*_inj_*_dest* stop*_inj_*_tag* stop*_inj_*_data*}]
set inject_outputs [get_ports {stop*_inj_*_ready}]
set eject_inputs [get_ports {stop*_ej_*_ready}]
set eject_outputs [get_ports {stop*_ej_*_valid stop*_ej_*_src* stop*_ej_*_tag* stop*_ej_*_data*}]
set_input_delay {*}$core_outside -max 356 $inject_inputs
set_input_delay {*}$core_outside -min 0 $inject_inputs
set_output_delay {*}$core_outside -max 356 $inject_outputs
set_output_delay {*}$core_outside -min 0 $inject_outputs
set_input_delay {*}$core_outside -max 400 $eject_inputs
set_input_delay {*}$core_outside -min 0 $eject_inputs
set_output_delay {*}$core_outside -max 400 $eject_outputs
set_output_delay {*}$core_outside -min 0 $eject_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TAP
set tck_outside [at_mean_arrival tap_tck]
set_input_delay {*}$tck_outside -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tap_tms tap_tdi}]
# TDO changes on the falling edge of TCK and the tester strobes it just before the next
# falling edge, so its 10 ns counts from the falling edge.
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tap_tdo]

# Scan
# Outside shift the tester holds the scan inputs quiet, so they keep a nominal 100 ps.
set scan_budget [expr {$mode eq "shift" ? 4000 : 100}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]
if {$mode in {flow func capture mbist}} {
  # False path: a scan output is strobed by the tester only while scan_en is high, and no
  # logic in the macro reads it (integration notes, Test), which scripts/own/scan_false_paths.sh
  # proves on the final netlists. Outside shift it changes after the falling edge at each
  # tile's chain-end lockup latch, late in every fast cycle.
  set_false_path -to [get_ports {scan_out*}]
  # False path for setup: a scan input reaches only scan-data pins (SI), which scan_en at 0 deselects,
  # so outside shift it moves no register. The tiles' timing views keep their scan_in arcs
  # whatever scan_en holds, which timed these inputs at the functional period into the
  # tiles' chains (-79.2 ps at SS in func on the first routed top). Proved on the final
  # netlists by scripts/own/scan_false_paths.sh for func, mbist and capture (test_mode 1): with
  # scan_en at 0 no register or SRAM pin depends on a scan input.
  # Setup only, since a clocked port keeps its hold check, and only into core_clk: the
  # scan inputs into apb_clk cells cross clocks and keep the crossing's bound.
  set_false_path -setup -from [get_ports {scan_in*}] -to [get_clocks core_clk]
}

# Test controls, in the flow's mode
# The tester sets test_mode before a test and holds it, and moves scan_en only with the
# clocks at the shift period, so both are bounded by that period here. The tiles' scan
# enable needs about 940 ps of setup in their view, which only the shift period gives.
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en}]
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports {test_mode scan_en}]
}

# Resets
# Each reset is asserted asynchronously and released through its own synchronizer (the
# TAP's directly, as 1149.1 expects), so it keeps only a bound of one period of the clock it
# releases into, and no hold check. The input delays only name each reset's clock, at
# its source, so that the bound does not count the tree's mean arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_input_delay -clock tap_tck 0 [get_ports tap_trst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports core_rst_n]
# Same reason, released into apb_clk.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
# No hold check on the asynchronous APB reset.
set_false_path -hold -from [get_ports apb_rst_n]
# Same reason, tap_trst_n into tap_tck.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports tap_trst_n]
# No hold check on the asynchronous TAP reset.
set_false_path -hold -from [get_ports tap_trst_n]

# Clock crossings
# core_clk, apb_clk and tap_tck are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries data held stable by the four-phase handshake, so it keeps a
# bound of the faster clock's period and no hold check.
set crossings [list \
  core_clk apb_clk $core_period \
  apb_clk core_clk $core_period \
  core_clk tap_tck $core_period \
  tap_tck core_clk $core_period \
  apb_clk tap_tck $apb_period \
  tap_tck apb_clk $apb_period]
# In shift, every core and APB flop is a scan flop that takes SI, so a crossing between
# core_clk and apb_clk into a D pin carries no shift data, and its hold check is dropped (setup
# stays, at the shift period); the scan hops between the two
# clocks run from lockup latches to SI pins and stay timed. The scan cells' Liberty times D
# whatever scan_en holds, which read -550 ps of hold at SS into the APB crossing's
# registers on the first routed top.
if {$mode eq "shift"} {
  foreach {launch capture} {apb_clk core_clk core_clk apb_clk} {
    set scan_data {}
    foreach cell [all_registers -clock [get_clocks $capture] -edge_triggered] {
      if {![string match SDF* [get_property $cell ref_name]]} continue
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend scan_data $pin }
      }
    }
    # A netlist from before scan insertion has no scan cell, and nothing to except.
    if {![llength $scan_data]} continue
    # Shift: no hold check from the other scanned clock into a scan cell's D pin (see above).
    set_false_path -hold -from [get_clocks $launch] -to $scan_data
  }
}
foreach {launch capture bound} $crossings {
  # In shift every scanned domain is clocked in phase by the tester, so core_clk and
  # apb_clk are timed as one clock there and only the TAP stays asynchronous.
  if {$mode eq "shift" && "tap_tck" ni [list $launch $capture]} continue
  # Bound on an asynchronous crossing, as above.
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
  # No hold check across asynchronous clocks.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
