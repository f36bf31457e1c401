#!/bin/bash
# Copies the hand-off views of both levels, A0 and B0, into build/handoff.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"

# Revision, level, source folder, views folder, and whether it has Liberty
collect() {
    local revision=$1 level=$2 from=$3 views=$4 liberty=$5
    local to=$out/$revision/$level
    mkdir -p "$to"
    local files=("$from/final.gds" "$from/final.v" "$from/final.spef" "$from/final.def" "$views/$level.lef")
    if [ "$liberty" = yes ]; then
        files+=("$views/${level}_slow.lib" "$views/${level}_typical.lib" "$views/${level}_fast.lib")
    fi
    for file in "${files[@]}"; do
        if [ ! -f "$file" ]; then
            echo "handoff: $file is missing"
            exit 1
        fi
        cp "$file" "$to/"
    done
    for mode in func shift; do
        cp "constraints/${level}_$mode.sdc" "$to/"
        if [ "$revision" = b0 ]; then
            cat constraints/b0.sdc >> "$to/${level}_$mode.sdc"
        fi
    done
    echo "handoff: $to"
}

collect a0 mdp_subch build/mdp_subch build/mdp_subch/views yes
collect a0 bracken_mdp build/bracken_mdp build/bracken_mdp/views yes
collect b0 mdp_subch build/mdp_subch/b0 build/mdp_subch/b0/views yes

# B0 keeps the top's pins and outline, so its abstract is the A0 one. No B0
# timing view of the top is written.
collect b0 bracken_mdp build/bracken_mdp/b0 build/bracken_mdp/views no
