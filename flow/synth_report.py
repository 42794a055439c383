#!/usr/bin/env python3
# ==============================================================================
# synth_report.py : cell count, area and Vt share after synthesis
# ==============================================================================

import json
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0

synth_dir = Path(sys.argv[1])

# ------------------------------------------------------------------------------
# Cell table of Yosys
# ------------------------------------------------------------------------------

row = re.compile(r"^\s+(\d+)\s+([\d.Ee+-]+)\s+(\S+)\s*$")
cells = {}
for line in (synth_dir / "stat.rpt").read_text().splitlines():
    match = row.match(line)
    if match and ("_ASAP7_75t_" in match.group(3) or match.group(3).startswith("fakeram")):
        cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))

if not cells:
    sys.exit("synth_report: no cell table in stat.rpt")

# Yosys prints each row's area to three digits (17 macros read 11,700 um2
# for 11,695.5), so areas come from the module's total, printed in full, less
# the macros at the area of their Liberty view.
total = re.search(r"Chip area for module '\\bvsp': ([\d.]+)", (synth_dir / "stat.rpt").read_text())
if not total:
    sys.exit("synth_report: no chip area for module bvsp in stat.rpt")
macro_lib = Path(os.environ["PLATFORM_DIR"]) / "lib" / "NLDM" / "fakeram_256x64.lib"
macro_area = re.search(r"^\s*area\s*:\s*([\d.]+)\s*;", macro_lib.read_text(), re.M)
if not macro_area:
    sys.exit(f"synth_report: no area in {macro_lib}")

# stat.json as Yosys's tee writes it opens with the messages of the Liberty
# reader: the JSON document that follows is kept alone, and its cell count
# must equal the table's.
stat_json = synth_dir / "stat.json"
stat_lines = stat_json.read_text().splitlines()
if "{" not in stat_lines:
    sys.exit("synth_report: no JSON document in stat.json")
stat = json.loads("\n".join(stat_lines[stat_lines.index("{"):]))
json_cells = stat["design"]["num_cells"]
if json_cells != sum(number for number, _ in cells.values()):
    sys.exit(f"synth_report: stat.json counts {json_cells} cells, stat.rpt "
             f"{sum(number for number, _ in cells.values())}")
stat_json.write_text(json.dumps(stat, indent=2) + "\n")

macros = {name: value for name, value in cells.items() if name.startswith("fakeram")}
standard = {name: value for name, value in cells.items() if name not in macros}


def count(selection):
    return sum(number for number, _ in selection.values())


buffers = {name: value for name, value in standard.items() if name.startswith(("BUF", "HB"))}
flops = {name: value for name, value in standard.items() if name.startswith(("DFF", "SDF", "ASYNC"))}
gates = {name: value for name, value in standard.items() if name.startswith("ICG")}
vt_count = {}
for vt, suffix in (("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL")):
    vt_count[vt] = count({n: v for n, v in standard.items() if n.endswith(suffix)})

summary = {
    "cells": count(standard),
    "logic_cells": count(standard) - count(buffers),
    "buffers": count(buffers),
    "flops": count(flops),
    "clock_gates": count(gates),
    "macros": count(macros),
    "cell_area_um2": round(float(total.group(1)) - count(macros) * float(macro_area.group(1)), 3),
    "macro_area_um2": round(count(macros) * float(macro_area.group(1)), 3),
    "vt_pct": {vt: round(100.0 * number / count(standard), 2) for vt, number in vt_count.items()},
}
(synth_dir / "synth.json").write_text(json.dumps(summary, indent=2) + "\n")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [
    f"{'logic cells (no buffers)':<28}{summary['logic_cells']:>12}",
    f"{'buffers':<28}{summary['buffers']:>12}",
    f"{'all standard cells':<28}{summary['cells']:>12}",
    f"{'flops':<28}{summary['flops']:>12}",
    f"{'clock gates':<28}{summary['clock_gates']:>12}",
    f"{'macros':<28}{summary['macros']:>12}",
    f"{'standard cell area um2':<28}{summary['cell_area_um2']:>12.1f}",
    f"{'macro area um2':<28}{summary['macro_area_um2']:>12.1f}",
]
for vt, share in summary["vt_pct"].items():
    lines.append(f"{vt + ' share %':<28}{share:>12.2f}")
(synth_dir / "cells.rpt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if summary["vt_pct"]["SLVT"] > SLVT_LIMIT_PCT:
    sys.exit(f"synth_report: SLVT share {summary['vt_pct']['SLVT']}% exceeds {SLVT_LIMIT_PCT}%")
