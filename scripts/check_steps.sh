# ============================================================================
# check_steps.sh : logged and timed steps of the simulation checks
# ============================================================================

# The caller sets label, the verdict's first words, and work, its folder
fail() {
    echo "$label FAIL: $*"
    exit 1
}

step() {
    local name=$1 limit=$2
    shift 2
    timeout "$limit" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        fail "$name timed out after $limit s"
    elif [ $status -ne 0 ]; then
        tail -n 5 "$work/$name.log"
        fail "$name exited with $status, see $work/$name.log"
    fi
}

require() {
    mkdir -p "$work" || fail "cannot create $work"
    local tool file
    for tool in $tools timeout; do
        command -v "$tool" > /dev/null || fail "no $tool"
    done
    for file in "$@"; do
        [ -f "$file" ] || fail "no file $file"
    done
}

# A test case edits a copy of the netlist, and an edit that matches nothing fails
apply_edit() {
    local source=$1 edited=$2
    sed -E -f "$edit" "$source" > "$edited.new" || fail "sed -f $edit failed"
    cmp -s "$source" "$edited.new" && fail "$edit changes nothing"
    mv "$edited.new" "$edited"
}

# The verdict line comes from the testbench, and a run that ends without one
# or with a nonzero status fails
simulate() {
    local limit=$1 shown=$2
    shift 2
    timeout "$limit" "$@" > "$work/simulate.log" 2>&1
    local status=$?
    grep -E "$shown" "$work/simulate.log"
    [ $status -eq 124 ] && fail "simulation timed out after $limit s"
    local verdict
    verdict=$(grep -E "^$label (PASS|FAIL)" "$work/simulate.log")
    if [ $status -ne 0 ] || [[ "$verdict" != "$label PASS"* ]]; then
        echo "${verdict:-$label FAIL: simulation exited with $status and no verdict}"
        exit 1
    fi
    echo "$verdict"
}
