#!/bin/bash
# Bad inputs for the tile's abstract (flow/views/abstract.tcl), which gives M6 as drawn in a
# band along the tile's west and east edges and fails if anything but the supply straps is
# on M6 there. From a routed tile database it makes two bad copies, and runs the script on
# the database as it is and on each copy:
#   good        the script passes and the M6 obstruction starts inside the west edge
#   strap stub  a VDD box on M6 that ends in the west band: "ends in an edge band"
#   signal M6   a signal wire on M6: "signal routing use M6"
#   scripts/views/abstract_bad.sh TILE_DB WORK_DIR
set -uo pipefail

db=$1
work=$2
[ -f "$db" ] || { echo "abstract_bad: no database $db"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
openroad="openroad -no_init -threads 4 -exit"

# The two bad copies, each from the database as it is
cat > "$work/make_bad.tcl" <<TCL
source flow/common/platform.tcl
read_lef \$tech_lef
foreach tag [dict keys \$cell_lefs] { read_lef [dict get \$cell_lefs \$tag] }
read_db $db
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [\$block getDbUnitsPerMicron]
if {\$::env(BAD) eq "strap_stub"} {
  # A VDD box on M6 from the west edge to 5 um, clear of the straps' heights
  set swire [lindex [[\$block findNet VDD] getSWires] 0]
  odb::dbSBox_create \$swire \$m6 0 [expr {3 * \$dbu}] [expr {5 * \$dbu}] [expr {3 * \$dbu + 32}] STRIPE
} else {
  # A signal wire on M6, 1 um long, in the middle of the tile
  set net [odb::dbNet_create \$block bad_m6_wire]
  set wire [odb::dbWire_create \$net]
  set encoder [odb::dbWireEncoder]
  \$encoder begin \$wire
  \$encoder newPath \$m6 ROUTED
  \$encoder addPoint [expr {30 * \$dbu}] [expr {3 * \$dbu + 16}]
  \$encoder addPoint [expr {31 * \$dbu}] [expr {3 * \$dbu + 16}]
  \$encoder end
}
write_db $work/\$::env(BAD).odb
TCL
for bad in strap_stub signal_m6; do
  BAD=$bad $openroad "$work/make_bad.tcl" > "$work/make_$bad.log" 2>&1 ||
    { tail -5 "$work/make_$bad.log"; echo "abstract_bad: FAIL, copy $bad not made"; exit 1; }
done

status=0
run() {
  local name=$1 input=$2 expected=$3
  mkdir -p "$work/$name"
  VIEW_DB=$input VIEW_OUT=$work/$name $openroad flow/views/abstract.tcl > "$work/$name.log" 2>&1
  local code=$?
  if [ -z "$expected" ]; then
    if [ $code -eq 0 ] && grep -q "^abstract: M6 obstruction from 0.3000" "$work/$name.log" &&
       grep -A1 "LAYER M6 ;" "$work/$name/cayenne_tile.lef" | tail -1 | grep -q "RECT  0.3000 0 "; then
      echo "pass $name: script passed, M6 obstruction from 0.3 um"
    else
      echo "FAIL $name: exit $code"; tail -3 "$work/$name.log"; status=1
    fi
  elif [ $code -ne 0 ] && grep -q "$expected" "$work/$name.log"; then
    echo "pass $name: failed with '$expected'"
  else
    echo "FAIL $name: exit $code, '$expected' not in its log"; tail -3 "$work/$name.log"; status=1
  fi
}
run good "$db" ""
run strap_stub "$work/strap_stub.odb" "ends in an edge band"
run signal_m6 "$work/signal_m6.odb" "signal routing use M6"
[ $status -eq 0 ] && echo "abstract_bad: PASS" || echo "abstract_bad: FAIL"
exit $status
