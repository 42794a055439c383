#!/usr/bin/env bash
# ==============================================================================
# run.sh : build and run the unit testbenches
# ==============================================================================
# Usage: tb/units/run.sh BUILD_DIR [RTL_DIR [TEST ...]]
# RTL_DIR defaults to rtl/ of this checkout. TEST is output_lanes8,
# output_lanes16 or luma_filter, and all three run by default.

set -u

fail() {
    echo "UNIT FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

[ $# -ge 1 ] || fail "usage: $0 BUILD_DIR [RTL_DIR [TEST ...]]"
build_dir=$(mkdir -p "$1" && cd "$1" && pwd) || fail "cannot create $1"
bench_dir=$(cd "$(dirname "$0")" && pwd)
rtl_dir=$(cd "${2:-$bench_dir/../../rtl}" && pwd) || fail "no RTL folder ${2:-}"
shift $(( $# >= 2 ? 2 : 1 ))
tests=${*:-output_lanes8 output_lanes16 luma_filter}

seeds="1 2"
jobs=${UNIT_JOBS:-3}

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------

for tool in verilator timeout; do
    command -v $tool >/dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The clock gates are simulated with the kit's own model of ICGx1.
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "missing $kit_cells"

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

passed=0
failed=0

for test in $tests; do
    case $test in
        output_lanes8)  top=bvsp_output_tb;      unit=bvsp_output;      options=-GLUMA_LANES=8 ;;
        output_lanes16) top=bvsp_output_tb;      unit=bvsp_output;      options=-GLUMA_LANES=16 ;;
        luma_filter)    top=bvsp_luma_filter_tb; unit=bvsp_luma_filter; options= ;;
        *) echo "UNIT FAIL $test: no such test"; failed=$((failed + 1)); continue ;;
    esac

    test_dir=$build_dir/$test
    rm -rf "$test_dir"
    mkdir -p "$test_dir"

    # Build
    # Every register starts from a random value, so nothing is judged before
    # the bench's first reset has acted.
    if ! timeout 600 verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
            --x-initial unique --Mdir "$test_dir/obj" --top-module $top $options \
            "$bench_dir/$top.sv" "$rtl_dir/bvsp_clock_gate.sv" "$rtl_dir/$unit.sv" "$kit_cells" \
            > "$test_dir/build.log" 2>&1 \
       || [ ! -x "$test_dir/obj/V$top" ]; then
        echo "UNIT FAIL $test: build failed, see $test_dir/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Runs
    for seed in $seeds; do
        log=$test_dir/seed$seed.log
        timeout 120 "$test_dir/obj/V$top" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed \
            > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -q '^UNIT PASS' "$log" \
           && ! grep -qE '^UNIT FAIL|^ERROR|%Error' "$log"; then
            grep -E '^UNIT PASS' "$log" | sed "s/^UNIT PASS/UNIT PASS $test:/"
            passed=$((passed + 1))
        else
            first=$(grep -m 1 -E '^ERROR|%Error' "$log")
            echo "UNIT FAIL $test seed $seed: exit $status, ${first:-no verdict}, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
