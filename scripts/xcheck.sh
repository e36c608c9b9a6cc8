#!/bin/bash
set -uo pipefail

work=${XCHECK_DIR:-build/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

# SOURCES
# The RTL list is design.json's, so that the check follows the design's own file list.
rtl=$(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] "\n"]' | tclsh) \
    || fail "cannot read the RTL list from design.json"
[ -n "$rtl" ] || fail "design.json lists no RTL"
macros=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
models=()
for macro in "${macros[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# COMPILE
# SystemVerilog parsing is needed for the immediate assertions in the SRAM wrappers.
iverilog -g2012 -DFUNCTIONAL -s rfc_xcheck_top -o "$work/xcheck.vvp" \
    tests/xcheck/xcheck_top.v $rtl "${models[@]}" > "$work/compile.log" 2>&1 \
    || { tail -n 20 "$work/compile.log"; fail "iverilog did not compile the RTL"; }

# RUN
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep '^XCHECK' "$work/run.log"
[ $status -eq 0 ] || { tail -n 20 "$work/run.log"; fail "vvp ended with status $status"; }
[ "$(grep '^XCHECK \(PASS\|FAIL\)' "$work/run.log" | tail -n 1)" = "XCHECK PASS" ] \
    || fail "unknown outputs after reset, or the run did not finish (log in $work/run.log)"
echo "PASS xcheck"
