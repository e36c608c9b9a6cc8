#!/bin/bash
set -uo pipefail

fail() {
    echo "FAIL reset reach: $*"
    exit 1
}

work=${RESET_DIR:-build/reset-reach}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in yosys python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
rm -rf "$work/design.json" "$work/yosys.log" "$work/registers.txt" "$work/src"

# A patch (RESET_PATCH) goes into a copy of the RTL, such as the bad input in tests/cases/reset_reach.
rtl=rtl
if [ -n "${RESET_PATCH:-}" ]; then
    [ -r "$RESET_PATCH" ] || fail "cannot read $RESET_PATCH"
    mkdir -p "$work/src" && cp -r rtl "$work/src/" || fail "cannot copy the RTL"
    (cd "$work/src" && patch -p1 -s) < "$RESET_PATCH" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "$RESET_PATCH does not apply"; }
    rtl=$work/src/rtl
fi

RESET_RTL=$rtl RESET_DIR=$work timeout 900 yosys -c scripts/reset_reach.tcl > "$work/yosys.log" 2>&1 \
    || { tail -n 20 "$work/yosys.log"; fail "yosys did not read the RTL"; }
[ -s "$work/design.json" ] || fail "yosys wrote no netlist"
python3 scripts/reset_reach.py "$work/design.json" "$work/registers.txt"
