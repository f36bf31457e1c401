#!/bin/bash
# Collects the hand-off views of both levels, A0, B0 and C0, into build/handoff.
set -euo pipefail
cd "$(dirname "$0")/.."

root=${1:-build}          # folder that holds the levels
out=${2:-build/handoff}
jobs=4
revisions="a0 b0 c0"
levels="mdp_subch bracken_mdp"
modes="func shift"

# Liberty corner and the sign-off corner of its parasitics
corners="slow:SS typical:TT fast:FF"

fail() {
    echo "handoff: $*" >&2
    exit 1
}

folder_of() {
    local revision=$1 level=$2
    case $revision in
        a0) echo "$root/$level" ;;
        b0) echo "$root/$level/b0" ;;
        *) echo "$root/${level}_$revision" ;;
    esac
}

config_of() {
    local revision=$1 level=$2
    if [ "$revision" = a0 ]; then
        echo "$level"
    else
        echo "${level}_$revision"
    fi
}

# EVERY INPUT PRESENT
# All files are looked for before any extraction starts, so that a missing
# view stops the collection at once.
for revision in $revisions; do
    for level in $levels; do
        from=$(folder_of "$revision" "$level")
        for file in "$from/final.gds" "$from/final.def" "$from/final.v" "$from/views/$level.lef" \
            "signoff/$(config_of "$revision" "$level").toml"; do
            [ -s "$file" ] || fail "$file is missing or empty"
        done
        for pair in $corners; do
            liberty=$from/views/${level}_${pair%:*}.lib
            [ -s "$liberty" ] || fail "$liberty is missing or empty"
            grep -q "^library *( *\"\?${level}_${pair%:*}\"\? *)" "$liberty" ||
                fail "$liberty is not the ${pair%:*} view of $level"
        done
        for mode in $modes; do
            [ -s "constraints/${level}_$mode.sdc" ] || fail "constraints/${level}_$mode.sdc is missing or empty"
        done
    done
done
[ -s constraints/b0.sdc ] || fail "constraints/b0.sdc is missing or empty"

# PARASITICS
# A sign-off run's SPEF serves a DEF only if the run read that very DEF, as
# its report gives it, and its parasitics check passed.
extracted_from() {
    local run=$1 def=$2
    [ -f "$run/report.json" ] || return 1
    python3 - "$run/report.json" "${def#"$root"/}" "$(sha256sum <"$def" | cut -d ' ' -f 1)" <<'EOF'
import json
import sys

report, tail, digest = sys.argv[1:]
run = json.load(open(report))
read = any(name.endswith("/" + tail) and value == digest for name, value in run.get("inputs", {}).items())
passed = run.get("checks", {}).get("parasitics", {}).get("status") == "pass"
sys.exit(0 if read and passed else 1)
EOF
}

# Sign-off run whose SPEF belongs to a level. The whole run of its
# configuration is taken if it read this DEF, or else the parasitics check is
# run alone into the hand-off folder. The A0 configurations always read
# build/, so a copy of the levels elsewhere gets its A0 parasitics only while
# its DEF equals the one in build/.
extraction_of() {
    local config=$1 def=$2
    local run=$root/signoff/$config
    if extracted_from "$run" "$def"; then
        echo "$run"
        return
    fi
    run=$out/parasitics/$config
    if extracted_from "$run" "$def"; then
        echo "$run"
        return
    fi
    local defines=()
    if grep -q '\$build' "signoff/$config.toml"; then
        defines=(-D "build=$root")
    fi
    mkdir -p "$out/parasitics"
    echo "handoff: extracting $def with signoff/$config.toml" >&2
    signoff run "signoff/$config.toml" "${defines[@]}" --only parasitics --out "$run" -j "$jobs" \
        >"$out/parasitics/$config.log" 2>&1 || fail "the parasitics run failed, see $out/parasitics/$config.log"
    extracted_from "$run" "$def" || fail "$run holds no passed extraction of $def"
    echo "$run"
}

# COPIES
staging=$out/incomplete
rm -rf "$staging" "$out/a0" "$out/b0" "$out/c0" "$out/MANIFEST"
mkdir -p "$staging"

# Copies a file and enters it in the manifest with its source
deliver() {
    local source=$1 target=$2
    [ -s "$source" ] || fail "$source is missing or empty"
    cp "$source" "$staging/$target"
    echo "$target $(sha256sum <"$source" | cut -d ' ' -f 1) $source" >>"$staging/MANIFEST"
}

for revision in $revisions; do
    for level in $levels; do
        from=$(folder_of "$revision" "$level")
        to=$revision/$level
        mkdir -p "$staging/$to"
        deliver "$from/final.gds" "$to/$level.gds"
        deliver "$from/final.def" "$to/$level.def"
        deliver "$from/views/$level.lef" "$to/$level.lef"
        deliver "$from/final.v" "$to/$level.v"

        run=$(extraction_of "$(config_of "$revision" "$level")" "$from/final.def")
        for pair in $corners; do
            corner=${pair%:*}
            spef=$run/parasitics/${pair#*:}.spef
            [ -s "$spef" ] || fail "$spef is missing or empty"
            grep -q -m 1 "^\*DESIGN \"$level\"" "$spef" || fail "$spef is not an extraction of $level"
            deliver "$from/views/${level}_$corner.lib" "$to/${level}_$corner.lib"
            deliver "$spef" "$to/${level}_$corner.spef"
        done

        # B0 reads the B0 figures after the constraints of each mode, and C0
        # those and, in the partition, its input budgets. The C0 top's own
        # file is for its layout alone: a level's C0 file goes with it where
        # the level's sign-off configuration reads it.
        for mode in $modes; do
            sources=constraints/${level}_$mode.sdc
            if [ "$revision" != a0 ]; then
                sources="$sources constraints/b0.sdc"
            fi
            if [ "$revision" = c0 ] && grep -q "constraints/${level}_c0.sdc" "signoff/${level}_c0.toml"; then
                sources="$sources constraints/${level}_c0.sdc"
            fi
            sdc=$to/${level}_$mode.sdc
            cat $sources >"$staging/$sdc"
            echo "$sdc $(sha256sum <"$staging/$sdc" | cut -d ' ' -f 1) $sources" >>"$staging/MANIFEST"
        done
        echo "handoff: $to, parasitics from $run"
    done
done

mv "$staging/a0" "$staging/b0" "$staging/c0" "$staging/MANIFEST" "$out/"
rmdir "$staging"
