#!/bin/bash
# Continuous-integration checks, run from the project root by .ci/run and `make ci`
set -uo pipefail

export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - started)) s"
    fi
}

# signoff prints SIGNOFF PARTIAL or OPEN with exit 0, and FAIL or ERROR with a non-zero exit
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j 8
}

# Function: lock, design and bench on the RTL, then mutants and line and branch coverage
signoff_step top-function signoff/cayenne_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-function
signoff_step tile-function signoff/cayenne_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile-function

# Four-state check of the outputs after reset
step xcheck bash tb/xcheck/run.sh

# Flow of the tile through placement, then its constraints and taps
step tile-place make tile-place
signoff_step tile-early signoff/cayenne_tile.toml --early build/cayenne_tile/4_place.odb --out build/ci/tile-early

# OCV on the timing views' checks, on the placed tile, with two bad inputs
step views-ocv bash tests/cases/views/run.sh build/ci/views_ocv

# Top netlist and its constraints
step top-synth make top-synth THREADS=8
signoff_step top-early signoff/cayenne_top.toml --early build/cayenne_top/1_synth.v --out build/ci/top-early

# Floorplan and scan targets on the placed tile, and the check itself on a bad input
step tile-floorplan-check make tile-check
step tile-floorplan-check-bad make tile-check-bad
step tile-constraints-bad make tile-constraints-bad

# Scan false-path proof on small stitched netlists and on each planted fault
step scan-false-path-cases bash tests/cases/scan/run.sh build/ci/scan_cases

# Scan chain lists and the build comparison, each on good and bad inputs
step handoff-scan-chains make handoff-test
step compare-builds bash tests/cases/compare_builds_bad.sh

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
