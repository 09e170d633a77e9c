# cayenne_tile power grid: M1/M2 rails, M5 and M6 straps, supply pins on M6
source flow/common/platform.tcl
source flow/tile/settings.tcl
set out $::env(TILE_BUILD)
set_thread_count $threads

read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# The M6 straps run east to west across the whole die and are the block's supply
# pins, so that the top lands its vertical M7 straps on them wherever a tile sits.
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer $supply_layer -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $supply_layer]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
