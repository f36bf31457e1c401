#!/bin/bash
# A0 AND B0 AGAINST RELEASE 1.0
# Builds the layouts of release 1.0 (commit 7daebea) in a worktree of their
# own, unless RELEASE_BUILD names a folder that holds such a build, and
# compares the final DEFs of A0 and B0 at both levels with those of this
# build, byte for byte. A DEF that is missing or differs fails the check.
set -uo pipefail
cd "$(dirname "$0")/.."

release=${RELEASE_COMMIT:-7daebea}
reference=${RELEASE_BUILD:-}
ours=${OUR_BUILD:-build}

if [ -z "$reference" ]; then
    tree=build/release_$release
    if [ ! -d "$tree/.git" ] && [ ! -f "$tree/.git" ]; then
        rm -rf "$tree"
        git worktree prune
        git worktree add --detach "$tree" "$release" >/dev/null || { echo "release match FAIL: no worktree of $release"; exit 1; }
    fi
    mkdir -p "$tree/build"
    echo "release match: building $release in $tree"
    ( cd "$tree" && make --no-print-directory final views LEVEL=mdp_subch && make --no-print-directory final LEVEL=bracken_mdp \
        && make --no-print-directory eco-b0 LEVEL=bracken_mdp ) > build/release_match_$release.log 2>&1 \
        || { tail -n 20 build/release_match_$release.log; echo "release match FAIL: the build of $release failed"; exit 1; }
    reference=$tree/build
fi

failed=0
for def in mdp_subch/final.def bracken_mdp/final.def mdp_subch/b0/final.def bracken_mdp/b0/final.def; do
    if [ ! -f "$ours/$def" ] || [ ! -f "$reference/$def" ]; then
        echo "release match FAIL: $def is missing in $ours or $reference"
        failed=1
    elif cmp -s "$ours/$def" "$reference/$def"; then
        echo "release match: $def equals that of $reference, $(sha256sum < "$ours/$def" | cut -c1-16)"
    else
        echo "release match FAIL: $def differs from that of $reference"
        failed=1
    fi
done
echo "release match $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
