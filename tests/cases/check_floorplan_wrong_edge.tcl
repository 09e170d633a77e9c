# Moves ring_in_data[0] from the west edge to the north edge of the placed tile, for
# scripts/check_floorplan.tcl to reject (pins/sides and pins/ring_heights):
#   openroad -no_init -exit tests/cases/check_floorplan_wrong_edge.tcl
#   CHECK_DB=build/cayenne_tile/tests/wrong_edge.odb openroad -no_init -exit scripts/check_floorplan.tcl
set source_db [expr {[info exists ::env(CHECK_SOURCE_DB)] ? $::env(CHECK_SOURCE_DB) : "build/cayenne_tile/4_place.odb"}]
set bad_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/cayenne_tile/tests/wrong_edge.odb"}]

read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin {ring_in_data[0]}

foreach bpin [[$block findBTerm $pin] getBPins] { odb::dbBPin_destroy $bpin }
place_pin -pin_name $pin -layer M3 -pin_size {0.018 0.3} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 2.0 / $dbu + 0.009}] [expr {[$die yMax] / double($dbu) - 0.15}]]

file mkdir [file dirname $bad_db]
write_db $bad_db
