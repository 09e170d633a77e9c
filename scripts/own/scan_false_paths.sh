#!/bin/bash
# Proof of the scan false paths of the top's constraints on netlists with their chains
#   scripts/own/scan_false_paths.sh [--tile TILE.v] [--top TOP.v]
# With no argument it reads both final netlists under OWN_SIGNOFF_DIR (build/signoff). The top
# is proved with the tile as a box, so --top needs --tile as well.

out=${OWN_OUT:-build/own}
signoff_dir=${OWN_SIGNOFF_DIR:-build/signoff}
work=$out/scan_false_paths
tile=""
top=""

fail() {
  echo "scan_false_paths: FAIL $*" | tee "$out/scan_false_paths.txt"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    *) echo "usage: $0 [--tile TILE.v] [--top TOP.v]"; exit 2 ;;
  esac
done
if [ -z "$tile" ] && [ -z "$top" ]; then
  tile=$signoff_dir/cayenne_tile/layout/final.v
  top=$signoff_dir/cayenne_top/layout/final.v
fi

mkdir -p "$work"
rm -f "$out/scan_false_paths.txt"
[ -n "$tile" ] || fail "the top is proved with the tile's netlist, give --tile too"
for file in $tile $top sim/fakeregfile_64x64.v; do
  [ -s "$file" ] || fail "missing $file"
done
started=$(date +%s)

# Cell models from the kit's Liberty
scripts/own/cell_models.sh "$work/cells.v" $tile $top > "$work/cell_models.log" 2>&1 || fail "$(tail -1 "$work/cell_models.log")"

# The SRAM as a box with its model's ports
sed -n '/^module fakeregfile_64x64/,/);/p' sim/fakeregfile_64x64.v > "$work/sram_box.v"
echo endmodule >> "$work/sram_box.v"

# Three views of a level: kit cells as boxes, flattened into their functions, and flattened with
# scan_en at 0 propagated. The top's cases hold test_mode at 1 (capture) and at 0 (func, mbist).
# Registers are kept even where nothing reads them, so that every one is judged.
views() {
  local level=$1 netlist=$2
  shift 2
  local script=$work/$level.ys
  {
    echo "read_verilog -lib $work/cells.v"
    [ "$level" = cayenne_top ] && echo "read_verilog -lib $work/sram_box.v $tile"
    echo "read_verilog $netlist"
    echo "hierarchy -top $level"
    echo "write_json $work/${level}_boxes.json"
    echo "design -reset"
    echo "read_verilog $work/cells.v"
    [ "$level" = cayenne_top ] && echo "read_verilog -lib $work/sram_box.v $tile"
    echo "read_verilog $netlist"
    echo "hierarchy -top $level"
    echo "proc"
    echo "flatten"
    echo "setattr -set keep 1 t:\$*dff* t:\$*dlatch* t:\$*DFF* t:\$*DLATCH*"
    echo "opt_clean"
    echo "write_json $work/${level}_free.json"
    echo "design -save free"
    for case in "$@"; do
      echo "design -load free"
      echo "delete -input w:scan_en"
      echo "connect -set scan_en 1'b0"
      case $case in
        capture) echo "delete -input w:test_mode"; echo "connect -set test_mode 1'b1" ;;
        func) echo "delete -input w:test_mode"; echo "connect -set test_mode 1'b0" ;;
      esac
      echo "opt -full"
      echo "write_json $work/${level}_$case.json"
    done
  } > "$script"
  yosys -q -l "$work/$level.log" -s "$script" > /dev/null 2>&1 || { echo "FAIL $level: yosys: $(grep -m1 ERROR "$work/$level.log")"; return 1; }
  local cases=()
  for case in "$@"; do cases+=("$case=$work/${level}_$case.json"); done
  python3 scripts/own/scan_false_paths.py "$level" "$work/${level}_boxes.json" "$work/${level}_free.json" "${cases[@]}"
}

status=0
views cayenne_tile "$tile" scan_en_low > "$work/cayenne_tile.txt" 2>&1 || status=1
cat "$work/cayenne_tile.txt"
if [ -n "$top" ]; then
  views cayenne_top "$top" capture func > "$work/cayenne_top.txt" 2>&1 || status=1
  cat "$work/cayenne_top.txt"
fi
seconds=$(( $(date +%s) - started ))

verdicts=$(cat "$work"/cayenne_t*.txt | grep -cE '^scan (inputs|outputs) outside shift, .*: PASS$')
expected=$([ -n "$top" ] && echo 4 || echo 2)
if [ $status = 0 ] && [ "$verdicts" = "$expected" ]; then
  echo "scan_false_paths: PASS, $verdicts of $expected parts proved on $tile${top:+ and $top} in $seconds s" | tee "$out/scan_false_paths.txt"
  exit 0
fi
fail "$verdicts of $expected parts proved on $tile${top:+ and $top} in $seconds s"
