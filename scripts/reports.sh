#!/bin/bash
set -uo pipefail

build=${1:-build/rfc}
reports=${REPORTS_DIR:-$build/reports}
threads=${THREADS:-4}

fail() {
    echo "FAIL reports: $*"
    wait
    exit 1
}

# INPUTS
for file in final.odb final.v final_slow.spef final_fast.spef taps.txt; do
    [ -r "$build/$file" ] || fail "cannot read $build/$file"
done
mkdir -p "$reports" || fail "cannot make $reports"
rm -f "$reports"/*.rpt "$reports"/*.log

# TIMING
status=0
timing_jobs=()
for mode in func shift; do
    for corner in slow fast; do
        BUILD_DIR=$build REPORTS_DIR=$reports MODE=$mode CORNER=$corner \
            openroad -exit -no_init -threads 1 scripts/report_timing.tcl > "$reports/timing_${mode}_$corner.log" 2>&1 &
        timing_jobs+=("$!:timing_${mode}_$corner")
    done
done

# ACTIVITY AND POWER
# The power-ratio verdict goes into the report, and only a run that could not finish stops
# this script.
power_dir=$reports/power-ratio
POWER_DIR=$power_dir THREADS=$threads bash scripts/power_ratio.sh "$build/final.v" "$build/final_slow.spef" \
    > "$reports/power_ratio.log" 2>&1
ratio_status=$?
windows=$(grep -E '^(idle|partial|full): symbols ' "$reports/power_ratio.log")
[ "$(echo "$windows" | grep -c .)" -eq 3 ] || { tail -n 20 "$reports/power_ratio.log"; fail "power-ratio gave no window for each workload"; }
grep -q '^netlist ' "$power_dir/power.log" || { tail -n 20 "$reports/power_ratio.log"; fail "power-ratio wrote no power report"; }
{
    echo "Standard-cell and macro power by workload, from the bench's runs on the final netlist"
    echo ""
    echo "Windows of the AFE stream (symbol periods of 8,832 samples from its first sample):"
    echo "$windows" | sed 's/^/  /'
    echo ""
    awk '/^netlist /{report = 1} report' "$power_dir/power.log"
    echo ""
    if [ $ratio_status -eq 0 ]; then
        echo "make power-ratio on this netlist: PASS"
    else
        echo "make power-ratio on this netlist: FAIL"
    fi
} > "$reports/power.rpt"

# IR DROP
full_window=$(echo "$windows" | sed -n 's/^full: //p')
BUILD_DIR=$build REPORTS_DIR=$reports ACTIVITY=$power_dir/activity/full.saif WINDOW="$full_window" \
    openroad -exit -no_init -threads "$threads" scripts/report_ir.tcl > "$reports/ir_drop.log" 2>&1 \
    || { tail -n 20 "$reports/ir_drop.log"; echo "FAIL reports: IR drop, see $reports/ir_drop.log"; status=1; }

# Timing results
for job in "${timing_jobs[@]}"; do
    wait "${job%%:*}" || { tail -n 20 "$reports/${job#*:}.log"; echo "FAIL reports: ${job#*:}, see $reports/${job#*:}.log"; status=1; }
done

[ $status -eq 0 ] || exit 1
echo "reports of $build in $reports:"
ls "$reports"/*.rpt | sed 's/^/  /'
