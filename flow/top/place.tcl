# cayenne_top placement: scan twins and chains, timing-driven global placement, repair, detailed placement
source flow/common/platform.tcl
source flow/common/scan_top.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/macro_loads.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/3_pdn.odb
set block [ord::get_db_block]

# Scan twins of the core and APB flops
set swapped [scan_top_swap $block [[$block findBTerm scan_en] getNet] $scan_clocks]
puts "scan: $swapped flops swapped for their scan twins"
read_views SS
set top_sdc_mode flow
read_sdc sdc/cayenne_top.sdc
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }

# Global placement
global_placement -timing_driven -density $placement_density
write_db $out/4_1_global.odb

# Scan chains in placement order
lassign [scan_top_stitch $block $scan_chains $scan_first_port $lockup_latch $scan_band $reports/scan_chains.txt] lengths latches
puts "scan: [llength $lengths] chains, lengths $lengths, $latches lockup latches"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $scan_chain_limit || $longest - $shortest > $scan_balance * $longest} {
  error "scan: chain lengths $lengths break the limit of $scan_chain_limit or the $scan_balance balance"
}

# Repair
# Synthesis leaves one tie cell for each constant, which would drive every SRAM mask pin.
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Eight SRAM data pins (40 fF) a buffer
lassign [split_macro_loads $block fakeregfile_* 8 BUFx4f_ASAP7_75t_R $sram_pin_room] split_nets split_buffers
puts "place: $split_buffers buffers on $split_nets nets with more than 8 SRAM input pins"
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $out/4_2_repaired.odb

# Detailed placement, without optimize_mirroring for the reason the tile's placement gives
detailed_placement
check_placement -verbose
check_constraints
write_db $out/4_place.odb

# Reports at SS in func, ideal clocks
estimate_parasitics -placement
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros } elseif {![string match TAPCELL* [$master getName]]} { incr cells }
}
report_design_area
set timing [open $reports/4_place_timing.txt w]
puts $timing "setup at SS, tile and SRAM by their Liberty views, 5% derates (10% on the SRAM), 27 ps uncertainty, ideal clocks"
puts $timing "own cells $cells (16,000 planned, 32,000 limit), macros $macros"
puts $timing [format "worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/4_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Picture, cells and macros without wires
save_image -width 900 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} $reports/4_place.png
