#!/bin/bash
# Mutant 94 of the top's default draw against the original, in two proofs
#   bash tests/formal/cfg_pool.sh [CORE_EDGES [PART]]     (default 3 core edges per APB edge, both parts)
# POOL_REPLACED_DEFINE=-DPOOL_OTHER replaces the gate tile's cfg_pool in every cycle instead.
# Crossing: the APB side with both core sides, proved by PDR in SymbiYosys. The mutant's
# cfg_pool may differ only while cfg_valid is low, as long as apb_clk rises at most once in
# CORE_EDGES rising edges of core_clk. Tile: a tile whose cfg_pool is replaced while cfg_valid
# is low is equivalent to the original, proved in Yosys by induction on its pool path.

edges=${1:-3}
part=${2:-both}
out=${FORMAL_OUT:-build/formal}/cfg_pool_$edges
root=$(pwd)
mkdir -p "$out"
failed=0

# The mutant differs from the original in the cfg_pool flop alone, so one core side carries both
# flops: cfg_pool as written and cfg_pool_mutant with its load condition inverted. Both designs
# then start from the same power-up state.
perl -0pe '
  s/module cayenne_cfg \(/module cayenne_cfg_pair (/;
  s/(    output reg  \[3:0\]  cfg_pool,\n)/$1    output reg  [3:0]  cfg_pool_mutant,\n/;
  s/(    \/\/ answer, held while ack is up)/    always \@(posedge clk) begin\n        if (!(state == STATE_IDLE && request_sync)) begin\n            cfg_pool_mutant <= request_pool;\n        end\n    end\n\n$1/;
' rtl/top/cayenne_cfg.v > "$out/cayenne_cfg_pair.v"
grep -q 'cfg_pool_mutant <= request_pool' "$out/cayenne_cfg_pair.v" && grep -q 'output reg  \[3:0\]  cfg_pool_mutant' "$out/cayenne_cfg_pair.v" ||
  { echo "cfg_pool: FAIL the mutant was not planted"; exit 1; }

if [ "$part" != tile ]; then
  started=$(date +%s)
  cat > "$out/crossing.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -sv cayenne_sync.v cayenne_apb.v cayenne_cfg_pair.v
read_verilog -sv -formal cfg_pool_crossing.sv
chparam -set CORE_EDGES $edges cfg_pool_crossing
prep -top cfg_pool_crossing

[files]
$root/rtl/common/cayenne_sync.v
$root/rtl/top/cayenne_apb.v
$root/$out/cayenne_cfg_pair.v
$root/tests/formal/cfg_pool_crossing.sv
SBY
  timeout "${FORMAL_SECONDS:-600}" sby -f -d "$out/crossing" "$out/crossing.sby" prove > "$out/crossing.log" 2>&1
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$out/crossing.log" | tail -1 | cut -d'(' -f2)
  timeout "${FORMAL_SECONDS:-600}" sby -f -d "$out/crossing" "$out/crossing.sby" cover > "$out/crossing_cover.log" 2>&1
  reached=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$out/crossing_cover.log" | tail -1 | cut -d'(' -f2)
  seconds=$(( $(date +%s) - started ))
  if [ "$verdict" = PASS ] && [ "$reached" != PASS ]; then
    echo "cfg_pool crossing: FAIL, proved but vacuous: no pool write after a change of request_pool was reached (${reached:-no verdict}, see $out/crossing_cover.log)"
    failed=1
  elif [ "$verdict" = PASS ]; then
    echo "cfg_pool crossing: PASS, the mutant's cfg_pool equals the original's whenever cfg_valid is high, with $edges core edges per APB edge, and a pool write is reached ($seconds s)"
  else
    echo "cfg_pool crossing: FAIL, ${verdict:-no verdict} with $edges core edges per APB edge ($seconds s, see $out/crossing.log)"
    failed=1
  fi
fi

if [ "$part" != crossing ]; then
  started=$(date +%s)
  files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cayenne_tile.json'))['files']))")
  replaced=${POOL_REPLACED_DEFINE:--DPOOL_REPLACED}
  parts="rtl/tile/cayenne_tile_config.v rtl/tile/cayenne_credit_pools.v tests/formal/pool_path.v"

  # The pool path of the tile alone: cfg_pool must reach only the configuration registers, their
  # pool only the credit pools, and the pools' readback only the configuration registers.
  # pool_path.v joins the two as the tile does, and the gate side reads a second pool input
  # while cfg_valid is low. The pool flop, the readback built from it and the pool as it
  # enters differ by design and are left unmatched.
  printf '%s\n' pool_seen u_tile_config.cfg_pool u_tile_config.pool config_pool u_credit_pools.config_pool \
    config_state u_credit_pools.config_state u_tile_config.pool_state > "$out/blacklist.txt"
  {
    echo "read_verilog -sv -noassert $files sim/ICGx1_ASAP7_75t_L.v"
    echo "hierarchy -top cayenne_tile"
    echo "select -assert-none cayenne_tile/w:cfg_pool %co1 cayenne_tile/c:* %i cayenne_tile/c:u_tile_config %d"
    echo "select -assert-none cayenne_tile/w:config_pool %co1 cayenne_tile/c:* %i cayenne_tile/c:u_tile_config %d cayenne_tile/c:u_credit_pools %d"
    echo "select -assert-none cayenne_tile/w:config_state %co1 cayenne_tile/c:* %i cayenne_tile/c:u_tile_config %d cayenne_tile/c:u_credit_pools %d"
    echo "design -reset"
    for side in gold gate; do
      define=""
      [ $side = gate ] && define=$replaced
      echo "read_verilog -sv -noassert $define $parts"
      echo "hierarchy -top pool_path"
      echo "proc"
      echo "flatten"
      echo "opt_clean"
      echo "rename pool_path $side"
      echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make -blacklist $out/blacklist.txt gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
  } > "$out/tile.ys"
  yosys -q -l "$out/tile.log" -s "$out/tile.ys" > /dev/null 2>&1
  status=$?
  seconds=$(( $(date +%s) - started ))
  summary=$(grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$out/tile.log" | tr '\n' ' ')
  if [ $status = 0 ] && grep -q 'Equivalence successfully proven' "$out/tile.log"; then
    echo "cfg_pool tile: PASS, a tile reads cfg_pool only in the cycle of cfg_valid ($summary$seconds s)"
  else
    echo "cfg_pool tile: FAIL, not proved: ${summary:-$(grep -m1 ERROR "$out/tile.log")} ($seconds s)"
    failed=1
  fi
fi

exit $failed
