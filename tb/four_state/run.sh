#!/usr/bin/env bash
# ==============================================================================
# run.sh : four-state reset simulation in Icarus
# ==============================================================================
# Usage: tb/four_state/run.sh [--netlist NETLIST] BUILD_DIR [SOURCE_DIR]
# SOURCE_DIR holds design.json, rtl/ and tb/, and defaults to this checkout.
# With --netlist the unit is that gate-level netlist instead of the RTL.

set -u

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

gate_netlist=""
if [ "${1:-}" = "--netlist" ]; then
    [ $# -ge 2 ] || fail "usage: $0 [--netlist NETLIST] BUILD_DIR [SOURCE_DIR]"
    gate_netlist=$(realpath -e "$2" 2>/dev/null) || fail "missing netlist $2"
    shift 2
fi
[ $# -ge 1 ] || fail "usage: $0 [--netlist NETLIST] BUILD_DIR [SOURCE_DIR]"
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
# RTL elaboration
# ------------------------------------------------------------------------------

# Icarus cannot index a packed struct member with a variable, which the texture
# cache does, so yosys elaborates the RTL into plain Verilog first. Processes
# become multiplexers there, so an unknown select gives an unknown result where
# the RTL would take the else branch.
elaborate() {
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

    # The kit's clock gate model starts with an unknown latch and is replaced
    # by the bench's own model, whose latch starts closed.
    models="$bench_dir/icg_model.v $kit_verilog"
    compile_limit=120
    run_limit=60
}

# ------------------------------------------------------------------------------
# Gate-level netlist
# ------------------------------------------------------------------------------

# The kit models only its RVT cells, and the LVT and SLVT cells of the
# netlist share their functions, so the models are renamed for each. Every
# clock gate type gets the bench's clock gate model in place of the kit's.
prepare_netlist() {
    echo "netlist $gate_netlist"
    netlist=$build_dir/bvsp_netlist.v
    grep -Ev '^ +(FILLER|TAPCELL|DECAP)\w* +\S+ +\(\);$' "$gate_netlist" > "$netlist" \
        || fail "cannot copy $gate_netlist"
    grep -Eq '^module bvsp ?\(' "$netlist" || fail "$gate_netlist has no module bvsp"

    # Flop outputs change 10 ps after the clock, so no flop sees its data
    # change before its own edge arrives through the zero-delay clock tree.
    cells=$build_dir/cells.v
    : > "$cells"
    for vt in R L SL; do
        for file in $kit_cells; do
            awk '/^module ICG/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' "$file" \
                | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
                         -e 's/^([[:space:]]*)buf \((QN?), /\1buf #0.01 (\2, /' >> "$cells"
        done
    done
    for gate in $(grep -Eo '^ +ICG\w+_ASAP7_75t_\w+' "$netlist" | sort -u); do
        sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" "$bench_dir/icg_model.v" >> "$cells"
    done
    grep -q '^module ICG' "$cells" || fail "$gate_netlist has no clock gate"

    models=$cells
    compile_limit=1200
    run_limit=1200
}

if [ -n "$gate_netlist" ]; then
    kit_cells=""
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
        file=$(dirname "$kit_verilog")/asap7sc7p5t_$group.v
        [ -f "$file" ] || fail "missing $file"
        kit_cells="$kit_cells $file"
    done
    prepare_netlist
else
    elaborate
fi

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# The bench notes the unknown enables of the idle cycles only, so a second
# top prints the count at the end of the run, after the STATUS read.
counter=$build_dir/enable_count.sv
cat > "$counter" <<'EOF'
// enable_count.sv : written by tb/four_state/run.sh
module bvsp_four_state_enables;
  final begin
    $display("ENABLES %0d first in %s", bvsp_four_state_tb.unknown_enables,
             bvsp_four_state_tb.unknown_gate);
  end
endmodule
EOF

start=$(date +%s)
timeout $compile_limit iverilog -g2012 -gno-specify -s bvsp_four_state_tb -s bvsp_four_state_enables \
    -o "$build_dir/bvsp_four_state.vvp" \
    "$bench_dir/bvsp_four_state_tb.sv" \
    "$counter" \
    $models \
    "$netlist" \
    "$source_dir/tb/fakeram_256x64.sv" > "$build_dir/iverilog.log" 2>&1
status=$?
grep -Ev 'sorry: (constant selects|ifnone with an edge-sensitive path)' "$build_dir/iverilog.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"
[ -n "$gate_netlist" ] && echo "compile $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------

total_passed=0
total_failed=0
for scenario in closed_latches stopped_clock; do
    log=$build_dir/$scenario.log
    start=$(date +%s)
    timeout $run_limit vvp -n "$build_dir/bvsp_four_state.vvp" +scenario=$scenario > "$log" 2>&1
    status=$?
    [ -n "$gate_netlist" ] && echo "simulate $scenario $(( $(date +%s) - start )) s"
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

    # The bench only notes unknown enables, which the RTL's shift by an unknown
    # amount makes, but a netlist decodes in gates and must have none.
    enables=$(sed -nE 's/^ENABLES ([0-9]+) first in (.*)$/\1 \2/p' "$log")
    if [ -z "$enables" ]; then
        echo "FAIL $scenario: no count of unknown clock gate enables, see $log"
        total_failed=$((total_failed + 1))
        continue
    fi
    count=${enables%% *}
    if [ "$count" -eq 0 ]; then
        echo "$scenario 0 unknown clock gate enables after release, to the end of the run"
    else
        echo "$scenario $count unknown clock gate enables after release, to the end of the run, first in ${enables#* }"
    fi
    if [ -n "$gate_netlist" ] && [ "$count" -ne 0 ]; then
        echo "FAIL $scenario: unknown clock gate enables in the netlist"
        total_failed=$((total_failed + 1))
    fi
done

echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
