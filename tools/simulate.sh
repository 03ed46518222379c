#!/usr/bin/env bash
# =============================================================================
# simulate.sh : one four-state run of a bench from a file list
# =============================================================================
#
# usage: simulate.sh FILE_LIST TOP SEED [PLUSARGS]

set -u
list=$1
top=$2
seed=$3
shift 3

[ -s "$list" ] || { echo "simulate: $list is missing or empty"; exit 2; }
exec ${POPPY:-poppy} sim -f "$list" --top "$top" --seed "$seed" \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" "$@"
