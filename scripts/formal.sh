#!/usr/bin/env bash
# ============================================================================
# formal.sh : mutant miter proof against its expected result
# ============================================================================

set -u -o pipefail

label="FORMAL"
proof=${1:?}
cases=${FORMAL_CASES:-0}
root=${WORK:?}
threads=${FORMAL_THREADS:-2}
limit=${FORMAL_LIMIT:-1800}
tools="sby yosys yosys-smtbmc yices-smt2 sed"
scripts=$(cd "$(dirname "$0")" && pwd)
source "$scripts/check_steps.sh"

name=$(basename "$(dirname "$proof")")/$(basename "$proof" .sby)
work=$root/$name
require "$proof"

# ----------------------------------------------------------------------------
# Proof header
# ----------------------------------------------------------------------------
# The sby file names the module and its mutation, the module that holds it
# when the miter is one level up, the expected result and the test cases:
#   # mutant  RTL SED
#   # within  RTL
#   # expect  PASS | FAIL ASSERTION
#   # case    SED PASS | FAIL ASSERTION
read -r rtl mutation < <(sed -n 's/^# mutant  *//p' "$proof")
within=$(sed -n 's/^# within  *//p' "$proof")
expected=$(sed -n 's/^# expect  *//p' "$proof")
[ -n "${rtl:-}" ] && [ -n "${mutation:-}" ] || fail "$name: no mutant line in $proof"
[ -n "$expected" ] || fail "$name: no expect line in $proof"
module=$(basename "$rtl" .sv)
depth=$(sed -n 's/^depth  *\([0-9]*\)$/\1/p' "$proof")
mode=$(sed -n 's/^mode  *\([a-z]*\)$/\1/p' "$proof")
[ -n "$depth" ] || fail "$name: no depth option in $proof"
case "$mode" in
    prove|bmc) ;;
    *) fail "$name: mode '$mode' in $proof is neither prove nor bmc" ;;
esac

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# The mutated copy gets the suffix _mutant, and so does the module named
# by the within line, whose instance of the mutated module is renamed too
run() {
    local edit=$1 expect=$2 run_name=$3
    local run_work=$work/$run_name
    local mutant=$run_work/mutant.sv
    local status verdict seconds
    local work=$run_work

    require "$rtl" "$edit" $within
    apply_edit "$rtl" "$mutant"
    sed -i -E "s/^module $module\b/module ${module}_mutant/" "$mutant"
    grep -q "^module ${module}_mutant\b" "$mutant" || fail "$name: no module $module in $rtl"
    if [ -n "$within" ]; then
        local outer
        outer=$(basename "$within" .sv)
        sed -E "s/^module $outer\b/module ${outer}_mutant/; s/^(\s*)$module(\s)/\1${module}_mutant\2/" \
            "$within" >> "$mutant" || fail "$name: cannot edit $within"
        grep -q "^module ${outer}_mutant\b" "$mutant" && grep -qE "^\s*${module}_mutant\s" "$mutant" ||
            fail "$name: no instance of $module in $within"
    fi

    # sby takes the paths in its files section from the proof's folder
    rm -rf "$run_work/sby"
    local sby_work
    sby_work=$(realpath -m "$run_work/sby")
    export FORMAL_MUTANT
    FORMAL_MUTANT=$(realpath "$mutant")
    (cd "$(dirname "$proof")" && timeout --foreground "$limit" sby -f -j "$threads" -d "$sby_work" "$(basename "$proof")") \
        > "$run_work/sby.log" 2>&1
    [ $? -eq 124 ] && fail "$name $run_name: timed out after $limit s, expected $expect"
    status=$(awk '{ print $1; exit }' "$run_work/sby/status" 2> /dev/null)
    [ -n "$status" ] || fail "$name $run_name: no status from sby, see $run_work/sby.log"
    seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$run_work/sby.log")

    # A pass is a proof by k-induction, or in a bmc proof no counterexample up
    # to its depth, and a fail is a counterexample from reset on the named
    # assertion. UNKNOWN, TIMEOUT and ERROR never match.
    case "$expect" in
        PASS)
            if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$run_work/sby.log"; then
                verdict="proven equal by k-induction at depth $depth in $seconds s"
            elif [ "$status" = PASS ] && [ "$mode" = bmc ]; then
                verdict="no counterexample up to depth $depth in $seconds s, bounded and not a proof"
            fi
            ;;
        FAIL\ *)
            local assertion=${expect#FAIL }
            local failure step trace
            # The summary lists the failed assertions under each trace, and
            # every trace but an induction one starts from reset
            failure=$(awk -v name=".$assertion" '
                /summary: counterexample trace/ { path = ($0 ~ /\[induction\]/) ? "" : $NF }
                /summary:   failed assertion / && path != "" && index($0, name " at ") {
                    step = ($NF ~ /^[0-9]+$/ && $(NF - 1) == "step") ? $NF : 0
                    print step, path
                    exit
                }' "$run_work/sby.log")
            read -r step trace <<< "$failure"
            if [ "$status" = FAIL ] && [ -n "$failure" ]; then
                verdict="counterexample on $assertion at step $step in $seconds s, $trace"
            fi
            ;;
        *)
            fail "$name: unparsed expected result '$expect'"
            ;;
    esac

    if [ -z "${verdict:-}" ]; then
        grep "summary:" "$run_work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] summary: /  /'
        echo "$label FAIL: $name $run_name, expected $expect, got $status"
        return 1
    fi
    echo "$label PASS: $name $run_name, expected $expect, $verdict"
}

# ----------------------------------------------------------------------------
# Mutant or test cases
# ----------------------------------------------------------------------------
if [ "$cases" = 0 ]; then
    run "$mutation" "$expected" mutant
    exit
fi

failed=0
found=0
while read -r edit expect; do
    found=1
    [ -n "$edit" ] && [ -n "$expect" ] || fail "$name: unparsed case line in $proof"
    ( run "$edit" "$expect" "$(basename "$edit" .sed)" ) || failed=1
done < <(sed -n 's/^# case  *//p' "$proof")
[ $found = 1 ] || fail "$name: no case line in $proof"
exit $failed
