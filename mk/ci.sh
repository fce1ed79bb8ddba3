#!/bin/bash
# CI steps in lanes that run side by side: the RTL's checks beside the layout flow, and after detailed routing the
# sign-off checks of the routed layout beside equivalence, scan, the own checks and the hand-off views. Each step's
# output is printed whole once the step ends, and the last line counts the steps. A step whose input stage failed
# counts as failed.
# Usage: mk/ci.sh FOLDER RTL_JOBS LAYOUT_JOBS
set -u
folder=$1
rtl_jobs=$2
layout_jobs=$3
make_step() { make --no-print-directory "$@"; }

rm -rf "$folder"
mkdir -p "$folder"
: > "$folder/print.lock"

# step NAME TARGET [ARGS]: runs make TARGET, then prints the log and the outcome under the print lock
step() {
    local name=$1 start status
    shift
    start=$(date +%s)
    if make_step "$@" > "$folder/$name.log" 2>&1; then
        status="passed in $(( $(date +%s) - start )) s"
        echo pass > "$folder/$name.status"
    else
        status="FAILED after $(( $(date +%s) - start )) s"
        echo fail > "$folder/$name.status"
    fi
    {
        flock 9
        echo "== $name"
        cat "$folder/$name.log"
        echo "== $name $status"
    } 9> "$folder/print.lock"
    [ "$(cat "$folder/$name.status")" = pass ]
}

# skip NAME REASON: a step that cannot run counts as failed
skip() {
    echo fail > "$folder/$1.status"
    {
        flock 9
        echo "== $1 FAILED, since $2"
    } 9> "$folder/print.lock"
}

# the kit's copy, which both lanes read, is made first
step ci-platform platform || { echo "0 passed, 1 failed"; exit 1; }

rtl_lane() {
    step ci-design signoff-design SIGNOFF_JOBS=$rtl_jobs
    step ci-coverage signoff-coverage SIGNOFF_JOBS=$rtl_jobs
    step ci-fourstate fourstate
    step ci-fourstate-selftest fourstate-selftest
    step ci-mutants signoff-mutants SIGNOFF_JOBS=$rtl_jobs
}

routed_checks() {
    step ci-equivalence equivalence
    step ci-equivalence-selftest equivalence-selftest
    step ci-scan-sim scan-sim
    step ci-scan-sim-selftest scan-sim-selftest
    step ci-checks checks
    step ci-checks-selftest checks-selftest
    step ci-handoff handoff
    step ci-handoff-selftest handoff-selftest
}

layout_lane() {
    local early after
    if ! step ci-place place; then
        for after in ci-early ci-floorplan ci-floorplan-selftest ci-final ci-layout ci-equivalence \
                ci-equivalence-selftest ci-scan-sim ci-scan-sim-selftest ci-checks ci-checks-selftest ci-handoff \
                ci-handoff-selftest; do
            skip $after "there is no placement"
        done
        return
    fi
    step ci-early signoff-early SIGNOFF_JOBS=$rtl_jobs &
    early=$!
    step ci-floorplan check-floorplan
    step ci-floorplan-selftest check-floorplan-selftest
    if step ci-final final; then
        step ci-layout signoff-layout SIGNOFF_JOBS=$layout_jobs &
        routed_checks
        wait $!
    else
        for after in ci-layout ci-equivalence ci-equivalence-selftest ci-scan-sim ci-scan-sim-selftest ci-checks \
                ci-checks-selftest ci-handoff ci-handoff-selftest; do
            skip $after "there is no routed layout"
        done
    fi
    wait $early
}

rtl_lane &
rtl=$!
layout_lane
wait $rtl

passed=$(grep -l '^pass$' "$folder"/*.status | wc -l)
failed=$(grep -l '^fail$' "$folder"/*.status | wc -l)
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
