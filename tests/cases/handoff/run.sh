#!/bin/bash
# scan_chains.py on the small netlists: the good one must give the expected summary, the bad ones must fail
#   bash tests/cases/handoff/run.sh [BUILD]     (default build/handoff_test)

out=${1:-build/handoff_test}
cases=tests/cases/handoff
mkdir -p "$out"
missed=0

run() {
  local name=$1 top=$2
  python3 scripts/handoff/scan_chains.py --top-netlist "$cases/$top" --tile-netlist "$cases/tile.v" \
    --out "$out/$name" > "$out/$name.log" 2>&1
}

# Good netlist: five chains, one inverter, one crossing from core_clk to apb_clk
if run good top.v && diff -u "$cases/expected_summary.csv" "$out/good/summary.csv" > "$out/good.diff"; then
  echo "good: $(tail -1 "$out/good.log")"
else
  echo "MISSED good: $(tail -1 "$out/good.log"); see $out/good.diff"
  missed=$((missed + 1))
fi

# Bad netlists: each must fail, and for its planted reason
for case in "broken:chain broken" "ambiguous:chain ambiguous"; do
  name=${case%%:*}
  reason=${case#*:}
  if run "$name" "top_$name.v"; then
    echo "MISSED $name: exit 0 ($(tail -1 "$out/$name.log"))"
    missed=$((missed + 1))
  elif grep -q "FAIL .*$reason" "$out/$name.log"; then
    echo "caught $name: $(tail -1 "$out/$name.log")"
  else
    echo "MISSED $name: failed without '$reason' ($(tail -1 "$out/$name.log"))"
    missed=$((missed + 1))
  fi
done

if [ $missed = 0 ]; then
  echo "handoff cases: PASS"
  exit 0
fi
echo "handoff cases: FAIL, $missed missed"
exit 1
