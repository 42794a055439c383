#!/bin/bash
# ==============================================================================
# eco_source.sh : patched copy of the sources for the ECO
# ==============================================================================
#
# Usage: scripts/eco_source.sh SOURCE_DIR DESIGN_JSON
#
# The frozen design's RTL, benches and model stay as they are in the checkout,
# so that make rebuilds release 1.0's database from them. The change of release
# 1.1 lives in eco/*.patch, which this script applies to a copy. The copy is a
# checkout of its own for the scripts that take a source folder, and
# DESIGN_JSON describes it from the project's root for sign-off.

set -euo pipefail

fail() {
    echo "ECO SOURCE FAIL $*" >&2
    exit 1
}

[ $# -eq 2 ] || fail "usage: $0 SOURCE_DIR DESIGN_JSON"
source_dir=$1
design_json=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

command -v patch >/dev/null || fail "patch not found on PATH"

# Copy
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl tb model tests scripts signoff constraints design.json "$source_dir/"

# Patches in name order
for patch_file in eco/*.patch; do
    [ -f "$patch_file" ] || continue
    patch -d "$source_dir" -p1 --forward --no-backup-if-mismatch --reject-file=- -s < "$patch_file" \
        || fail "$patch_file does not apply"
    echo "applied $patch_file"
done

# The cases are written again by the patched generator. Those that the
# checkout holds must come out the same, and new ones must be committed.
(cd "$source_dir" && python3 tests/cases/generate.py > generate.log 2>&1) \
    || fail "tests/cases/generate.py failed, see $source_dir/generate.log"
diff -rq -x generate.py -x __pycache__ "$source_dir/tests/cases" tests/cases > "$source_dir/cases.diff" \
    || fail "the patched generator writes other cases than tests/cases holds: $(head -c 400 "$source_dir/cases.diff")"

# Design description from the project's root
python3 - "$source_dir" "$design_json" <<'PYTHON'
import json
import os
import sys

source_dir, design_json = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(source_dir, "design.json")))
prefix = os.path.relpath(source_dir)
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
with open(design_json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "wrote $design_json"
