#!/bin/bash
# Equivalence proofs of the surviving mutants, each also run once on a wrong variant that must fail
#   bash tests/formal/run.sh     (about 4 minutes on one thread)

missed=0

# One proof: its exit status must match, and so must its summary line.
expect() {
  local wanted=$1 pattern=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  if { [ "$wanted" = pass ] && [ $status = 0 ]; } || { [ "$wanted" = fail ] && [ $status != 0 ]; } &&
      echo "$output" | grep -qE "$pattern"; then
    echo "as expected: $*"
  else
    echo "MISSED: $* (exit $status, expected $wanted)"
    missed=$((missed + 1))
  fi
}

# Mutant 11 (top): stop 7's stop flop with bit 0 stuck at 1, and bit 1 stuck at 0 as the wrong variant
expect pass '^stop_flop: PASS' bash tests/formal/stop_flop.sh 0 1
expect fail '^stop_flop: FAIL.* [1-9][0-9]* are unproven' bash tests/formal/stop_flop.sh 1 0

# Mutant 94 (top): the crossing at the specified clock ratio and with an APB edge on every core
# edge, then the tile with cfg_pool replaced only while cfg_valid is low and in every cycle
expect pass '^cfg_pool crossing: PASS' bash tests/formal/cfg_pool.sh 3 crossing
expect fail '^cfg_pool crossing: FAIL, FAIL with 1' bash tests/formal/cfg_pool.sh 1 crossing
expect pass '^cfg_pool tile: PASS' bash tests/formal/cfg_pool.sh 3 tile
expect fail '^cfg_pool tile: FAIL.* [1-9][0-9]* are unproven' env POOL_REPLACED_DEFINE=-DPOOL_OTHER FORMAL_OUT=build/formal/pool_other \
  bash tests/formal/cfg_pool.sh 3 tile

if [ $missed = 0 ]; then
  echo "formal: PASS, mutant 11 proved from a start with the stop flop at 7, mutant 94 at the specified clock ratio, and every wrong variant failed"
  exit 0
fi
echo "formal: FAIL, $missed not as expected"
exit 1
