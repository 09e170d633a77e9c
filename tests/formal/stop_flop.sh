#!/bin/bash
# Mutant 11 of the top's default draw against the original tile, by equivalence in Yosys
#   bash tests/formal/stop_flop.sh [STUCK_BIT STUCK_VALUE]     (default bit 0 stuck at 1)
# The tile is stop 7, so stop_id is tied to 7. Both tiles start from the same state with the stop
# flop at 7, the value it loads on every edge. A power-up state with another value in the flop is
# not covered.

bit=${1:-0}
value=${2:-1}
out=${FORMAL_OUT:-build/formal}/stop_flop_${bit}_$value
mkdir -p "$out/gate"
rm -f "$out"/gate/*

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cayenne_tile.json'))['files']))")
for file in $files sim/ICGx1_ASAP7_75t_L.v; do
  [ -s "$file" ] || { echo "stop_flop: FAIL missing $file"; exit 1; }
  cp "$file" "$out/gate/"
done

# The mutant: one bit of the registered stop number reads as a constant
perl -0pi -e "s/  always \@\(posedge clk\) begin\n    stop <= stop_id;\n  end\n/  reg [2:0] stop_flop;\n\n  always \@(posedge clk) begin\n    stop_flop <= stop_id;\n  end\n\n  always \@(*) begin\n    stop = stop_flop;\n    stop[$bit] = 1'b$value;\n  end\n/" \
  "$out/gate/cayenne_slot_counter.v"
grep -q "stop\[$bit\] = 1'b$value;" "$out/gate/cayenne_slot_counter.v" || { echo "stop_flop: FAIL the mutant was not planted"; exit 1; }

read_design() {
  local name=$1 flop=$2
  shift 2
  echo "read_verilog -sv -noassert $*"
  echo "hierarchy -top cayenne_tile"
  echo "proc"
  echo "flatten"
  echo "delete -input w:stop_id"
  echo "connect -set stop_id 3'd7"
  echo "setattr -set init 3'b111 w:$flop"
  echo "opt -full"
  echo "clk2fflogic"
  echo "opt_clean"
  echo "rename cayenne_tile $name"
  echo "design -stash $name"
}

gate_files=$(for file in $files sim/ICGx1_ASAP7_75t_L.v; do echo "$out/gate/$(basename "$file")"; done)
{
  read_design gold u_slot_counter.stop $files sim/ICGx1_ASAP7_75t_L.v
  read_design gate u_slot_counter.stop_flop $gate_files
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make -inames gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > "$out/proof.ys"

started=$(date +%s)
yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1
status=$?
seconds=$(( $(date +%s) - started ))
summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$out/proof.log" | tr '\n' ' ')
if [ $status = 0 ] && grep -q 'Equivalence successfully proven' "$out/proof.log"; then
  echo "stop_flop: PASS, stop 7 with bit $bit of its stop flop stuck at $value is equivalent to the original tile ($summary$seconds s)"
  exit 0
fi
echo "stop_flop: FAIL, bit $bit stuck at $value not proved equivalent: ${summary:-$(grep -m1 ERROR "$out/proof.log")} ($seconds s)"
exit 1
