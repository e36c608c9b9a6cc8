#!/bin/bash
set -uo pipefail

build=${1:-build/rfc}
work=${VIEWS_CHECK_DIR:-$build/check-views}
damage=${VIEWS_DAMAGE:-}
threads=${THREADS:-4}

fail() {
    echo "FAIL check_views: $*"
    exit 1
}

views=(rfc.lef rfc_slow.lib rfc_fast.lib rfc_func.sdc rfc_shift.sdc)
for file in "${views[@]}" final.v final_slow.spef final_fast.spef taps.txt; do
    [ -r "$build/$file" ] || fail "cannot read $build/$file"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.log "$work"/top_*.sdc "$work"/rfc_top.v

# DAMAGE
# VIEWS_DAMAGE names one fault, put into copies of the views, which the check must then find.
views_dir=$build
if [ -n "$damage" ]; then
    views_dir=$work/damaged
    rm -rf "$views_dir"
    mkdir -p "$views_dir"
    for file in "${views[@]}"; do
        cp "$build/$file" "$views_dir/$file" || fail "cannot copy $build/$file"
    done
    case $damage in
        lef-pin)
            # fft_data[3] loses its pin
            target=rfc.lef
            awk '/^  PIN fft_data\[3\]$/ { skip = 1 } !skip { print } /^  END fft_data\[3\]$/ { skip = 0 }' \
                "$build/$target" > "$views_dir/$target" ;;
        lef-notch)
            # the OVERLAP outline covers the whole box, so the notch is no longer marked
            target=rfc.lef
            awk '/^    LAYER OVERLAP ;$/ { overlap = 1; print; next } overlap && $1 == "RECT" { if (!done) print "     RECT  0 0 " $4 " 2555.280 ;"; done = 1; next } { overlap = 0; print }' \
                "$build/$target" > "$views_dir/$target" ;;
        lef-obstruction)
            # Metal3 loses its obstruction
            target=rfc.lef
            awk '/^  OBS/ { obs = 1 } obs && /^    LAYER / { drop = ($2 == "Metal3") } !(obs && drop) { print } /^  END$/ { obs = 0; drop = 0 }' \
                "$build/$target" > "$views_dir/$target" ;;
        lef-supply)
            # VDD's pin shapes move 40 um to the right, off the tap points
            target=rfc.lef
            awk '/^  PIN VDD$/ { vdd = 1 } vdd && $1 == "RECT" { $2 += 40; $4 += 40; print "        " $0; next } { print } /^  END VDD$/ { vdd = 0 }' \
                "$build/$target" > "$views_dir/$target" ;;
        lib-direction)
            # tone_valid becomes an output
            target=rfc_slow.lib
            awk '/pin\("tone_valid"\)/ { flip = 1 } flip && /direction : input;/ { sub(/input/, "output"); flip = 0 } { print }' \
                "$build/$target" > "$views_dir/$target" ;;
        lib-clock)
            # afe_valid is related to the core clock
            target=rfc_fast.lib
            awk '/pin\("afe_valid"\)/ { move = 1 } /pin\("/ && !/afe_valid/ { move = 0 } move { gsub(/related_pin : "afe_clk"/, "related_pin : \"core_clk\"") } { print }' \
                "$build/$target" > "$views_dir/$target" ;;
        sdc-source)
            # the file sources a helper of the build machine again
            target=rfc_func.sdc
            { echo "source /opt/signoff/sdc.tcl"; cat "$build/$target"; } > "$views_dir/$target" ;;
        sdc-budget)
            # tone_data gets 7.8 ns of the cycle outside instead of 3.8 ns
            target=rfc_func.sdc
            awk '/^set_input_delay 3\.8000 / && /tone_data/ { sub(/3\.8000/, "7.8000") } { print }' \
                "$build/$target" > "$views_dir/$target" ;;
        *)
            fail "VIEWS_DAMAGE must be lef-pin, lef-notch, lef-obstruction, lef-supply, lib-direction, lib-clock, sdc-source or sdc-budget" ;;
    esac
    cmp -s "$build/$target" "$views_dir/$target" && fail "damage $damage left $target unchanged"
    echo "damage $damage: $views_dir/$target"
fi

# CHECKS
# Each view in a session of its own, one corner and one mode a session. The constraints of a
# mode are read at each corner, where they also give the top its outside delays.
status=0
run() {
    local name=$1
    shift
    local log=$work/$name.log
    echo "== $name"
    env VIEWS_DIR="$views_dir" VIEWS_CHECK_DIR="$work" TAPS="$build/taps.txt" NETLIST="$build/final.v" "$@" \
        > "$log" 2>&1
    local result=$?
    grep -E '^(PASS|FAIL)  |^[0-9]+ failed$' "$log"
    if [ $result -ne 0 ] || ! grep -q '^0 failed$' "$log"; then
        grep -Eq '^[0-9]+ failed$' "$log" || tail -n 5 "$log"
        echo "FAIL $name (exit $result, see $log)"
        status=1
    fi
}

run lef VIEW=lef openroad -exit -no_init -threads "$threads" scripts/check_views.tcl
for corner in slow fast; do
    run "liberty_$corner" VIEW=liberty CORNER="$corner" sta -no_init -exit scripts/check_views.tcl
done
for mode in func shift; do
    for corner in slow fast; do
        run "sdc_${mode}_$corner" VIEW=sdc MODE="$mode" CORNER="$corner" PARASITICS="$build/final_$corner.spef" \
            sta -no_init -exit scripts/check_views.tcl
        run "top_${mode}_$corner" MODE="$mode" CORNER="$corner" \
            openroad -exit -no_init -threads "$threads" scripts/check_views_top.tcl
    done
done

if [ $status -ne 0 ]; then
    echo "CHECK FAIL views of $build${damage:+ with damage $damage}"
    exit 1
fi
echo "CHECK PASS views of $build"
