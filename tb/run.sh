#!/bin/sh
# Builds the bench and runs every case listed in designs/cayenne_top.json, or the plusargs given
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/tb"
mkdir -p "$out"
cd "$root" || exit 1

design=designs/cayenne_top.json
field() {
  python3 -c "import json, sys; d = json.load(open('$design')); print('\n'.join($1))"
}
sources="$(field 'd["files"]') sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_L.v"
bench="$(field 'd["bench"]["files"]')"

# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module cayenne_tb \
    -Mdir "$out/obj" -o cayenne_tb $bench $sources > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "bench build failed"
  exit 1
fi

period=0.8889
if [ $# -gt 0 ]; then
  "$out/obj/cayenne_tb" "$@" +period_ns=$period | grep -v '^- '
  exit 0
fi

status=0
field 'd["bench"]["plusargs"]' > "$out/runs.txt"
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/cayenne_tb" $args +period_ns=$period > "$out/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  printf '%-44s %-12s %6.1f s\n' "$args" "$verdict" "$seconds"
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done < "$out/runs.txt"
exit $status
