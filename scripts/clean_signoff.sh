#!/bin/bash
# make signoff from a clean clone of one commit, in a fixed environment
#   scripts/clean_signoff.sh COMMIT CLONE_DIR BUILD_DIR [THREADS]
# Put CLONE_DIR beside this checkout, so that signoff finds the locked limits as it does here,
# and BUILD_DIR on a disk with room (about 25 GB), since build/ is linked there.
# The environment is fixed so that nothing from the caller's shell reaches the flow. It does
# not make the build repeat: the placer's optimize_mirroring breaks ties between equal
# orientations by the order of objects in its process's memory, and top runs 8 and 9, both
# launched this way, placed the tile differently (top run 9's record, Placement that repeats).
set -euo pipefail

commit=$1
clone=$2
build=$3
threads=${4:-8}
origin=$(git rev-parse --show-toplevel)

[ ! -e "$clone" ] || { echo "clean_signoff: $clone exists"; exit 1; }
mkdir -p "$build" "$build/home"
git clone -q "$origin" "$clone"
git -C "$clone" checkout -q "$commit"
ln -s "$build" "$clone/build"

cd "$clone"
exec env -i HOME="$build/home" PATH="$PATH" TERM=dumb LANG=C.UTF-8 \
  PYTHON_EXE="${PYTHON_EXE:-}" PDK_ROOT="${PDK_ROOT:-}" FLOW_HOME="${FLOW_HOME:-}" \
  make signoff THREADS="$threads"
