#!/usr/bin/env bash
# ============================================================================
# prove.sh : tag table proof against an edited copy
# ============================================================================

set -u -o pipefail

label="FORMAL"
work=${WORK:?}
edit=${TAG_TABLE_EDIT:?}
expect=${EXPECT:-PASS}
tools="sby yosys yosys-abc yices-smt2 sed"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source "$root/scripts/check_steps.sh"

original=$root/rtl/cx_tag_table.sv
job="$here/tag_table.sby $here/tag_table_miter.sv $here/gated_register_model.sv"
require "$original" "$edit" $job
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The copy is renamed first, so that an edit that matches nothing, or more
# than one line, stops the check
rm -rf "$work/src" "$work/proof" "$work/cover"
mkdir -p "$work/src" || fail "cannot create $work/src"
cp "$original" $job "$work/src/" || fail "cannot copy the sources to $work/src"
sed -E 's/^module cx_tag_table /module cx_tag_table_mutant /' "$original" > "$work/renamed.sv" ||
    fail "cannot rename the copy"
apply_edit "$work/renamed.sv" "$work/src/cx_tag_table_mutant.sv"
changed=$(diff "$work/renamed.sv" "$work/src/cx_tag_table_mutant.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "$edit changes $changed lines, expected one"
diff "$original" "$work/src/cx_tag_table_mutant.sv" | grep '^[<>]'

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# sby reads the sources from its working folder and exits with 0 on a proof
# and 2 on a counterexample. Any other end is a failure of the check,
# whichever outcome was expected.
prove() {
    local task=$1
    (cd "$work/src" && timeout 1800 sby -f -d "$work/$task" tag_table.sby "$task") > "$work/$task.log" 2>&1
    local status=$?
    grep -E "summary: .*(returned|failed|reached|trace)" "$work/$task.log" | sed 's/^.*summary: */  /'
    case $status in
        0)   echo PASS ;;
        2)   grep -q "counterexample trace" "$work/$task.log" && echo FAIL ||
                 fail "$task failed without a counterexample, see $work/$task.log" ;;
        124) fail "$task timed out after 1800 s" ;;
        *)   fail "$task ended with status $status, see $work/$task.log" ;;
    esac
}

case $expect in
    PASS)
        for task in proof cover; do
            result=$(prove "$task") || { echo "$result"; exit 1; }
            echo "$result"
            [ "${result##*$'\n'}" = PASS ] || fail "$task did not pass on $edit"
        done
        echo "$label PASS: outputs equal from reset with $edit" ;;
    FAIL)
        result=$(prove proof) || { echo "$result"; exit 1; }
        echo "$result"
        [ "${result##*$'\n'}" = FAIL ] || fail "the proof passed on $edit"
        echo "$label PASS: the proof fails on $edit" ;;
    *)
        fail "EXPECT is $expect, not PASS or FAIL" ;;
esac
