#!/bin/bash
# Builds a Verilator bench once for each content of its sources and prints the binary's path
#   scripts/own/sim_build.sh TOP [+define+NAME ...] FILE...
# A gate-level build of the top takes over ten minutes, so a bench whose sources and options
# are unchanged is reused from OWN_SIM_CACHE (build/own/sim), whatever folder its files came from.

top=$1
shift
cache=${OWN_SIM_CACHE:-build/own/sim}
threads=${THREADS:-4}
limit=${OWN_SIM_SECONDS:-3600}
defines=()
files=()
for argument in "$@"; do
  case $argument in
    +define+*) defines+=("$argument") ;;
    *) [ -s "$argument" ] || { echo "sim_build: missing $argument" >&2; exit 1; }; files+=("$argument") ;;
  esac
done

stamp=$( { verilator --version; echo "$top ${defines[*]}"; for file in "${files[@]}"; do sha256sum < "$file"; done; } | sha256sum | cut -c1-16)
label=$top
for define in "${defines[@]}"; do label=$label-${define#+define+}; done
obj=$cache/$label-$stamp
if [ ! -x "$obj/$top" ]; then
  mkdir -p "$cache"
  rm -rf "$obj"
  timeout "$limit" verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$top" "${defines[@]}" \
    -Mdir "$obj" -o "$top" "${files[@]}" > "$obj.log" 2>&1
  status=$?
  if [ $status != 0 ] || [ ! -x "$obj/$top" ]; then
    echo "sim_build: $top did not build (exit $status, $(grep -m1 -E '%Error|error:' "$obj.log" || tail -1 "$obj.log")), see $obj.log" >&2
    exit 1
  fi
  # Only the newest build of each bench and define set is kept.
  for old in "$cache/$label"-*; do
    [[ ${old#"$cache/$label"-} =~ ^[0-9a-f]{16}(\.log)?$ ]] || continue
    [ "$old" = "$obj" ] || [ "$old" = "$obj.log" ] || rm -rf "$old"
  done
fi
echo "$obj/$top"
