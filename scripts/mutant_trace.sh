#!/bin/bash
# Mutant trace check: the project's own stand-in for the sign-off command's equivalence proofs of
# the surviving mutants (signoff/pending, rfc:mutants). Each patch puts one mutant into a scratch
# copy of the RTL. The bench's twelve runs (design.json) then run on the RTL with and without it,
# each from all-zeros and from all-ones starts, and tests/mutants/port_trace.sv writes every
# output port of rfc at each falling edge of core_clk. A patch passes when every trace equals the
# unchanged RTL's; it fails at its first difference, or when a run fails only with it. The
# unchanged RTL must pass every run. The SRAMs are the bench's models (tb/rfc_sram_models.v),
# as in the sign-off command's runs. This is simulation of the bench's runs, not a proof.
#
#   scripts/mutant_trace.sh [PATCH...]    default: tests/cases/mutants/survivor_*.patch
#
# TRACE_DIR (default build/mutant-trace) holds the builds, traces and logs; THREADS (default 4)
# bounds the parallel builds and runs.
set -uo pipefail

fail() {
    echo "FAIL mutant_trace: $*"
    exit 1
}

work=${TRACE_DIR:-build/mutant-trace}
threads=${THREADS:-4}
if [ $# -gt 0 ]; then
    patches=("$@")
else
    patches=(tests/cases/mutants/survivor_*.patch)
fi
# Zeros is the start of the sign-off command's proofs and ones the start of its mutant runs. No
# random start: the bench judges the ports from time 0, and in Verilator an asynchronous reset
# that is low from the start acts only at a clock edge, so from a random start the unchanged RTL
# fails a port rule before its first edge.
starts=("zeros:+verilator+rand+reset+0"
        "ones:+verilator+rand+reset+1")

# INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in tclsh verilator patch cmp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" tb/rfc_sram_models.v)
for file in "${models[@]}" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tests/mutants/port_trace.sv "${patches[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
done
read_design='package require json; set d [json::json2dict [read [open design.json]]]'
rtl=$(echo "$read_design; puts [join [dict get \$d files] \"\\n\"]" | tclsh) || fail "cannot read the RTL list from design.json"
bench=$(echo "$read_design; puts [join [dict get \$d bench files] \"\\n\"]" | tclsh) || fail "cannot read the bench files from design.json"
bench_top=$(echo "$read_design; puts [dict get \$d bench top]" | tclsh) || fail "cannot read the bench top from design.json"
period=$(echo "$read_design; puts [dict get [lindex [dict get \$d clocks] 0] period_ns]" | tclsh) || fail "cannot read the first clock's period"
mapfile -t runs < <(echo "$read_design; puts [join [dict get \$d bench plusargs] \"\\n\"]" | tclsh)
[ -n "$rtl" ] && [ -n "$bench" ] && [ ${#runs[@]} -gt 0 ] || fail "design.json lists no RTL, bench or runs"
bench_files=()
for pattern in $bench; do
    for file in $pattern; do
        [ -r "$file" ] || fail "cannot read bench file $file"
        bench_files+=("$file")
    done
done

rm -rf "$work"
mkdir -p "$work/models" || fail "cannot make $work"
{
    echo '`timescale 1ns/10ps'
    sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$work/models/clock_gate.v"
grep -q '^endmodule' "$work/models/clock_gate.v" || fail "no sg13g2_slgcp_1 model in the kit"

# VARIANTS
# The unchanged RTL is variant "rtl"; each patch gets a variant named after its file.
variants=(rtl)
cp -r rtl "$work/rtl.src" || fail "cannot copy rtl"
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    [ "$name" != rtl ] || fail "a patch may not be named rtl.patch"
    mkdir -p "$work/$name.src"
    cp -r rtl "$work/$name.src/" || fail "cannot copy rtl for $name"
    (cd "$work/$name.src" && patch -p1 -s < "$OLDPWD/$patch_file") > "$work/$name.patch.log" 2>&1 \
        || { cat "$work/$name.patch.log"; fail "$patch_file does not apply"; }
    mv "$work/$name.src/rtl" "$work/$name.rtl" && rmdir "$work/$name.src"
    variants+=("$name")
done
mv "$work/rtl.src" "$work/rtl.rtl"

# BUILDS
build() {
    local name=$1 sources=()
    for file in $rtl; do
        sources+=("$work/$name.rtl/${file#rtl/}")
    done
    timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL \
        --x-initial unique --x-assign unique -j 2 --top-module "$bench_top" \
        -Itb -I"$work/$name.rtl" -Mdir "$work/$name.obj" -o bench \
        "$work/models/clock_gate.v" "${models[@]}" "${sources[@]}" "${bench_files[@]}" \
        tests/mutants/port_trace.sv > "$work/$name.build.log" 2>&1
}
running=0
for name in "${variants[@]}"; do
    build "$name" &
    running=$((running + 1))
    if [ "$running" -ge $(( (threads + 1) / 2 )) ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
for name in "${variants[@]}"; do
    [ -x "$work/$name.obj/bench" ] || { tail -n 20 "$work/$name.build.log"; fail "verilator did not build $name"; }
done

# RUNS
# Each run starts in the project's root, since the bench reads its cases from tests/cases.
mkdir -p "$work/traces"
jobs_file=$work/jobs.txt
: > "$jobs_file"
for name in "${variants[@]}"; do
    for run in "${runs[@]}"; do
        run_name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
        for start in "${starts[@]}"; do
            echo "$name|$run_name|${start%%:*}|${start#*:} $run +period_ns=$period" >> "$jobs_file"
        done
    done
done
run_one() {
    local name=$1 run_name=$2 start_name=$3 args=$4 base
    base=$work/traces/$name.$run_name.$start_name
    # shellcheck disable=SC2086
    timeout 300 "$work/$name.obj/bench" $args +port_trace="$base.trace" > "$base.log" 2>&1
    echo $? > "$base.status"
}
running=0
while IFS='|' read -r name run_name start_name args; do
    run_one "$name" "$run_name" "$start_name" "$args" &
    running=$((running + 1))
    if [ "$running" -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
done < "$jobs_file"
wait

# VERDICTS
# A run passes as the sign-off command's bench does: a last line BENCH PASS, no BENCH FAIL, no
# error and status 0.
passed() {
    local base=$1
    [ "$(cat "$base.status" 2>/dev/null)" = 0 ] || return 1
    [ "$(grep -v '^- ' "$base.log" | grep . | tail -n 1)" = "BENCH PASS" ] || return 1
    ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$fatal' "$base.log"
}
status=0
while IFS='|' read -r name run_name start_name _; do
    [ "$name" = rtl ] || continue
    base=$work/traces/rtl.$run_name.$start_name
    passed "$base" || { echo "FAIL rtl: run $run_name from $start_name does not pass (see $base.log)"; status=1; }
    [ -s "$base.trace" ] || { echo "FAIL rtl: run $run_name from $start_name wrote no trace"; status=1; }
done < "$jobs_file"
[ $status -eq 0 ] || fail "the unchanged RTL does not pass every run"

for name in "${variants[@]:1}"; do
    compared=0
    first=""
    while IFS='|' read -r variant run_name start_name _; do
        [ "$variant" = "$name" ] || continue
        base=$work/traces/$name.$run_name.$start_name
        reference=$work/traces/rtl.$run_name.$start_name
        compared=$((compared + 1))
        if ! passed "$base"; then
            first=${first:-"run $run_name from $start_name fails (see $base.log)"}
        elif ! cmp -s "$reference.trace" "$base.trace"; then
            line=$(cmp "$reference.trace" "$base.trace" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
            if [ -n "$line" ]; then
                first=${first:-"run $run_name from $start_name differs at line $line: $(sed -n "${line}p" "$reference.trace") against $(sed -n "${line}p" "$base.trace")"}
            else
                first=${first:-"run $run_name from $start_name: $(cmp "$reference.trace" "$base.trace" 2>&1 | head -n 1)"}
            fi
        fi
    done < "$jobs_file"
    if [ -z "$first" ]; then
        echo "EQUAL $name: $compared runs, every output port in every core_clk cycle"
    else
        echo "DIFFERS $name: $first"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "PASS mutant_trace: ${#patches[@]} patches, ${#runs[@]} runs from ${#starts[@]} starts each"
else
    echo "FAIL mutant_trace: a patch changes the port trace or a run's verdict"
fi
exit $status
