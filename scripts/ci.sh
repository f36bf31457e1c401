#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

step lock signoff lock
step model make model-test
step vectors make vectors CHECK=1
step function-top signoff run signoff/bracken_mdp.toml --only lock,design,bench
step function-subch signoff run signoff/mdp_subch.toml --only lock,design,bench
step place-subch make ci-place LEVEL=mdp_subch
step constraints-subch make check-constraints LEVEL=mdp_subch
step floorplan-subch make check-floorplan LEVEL=mdp_subch
step floorplan-check-fails make check-floorplan-fails
step equiv-subch make equiv LEVEL=mdp_subch
step early-subch signoff run signoff/mdp_subch.toml --early build/mdp_subch/ci/place.def
step early-top signoff run signoff/bracken_mdp.toml --early build/bracken_mdp/synth.v

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
