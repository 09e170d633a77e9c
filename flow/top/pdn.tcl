# cayenne_top power grid: rails, M5/M6 in the top's own rows, M7 onto the tiles and SRAMs, M8/M9 mesh
source flow/common/platform.tcl
source flow/top/settings.tcl
set out $::env(TOP_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Each strap layer pairs VDD and VSS at half its pitch. M5 and M6 stop at the tiles, whose
# abstracts block M1 to M6; M7, M8 and M9 run over everything. The M9 straps are the
# block's supply pins, under the chip's bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.12}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# Same for V8, whose default array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Tiles: M7 lands on their M6 supply pins
define_pdn_grid -name tiles -macro -cells cayenne_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: their M4 supply pins reach M7 through M5 and M6 straps of their own
define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 3.456 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Checks: every supply pin on the grid, no floating piece
global_connect
check_power_grid -net VDD -error_file $reports/3_pdn_VDD.rpt
check_power_grid -net VSS -error_file $reports/3_pdn_VSS.rpt
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "pdn: $unconnected supply pins on no net" }

write_db $out/3_pdn.odb
