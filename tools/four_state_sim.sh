#!/usr/bin/env bash
set -euo pipefail

# Usage: four_state_sim.sh FILELIST TOP LOG [PLUSARGS...]
# One four-state run of the simulator from an unknown start, with specify blocks and timing checks off.
list=$1
top=$2
log=$3
shift 3
"${POPPY:-poppy}" sim -f "$list" --top "$top" --threads 1 --build-threads "${SIM_BUILD_THREADS:-4}" --seed 1 \
  -nospecify "$@" > "$log" 2>&1
