#!/bin/bash
# Runs the CI steps in two groups side by side and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf build/ci
mkdir -p "$results"

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$results/$name"
    else
        echo "FAILED $((SECONDS - start))" >"$results/$name"
    fi
}

# FUNCTION: bench, mutants and the model, at the top and at the partition
function_group() {
    step lock signoff lock
    step model make model-test
    step vectors make vectors CHECK=1
    step function-top signoff run signoff/bracken_mdp.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function_top
    step function-subch signoff run signoff/mdp_subch.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_function_subch
}

# LAYOUT: placement of both levels, equivalence and early sign-off
layout_group() {
    step place-subch make place ci-place LEVEL=mdp_subch
    step constraints-subch make check-constraints LEVEL=mdp_subch
    step constraints-check-fails make check-constraints-fails
    step floorplan-subch make check-floorplan LEVEL=mdp_subch
    step floorplan-check-fails make check-floorplan-fails
    step equiv-subch make equiv LEVEL=mdp_subch
    step early-subch signoff run signoff/mdp_subch.toml --early build/mdp_subch/ci/place.def -j 4 --out build/signoff/ci_early_subch
    step place-top make place LEVEL=bracken_mdp
    step constraints-top make check-constraints LEVEL=bracken_mdp
    step floorplan-top make check-floorplan LEVEL=bracken_mdp
    step early-top signoff run signoff/bracken_mdp.toml --early build/bracken_mdp/place.def -j 4 --out build/signoff/ci_early_top
}

function_group &
function_pid=$!
layout_group
wait "$function_pid"

passed=0
failed=0
for file in "$results"/*; do
    name=$(basename "$file")
    read -r verdict seconds <"$file"
    echo "$verdict $name ($seconds s)"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 30 "build/ci/$name.log" | sed 's/^/  | /'
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
