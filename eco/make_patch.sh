#!/bin/bash
# ==============================================================================
# make_patch.sh : patches of the ECO from an edited copy
# ==============================================================================
#
# Usage: eco/make_patch.sh SOURCE_DIR
#
# Writes eco/rtl.patch (rtl/), eco/model.patch (model/ and the case
# generator) and eco/bench.patch (tb/) as the differences between the checkout
# and SOURCE_DIR, a copy made by scripts/eco_source.sh and edited since.

set -euo pipefail

[ $# -eq 1 ] || { echo "usage: $0 SOURCE_DIR" >&2; exit 1; }
source_dir=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ln -s "$root" "$work/a"
ln -s "$source_dir" "$work/b"

write_patch() {
    local name=$1
    shift
    local status=0
    # File dates are left out of the headers, so an unchanged copy gives the
    # same patch.
    (cd "$work" && for path in "$@"; do
        diff -ruN -x __pycache__ "a/$path" "b/$path" || [ $? -eq 1 ] || exit 2
    done | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/') > "$root/eco/$name.patch" || status=$?
    [ $status -eq 0 ] || { echo "diff failed for $name" >&2; exit 1; }
    if [ ! -s "$root/eco/$name.patch" ]; then
        rm "$root/eco/$name.patch"
        echo "$name: no change"
    else
        echo "$name: $(grep -c '^+++ ' "$root/eco/$name.patch") files"
    fi
}

write_patch rtl rtl design.json
write_patch model model tests/cases/generate.py
write_patch bench tb
