#!/bin/bash
# Runs one flow stage in a fixed environment, without address-space randomization
#   scripts/stage_env.sh COMMAND [ARGUMENTS]
# optimize_mirroring breaks ties between equal orientations by the heap layout of its
# process, and that layout followed the login environment: builds of one commit placed two
# tile cells in other orientations from one shell to the next, and every later stage
# differed. Stages therefore see only the flow's own variables, PATH and TMPDIR.
keep=()
for name in PATH TMPDIR QT_QPA_PLATFORM $(compgen -e | grep -E '^(TILE|TOP|VIEW|SRAM|ECO|SIGNOFF)_' | sort); do
  keep+=("$name=${!name}")
done
exec env -i HOME=/ LANG=C.UTF-8 "${keep[@]}" setarch -R "$@"
