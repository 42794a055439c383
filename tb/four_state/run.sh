#!/usr/bin/env bash
# ==============================================================================
# run.sh : four-state reset simulation in Icarus
# ==============================================================================
# Usage: tb/four_state/run.sh BUILD_DIR [SOURCE_DIR]
# SOURCE_DIR holds design.json, rtl/ and tb/, and defaults to this checkout.

set -u

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

[ $# -ge 1 ] || fail "usage: $0 BUILD_DIR [SOURCE_DIR]"
build_dir=$(mkdir -p "$1" && cd "$1" && pwd) || fail "cannot create $1"
bench_dir=$(cd "$(dirname "$0")" && pwd)
source_dir=$(cd "${2:-$bench_dir/../..}" && pwd) || fail "no source folder ${2:-}"

# ------------------------------------------------------------------------------
# Tools and kit
# ------------------------------------------------------------------------------

for tool in iverilog vvp yosys python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

kit_verilog=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
kit_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in $kit_verilog \
            $kit_liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
            $kit_liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
            $source_dir/design.json \
            $source_dir/tb/fakeram_256x64.sv; do
    [ -f "$file" ] || fail "missing $file"
done

rtl_files=$(cd "$source_dir" && python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

# Icarus cannot index a packed struct member with a variable, which the texture
# cache does, so yosys elaborates the RTL into plain Verilog first. Processes
# become multiplexers there, so an unknown select gives an unknown result where
# the RTL would take the else branch.
netlist=$build_dir/bvsp_elaborated.v
rm -f "$netlist"
(cd "$source_dir" && TMPDIR=/tmp timeout 120 yosys -q -l "$build_dir/yosys.log" -p "
    read_liberty -lib $kit_liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $kit_liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    read_slang --ignore-assertions --top bvsp --blackboxed-module fakeram_256x64 \
        tb/fakeram_256x64.sv $rtl_files
    setattr -unset init
    hierarchy -check -top bvsp
    proc
    simplemap t:\$bwmux
    opt_clean
    write_verilog -noattr $netlist
") >/dev/null 2>&1 || fail "yosys elaboration failed or timed out, see $build_dir/yosys.log"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# The kit's clock gate model starts with an unknown latch and is replaced by
# the bench's own model, whose latch starts closed.
timeout 120 iverilog -g2012 -gno-specify -s bvsp_four_state_tb \
    -o "$build_dir/bvsp_four_state.vvp" \
    "$bench_dir/bvsp_four_state_tb.sv" \
    "$bench_dir/icg_model.v" \
    "$netlist" \
    "$source_dir/tb/fakeram_256x64.sv" \
    "$kit_verilog" > "$build_dir/iverilog.log" 2>&1
status=$?
grep -v 'sorry: constant selects' "$build_dir/iverilog.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------

total_passed=0
total_failed=0
for scenario in closed_latches stopped_clock; do
    log=$build_dir/$scenario.log
    timeout 60 vvp -n "$build_dir/bvsp_four_state.vvp" +scenario=$scenario > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|NOTE)' "$log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        echo "FAIL $scenario: vvp exited with $status and no summary, see $log"
        total_failed=$((total_failed + 1))
        continue
    fi
    total_passed=$((total_passed + ${summary%% passed*}))
    failed=${summary##*, }
    total_failed=$((total_failed + ${failed%% failed}))
done

echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
