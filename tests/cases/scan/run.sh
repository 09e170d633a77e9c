#!/bin/bash
# The scan false-path proof on small netlists: it must pass on the stitched ones and fail on each
# planted fault for its reason
#   bash tests/cases/scan/run.sh [BUILD]     (default build/scan_cases)

out=${1:-build/scan_cases}
cases=tests/cases/scan
mkdir -p "$out"
rm -rf "${out:?}"/*
missed=0

# One case: the check's exit status and a line of its output must match.
expect() {
  local name=$1 status_wanted=$2 reason=$3
  shift 3
  OWN_OUT=$out/$name scripts/own/scan_false_paths.sh "$@" > "$out/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^scan_false_paths: ' "$out/$name.log" | tail -1)
  if { [ "$status_wanted" = pass ] && [ $status = 0 ]; } || { [ "$status_wanted" = fail ] && [ $status != 0 ]; } &&
      grep -qE "$reason" "$out/$name.log"; then
    echo "as expected $name: $summary"
  else
    echo "MISSED $name (exit $status, expected $status_wanted with a line matching '$reason'): ${summary:-no summary}"
    missed=$((missed + 1))
  fi
}

expect tile pass 'scan_false_paths: PASS, 2 of 2' --tile $cases/tile.v
expect top pass 'scan_false_paths: PASS, 4 of 4' --tile $cases/tile.v --top $cases/top.v
expect tile_scan_in_read fail 'FAIL cayenne_tile scan_en_low: scan_in reaches register .*first.* and changes it' \
  --tile $cases/tile_scan_in_read.v
expect tile_scan_out_read fail 'FAIL cayenne_tile: scan_out\[0\] is read by .*reader.* on the port net' \
  --tile $cases/tile_scan_out_read.v
expect top_scan_in_read_capture fail 'FAIL cayenne_top capture: scan_in reaches register .*reader.* and changes it' \
  --tile $cases/tile.v --top $cases/top_scan_in_read_capture.v
expect top_scan_out_read fail 'FAIL cayenne_top: scan_out\[1\] from u_stop0/scan_out is read by tap_inv' \
  --tile $cases/tile.v --top $cases/top_scan_out_read.v
expect missing_netlist fail 'scan_false_paths: FAIL missing' --tile $out/missing/cayenne_tile.v

if [ $missed = 0 ]; then
  echo "scan cases: PASS, the proof passed on the stitched netlists and failed on every planted fault"
  exit 0
fi
echo "scan cases: FAIL, $missed not as expected"
exit 1
