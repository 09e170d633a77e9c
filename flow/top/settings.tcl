# cayenne_top flow settings, by stage

set top cayenne_top
set threads 4

# Floorplan
# The west column holds the TAP, APB slave, MBIST controller, reset synchronizers, clock
# entry and west wrap; the east column only the east wrap. Channels carry the straight ring
# links between tiles and, between the rows, cfg, scan and reset to the tiles' south edges.
set target_utilization 0.53
set top_cell_growth 1.15
set core_margin 1.08
set west_column 40.0
set east_column 15.0
set tile_channel 10.0
set row_channel 10.0
set sram_gap 6.48
set sram_pin_room 6.0
# The SRAM's pins sit on one edge (west in R0). The data comes from the middle of each group,
# so the SRAMs west of the middle are mirrored (MY) to face it, with their pin room on their
# east side; otherwise their wires cross the SRAM row on M5 and M6 to reach the far edge.
set sram_mirrored {0 1}
set macro_x_step 0.432
set macro_y_step 2.16
set tile_halo 1.08
# Width along the wrap edges (the west edges of u_stop0 and u_stop7, the east edges of u_stop3
# and u_stop4) that is left without rows: the floorplan stage gives the reason.
set wrap_room 8.0
set sram_halo 1.08
set tap_distance 25

# Pin edge of a placed SRAM, in database units, and the side its pin room lies on (-1 west,
# +1 east)
proc sram_pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} { return [list [$box xMax] 1] }
  if {[$inst getOrient] ne "R0"} { error "sram_pin_edge: [$inst getName] is [$inst getOrient], not R0 or MY" }
  return [list [$box xMin] -1]
}

# Pins
set agent_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_depth 0.3

# Power
# M7 lands on the tiles' M6 pins and, through a macro grid of M5 and M6, on the SRAMs' M4
# pins. M8 and M9 carry power only, under a checkerboard of bumps.
set bump_pitch 50.0
set bump_pad 16.0
set points_per_strap 3
set supply_volts 0.63
set m5_pitch 5.4
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 6.0
set m9_width 1.6
set m9_pitch 6.0
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114
set upper_layer_rc {M8 {8.4e-3 0} M9 {8.9e-3 0}}

# Placement
set signal_layers M2-M7
set placement_density 0.60
set setup_margin 5

# Scan
# The top's own flops go on scan_in and scan_out 112 to 115, after the tiles' 112 chains.
# Chains run in serpentine bands of this width along their route.
set scan_clocks {core_clk apb_clk}
set scan_chains 4
set scan_first_port 112
set scan_chain_limit 600
set scan_balance 0.05
set scan_band 10.0

# Early IR: the plan's peak estimate, times 1.25 for the requirement
set tile_peak_mw 25.0
set sram_peak_mw 1.0
set top_logic_peak_mw 20.0
set peak_scale 1.25
set ir_share_pct 2.0
