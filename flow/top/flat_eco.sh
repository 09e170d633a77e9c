#!/bin/bash
# Flat ECO of the routed top: threshold swaps where the tiles' netlists, not their views, miss setup
#   TOP_BUILD=build/cayenne_top TILE_DB=build/cayenne_tile/final.odb VIEWS=build/views flow/top/flat_eco.sh
set -euo pipefail

work=$TOP_BUILD/flat
rm -rf "$work"
mkdir -p "$work"/cayenne_tile/layout "$work"/cayenne_tile/parasitics "$work"/cayenne_top/layout \
  "$work"/cayenne_top/parasitics "$work"/own "$TOP_BUILD"/reports

# Netlists and parasitics as the own flat check reads them
openroad_run() { QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/top/flat_eco.tcl; }
FLAT_STEP=export FLAT_DB=$TILE_DB FLAT_LEVEL=cayenne_tile openroad_run > "$work"/export_tile.log 2>&1
FLAT_STEP=export FLAT_DB=$TOP_BUILD/7_eco.odb FLAT_LEVEL=cayenne_top openroad_run > "$work"/export_top.log 2>&1
for corner in SS FF; do
  cp "$VIEWS/cayenne_tile_$corner.spef" "$work/cayenne_tile/parasitics/$corner.spef"
  cp "$work/cayenne_top/parasitics/extracted.spef" "$work/cayenne_top/parasitics/$corner.spef"
done
OWN_OUT=$work/own tclsh scripts/own/liberty.tcl SS FF > "$work"/liberty.log 2>&1

# Swaps chosen at SS, each kept only if hold at FF allows it
export FLAT_WORK=$work OWN_OUT=$work/own OWN_SIGNOFF_DIR=$work OWN_STAGE=final OWN_MODE=func
FLAT_STEP=select OWN_CORNER=SS sta -no_init -exit flow/top/flat_eco_sta.tcl > "$work"/select.log 2>&1
FLAT_STEP=check OWN_CORNER=FF sta -no_init -exit flow/top/flat_eco_sta.tcl > "$work"/check.log 2>&1
FLAT_STEP=apply FLAT_DB=$TOP_BUILD/7_eco.odb openroad_run > "$work"/apply.log 2>&1
grep -h '^flat:' "$work"/select.log "$work"/check.log "$work"/apply.log | tee "$TOP_BUILD"/reports/7_flat.txt
test -s "$TOP_BUILD"/7_flat.odb
