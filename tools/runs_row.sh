#!/bin/bash
# Prints the row of runs/runs.csv for the placed level $1, from its reports and logs
set -euo pipefail
level=$1
build=build/$level
summary=$build/place.summary
[ -f "$summary" ] || { echo "no $summary" >&2; exit 1; }
value() { awk -v key="$1" '$1 == key {print $2}' "$summary"; }
state=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl constraints flow tools Makefile 2>/dev/null && [ -z "$(git ls-files --others --exclude-standard rtl constraints flow tools)" ] \
  || state="$state+work tree"
# Overflow of the trial global route: the total of the laypnr congestion table
overflow=$(awk '/Final congestion report/ {table = 1} table && $1 == "Total" {print $NF; exit}' $build/place.log)
echo "$(date -u +%Y-%m-%d),$state,$level,place,$(value setup_wns_ps),$(value setup_tns_ps),$(value hold_wns_ps),${overflow:--},-,$(value cell_area_um2),$(value cells)"
