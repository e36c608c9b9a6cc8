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

# INPUTS
views=(rfc.lef rfc_slow.lib rfc_fast.lib rfc_func.sdc rfc_shift.sdc)
for file in "${views[@]}" final.v final_slow.spef final_fast.spef taps.txt; do
    [ -r "$build/$file" ] || fail "cannot read $build/$file"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.log "$work"/top_*.sdc "$work"/rfc_top.v

# DAMAGE
# VIEWS_DAMAGE puts one named fault into copies of the views, and the check must then find it.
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
            # OVERLAP over the whole box
            target=rfc.lef
            awk '/^    LAYER OVERLAP ;$/ { overlap = 1; print; next } overlap && $1 == "RECT" { if (!done) print "     RECT  0 0 " $4 " 2555.280 ;"; done = 1; next } { overlap = 0; print }' \
                "$build/$target" > "$views_dir/$target" ;;
        lef-obstruction)
            # Metal3 loses its obstruction
            target=rfc.lef
            awk '/^  OBS/ { obs = 1 } obs && /^    LAYER / { drop = ($2 == "Metal3") } !(obs && drop) { print } /^  END$/ { obs = 0; drop = 0 }' \
                "$build/$target" > "$views_dir/$target" ;;
        lef-supply)
            # VDD pins 40 um right
            target=rfc.lef
            awk '/^  PIN VDD$/ { vdd = 1 } vdd && $1 == "RECT" { $2 += 40; $4 += 40; print "        " $0; next } { print } /^  END VDD$/ { vdd = 0 }' \
                "$build/$target" > "$views_dir/$target" ;;
        lib-direction)
            # tone_valid becomes an output
            target=rfc_slow.lib
            awk '/pin\("tone_valid"\)/ { flip = 1 } flip && /direction : input;/ { sub(/input/, "output"); flip = 0 } { print }' \
                "$build/$target" > "$views_dir/$target" ;;
        lib-clock)
            # afe_valid on core_clk
            target=rfc_fast.lib
            awk '/pin\("afe_valid"\)/ { move = 1 } /pin\("/ && !/afe_valid/ { move = 0 } move { gsub(/related_pin : "afe_clk"/, "related_pin : \"core_clk\"") } { print }' \
                "$build/$target" > "$views_dir/$target" ;;
        sdc-source)
            # SDC sources a build-machine script
            target=rfc_func.sdc
            { echo "source /opt/signoff/sdc.tcl"; cat "$build/$target"; } > "$views_dir/$target" ;;
        sdc-budget)
            # tone_data input delay 7.8 ns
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

# Sessions by view, corner, mode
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

# VERDICT
if [ $status -ne 0 ]; then
    echo "CHECK FAIL views of $build${damage:+ with damage $damage}"
    exit 1
fi
echo "CHECK PASS views of $build"
