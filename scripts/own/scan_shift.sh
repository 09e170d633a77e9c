#!/bin/bash
# Scan shift simulation of every chain, on the tile alone and on the top with its eight tiles
#   scripts/own/scan_shift.sh        (OWN_STAGE=placed for the netlists that placed_views.tcl wrote)

out=${OWN_OUT:-build/own}
stage=${OWN_STAGE:-final}
limit=${OWN_SIM_SECONDS:-3600}
work=$out/scan_shift
tile_chains=${OWN_TILE_CHAINS:-build/cayenne_tile/reports/scan_chains.txt}
top_chains=${OWN_TOP_CHAINS:-build/cayenne_top/reports/scan_chains.txt}
tile_count=14
top_count=116
export OWN_OUT=$out

fail() {
  echo "scan_shift: FAIL $*" | tee "$out/scan_shift.txt"
  exit 1
}

rm -f "$out/scan_shift.txt"
mkdir -p "$work"
case $stage in
  final)
    tile=${OWN_SIGNOFF_DIR:-build/signoff}/cayenne_tile/layout/final.v
    top=${OWN_SIGNOFF_DIR:-build/signoff}/cayenne_top/layout/final.v
    note="final netlists" ;;
  placed)
    tile=$out/placed/cayenne_tile.v
    top=$out/placed/cayenne_top.v
    note="PLACED netlists, not the final layout" ;;
  *) fail "OWN_STAGE is $stage, not final or placed" ;;
esac
for file in "$tile" "$top" "$tile_chains" sim/fakeregfile_64x64.v; do
  [ -s "$file" ] || fail "missing $file"
done

# Chain lengths by scan_in bit. Top bit 14 t + c is chain c of tile t; the top's own chains come
# from its report, and a chain that no report names keeps length 0, which fails.
lengths() {
  sed -nE 's/^chain [0-9]+ length ([0-9]+) (lockups [0-9]+ )?scan_in\[([0-9]+)\].*/\3 \1/p' "$1"
}
lengths "$tile_chains" > "$work/tile_chains.txt"
[ "$(wc -l < "$work/tile_chains.txt")" = $tile_count ] || fail "$tile_chains names $(wc -l < "$work/tile_chains.txt") chains, not $tile_count"
top_report=""
if [ -s "$top_chains" ]; then
  lengths "$top_chains" > "$work/top_own_chains.txt"
  top_report=$top_chains
else
  : > "$work/top_own_chains.txt"
fi
awk -v count=$tile_count '{ length_of[$1] = $2 } END { for (bit = 0; bit < count; bit++) printf "%x\n", length_of[bit] }' \
  "$work/tile_chains.txt" > "$work/tile_lengths.hex"
awk -v tiles=8 -v count=$tile_count -v total=$top_count '
  FNR == NR { tile_length[$1] = $2; next }
  { own[$1] = $2 }
  END {
    for (bit = 0; bit < total; bit++)
      printf "%x\n", bit < tiles * count ? tile_length[bit % count] : own[bit]
  }' "$work/tile_chains.txt" "$work/top_own_chains.txt" > "$work/top_lengths.hex"

# Cell models
scripts/own/cell_models.sh "$work/cells.v" "$tile" "$top" > "$work/cell_models.log" 2>&1 || fail "$(tail -1 "$work/cell_models.log")"

# Build and run a bench, then read one line for every chain and a verdict
run() {
  local level=$1 chains=$2 define=$3
  shift 3
  local started binary
  started=$(date +%s)
  if ! binary=$(scripts/own/sim_build.sh scan_shift_tb $define scripts/own/scan_shift_tb.sv "$work/cells.v" "$@" \
      2> "$work/build_$level.log"); then
    echo "FAIL $level: the bench did not build ($(tail -1 "$work/build_$level.log"))"
    return 1
  fi
  timeout "$limit" "$binary" +lengths="$work/${level}_lengths.hex" +seed=1 > "$work/$level.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - started ))
  local passed verdict
  passed=$(grep -cE '^CHAIN [0-9]+ length [0-9]+ PASS' "$work/$level.log")
  verdict=$(grep -m1 -E '^SCAN (PASS|FAIL)' "$work/$level.log")
  grep -E '^CHAIN .* FAIL' "$work/$level.log" | head -5
  if [ $status = 0 ] && [ "$passed" = "$chains" ] && [ "${verdict#SCAN PASS}" != "$verdict" ]; then
    echo "PASS $level: $passed of $chains chains shifted, ${seconds} s"
    return 0
  fi
  echo "FAIL $level: $passed of $chains chains shifted (exit $status, ${verdict:-no verdict}), ${seconds} s"
  return 1
}

# OWN_SCAN_LEVELS=tile leaves the top out, for a quick look at the tile's chains.
failed=0
rm -f "$work/tile.result" "$work/top.result"
for level in ${OWN_SCAN_LEVELS:-tile top}; do
  case $level in
    tile) run tile $tile_count "" "$tile" ;;
    top) run top $top_count "+define+SCAN_TOP" "$tile" "$top" sim/fakeregfile_64x64.v ;;
    *) echo "FAIL $level: not a level" ; false ;;
  esac | tee "$work/$level.result"
  [ "${PIPESTATUS[0]}" = 0 ] || failed=1
done
[ -s "$work/tile.result" ] && [ -s "$work/top.result" ] || failed=1

span=$(sort -n -k2 "$work/tile_chains.txt" | awk 'NR == 1 { low = $2 } { high = $2 } END { print low " to " high }')
own=$([ -n "$top_report" ] && echo "top's own chains from $top_report" || echo "no report of the top's own chains 112 to 115")
shifted() {
  [ -s "$1" ] || { echo "not run"; return; }
  local count
  count=$(tail -1 "$1" | sed -nE 's/^(PASS|FAIL) [a-z]+: ([0-9]+ of [0-9]+ chains) shifted.*/\2/p')
  [ -n "$count" ] && echo "$count" || tail -1 "$1" | cut -d: -f2- | cut -c2-120
}
summary="tile $(shifted "$work/tile.result") shifted alone, top $(shifted "$work/top.result"); tile chains $span cells, $own; $note"
if [ $failed = 0 ]; then
  echo "scan_shift: PASS $summary" | tee "$out/scan_shift.txt"
  exit 0
fi
echo "scan_shift: FAIL $summary" | tee "$out/scan_shift.txt"
exit 1
