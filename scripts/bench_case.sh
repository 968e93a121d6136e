#!/usr/bin/env bash
# ============================================================================
# bench_case.sh : the bench on a copy of the sources with one RTL line edited
# ============================================================================
# CASE names a sed script of tests/cases whose header gives the RTL file it
# edits ("# file PATH") and the bench run that must fail on it ("# fails
# RUN"). The case passes only when the edit changes the file and the
# sign-off's bench check fails that run.
set -u

label="BENCH CASE"
work=${WORK:?}
edit=${CASE:?}
threads=${CHECK_THREADS:-4}
tools="signoff jq sed"
. scripts/check_steps.sh

require "$edit" design.json signoff/cerium_xbar.toml
work=$(cd "$work" && pwd) || fail "cannot enter $work"
target=$(sed -n 's/^# file  *\([^ ]*\)$/\1/p' "$edit")
run=$(sed -n 's/^# fails  *\([^ ]*\)$/\1/p' "$edit")
[ -n "$target" ] || fail "$edit gives no '# file' line"
[ -n "$run" ] || fail "$edit gives no '# fails' line"
[ -f "$target" ] || fail "no file $target"

# The copy holds what the bench check reads: the sources, the bench, the
# design description and the sign-off configuration
copy=$work/tree
rm -rf "$copy" "$work/bench"
mkdir -p "$copy" || fail "cannot create $copy"
cp -r rtl tb doc design.json signoff "$copy"/ || fail "cannot copy the sources to $copy"
apply_edit "$target" "$copy/$target"
diff "$target" "$copy/$target" > "$work/edit.diff"
cat "$work/edit.diff"

(cd "$copy" && timeout 1800 signoff run signoff/cerium_xbar.toml --only bench -j "$threads" \
    --out "$work/bench") > "$work/signoff.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the bench check timed out after 1800 s"
report=$work/bench/report.json
[ -f "$report" ] || fail "no $report (exit status $status), see $work/signoff.log"
verdict=$(jq -r --arg run "run/$run" \
    '.checks.bench.items[] | select(.name == $run) | .status + " " + .text' "$report") ||
    fail "cannot read $report"
[ -n "$verdict" ] || fail "$report has no item run/$run"
echo "run/$run: $verdict"
case "$verdict" in
    fail*) echo "$label PASS: run/$run fails with $edit" ;;
    *)     fail "run/$run does not fail with $edit" ;;
esac
