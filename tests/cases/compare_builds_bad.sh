#!/bin/bash
# scripts/compare_builds.sh on two small made-up builds: it must pass on equal stages and
# fail, naming the stage, where one database differs
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for build in first second; do
  mkdir -p "$work/$build/cayenne_tile"
  for stage in 1_synth.v 2_floorplan.odb 4_place.odb; do
    echo "$stage content" > "$work/$build/cayenne_tile/$stage"
  done
done
scripts/compare_builds.sh "$work/first" "$work/second" > "$work/same.log" || { cat "$work/same.log"; echo "FAIL equal builds were not passed"; exit 1; }

echo "one more cell" >> "$work/second/cayenne_tile/4_place.odb"
if scripts/compare_builds.sh "$work/first" "$work/second" > "$work/differ.log"; then
  cat "$work/differ.log"; echo "FAIL differing builds were passed"; exit 1
fi
grep -q '^FAIL 4_place.odb differs' "$work/differ.log" || { cat "$work/differ.log"; echo "FAIL the differing stage was not named"; exit 1; }

if scripts/compare_builds.sh "$work/none" "$work/second" > "$work/missing.log"; then
  cat "$work/missing.log"; echo "FAIL a missing build was passed"; exit 1
fi
echo "compare_builds: PASS on equal builds, FAIL on a changed placement and on a missing build"
