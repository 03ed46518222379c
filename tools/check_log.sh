#!/usr/bin/env bash
# =============================================================================
# check_log.sh : fail a stage log with unmatched constraint names
# =============================================================================
# A name in an SDC that matches nothing is only a warning in the layout tool
# (laypnr, reading through OpenSTA): this turns it into a failure.
set -u
log=$1
[ -s "$log" ] || { echo "check_log: $log is missing or empty"; exit 2; }
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|matches nothing)' "$log"; then
  echo "check_log: $log: a constraint names an object that does not exist"
  exit 1
fi
grep -q 'stage check: constraints, macros and supplies clean' "$log" ||
  { echo "check_log: $log: the stage check did not run to its end"; exit 1; }
echo "check_log: $log clean"
