# cayenne_tile placement: global, scan stitching, repair, detailed
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/3_pdn.odb
foreach lib [kit_liberty SS {L R} $out/lib] { read_liberty $lib }
read_sdc sdc/cayenne_tile.sdc
source $kit_rc_script

# Fanout bound for repair only, so that reset and scan enable get buffer trees
# rather than chains along the wire. It stays out of the SDC and sign-off.
set_max_fanout $max_fanout [current_design]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]

# Global placement
global_placement -timing_driven -routability_driven -density $placement_density
write_db $out/4_1_global.odb

# Scan chains in placement order
set lengths [scan_stitch $block $scan_chains $lockup_latch [[$block findBTerm clk] getNet] $reports/scan_chains.txt]
puts "scan: [llength $lengths] chains, lengths $lengths"

# Repair
# The scan enable is a constant in func, and constant nets are left alone by both
# commands, so it is released here to get its buffer tree for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
write_db $out/4_2_repaired.odb

# Detailed placement
# Without optimize_mirroring: it breaks ties between equal orientations by the order of
# objects in memory, which differs between processes of the same stage. Two launches of
# this stage at once from the same inputs gave two placements with it (top runs 8 and 9
# differed from here on) and one without it.
detailed_placement
check_placement -verbose
check_constraints
write_db $out/4_place.odb

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set timing [open $reports/4_place_timing.txt w]
puts $timing "setup at SS, 5% derates, 27 ps uncertainty, ideal clocks"
puts $timing [format "worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $reports/4_place_timing.txt

# Worst paths as start, end, slack and logic depth, for the RTL owner
proc write_paths {channel title path_ends} {
  puts $channel $title
  puts $channel [format "%-8s %-5s %-7s %-50s %s" slack_ps cells buffers startpoint endpoint]
  foreach path_end $path_ends {
    set pins [lreverse [[$path_end path] pins]]
    if {[sta::is_clock_src [lindex $pins 0]]} { set pins [lrange $pins 1 end] }
    set start [lindex $pins 0]
    set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    set cells {}
    foreach pin [lrange $pins 1 end-1] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_full_name $inst] ne $start_name} { dict set cells [get_full_name $inst] [get_property $inst ref_name] }
    }
    set buffers [llength [lsearch -all -regexp [dict values $cells] {^(BUF|INV|HB)}]]
    puts $channel [format "%-8.1f %-5d %-7d %-50s %s" [sta::time_sta_ui [$path_end slack]] [dict size $cells] $buffers \
      $start_name [get_full_name [[$path_end path] pin]]]
  }
  puts $channel ""
}
set summary [open $reports/4_place_paths.txt w]
write_paths $summary "All paths" [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
write_paths $summary "Register to register" \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

# Picture, reduced to 16 colours to stay small
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/4_place_full.png
exec convert $out/4_place_full.png -colors 16 PNG8:$reports/4_place.png
