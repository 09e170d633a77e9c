#!/bin/bash
# Runs one of the flat sta checks in every session it needs, at most THREADS at a time, and judges them all
#   scripts/own/flat.sh flat_timing|clock_skew|clock_slew
# OWN_STAGE=placed reads the netlists that placed_views.tcl wrote instead of the final ones.
# OWN_ONLY=REGEX keeps the sessions whose names match it, as the bad cases under tests/cases/own do.

check=$1
out=${OWN_OUT:-build/own}
threads=${THREADS:-4}
limit=${OWN_SESSION_SECONDS:-2400}
stage=${OWN_STAGE:-final}
export OWN_OUT=$out OWN_STAGE=$stage

fail() {
  echo "$check: FAIL $*" | tee "$out/$check.txt"
  exit 1
}

mkdir -p "$out"
rm -rf "${out:?}/$check" "$out/$check.txt"
mkdir -p "$out/$check"

# Sessions: result name, then the settings of each
case $check in
  flat_timing)
    for mode in func shift capture mbist; do
      for corner in SS FF; do echo "${mode}_$corner OWN_MODE=$mode OWN_CORNER=$corner"; done
    done ;;
  clock_skew)
    for corner in SS FF; do echo "$corner OWN_MODE=func OWN_CORNER=$corner"; done ;;
  clock_slew)
    for corner in SS FF; do
      for mode in func shift capture; do
        echo "cayenne_tile_${mode}_$corner OWN_LEVEL=cayenne_tile OWN_MODE=$mode OWN_CORNER=$corner"
      done
      for mode in func shift capture mbist; do
        echo "cayenne_top_${mode}_$corner OWN_LEVEL=cayenne_top OWN_MODE=$mode OWN_CORNER=$corner"
      done
    done ;;
  *) echo "usage: $0 flat_timing|clock_skew|clock_slew"; exit 2 ;;
esac | awk -v only="${OWN_ONLY:-.}" '$1 ~ only' > "$out/$check/sessions"
[ -s "$out/$check/sessions" ] || fail "no session matches OWN_ONLY=$OWN_ONLY"

# The sessions share the unpacked Liberty, so it is written once beforehand.
tclsh scripts/own/liberty.tcl SS FF > "$out/$check/liberty.log" 2>&1 || fail "Liberty: $(tail -1 "$out/$check/liberty.log")"

start=$(date +%s)
export check out limit
# shellcheck disable=SC2016
xargs -P "$threads" -L 1 bash -c 'name=$0; env "$@" timeout "$limit" sta -no_init -exit "scripts/own/$check.tcl" \
  > "$out/$check/$name.log" 2>&1; echo $? > "$out/$check/$name.status"' < "$out/$check/sessions"
seconds=$(( $(date +%s) - start ))

# Judge every session: a result line, an exit status that agrees with it, and no netlist or
# parasitics line that the reader could not place
while read -r name _; do
  result="$out/$check/$name.txt"
  log="$out/$check/$name.log"
  status=$(cat "$out/$check/$name.status" 2>/dev/null)
  verdict=$(awk 'NR == 1 { print $1 }' "$result" 2>/dev/null)
  if [ "$status" = 124 ]; then
    line="FAIL $name: timed out after $limit s"
  elif [ -z "$verdict" ]; then
    line="FAIL $name: no result ($(grep -m1 -E 'RESULT FAIL|Error' "$log" || echo "exit $status"))"
  elif grep -qE '^Warning [0-9]+: .*\.(v|spef) line [0-9]+' "$log"; then
    count=$(grep -cE '^Warning [0-9]+: .*\.(v|spef) line [0-9]+' "$log")
    line="FAIL $name: $count netlist or parasitics lines not matched, first: $(grep -m1 -E '^Warning [0-9]+: .*\.(v|spef) line' "$log"); $(cat "$result")"
  elif [ "$verdict" = PASS ] || [ "$verdict" = NONE ]; then
    [ "$status" = 0 ] && line=$(cat "$result") || line="FAIL $name: exit $status after $(cat "$result")"
  else
    line=$(cat "$result")
  fi
  echo "$line"
done < "$out/$check/sessions" | tee "$out/$check/results"

total=$(wc -l < "$out/$check/sessions")
failed=$(grep -vcE '^(PASS|NONE)' "$out/$check/results")
limited=$(grep -vc '^NONE' "$out/$check/results")
note=$([ "$stage" = final ] && echo "final layout" || echo "PLACED stage, estimated parasitics, not the final layout")

# Summary figures, from the sessions' own result lines
result_lines() {
  while read -r name _; do cat "$out/$check/$name.txt" 2>/dev/null; done < "$out/$check/sessions"
}
case $check in
  flat_timing)
    figure=$(sed -nE 's/^\S+ (\S+) setup (-?[0-9.]+) ps.* hold (-?[0-9.]+) ps.*/\1 \2 \3/p' <(result_lines) |
      awk 'NR == 1 || $2 < s { s = $2; sn = $1 } NR == 1 || $3 < h { h = $3; hn = $1 }
           END { if (NR) printf "worst setup %.1f ps (%s), worst hold %.1f ps (%s)", s, sn, h, hn }') ;;
  clock_skew)
    figure=$(sed -nE 's/^\S+ (\S+) spread (-?[0-9.]+) ps.*/\1 \2/p' <(result_lines) |
      awk '{ printf "%s%s %.1f ps", (NR > 1 ? ", " : "spread "), $1, $2 } END { if (NR) printf " (limit 100)" }') ;;
  clock_slew)
    if [ "$limited" = 0 ] && [ "$failed" = 0 ]; then
      figure="no SDC sets set_max_transition -clock_path (read ${OWN_TILE_SDC:-sdc/cayenne_tile.sdc} in func, shift, capture and ${OWN_TOP_SDC:-sdc/cayenne_top.sdc} in func, shift, capture, mbist, at SS and FF)"
    else
      figure="$((limited - failed)) of $limited limited sessions within the limit"
    fi ;;
esac

[ -n "$figure" ] || figure="no figure read"
if [ "$failed" = 0 ] && [ "$figure" != "no figure read" ]; then
  echo "$check: PASS $figure; $total sessions, $note, ${seconds} s" | tee "$out/$check.txt"
  exit 0
fi
echo "$check: FAIL $figure; $failed of $total sessions failed, $note, ${seconds} s" | tee "$out/$check.txt"
exit 1
