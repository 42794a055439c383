#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py : synthesized cells by part of the design
# ==============================================================================

import argparse
import json
import os
import re
import sys

# Parts of table 18 of the specification and the modules of each.
PARTS = [
    ("luma and chroma lanes", ["bvsp_luma_filter", "bvsp_chroma_filter"]),
    ("aligner, averaging, output buffer", ["bvsp_texture_align", "bvsp_bipred", "bvsp_output"]),
    ("texture tags, probe, queue, lookup and fills", ["bvsp_texture_cache"]),
    ("depth tags, depth path, table, texture address",
     ["bvsp_depth_cache", "bvsp_depth_split", "bvsp_disparity_table", "bvsp_texture_address"]),
    ("memory test, collars, scan bypass", ["bvsp_mbist", "bvsp_mbist_collar"]),
    ("registers, AXI master, intake, top level", ["bvsp_registers", "bvsp_axi_read", "bvsp_intake", "top"]),
]
MACROS = 17


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_report", help="stat.rpt of flow/synth_units.tcl")
    args = parser.parse_args()

    try:
        text = open(args.stat_report).read()
    except OSError as error:
        sys.exit(f"unit counts: {error}")

    # Yosys's tee writes the Liberty reader's messages ahead of the JSON
    # document, which is kept alone.
    stat_json = os.path.join(os.path.dirname(args.stat_report), "stat.json")
    try:
        lines = open(stat_json).read().splitlines()
        document = json.loads("\n".join(lines[lines.index("{"):]))
        document["design"]["num_cells"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"unit counts: no JSON document with a cell count in {stat_json}: {error!r}")
    with open(stat_json, "w") as handle:
        handle.write(json.dumps(document, indent=2) + "\n")
    if "=== design hierarchy ===" not in text:
        sys.exit(f"unit counts: no design hierarchy in {args.stat_report}")
    hierarchy = text[text.index("=== design hierarchy ==="):]
    end = hierarchy.find("- wires")
    if end < 0:
        sys.exit(f"unit counts: the design hierarchy of {args.stat_report} does not end")
    rows = re.findall(r"^\s+(\d+)\s+\S+\s+(bvsp\S*)\s*$", hierarchy[:end], re.M)

    total = None
    modules = {}
    for count, name in rows:
        if name == "bvsp":
            total = int(count)
            continue
        module = name.split("$")[0]
        modules[module] = modules.get(module, 0) + int(count)
    if total is None or "bvsp_mbist_collar" not in modules:
        sys.exit(f"unit counts: no total or no collars in {args.stat_report}")

    # Each collar's count holds its macro.
    modules["bvsp_mbist_collar"] -= MACROS
    total -= MACROS
    modules["top"] = total - sum(modules.values())

    known = {module for _, names in PARTS for module in names}
    unknown = sorted(set(modules) - known)
    if unknown:
        sys.exit(f"unit counts: modules in no part: {', '.join(unknown)}")

    for label, names in PARTS:
        cells = sum(modules.get(module, 0) for module in names)
        print(f"{label:<50}{cells:>8}{100 * cells / total:>7.1f}%")
    print(f"{'sum of the parts':<50}{total:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
