#!/bin/bash
# Compares two builds of one level stage by stage and names the first stage that differs
#   scripts/compare_builds.sh BUILD_A BUILD_B [LEVEL]
set -uo pipefail

first=$1
second=$2
level=${3:-cayenne_tile}
stages=(1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_global.odb 4_2_repaired.odb 4_place.odb 5_1_tree.odb 5_cts.odb
  6_groute.odb 7_route.odb 7_clock.odb 7_eco.odb 7_flat.odb final.odb final.def)

status=0
compared=0
for stage in "${stages[@]}"; do
  a=$first/$level/$stage
  b=$second/$level/$stage
  if [ ! -e "$a" ] && [ ! -e "$b" ]; then
    continue
  fi
  if [ ! -e "$a" ] || [ ! -e "$b" ]; then
    echo "FAIL $stage: present in one build only"
    status=1
    break
  fi
  compared=$((compared + 1))
  if cmp -s "$a" "$b"; then
    echo "same $stage"
  else
    echo "FAIL $stage differs: $(sha256sum "$a" | cut -c1-16) against $(sha256sum "$b" | cut -c1-16)"
    status=1
    break
  fi
done

if [ "$compared" -eq 0 ]; then
  echo "FAIL no stage of $level found in $first and $second"
  exit 1
fi
if [ "$status" -eq 0 ]; then
  echo "PASS $compared stages of $level identical"
fi
exit $status
