#!/usr/bin/env bash
# ==============================================================================
# mutants.sh : unit testbenches against hand-applied mutants
# ==============================================================================
# Usage: tb/units/mutants.sh BUILD_DIR

set -u

fail() {
    echo "UNIT FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: $0 BUILD_DIR"
build_dir=$(mkdir -p "$1" && cd "$1" && pwd) || fail "cannot create $1"
bench_dir=$(cd "$(dirname "$0")" && pwd)
source_dir=$(cd "$bench_dir/../.." && pwd)
patch_dir=$source_dir/tests/cases/mutants

command -v patch >/dev/null || fail "patch not found on PATH"

# ------------------------------------------------------------------------------
# Mutants and the tests that must catch them
# ------------------------------------------------------------------------------

declare -A catchers=(
    [output_entry12_left_clock]="output_lanes8 output_lanes16"
    [luma_first_valid_reset]="luma_filter"
)

# A patch without an entry, or an entry without a patch, fails the run
for patch_file in "$patch_dir"/*.patch; do
    name=$(basename "$patch_file" .patch)
    [ -n "${catchers[$name]:-}" ] || fail "$name.patch has no tests listed in $0"
done
for name in "${!catchers[@]}"; do
    [ -f "$patch_dir/$name.patch" ] || fail "missing $patch_dir/$name.patch"
done

# ------------------------------------------------------------------------------
# Unmodified RTL
# ------------------------------------------------------------------------------

"$bench_dir/run.sh" "$build_dir/clean" "$source_dir/rtl" > "$build_dir/clean.log" 2>&1
status=$?
grep -E '^UNIT|passed,' "$build_dir/clean.log"
[ $status -eq 0 ] || fail "unit tests fail on the unmodified RTL, see $build_dir/clean.log"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

caught=0
survived=0

for name in $(printf '%s\n' "${!catchers[@]}" | sort); do
    mutant_dir=$build_dir/$name
    rm -rf "$mutant_dir"
    mkdir -p "$mutant_dir"
    cp -r "$source_dir/rtl" "$mutant_dir/rtl"
    if ! (cd "$mutant_dir" && patch -p1 --batch --forward < "$patch_dir/$name.patch") \
            > "$mutant_dir/patch.log" 2>&1; then
        echo "UNIT FAIL mutant $name: the patch does not apply, see $mutant_dir/patch.log"
        survived=$((survived + 1))
        continue
    fi

    "$bench_dir/run.sh" "$mutant_dir/tests" "$mutant_dir/rtl" ${catchers[$name]} > "$mutant_dir/run.log" 2>&1

    # Caught only by mismatches that the bench reports, never by a failed
    # build, a crash or a time-out
    for test in ${catchers[$name]}; do
        for log in "$mutant_dir/tests/$test"/seed*.log; do
            if [ -f "$log" ] && grep -q '^UNIT FAIL' "$log" && grep -q '^ERROR cycle' "$log"; then
                echo "UNIT PASS mutant $name caught by $test $(basename "$log" .log): $(grep -m 1 '^ERROR cycle' "$log")"
                caught=$((caught + 1))
            else
                echo "UNIT FAIL mutant $name not caught by $test $(basename "$log" .log), see $mutant_dir/run.log"
                survived=$((survived + 1))
            fi
        done
    done
done

echo "$caught caught, $survived not caught"
[ $survived -eq 0 ] && [ $caught -gt 0 ]
