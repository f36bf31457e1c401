#!/bin/bash
# Rebuilds every level from its sources to GDS, runs one whole sign-off a
# level and the project's own checks, then the same for the B0 ECO, and ends
# with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
# A rebuild that moves the figures passes only with --record, which writes
# them to runs/signoff.csv for the commit that follows.
record=${SIGNOFF_RECORD:+--record}
results=build/signoff_all/results
rm -rf build/signoff_all
mkdir -p "$results"

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    local start=$SECONDS
    echo "$(date +%H:%M:%S) $name"
    if "$@" >"$log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$results/$name"
    else
        echo "FAILED $((SECONDS - start))" >"$results/$name"
    fi
}

# A step left out because an earlier one failed counts as failed.
not_run() {
    echo "FAILED 0" >"$results/$1"
    echo "not run: $2" >"build/signoff_all/$1.log"
}

passed() {
    grep -q '^passed' "$results/$1" 2>/dev/null
}

# LAYOUT
# The top needs the partition's views, so a failed partition stops the rest.
step layout-subch make --no-print-directory final views LEVEL=mdp_subch
if passed layout-subch; then
    step layout-top make --no-print-directory final LEVEL=bracken_mdp
else
    not_run layout-top "the partition's layout failed"
fi

# SIGN-OFF
# A whole run takes up to 36 GB at the top, so the runs never overlap. The
# top's run reads the partition's verdict.
if passed layout-subch; then
    step signoff-subch signoff run signoff/mdp_subch.toml -j "$jobs" $record
else
    not_run signoff-subch "the partition's layout failed"
fi
if passed layout-top; then
    step signoff-top signoff run signoff/bracken_mdp.toml -j "$jobs" $record
else
    not_run signoff-top "the top's layout failed"
fi

# OWN CHECKS
step xcheck make --no-print-directory xcheck
step scanshift-subch make --no-print-directory scanshift LEVEL=mdp_subch
step scanshift-top make --no-print-directory scanshift LEVEL=bracken_mdp
step vt-share make --no-print-directory vt-share
step floorplan-subch make --no-print-directory check-floorplan LEVEL=mdp_subch
step floorplan-top make --no-print-directory check-floorplan LEVEL=bracken_mdp
step view-arcs make --no-print-directory view-arcs
step hold-buffer-area make --no-print-directory hold-buffer-area
step flat-timing make --no-print-directory flat-timing

# B0
# The ECO runs on the routed A0 databases, the partition first, whose B0
# views the top's ECO reads.
if passed layout-top; then
    step eco-b0 make --no-print-directory eco-b0 LEVEL=bracken_mdp
else
    not_run eco-b0 "the A0 layout failed"
fi
if passed eco-b0; then
    step equiv-b0-subch make --no-print-directory equiv-b0 LEVEL=mdp_subch
    step view-arcs-b0 make --no-print-directory view-arcs \
        VIEW_LIBS="$(echo build/mdp_subch/b0/views/mdp_subch_{slow,typical,fast}.lib)"
    step b0-figures make --no-print-directory b0-figures
    step signoff-subch-b0 signoff run signoff/mdp_subch_b0.toml -j "$jobs" $record
    step signoff-top-b0 signoff run signoff/bracken_mdp_b0.toml -j "$jobs" $record
    step flat-timing-b0 make --no-print-directory flat-timing FLAT_TOP=build/signoff/bracken_mdp_b0 \
        FLAT_BLOCK=build/signoff/mdp_subch_b0 FLAT_OUT=build/flat_b0 FLAT_EXTRA_SDC=constraints/b0.sdc
else
    for name in equiv-b0-subch view-arcs-b0 b0-figures signoff-subch-b0 signoff-top-b0 flat-timing-b0; do
        not_run $name "the B0 ECO failed"
    done
fi

count_passed=0
count_failed=0
for name in $(ls -tr --time=ctime "$results"); do
    read -r verdict seconds <"$results/$name"
    echo "$verdict $name ($seconds s)"
    if [ "$verdict" = passed ]; then
        count_passed=$((count_passed + 1))
    else
        count_failed=$((count_failed + 1))
        tail -n 15 "build/signoff_all/$name.log" | sed 's/^/  | /'
    fi
done
echo "signoff: $count_passed passed, $count_failed failed"
[ "$count_failed" -eq 0 ]
