#!/bin/bash
set -uo pipefail

build=${1:-build/rfc}
audit=${AUDIT_DIR:-$build/clock-audit}
activity=${ACTIVITY_DIR:-$build/reports/power-ratio/activity}
threads=${THREADS:-2}

fail() {
    echo "FAIL clock_audit: $*"
    exit 1
}

# INPUTS
# The activity is that of make reports, simulated on final.v. The clock-tree database keeps the
# names of its gates and registers, so it reads the same files.
for file in "$build/cts.odb" "$build/final.odb" "$build/final_slow.spef" \
            "$activity/idle.saif" "$activity/partial.saif" "$activity/full.saif"; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$audit" || fail "cannot make $audit"

sections=(
    "clock gates, nearest the clock pin first"
    "clock gates by unit"
    "ungated core_clk trunk by part of the L"
    "sinks of the ungated core_clk trunk by part of the L"
    "ungated core_clk trunk, totals"
    "registers on the ungated core_clk trunk"
    "clock network"
)

# RUNS
status=0
for stage in cts final; do
    parasitics=""
    [ "$stage" = final ] && parasitics=$build/final_slow.spef
    report=$audit/clock_audit_$stage.rpt
    DATABASE=$build/$stage.odb PARASITICS=$parasitics ACTIVITY_DIR=$activity \
        openroad -exit -no_init -threads "$threads" scripts/clock_audit.tcl > "$report" 2>&1
    if [ $? -ne 0 ] || grep -q '^FAIL\|^Error\|^\[ERROR' "$report"; then
        grep '^FAIL\|^Error\|^\[ERROR' "$report"
        echo "FAIL clock_audit: $stage, see $report"
        status=1
        continue
    fi
    for title in "${sections[@]}"; do
        grep -qxF "== $title" "$report" || { echo "FAIL clock_audit: $stage has no section \"$title\""; status=1; }
    done
    grep -qx 'END clock_audit' "$report" || { echo "FAIL clock_audit: $stage report ends early"; status=1; }
    echo "$stage: $report"
done
exit $status
