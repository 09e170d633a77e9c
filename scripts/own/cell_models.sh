#!/bin/bash
# Simulation models of the kit cells that the given netlists use, from the kit's Liberty functions
#   scripts/own/cell_models.sh OUT.v NETLIST...
# Yosys leaves out the clock gates (their state table has no function), so they get a model
# written here, with the enable latched while the clock is low.

out=$1
shift
[ -n "$out" ] && [ $# -gt 0 ] || { echo "usage: $0 OUT.v NETLIST..."; exit 2; }
for netlist in "$@"; do
  [ -s "$netlist" ] || { echo "cell_models: FAIL missing netlist $netlist"; exit 1; }
done

work=$(dirname "$out")/cell_models
mkdir -p "$work"
lib_dir=${OWN_OUT:-build/own}/lib/SS
tclsh scripts/own/liberty.tcl SS > "$work/liberty.log" 2>&1 || { echo "cell_models: FAIL Liberty: $(tail -1 "$work/liberty.log")"; exit 1; }

grep -ohE '^\s*[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)\b' "$@" | tr -d ' ' | sort -u > "$work/used.txt"
grep -v '^ICG' "$work/used.txt" > "$work/from_liberty.txt"
grep '^ICG' "$work/used.txt" > "$work/gates.txt"
[ -s "$work/used.txt" ] || { echo "cell_models: FAIL no kit cell found in $*"; exit 1; }

# Functions from Liberty
{
  for lib in "$lib_dir"/*.lib; do echo "read_liberty -ignore_miss_func $lib"; done
  echo "select -none"
  while read -r cell; do echo "select -add $cell"; done < "$work/from_liberty.txt"
  echo "write_verilog -noattr -selected $work/liberty_cells.v"
} > "$work/models.ys"
TMPDIR=/tmp yosys -q -s "$work/models.ys" > "$work/yosys.log" 2>&1 || { echo "cell_models: FAIL yosys: $(grep -m1 ERROR "$work/yosys.log")"; exit 1; }

# Clock gates
: > "$work/gate_cells.v"
while read -r cell; do
  cat >> "$work/gate_cells.v" <<EOF
module $cell (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done < "$work/gates.txt"

cat "$work/liberty_cells.v" "$work/gate_cells.v" > "$out"
missing=$(while read -r cell; do grep -q "^module $cell\b" "$out" || echo "$cell"; done < "$work/used.txt")
[ -z "$missing" ] || { echo "cell_models: FAIL no model for $(echo "$missing" | head -5 | tr '\n' ' ')"; exit 1; }
echo "cell_models: $(wc -l < "$work/used.txt") cells modelled in $out"
