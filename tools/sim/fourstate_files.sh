#!/bin/bash
# Four-state simulation in poppy: fourstate_files.sh TOP [SOURCES AND PLUSARGS...]
set -euo pipefail
top=$1
shift
exec poppy sim --top "$top" "$@"
