#!/bin/bash
# The timing views' OCV procedure on the placed tile: bash tests/cases/views/run.sh [OUT] [DB]
set -uo pipefail
out=${1:-build/views_ocv_test}
db=${2:-build/cayenne_tile/4_place.odb}
[ -f "$db" ] || { echo "views-ocv: no placed tile at $db"; exit 1; }
mkdir -p "$out"
VIEWS_TEST_OUT=$out VIEWS_TEST_DB=$db openroad -no_init -threads 4 -exit tests/cases/views/ocv.tcl > "$out/ocv.log" 2>&1
status=$?
grep '^views-ocv:' "$out/ocv.log"
grep -q '^views-ocv: 0 failed$' "$out/ocv.log" || { echo "views-ocv: no clean summary (exit $status)"; tail -5 "$out/ocv.log"; exit 1; }
exit $status
