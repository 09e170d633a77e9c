# cayenne_top early static IR drop on the placed top, fed at points under a checkerboard of bumps
source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/bumps.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/4_place.odb
read_views TT
set top_sdc_mode func
read_sdc sdc/cayenne_top.sdc

# Resistance
# The platform gives M8 and M9 none, which stops the solver (PSM-0021), so they take
# the extraction rules' values.
source $kit_rc_script
dict for {layer rc} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}

# Load
# No workload runs on the placed top yet, so every instance draws the plan's peak estimate
# times the requirement's 1.25: each tile and SRAM its own share at its supply pins, and the
# top logic's share spread over the top's cells by their area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale $peak_scale
set top_cells {}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getName] {
    cayenne_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_peak_mw * $scale * 1e-3}] }
    fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_peak_mw * $scale * 1e-3}] }
    TAPCELL* -
    FILLER* { }
    default {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend top_cells [list [$inst getName] $area]
      set top_area [expr {$top_area + $area}]
    }
  }
}
foreach cell $top_cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$top_logic_peak_mw * $scale * 1e-3 * $area / $top_area}]
}
set total_mw [expr {(8 * $tile_peak_mw + 40 * $sram_peak_mw + $top_logic_peak_mw) * $scale}]

# Bumps
set volts [dict create VDD $supply_volts VSS 0.0]
set point_size 0.5
set feeds [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
  set bumps [bump_feeds $block $net]
  set handle [open $reports/5_ir_$net.sources.csv w]
  foreach bump $bumps {
    foreach point [lindex $bump 2] {
      lassign $point x y
      puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $point_size [dict get $volts $net]]
      dict incr feeds $net
    }
  }
  close $handle
  dict set bump_count $net [llength $bumps]
}

# Solve each rail
set report [open $reports/5_ir.txt w]
puts $report "static IR at TT, [format %.0f $total_mw] mW ([format %.2f $scale] x the plan's peak estimate), set per instance"
puts $report "bumps: checkerboard at $bump_pitch um, $bump_pad um pads, $points_per_strap points on each M9 strap under a pad"
puts $report "grid: M7 $m7_width um at $m7_pitch um, M8 $m8_width um at $m8_pitch um, M9 $m9_width um at $m9_pitch um"
puts $report [format "%-4s %6s %7s %9s %9s %9s" rail bumps points drop_mV drop_pct at_peak]
set worst_pct 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
  analyze_power_grid -net $net -vsrc $reports/5_ir_$net.sources.csv \
    -voltage_file $reports/5_ir_$net.voltage.csv -error_file $reports/5_ir_$net.errors.txt

  # Worst node from the solver's own file, so the figure does not rest on its log
  set handle [open $reports/5_ir_$net.voltage.csv r]
  gets $handle header
  set worst_mv 0.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "ir: unreadable line in $net voltages: $line" }
    set voltage [lindex $fields 5]
    set drop [expr {1000.0 * abs([dict get $volts $net] - $voltage)}]
    if {$drop > $worst_mv} { set worst_mv $drop }
    incr nodes
  }
  close $handle
  if {!$nodes} { error "ir: no $net node voltages written" }
  set pct [expr {100.0 * $worst_mv / 1000.0 / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $report [format "%-4s %6d %7d %9.2f %9.3f %9.3f" $net [dict get $bump_count $net] [dict get $feeds $net] \
    $worst_mv $pct [expr {$pct / $scale}]]
}
puts $report [format "worst %.3f%% at %.2f x peak, %.3f%% at peak, against the top's %.1f%% share" \
  $worst_pct $scale [expr {$worst_pct / $scale}] $ir_share_pct]
close $report
if {$worst_pct / $scale > $ir_share_pct} {
  error [format "ir: %.3f%% drop at peak is over the top's %.1f%% share" [expr {$worst_pct / $scale}] $ir_share_pct]
}
