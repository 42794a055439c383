#!/usr/bin/env python3
# ==============================================================================
# synth_report.py : cell count, area and Vt share after synthesis
# ==============================================================================

import json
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

macros = {name: value for name, value in cells.items() if name.startswith("fakeram")}
standard = {name: value for name, value in cells.items() if name not in macros}


def count(selection):
    return sum(number for number, _ in selection.values())


def area(selection):
    return sum(value for _, value in selection.values())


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
    "cell_area_um2": round(area(standard), 3),
    "macro_area_um2": round(area(macros), 3),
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
