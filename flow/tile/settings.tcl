# cayenne_tile flow settings, by stage

set top cayenne_tile
set threads 4

# Floorplan
# Scan twins and port buffers are counted from the netlist. The routed tile of commit
# 4614772 held 1.18 times that area (5,412 um2 of cells and taps, 4,180 of them hold
# buffers on the port registers), so the outline leaves that growth.
set target_utilization 0.58
set tree_repair_growth 1.18
set aspect_ratio 2.0
set core_margin 1.08
set die_width_step 0.432
set die_height_step 2.16
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_R

# Pins
set ring_pin_layer M4
set ring_pin_tracks 2
set north_pin_layers {M3 M5}
set south_pin_layers {M3 M5}
set south_pin_pitch 0.576
set pin_depth 0.3
# Width along the west and east edges where the tile's abstract gives M6 as drawn (the supply
# straps) rather than as one obstruction: the ring pins' depth (flow/views/abstract.tcl)
set ring_edge_band $pin_depth

# Power
set supply_layer M6
# M5 straps at half the M6 pitch: at 5.4 um a placed tile read 0.31% drop at its
# 99th-percentile cell against the tile's 0.4% share, and 0.15% at 2.7 um.
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4

# Placement
set signal_layers M2-M5
set max_signal_layer M5
# 0.70 packed the north half to 80-95% and global route overflowed there
set placement_density 0.60
set max_fanout 24

# Scan
set scan_chains 14
set scan_chain_limit 600
set scan_balance 0.05
