#!/bin/bash
# make signoff from a clean clone of one commit, in a fixed environment
#   scripts/clean_signoff.sh COMMIT CLONE_DIR BUILD_DIR [THREADS]
# Put CLONE_DIR beside this checkout, so that signoff finds the locked limits as it does here,
# and BUILD_DIR on a disk with room (about 25 GB), since build/ is linked there.
# The environment is fixed so that nothing from the caller's shell reaches the flow. It was
# first fixed against optimize_mirroring, whose ties follow the order of objects in its
# process's memory: top runs 8 and 9, both launched this way, placed the tile differently.
# The flow no longer runs that step.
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
