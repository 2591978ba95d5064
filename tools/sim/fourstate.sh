#!/bin/bash
# Four-state simulation in poppy: fourstate.sh FILELIST TOP SEED [OPTIONS AND PLUSARGS...]
set -euo pipefail
filelist=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}" "$@"
