#!/usr/bin/env bash
# =============================================================================
# simulate.sh : one four-state run of a bench from a file list
# =============================================================================
#
# usage: simulate.sh FILE_LIST TOP SEED [--netlist] [--define NAME]... [PLUSARGS]

set -u
list=$1
top=$2
seed=$3
shift 3

# Bench options
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) options+=(-nospecify); shift ;;
    --define)  options+=("+define+$2"); shift 2 ;;
    *)         break ;;
  esac
done

[ -s "$list" ] || { echo "simulate: $list is missing or empty"; exit 2; }
exec ${POPPY:-poppy} sim -f "$list" --top "$top" --seed "$seed" \
  --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" "${options[@]}" "$@"
