#!/bin/bash
set -uo pipefail

netlist=${1:-}
parasitics=${2:-}
work=${POWER_DIR:-build/power-ratio}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL power_ratio: $*"
    exit 1
}

# INPUTS
[ -n "$netlist" ] || fail "usage: scripts/power_ratio.sh NETLIST [DATABASE.odb or PARASITICS.spef]"
[ -r "$netlist" ] || fail "cannot read $netlist"
[ -z "$parasitics" ] || [ -r "$parasitics" ] || fail "cannot read $parasitics"
mkdir -p "$work/models" "$work/activity"

# WINDOWS
# Windows are whole symbol periods of the AFE stream (8,832 samples each, counted from its
# first sample). Each starts once the tables are loaded and the workload's components are in
# use at the output, and holds whole refit cycles: at idle one refit that finds nothing, at
# partial load one refit in four periods, at full load one refit a period.
windows=("idle 2 3" "partial 3 7" "full 4 8")

# CELL MODELS
# The clock gate is taken from the kit's own models, because the Liberty has no function for
# the latch-based gate.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $work/models/cells.v" \
    || fail "yosys could not write cell models"
sed -i -E 's/\b_([0-9]+)_\b/internal_\1/g' "$work/models/cells.v"
{
    echo '`timescale 1ns/10ps'
    sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$work/models/clock_gate.v"
grep -q '^endmodule' "$work/models/clock_gate.v" || fail "no sg13g2_slgcp_1 model in the kit"

# SIMULATOR
# Only cell pins are traced, because the cells' internal signals are not needed for power
# and enlarge the generated code.
cat > "$work/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "*.internal_*"
tracing_off -scope "*.IQ"
tracing_off -scope "*.IQN"
tracing_off -scope "*.int_fwire_*"
tracing_off -scope "*.delayed_*"
tracing_off -scope "*.notifier"
EOF
sram=$kit/sg13g2_sram/verilog
sources=(tests/power/power_top.sv tb/*.sv "$netlist"
         "$work/models/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/models/clock_gate.v"
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Build kept while unchanged
stamp=$({ sha256sum "$work/trace.vlt" "${sources[@]}"; verilator --version; } | sha256sum)
if [ -x "$work/obj/power_sim" ] && [ "$(cat "$work/obj/sources.sha256" 2>/dev/null)" = "$stamp" ]; then
    echo "simulator: kept from $work/obj"
else
    rm -rf "$work/obj"
    # The slow-path code runs once, so it is compiled without optimization.
    verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
        -j "$threads" -MAKEFLAGS "OPT_SLOW=-O0" --top-module rfc_power_top +define+FUNCTIONAL \
        -Mdir "$work/obj" -o power_sim "$work/trace.vlt" "${sources[@]}" > "$work/build.log" 2>&1 \
        || { tail -n 20 "$work/build.log"; fail "verilator could not build the netlist simulation"; }
    echo "$stamp" > "$work/obj/sources.sha256"
    echo "simulator: built in $work/obj"
fi

# RUNS
running=0
for entry in "${windows[@]}"; do
    read -r workload from to <<< "$entry"
    timeout 900 "$work/obj/power_sim" +test="$workload" +activity="$work/activity/$workload.saif" \
        +from_symbol="$from" +to_symbol="$to" > "$work/activity/$workload.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Duration and low times are taken back to the window's start, because the simulator counts
# each signal's low time from time zero though it traces only from the window.
for entry in "${windows[@]}"; do
    read -r workload from to <<< "$entry"
    log=$work/activity/$workload.log
    saif=$work/activity/$workload.saif
    grep -q '^BENCH FAIL\|^POWER FAIL' "$log" && { grep '^BENCH FAIL\|^POWER FAIL' "$log"; fail "$workload run failed"; }
    window=$(grep '^POWER WINDOW' "$log") || { tail -n 5 "$log"; fail "$workload run ended before its window closed"; }
    read -r _ _ start_ns end_ns <<< "$window"
    [ -s "$saif" ] || fail "$workload wrote no activity file"
    # Verilator can write the unnamed primitive inside the kit's clock gate model as an empty
    # INSTANCE named $unnamedudpN, which OpenSTA's SAIF reader rejects (STA-0169; seen on one
    # gate of a trial netlist). Such an instance carries no signal and is left out; one that
    # carries signals stops the run.
    awk '
        held != "" {
            if ($0 ~ /^[ \t]*\)[ \t]*$/) { held = ""; next }
            bad = 1; print held; held = ""
        }
        /^[ \t]*\(INSTANCE \$/ { held = $0; next }
        { print }
        END { exit (bad || held != "") }' "$saif" > "$saif.named" \
        || fail "$workload activity holds a traced instance without a name"
    mv "$saif.named" "$saif"
    awk -v start="$start_ns" -v end="$end_ns" '
        BEGIN { start_ps = sprintf("%.0f", start * 1000); bad = 0 }
        /^\(TIMESCALE / { if ($2 != "1ps)") { bad = 1 } }
        /^\(DURATION / {
            duration = $2; sub(/\)/, "", duration)
            if (sprintf("%.0f", end * 1000) != duration) { bad = 1 }
            print "(DURATION " duration - start_ps ")"; next
        }
        {
            line = $0
            out = ""
            while (match(line, /\(T0 [0-9]+\)/)) {
                low = substr(line, RSTART + 4, RLENGTH - 5) - start_ps
                if (low < 0) { bad = 1 }
                out = out substr(line, 1, RSTART - 1) "(T0 " low ")"
                line = substr(line, RSTART + RLENGTH)
            }
            print out line
        }
        END { exit bad }' "$saif" > "$saif.window" \
        || fail "$workload activity does not match its window ($start_ns to $end_ns ns)"
    mv "$saif.window" "$saif"
    echo "$workload: symbols $from to $to, $start_ns to $end_ns ns"
done

# POWER
NETLIST=$netlist PARASITICS=$parasitics ACTIVITY_DIR=$work/activity \
    openroad -exit -no_init -threads "$threads" scripts/power_ratio.tcl > "$work/power.log" 2>&1
status=$?
awk '/^netlist /{report = 1} report || /^FAIL|^Error|^\[ERROR/' "$work/power.log"
[ $status -eq 0 ] || fail "see $work/power.log"
