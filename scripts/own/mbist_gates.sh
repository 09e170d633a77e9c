#!/bin/bash
# The top's bench run +test=mbist on the netlists of both levels: March C- on all 40 SRAMs through the TAP
#   scripts/own/mbist_gates.sh       (OWN_STAGE=placed for the netlists that placed_views.tcl wrote)
# OWN_MBIST_PLUSARGS adds plusargs to the run, for example a planted SRAM fault.

out=${OWN_OUT:-build/own}
stage=${OWN_STAGE:-final}
limit=${OWN_SIM_SECONDS:-3600}
work=$out/mbist_gates
design=designs/cayenne_top.json
export OWN_OUT=$out

fail() {
  echo "mbist_gates: FAIL $*" | tee "$out/mbist_gates.txt"
  exit 1
}

rm -f "$out/mbist_gates.txt" "$work/run.log"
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
for file in "$tile" "$top" "$design" sim/fakeregfile_64x64.v; do
  [ -s "$file" ] || fail "missing $file"
done

# The bench's own files and its MBIST run, as the design file lists them
bench=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.startswith("tb/")))' $design) \
  || fail "cannot read the bench files from $design"
run=$(python3 -c 'import json, sys; print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split()[0] == "+test=mbist"))' $design) \
  || fail "$design lists no +test=mbist run"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design) \
  || fail "cannot read the clock period from $design"
[ -n "$bench" ] || fail "$design lists no bench file under tb/"

scripts/own/cell_models.sh "$work/cells.v" "$tile" "$top" > "$work/cell_models.log" 2>&1 || fail "$(tail -1 "$work/cell_models.log")"

started=$(date +%s)
# shellcheck disable=SC2086
binary=$(scripts/own/sim_build.sh cayenne_tb $bench "$work/cells.v" "$tile" "$top" sim/fakeregfile_64x64.v 2> "$work/build.log") \
  || fail "the bench did not build on the netlists ($(tail -1 "$work/build.log"))"
built=$(( $(date +%s) - started ))

# shellcheck disable=SC2086
timeout "$limit" "$binary" $run $OWN_MBIST_PLUSARGS +period_ns=$period > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - started - built ))

# The bench passes when its last verdict line is BENCH PASS and nothing failed before it.
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1)
lengths=$(grep -oE 'MBIST hold lasted [0-9]+ cycles' "$work/run.log" | grep -oE '[0-9]+' | tr '\n' ' ' | sed 's/ $//')
errors=$(grep -cE 'BENCH FAIL|%Error|Assertion failed' "$work/run.log")
what=$(echo "$run $OWN_MBIST_PLUSARGS" | sed "s/ *$//")
if [ $status = 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$errors" = 0 ]; then
  echo "mbist_gates: PASS $what, runs of ${lengths:-?} cycles, build $built s, run $seconds s; $note" | tee "$out/mbist_gates.txt"
  exit 0
fi
first=$(grep -m1 -E 'ERROR.*MBIST' "$work/run.log" || grep -m1 -iE 'fail|error' "$work/run.log")
echo "mbist_gates: FAIL $what, exit $status, ${verdict:-no verdict} (${first:-no message}); $note" | tee "$out/mbist_gates.txt"
exit 1
