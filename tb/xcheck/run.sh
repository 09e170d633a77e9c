#!/bin/sh
# Four-state simulation of cayenne_top in Icarus Verilog; exits non-zero unless it prints XCHECK PASS.
# XCHECK_SOURCES replaces the design files. With a stub top whose apb_pready
# is left undriven (kept under build/, not committed) this script reports
# XCHECK FAIL and exits 1.
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/tb/xcheck"
mkdir -p "$out"
cd "$root" || exit 1

sources=${XCHECK_SOURCES:-"$(ls rtl/common/*.v rtl/tile/*.v rtl/top/*.v) sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_L.v"}
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s cayenne_xcheck tb/xcheck/cayenne_xcheck.v $sources \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "XCHECK FAIL: build"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
tail -12 "$out/run.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: simulator exit $status"
  exit 1
fi
grep -q '^XCHECK PASS$' "$out/run.log" || exit 1
