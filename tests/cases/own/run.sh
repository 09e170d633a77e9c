#!/bin/bash
# Every own check run on a bad input must fail, and for the planted reason
#   bash tests/cases/own/run.sh [BUILD]     (default build/own_bad)
# The cases use the final layouts when signoff has written them, else the placed databases.

bad=${1:-build/own_bad}
cases=tests/cases/own
signoff_dir=${OWN_SIGNOFF_DIR:-build/signoff}
mkdir -p "$bad"
rm -rf "${bad:?}"/*

if [ -s "$signoff_dir/cayenne_top/layout/final.v" ] && [ -s "$signoff_dir/cayenne_tile/layout/final.v" ]; then
  stage=final
  tile_db=${OWN_TILE_DB:-build/cayenne_tile/final.odb}
  top_db=${OWN_TOP_DB:-build/cayenne_top/final.odb}
else
  stage=placed
  tile_db=${OWN_TILE_DB:-build/cayenne_tile/4_place.odb}
  top_db=${OWN_TOP_DB:-build/cayenne_top/4_place.odb}
fi
echo "bad cases on the $stage databases"
missed=0

# One case: the command must fail, and its output must show the planted reason.
expect() {
  local name=$1 reason=$2
  shift 2
  echo "case $name: $*" > "$bad/$name.log"
  "$@" >> "$bad/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E ': (PASS|FAIL)' "$bad/$name.log" | tail -1)
  if [ $status != 0 ] && grep -qE "$reason" "$bad/$name.log"; then
    echo "caught $name: ${summary:-exit $status}"
  else
    echo "MISSED $name (exit $status, no line matching '$reason'): ${summary:-no summary}"
    missed=$((missed + 1))
  fi
}

# Inputs of the flat checks for the cases that change one of them
views() {
  local dir=$1
  mkdir -p "$dir"
  if [ $stage = final ]; then
    for level in cayenne_tile cayenne_top; do
      mkdir -p "$dir/signoff/$level/layout"
      ln -sf "$(realpath "$signoff_dir/$level/layout/final.v")" "$dir/signoff/$level/layout/final.v"
      ln -sfn "$(realpath "$signoff_dir/$level/parasitics")" "$dir/signoff/$level/parasitics"
    done
  else
    VIEW_DB=$tile_db VIEW_NAME=cayenne_tile VIEW_OUT=$dir/placed openroad -no_init -exit scripts/own/placed_views.tcl > "$dir/views.log" 2>&1 &&
      VIEW_DB=$top_db VIEW_NAME=cayenne_top VIEW_OUT=$dir/placed openroad -no_init -exit scripts/own/placed_views.tcl >> "$dir/views.log" 2>&1 ||
      { echo "cannot write the placed views: $(tail -1 "$dir/views.log")"; exit 1; }
  fi
}
top_netlist() {
  [ $stage = final ] && echo "$1/signoff/cayenne_top/layout/final.v" || echo "$1/placed/cayenne_top.v"
}

# Nothing to read: each check must fail rather than pass
nowhere=$bad/missing
expect missing_flat_timing 'missing or empty' \
  env OWN_OUT="$nowhere" OWN_STAGE=final OWN_SIGNOFF_DIR="$nowhere/signoff" OWN_ONLY='^func_SS$' scripts/own/flat.sh flat_timing
expect missing_vt_share 'cannot read' \
  env OWN_OUT="$nowhere" OWN_STAGE=final OWN_TILE_DB="$nowhere/tile.odb" openroad -no_init -exit scripts/own/vt_share.tcl
expect missing_utilization 'cannot read' \
  env OWN_OUT="$nowhere" OWN_STAGE=final OWN_TOP_DB="$nowhere/top.odb" openroad -no_init -exit scripts/own/utilization.tcl
expect missing_scan_shift 'missing' \
  env OWN_OUT="$nowhere" OWN_STAGE=final OWN_SIGNOFF_DIR="$nowhere/signoff" scripts/own/scan_shift.sh
expect missing_mbist_gates 'missing' \
  env OWN_OUT="$nowhere" OWN_STAGE=final OWN_SIGNOFF_DIR="$nowhere/signoff" scripts/own/mbist_gates.sh

# Shared views of the unchanged design
views "$bad/design"

# Setup uncertainty beyond the period
expect flat_timing 'setup -([5-9][0-9]{2}|[0-9]{4,})\.[0-9] ps' \
  env OWN_OUT="$bad/design" OWN_STAGE=$stage OWN_SIGNOFF_DIR="$bad/design/signoff" OWN_ONLY='^func_SS$' \
  OWN_TOP_SDC=$cases/top_tight_setup.sdc scripts/own/flat.sh flat_timing

# One SRAM's write clock cut from the tree
views "$bad/skew"
netlist=$(top_netlist "$bad/skew")
cp --remove-destination "$(realpath "$netlist")" "$netlist.cut"
perl -0pi -e 's/\.wclk\([^)]*\)/.wclk(own_bad_floating_clock)/' "$netlist.cut"
mv "$netlist.cut" "$netlist"
expect clock_skew '[1-9][0-9]* pins without core_clk' \
  env OWN_OUT="$bad/skew" OWN_STAGE=$stage OWN_SIGNOFF_DIR="$bad/skew/signoff" OWN_ONLY='^SS$' scripts/own/flat.sh clock_skew

# A clock-path slew limit that no pin meets
expect clock_slew '[1-9][0-9]* of [0-9]+ clock pins over the limit' \
  env OWN_OUT="$bad/design" OWN_STAGE=$stage OWN_SIGNOFF_DIR="$bad/design/signoff" OWN_ONLY='^cayenne_top_func_SS$' \
  OWN_TOP_SDC=$cases/top_clock_slew_limit.sdc scripts/own/flat.sh clock_slew

# Every tile cell on SLVT
mkdir -p "$bad/vt"
BAD_SOURCE_DB=$tile_db BAD_DB=$bad/vt/tile.odb openroad -no_init -exit $cases/vt_all_slvt.tcl > "$bad/vt/build.log" 2>&1
expect vt_share 'FAIL cayenne_tile: [0-9]+ of [0-9]+ cells SLVT' \
  env OWN_OUT="$bad/vt" OWN_STAGE=$stage OWN_TILE_DB="$bad/vt/tile.odb" OWN_TOP_DB="$top_db" \
  openroad -no_init -exit scripts/own/vt_share.tcl

# Half of the tile's cells removed
mkdir -p "$bad/utilization"
BAD_SOURCE_DB=$tile_db BAD_DB=$bad/utilization/tile.odb openroad -no_init -exit $cases/utilization_half_cells.tcl > "$bad/utilization/build.log" 2>&1
expect utilization 'FAIL cayenne_tile: [0-9.]+% \(band 55% to 61%\)' \
  env OWN_OUT="$bad/utilization" OWN_STAGE=$stage OWN_TILE_DB="$bad/utilization/tile.odb" OWN_TOP_DB="$top_db" \
  openroad -no_init -exit scripts/own/utilization.tcl

# A chain report one cell longer than chain 3 of the netlist
mkdir -p "$bad/scan"
awk '/^chain 3 length / { $4 = $4 + 1 } { print }' "${OWN_TILE_CHAINS:-build/cayenne_tile/reports/scan_chains.txt}" > "$bad/scan/scan_chains.txt"
expect scan_shift 'CHAIN 3 length [0-9]+ FAIL \(the pattern comes out after' \
  env OWN_OUT="$bad/design" OWN_STAGE=$stage OWN_SIGNOFF_DIR="$bad/design/signoff" OWN_TILE_CHAINS="$bad/scan/scan_chains.txt" \
  OWN_SCAN_LEVELS=tile scripts/own/scan_shift.sh

# A stuck bit in one SRAM under the plain MBIST run
expect mbist_gates 'mbist_gates: FAIL .*failed SRAMs [0-9a-f]*[1-9a-f]' \
  env OWN_OUT="$bad/design" OWN_STAGE=$stage OWN_SIGNOFF_DIR="$bad/design/signoff" \
  OWN_MBIST_PLUSARGS="$(cat $cases/mbist_sram_fault.args)" scripts/own/mbist_gates.sh

# A scan input wired to the functional input of the tile's first scan cell
mkdir -p "$bad/scan_paths"
if [ $stage = final ]; then tile_netlist=$signoff_dir/cayenne_tile/layout/final.v; else tile_netlist=$bad/design/placed/cayenne_tile.v; fi
perl -0pe 's/(\n SDFH\w+ [^\n]*\n(?:    \.\w+\([^)]*\),\n)*?    \.D\()[^)]*\)/${1}scan_in[3])/' "$tile_netlist" > "$bad/scan_paths/cayenne_tile.v"
expect scan_false_paths 'FAIL cayenne_tile scan_en_low: scan_in reaches register .* and changes it' \
  env OWN_OUT="$bad/scan_paths" scripts/own/scan_false_paths.sh --tile "$bad/scan_paths/cayenne_tile.v"

if [ $missed = 0 ]; then
  echo "bad cases: PASS, every check failed on its bad input"
  exit 0
fi
echo "bad cases: FAIL, $missed not caught"
exit 1
