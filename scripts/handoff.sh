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

# REFERENCE REGISTERS
# The constraints ask the sign-off installation's SDC script for the register
# that each port budget counts from, and a chip without that installation
# cannot. So each collected SDC is read once with the script, on the delivered
# netlist with the delivered SPEF and views of all three corners, and the
# words that at_mean_arrival returned replace its calls in the copy. With
# every corner loaded it takes the register nearest the mean arrival at all of
# them, where sign-off, one corner a session, may take another register that
# is as near. The session runs in the timer that sign-off uses, because the
# script answers the layout tools through other commands.
references=$out/references
reference_session=$references/resolve.tcl

write_reference_session() {
    cat >"$reference_session" <<'EOF'
source flow/kit.tcl

set level $::env(LEVEL)
set views $::env(VIEWS)
set blocks $::env(BLOCK_VIEWS)
set signoff_sdc /opt/signoff/sdc.tcl
set corners {slow typical fast}
set_thread_count $::env(THREADS)

# NETLIST AND PARASITICS
# Macros and partitions are read as blocks, which at_mean_arrival leaves out
# as it does in sign-off.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {$blocks ne ""} {
  read_lef $blocks.lef
}
define_corners {*}$corners
foreach corner $corners {
  set libs [concat [kit_libs [dict get {slow SS typical TT fast FF} $corner] $kit_vts] $kit_macro_libs]
  if {$blocks ne ""} {
    lappend libs ${blocks}_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/$level.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# CONSTRAINTS AS COLLECTED
# Every call is answered where it stands in the SDC, and the answer is kept
# with its reference pin by name.
set handle [open $::env(COLLECTED)]
set collected [read $handle]
close $handle
set answers {}
proc answer_reference {clock} {
  set words [at_mean_arrival $clock]
  set named $words
  set index [lsearch -exact $words -reference_pin]
  if {$index >= 0} {
    lset named $index+1 [get_full_name [lindex $words $index+1]]
  }
  lappend ::answers $named
  return $words
}
set reading [file rootname $::env(COLLECTED)]_reading.sdc
set handle [open $reading w]
puts -nonewline $handle [string map {{[at_mean_arrival } {[answer_reference }} $collected]
close $handle
set ::clock_tree_built 1
read_sdc $reading
file delete $reading

# STANDALONE COPY
set lines {}
set next 0
foreach line [split $collected \n] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {$file ne $signoff_sdc} {
      error "the constraints source $file"
    }
    lappend lines "# Reference registers resolved on the routed level at hand-off"
    continue
  }
  while {[regexp -indices {\[at_mean_arrival\s+([^]\s]+)\s*\]} $line call name]} {
    lassign [lindex $answers $next] option clock option pin
    incr next
    if {$clock ne [string range $line {*}$name]} {
      error "call $next of at_mean_arrival asks for [string range $line {*}$name] and was answered for $clock"
    }
    set words "\[list -clock $clock"
    if {$pin ne ""} {
      if {[llength [get_pins -quiet $pin]] != 1} {
        error "the reference pin $pin of $clock is not found again by its name"
      }
      append words " -reference_pin \[get_pins {$pin}\]"
    }
    set line [string replace $line {*}$call "$words\]"]
  }
  lappend lines $line
}
if {$next != [llength $answers]} {
  error "$next calls of at_mean_arrival found in the text, [llength $answers] made"
}
set text [join $lines \n]
if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|/opt/signoff).*$} $text found]} {
  error "the copy still needs the sign-off installation: $found"
}
set handle [open $::env(RESOLVED) w]
puts -nonewline $handle $text
close $handle

# DISTANCE FROM THE MEAN
# At each corner, midway between the early and late arrival as
# at_mean_arrival measures it
foreach answer [lsort -unique $answers] {
  lassign $answer option clock option pin
  if {$pin eq ""} {
    puts "reference $clock: none, the clock is not propagated"
    continue
  }
  set distances {}
  foreach corner $corners {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
      error "no rising $clock arrives at $pin"
    }
    set mean [mean_clock_arrival $clock $corner]
    lappend distances [format "%+.2f ps %s" [expr {($early + $late) / 2 - $mean}] $corner]
  }
  puts "reference $clock: $pin, [join $distances {, }] from the mean"
}
EOF
}

# B0 reads the B0 figures after the constraints of each mode, and C0 those
# and, in the partition, its input budgets. The C0 top's own file is for its
# layout alone: a level's C0 file goes with it where the level's sign-off
# configuration reads it.
constraint_files() {
    local revision=$1 level=$2 mode=$3
    local files=constraints/${level}_$mode.sdc
    if [ "$revision" != a0 ]; then
        files="$files constraints/b0.sdc"
    fi
    if [ "$revision" = c0 ] && grep -q "constraints/${level}_c0.sdc" "signoff/${level}_c0.toml"; then
        files="$files constraints/${level}_c0.sdc"
    fi
    echo "$files"
}

# Level, its hand-off folder, the partition's views at the top, collected
# SDC, standalone copy
resolve_references() {
    LEVEL=$1 VIEWS=$2 BLOCK_VIEWS=$3 COLLECTED=$4 RESOLVED=$5 THREADS=$((jobs / 2)) \
        openroad -no_init -exit "$reference_session" >"${4%.sdc}.log" 2>&1
}

# COPIES
staging=$out/incomplete
rm -rf "$staging" "$references" "$out/a0" "$out/b0" "$out/c0" "$out/MANIFEST"
mkdir -p "$staging" "$references"
write_reference_session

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

        blocks=
        if [ "$level" != mdp_subch ]; then
            blocks=$staging/$revision/mdp_subch/mdp_subch
        fi
        mkdir -p "$references/$to"
        declare -A sessions=()
        for mode in $modes; do
            sdc=$to/${level}_$mode.sdc
            cat $(constraint_files "$revision" "$level" "$mode") >"$references/$sdc"
            resolve_references "$level" "$staging/$to" "$blocks" "$references/$sdc" "$staging/$sdc" &
            sessions[$mode]=$!
        done
        for mode in $modes; do
            sdc=$to/${level}_$mode.sdc
            wait "${sessions[$mode]}" && [ -s "$staging/$sdc" ] ||
                fail "the references of $sdc could not be resolved, see $references/${sdc%.sdc}.log"
            echo "$sdc $(sha256sum <"$staging/$sdc" | cut -d ' ' -f 1) $(constraint_files "$revision" "$level" "$mode")" \
                >>"$staging/MANIFEST"
        done
        unset sessions
        echo "handoff: $to, parasitics from $run"
        for mode in $modes; do
            sed -n "s|^reference |handoff: $to/${level}_$mode.sdc, reference |p" "$references/$to/${level}_$mode.log"
        done
    done
done

mv "$staging/a0" "$staging/b0" "$staging/c0" "$staging/MANIFEST" "$out/"
rmdir "$staging"
