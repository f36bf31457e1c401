#!/bin/bash
# Rebuilds every level of A0, B0 and C0 from its sources to GDS, runs one
# whole sign-off a level and revision and the project's own checks, and ends
# with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
# A rebuild that moves the figures passes only with --record, which writes
# them to runs/signoff.csv for the commit that follows.
record=${SIGNOFF_RECORD:+--record}
# With SIGNOFF_RELEASE set, every sign-off run applies the release bars.
release=${SIGNOFF_RELEASE:+--release}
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

# Runs a step, or marks it not run when the step it needs failed
after() {
    local need=$1 why=$2 name=$3
    shift 3
    if passed "$need"; then
        step "$name" "$@"
    else
        not_run "$name" "$why"
    fi
}

# LAYOUT
# The top needs the partition's views, so a failed partition stops the rest
# of its revision. Layout takes minutes, so the revisions run one after the
# other.
step layout-subch make --no-print-directory final views LEVEL=mdp_subch
after layout-subch "the partition's layout failed" layout-top make --no-print-directory final views LEVEL=bracken_mdp
step layout-subch-c0 make --no-print-directory final views LEVEL=mdp_subch REVISION=c0
after layout-subch-c0 "the C0 partition's layout failed" layout-top-c0 \
    make --no-print-directory final views LEVEL=bracken_mdp REVISION=c0

# PARTITION SIGN-OFF AND THE B0 ECO
# A partition's run takes a few GB, so the A0 and C0 partitions are signed
# off side by side while the ECO runs on the A0 databases. The B0 partition
# joins them once the ECO has written it.
after layout-subch "the partition's layout failed" signoff-subch \
    signoff run signoff/mdp_subch.toml -j "$jobs" $record $release &
after layout-subch-c0 "the C0 partition's layout failed" signoff-subch-c0 \
    signoff run signoff/mdp_subch_c0.toml -j "$jobs" $record $release &
after layout-top "the A0 layout failed" eco-b0 make --no-print-directory eco-b0 LEVEL=bracken_mdp
after eco-b0 "the B0 ECO failed" signoff-subch-b0 \
    signoff run signoff/mdp_subch_b0.toml -j "$jobs" $record $release &
wait

# TOP SIGN-OFF
# A top's run takes up to 36 GB, so the tops never overlap. Each reads its
# partition's verdict. The own checks, which are small, run beside them. C0,
# the newest, goes first.
{
    after layout-top-c0 "the C0 top's layout failed" signoff-top-c0 \
        signoff run signoff/bracken_mdp_c0.toml -j "$jobs" $record $release
    after layout-top "the top's layout failed" signoff-top signoff run signoff/bracken_mdp.toml -j "$jobs" $record $release
    after eco-b0 "the B0 ECO failed" signoff-top-b0 signoff run signoff/bracken_mdp_b0.toml -j "$jobs" $record $release
} &

# OWN CHECKS
step xcheck make --no-print-directory xcheck
step scanshift-subch make --no-print-directory scanshift LEVEL=mdp_subch
step scanshift-top make --no-print-directory scanshift LEVEL=bracken_mdp
step vt-share make --no-print-directory vt-share
step floorplan-subch make --no-print-directory check-floorplan LEVEL=mdp_subch
step floorplan-top make --no-print-directory check-floorplan LEVEL=bracken_mdp
step view-arcs make --no-print-directory view-arcs
step hold-buffer-area make --no-print-directory hold-buffer-area

# B0 checks
after eco-b0 "the B0 ECO failed" equiv-b0-subch make --no-print-directory equiv-b0 LEVEL=mdp_subch
after eco-b0 "the B0 ECO failed" view-arcs-b0 make --no-print-directory view-arcs \
    VIEW_LIBS="$(echo build/mdp_subch/b0/views/mdp_subch_{slow,typical,fast}.lib)"
after eco-b0 "the B0 ECO failed" b0-figures make --no-print-directory b0-figures
after eco-b0 "the B0 ECO failed" scanshift-subch-b0 make --no-print-directory scanshift-b0 LEVEL=mdp_subch
after eco-b0 "the B0 ECO failed" scanshift-top-b0 make --no-print-directory scanshift-b0 LEVEL=bracken_mdp

# C0 checks
after layout-subch-c0 "the C0 partition's layout failed" equiv-c0-subch make --no-print-directory equiv-c0 LEVEL=mdp_subch
after layout-top-c0 "the C0 top's layout failed" scanshift-subch-c0 make --no-print-directory scanshift-c0 LEVEL=mdp_subch
after layout-top-c0 "the C0 top's layout failed" scanshift-top-c0 make --no-print-directory scanshift-c0 LEVEL=bracken_mdp
after layout-top-c0 "the C0 top's layout failed" view-arcs-c0 make --no-print-directory view-arcs \
    VIEW_LIBS="$(echo build/mdp_subch_c0/views/mdp_subch_{slow,typical,fast}.lib)"
after layout-top-c0 "the C0 top's layout failed" hold-buffer-area-c0 make --no-print-directory hold-buffer-area \
    HOLD_AREA_DEF=build/LEVEL_c0/final.def HOLD_AREA_SUFFIX=_c0
after layout-top-c0 "the C0 top's layout failed" vt-share-c0 make --no-print-directory vt-share \
    VT_NETLISTS="build/mdp_subch_c0/final.v build/bracken_mdp_c0/final.v"
after layout-subch-c0 "the C0 partition's layout failed" floorplan-subch-c0 \
    make --no-print-directory check-floorplan LEVEL=mdp_subch REVISION=c0
after layout-top-c0 "the C0 top's layout failed" floorplan-top-c0 \
    make --no-print-directory check-floorplan LEVEL=bracken_mdp REVISION=c0
after layout-top-c0 "the C0 top's layout failed" lef-match make --no-print-directory lef-match
after layout-top-c0 "the C0 top's layout failed" tree-window-c0 make --no-print-directory tree-window \
    TREE_BUILD=build/bracken_mdp_c0 TREE_BLOCK=build/mdp_subch_c0 TREE_SETTINGS=flow/c0.tcl TREE_OUT=build/tree_window_c0
wait

# Flat timing reads the parasitics of the whole sign-off runs.
after signoff-top "the top's sign-off failed" flat-timing make --no-print-directory flat-timing
after signoff-top-b0 "the B0 top's sign-off failed" flat-timing-b0 make --no-print-directory flat-timing \
    FLAT_TOP=build/signoff/bracken_mdp_b0 FLAT_BLOCK=build/signoff/mdp_subch_b0 FLAT_OUT=build/flat_b0 \
    FLAT_EXTRA_SDC=constraints/b0.sdc
after signoff-top-c0 "the C0 top's sign-off failed" flat-timing-c0 make --no-print-directory flat-timing \
    FLAT_TOP=build/signoff/bracken_mdp_c0 FLAT_BLOCK=build/signoff/mdp_subch_c0 FLAT_OUT=build/flat_c0 \
    FLAT_EXTRA_SDC=constraints/b0.sdc

# Clock transitions of every configuration read the parasitics of its whole
# sign-off run, and the check is seen to fail on a weakened copy.
step clock-slew make --no-print-directory clock-slew
step clock-slew-fails make --no-print-directory clock-slew-fails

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
echo "signoff: $count_passed passed, $count_failed failed ($((SECONDS / 60)) minutes)"
[ "$count_failed" -eq 0 ]
