#!/usr/bin/env bash
# ============================================================================
# unit_sim.sh : runs a unit harness in poppy
# ============================================================================

# Arguments: file list, top module, seed, then -G NAME=VALUE and +plusargs.
# Paths in the file list are taken from the current folder. The exit status
# is poppy's: 1 on $error, $fatal or a failed assertion.
set -euo pipefail

list=$1
top=$2
seed=$3
shift 3

exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" "$@"
