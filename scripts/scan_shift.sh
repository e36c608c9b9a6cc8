#!/bin/bash
set -uo pipefail

netlist=${1:-build/rfc/placed.v}
work=${SCAN_DIR:-build/scan-shift}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL scan_shift: $*"
    kill $(jobs -p) 2> /dev/null
    exit 1
}

# TOOLS AND INPUTS
start=$(date +%s)
case $simulator in
    verilator) tools="tclsh timeout yosys verilator" ;;
    icarus) tools="tclsh timeout iverilog vvp" ;;
    *) fail "SCAN_SIMULATOR must be verilator or icarus, not $simulator" ;;
esac
for tool in $tools; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog
sram_core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for file in "$netlist" "$liberty" "$lef" "$cells" "$primitives" "$sram_core" tests/scan/scan_top.v scripts/scan_shift.tcl; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"
rm -rf "$work/models" "$work/obj" "$work/scan.vvp" "$work"/*.log "$work"/*.txt "$work"/*.mem "$work/stubs.v"
mkdir -p "$work/models"

# CELL MODELS
# Icarus takes the kit's models throughout, because their primitives keep unknown values.
if [ "$simulator" = verilator ]; then
    # Liberty functions, kit clock gates
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/models/cells.v" \
        > "$work/models.log" 2>&1 || { tail -n 5 "$work/models.log"; fail "yosys could not write cell models"; }
    echo '`timescale 1ns/10ps' > "$work/models/kit_cells.v"
    grep -oE '^\s*cell\s*\(\s*"?\w+' "$liberty" | grep -oE '\w+$' | sort -u > "$work/models/liberty_cells.txt"
    grep -oE '^module \w+' "$work/models/cells.v" | cut -d' ' -f2 | sort -u > "$work/models/function_cells.txt"
    for cell in $(comm -23 "$work/models/liberty_cells.txt" "$work/models/function_cells.txt"); do
        sed -n "/^module $cell /,/^endmodule/p" "$cells" >> "$work/models/kit_cells.v"
    done
else
    # Q and Q_N get 10 ps of delay in a run-time copy, because the kit's flops drive Q in the
    # same time step as the clock edge, and a flop whose clock comes through more buffers or a
    # clock gate then takes the new value of the flop before it and a bit is lost.
    sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$cells" > "$work/models/cells.v"
    echo '`timescale 1ns/10ps' > "$work/models/kit_cells.v"
fi
models=("$work/models/cells.v" "$work/models/kit_cells.v")

# TRACE
timeout 300 tclsh scripts/scan_shift.tcl "$netlist" "$liberty" "$lef" "$work" \
    "${models[@]}" "$sram"/*.v > "$work/trace.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "netlist trace timed out after 300 s"
grep '^stub' "$work/trace.log"
if [ $status -ne 0 ]; then
    message=$(sed -n 's/^TRACE FAIL //p' "$work/trace.log")
    [ -n "$message" ] || tail -n 5 "$work/trace.log"
    fail "${message:-netlist trace ended with status $status}"
fi
grep '^TRACE PASS' "$work/trace.log" | sed 's/^TRACE PASS /trace: /'
[ "$(wc -l < "$work/chains.mem")" -eq 8 ] || fail "the trace found $(wc -l < "$work/chains.mem") chains, the bench drives 8"
if [ "$simulator" = icarus ]; then
    while read -r cell; do
        sed -n "/^module $cell /,/^endmodule/p" "$work/models/cells.v" | grep -q 'buf #(0.01) (Q' \
            || fail "no Q delay in the kit model of $cell"
    done < "$work/flop_cells.txt"
fi

# SIMULATION
macros=()
while read -r macro; do
    [ -r "$sram/$macro.v" ] || fail "no model for $macro in $sram"
    macros+=("$sram/$macro.v")
done < "$work/macro_cells.txt"
sources=(tests/scan/scan_top.v "$netlist" "${models[@]}" "$primitives" "$work/stubs.v" "${macros[@]}" "$sram_core")

if [ "$simulator" = verilator ]; then
    # The run takes seconds, so the C++ is built without optimization.
    timeout 1200 verilator --binary --timing --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        --top-module rfc_scan_top +define+FUNCTIONAL -Mdir "$work/obj" -o scan_sim "${sources[@]}" \
        > "$work/build.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "verilator build timed out after 1200 s"
    [ $status -eq 0 ] || { grep -m 20 '%Error' "$work/build.log"; fail "verilator could not build the netlist simulation"; }

    # Three runs start every flop and memory bit from zeros, ones and a random state, because
    # Verilator has no unknown value and a bit that the pattern does not set then mismatches in
    # at least one of them.
    runs=(zeros ones random)
    options=("+verilator+rand+reset+0" "+verilator+rand+reset+1" "+verilator+rand+reset+2 +verilator+seed+1")
    for index in 0 1 2; do
        timeout 600 "$work/obj/scan_sim" +chains="$work/chains.mem" ${options[$index]} \
            > "$work/shift_${runs[$index]}.log" 2>&1 &
    done
else
    timeout 1800 iverilog -g2005 -DFUNCTIONAL -s rfc_scan_top -o "$work/scan.vvp" "${sources[@]}" \
        > "$work/build.log" 2>&1 \
        || { grep -v 'sorry: ifnone' "$work/build.log" | tail -n 20; fail "iverilog did not compile the netlist"; }
    runs=(four_state)
    timeout 1800 vvp -n "$work/scan.vvp" +chains="$work/chains.mem" > "$work/shift_four_state.log" 2>&1 &
fi

# Wait for the runs
failed=0
while true; do
    wait -n
    status=$?
    [ $status -eq 127 ] && break
    [ $status -eq 124 ] && fail "simulation timed out (logs in $work)"
    [ $status -eq 0 ] || failed=1
done
for run in "${runs[@]}"; do
    log=$work/shift_$run.log
    [ "$(grep -c '^SCAN chain' "$log")" -eq 8 ] || { tail -n 20 "$log"; fail "$run run ended early (log in $log)"; }
    grep -q '^SCAN PASS' "$log" || failed=1
done

# SUMMARY
for run in "${runs[@]}"; do
    sed -n "s/^SCAN chain /$run /p" "$work/shift_$run.log"
done | awk -v simulator="$simulator" '
    {
        chain = $2; clock[chain] = $3; length_of[chain] = $5
        compared[chain] += $7; mismatches[chain] += $9; unknown[chain] += $11
        if ($13 >= 0) { first[chain] = first[chain] " " $1 " at edge " $13 }
        runs[chain]++
    }
    END {
        for (chain = 0; chain in clock; chain++) {
            line = sprintf("chain %d  %-8s %5d flops  %6d bits in %d run%s  %d mismatches", chain, clock[chain],
                           length_of[chain], compared[chain], runs[chain], runs[chain] > 1 ? "s" : "", mismatches[chain])
            if (simulator == "icarus") { line = line sprintf("  %d unknown", unknown[chain]) }
            if (first[chain] != "") { line = line "  first error" first[chain] }
            print line
        }
    }'
[ $failed -eq 0 ] || fail "chains do not shift (logs in $work)"
echo "PASS scan_shift $netlist with $simulator in $(($(date +%s) - start)) s"
