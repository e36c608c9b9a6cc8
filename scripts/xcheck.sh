#!/bin/bash
set -uo pipefail

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

# INPUTS
netlist=${1:-}
work=${XCHECK_DIR:-build/xcheck}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram_core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
start=$(date +%s)
mkdir -p "$work"
rm -f "$work/xcheck.vvp" "$work/compile.log" "$work/run.log" "$work/cells.log" "$work/macro_cells.txt"

for tool in tclsh timeout iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$primitives" "$cells" "$sram_core" tests/xcheck/xcheck_top.v tests/cases/full/tone.txt; do
    [ -r "$file" ] || fail "cannot read $file"
done

if [ -z "$netlist" ]; then
    # RTL SOURCES
    rtl=$(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] "\n"]' | tclsh) \
        || fail "cannot read the RTL list from design.json"
    [ -n "$rtl" ] || fail "design.json lists no RTL"
    macros=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
            RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
    models=()
    for macro in "${macros[@]}"; do
        models+=("$sram/$macro.v")
    done
    models+=("$sram_core" "$primitives" "$cells")

    # RTL COMPILE
    # The RTL is compiled as SystemVerilog, because the SRAM wrappers hold immediate assertions.
    timeout 600 iverilog -g2012 -DFUNCTIONAL -s rfc_xcheck_top -o "$work/xcheck.vvp" \
        tests/xcheck/xcheck_top.v $rtl "${models[@]}" > "$work/compile.log" 2>&1 \
        || { tail -n 20 "$work/compile.log"; fail "iverilog did not compile the RTL"; }
    design=RTL
else
    [ -r "$netlist" ] || fail "cannot read $netlist"

    # CELL MODELS
    # Q and Q_N get 10 ps of delay in a run-time copy, because the kit's flops drive Q in the
    # same time step as the clock edge, and a flop whose clock comes through more buffers or a
    # clock gate then takes the new value of the flop before it.
    mkdir -p "$work/models"
    sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$cells" > "$work/models/cells.v" \
        || fail "cannot write the cell models"
    timeout 300 tclsh scripts/xcheck.tcl "$netlist" "$work/models/cells.v" "$work" "$sram"/*.v \
        > "$work/cells.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "cell check timed out after 300 s"
    if [ $status -ne 0 ] || ! grep -q '^CELLS PASS' "$work/cells.log"; then
        message=$(sed -n 's/^CELLS FAIL //p' "$work/cells.log")
        [ -n "$message" ] || tail -n 5 "$work/cells.log"
        fail "${message:-cell check ended with status $status}"
    fi
    sed -n 's/^CELLS PASS /cells: /p' "$work/cells.log"

    # Macro models in use
    mapfile -t macro_models < "$work/macro_cells.txt"

    # NETLIST COMPILE
    # Icarus warns that it ignores the ifnone paths of the models' specify blocks, so those
    # lines are left out of the error output.
    timeout 600 iverilog -g2005 -DFUNCTIONAL -s rfc_xcheck_top -P rfc_xcheck_top.CHECK_SCAN_OUT=0 \
        -o "$work/xcheck.vvp" tests/xcheck/xcheck_top.v "$netlist" "$work/models/cells.v" "$primitives" \
        "${macro_models[@]}" "$sram_core" > "$work/compile.log" 2>&1 \
        || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20; fail "iverilog did not compile $netlist"; }
    design=$netlist
fi

# RUN
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep '^XCHECK' "$work/run.log"
[ $status -ne 124 ] || fail "simulation timed out after 600 s (log in $work/run.log)"
[ $status -eq 0 ] || { tail -n 20 "$work/run.log"; fail "vvp ended with status $status"; }
[ "$(grep '^XCHECK \(PASS\|FAIL\)' "$work/run.log" | tail -n 1)" = "XCHECK PASS" ] \
    || fail "unknown outputs after reset, or the run did not finish (log in $work/run.log)"
echo "PASS xcheck $design in $(($(date +%s) - start)) s"
