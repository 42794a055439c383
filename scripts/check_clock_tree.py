#!/usr/bin/env python3
# ==============================================================================
# check_clock_tree.py : clock insertion, skew, gate slew and SLVT share
# ==============================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "check_clock_tree.tcl"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
MAX_SLVT_PCT = 25.0
MAX_GATE_SLEW_PS = 60.0
GATE_SLEW_CORNER = "typical"

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "fast", "typical"]
CLASSES = ["register", "collar_register", "clock_gate", "macro"]
SESSION_TIMEOUT_S = 1800

# Fields after the key of each result line.
FIELDS = {
    "session": 3,
    "sinks": 7,
    "latest": 2,
    "earliest": 2,
    "skew": 2,
    "entry": 1,
    "tree": 2,
    "stopped_gates": 1,
    "fall_estimates": 1,
    "unclocked": 1,
    "unclocked_pin": 2,
    "unannotated_clock_nets": 1,
    "cells": 7,
    "gate_slew": 3,
    "end": 0,
}
REQUIRED = ["session", "sinks", "latest", "earliest", "skew", "tree", "stopped_gates", "fall_estimates",
            "unclocked", "unannotated_clock_nets", "entry", "cells", "gate_slew", "end"]

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Clock insertion, skew, clock gate slew and SLVT share of a database with a built tree.")
parser.add_argument("database", nargs="?", default="build/bvsp/final/bvsp.odb")
parser.add_argument("--out", required=True, help="folder for the session logs and results")
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--spef", action="append", default=[], metavar="[CORNER=]FILE",
                    help="parasitics of one corner, or of every corner without CORNER=")
parser.add_argument("--parasitics", default="auto", choices=["auto", "global_routing", "placement"],
                    help="estimate where no SPEF is given; auto takes global routing when the clock net has it")
parser.add_argument("--max-insertion-ps", type=float, default=MAX_INSERTION_PS)
parser.add_argument("--max-skew-ps", type=float, default=MAX_SKEW_PS)
parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
parser.add_argument("--max-gate-slew-ps", type=float, default=MAX_GATE_SLEW_PS,
                    help=f"clock gate CLK pin slew, judged at the {GATE_SLEW_CORNER} corner")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
options = parser.parse_args()

# The limits may be tightened, never relaxed.
for value, limit, name in [(options.max_insertion_ps, MAX_INSERTION_PS, "--max-insertion-ps"),
                           (options.max_skew_ps, MAX_SKEW_PS, "--max-skew-ps"),
                           (options.max_slvt_pct, MAX_SLVT_PCT, "--max-slvt-pct"),
                           (options.max_gate_slew_ps, MAX_GATE_SLEW_PS, "--max-gate-slew-ps")]:
    if value > limit:
        parser.error(f"{name} {value:g} is above the specification's {limit:g}")

database = Path(options.database).resolve()
out_dir = Path(options.out).resolve()
out_dir.mkdir(parents=True, exist_ok=True)

spef_files = {}
for entry in options.spef:
    corner, separator, path = entry.rpartition("=")
    targets = [corner] if separator else options.corners
    for target in targets:
        if target not in CORNERS:
            parser.error(f"--spef names an unknown corner {target}")
        spef_files[target] = Path(path).resolve()

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

failures = []


def fail(message):
    failures.append(message)


def run_session(mode, corner):
    result_file = out_dir / f"{mode}_{corner}.txt"
    log_file = out_dir / f"{mode}_{corner}.log"
    result_file.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    environment.update({
        "NUM_CORES": "1",
        "CORNER": corner,
        "CORNERS": corner,
        "CHECK_DB": str(database),
        "CHECK_MODE": mode,
        "CHECK_RESULT": str(result_file),
        "CHECK_PARASITICS": "spef" if corner in spef_files else options.parasitics,
        "CHECK_SPEF": str(spef_files.get(corner, "")),
    })
    with open(log_file, "w") as log:
        try:
            process = subprocess.run(["openroad", "-no_init", "-exit", str(SESSION_SCRIPT)], cwd=ROOT,
                                     env=environment, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=SESSION_TIMEOUT_S)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status, result_file, log_file


def parse(mode, corner, result_file):
    label = f"{mode}/{corner}"
    if not result_file.is_file():
        fail(f"{label}: no result file")
        return None
    found = {"sinks": {}, "unclocked_pin": []}
    for number, line in enumerate(result_file.read_text().splitlines(), 1):
        fields = line.split("\t")
        key, values = fields[0], fields[1:]
        if key not in FIELDS or len(values) != FIELDS[key]:
            fail(f"{label}: unparsed line {number}: {line!r}")
            continue
        try:
            if key == "sinks":
                counts = [int(value) for value in values[1:5]]
                spread = [None if value == "-" else float(value) for value in values[5:7]]
                found["sinks"][values[0]] = counts + spread
            elif key == "unclocked_pin":
                found[key].append(values)
            elif key in ("latest", "earliest"):
                found[key] = (float(values[0]), values[1])
            elif key == "entry":
                found[key] = float(values[0])
            elif key == "skew":
                found[key] = (float(values[0]), float(values[1]))
            elif key == "gate_slew":
                found[key] = (float(values[0]), values[1], int(values[2]))
            elif key == "session":
                found[key] = values
            elif key == "end":
                found[key] = True
            else:
                found[key] = [int(value) for value in values]
        except ValueError:
            fail(f"{label}: unparsed line {number}: {line!r}")
    for key in REQUIRED:
        if key not in found:
            fail(f"{label}: no '{key}' section")
    for name in CLASSES:
        if name not in found["sinks"]:
            fail(f"{label}: no sinks of class {name}")
    if found.get("session", [None, None])[:2] != [mode, corner]:
        fail(f"{label}: the results belong to session {found.get('session')}")
    return found


with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
    sessions = list(pool.map(lambda pair: run_session(*pair),
                             [(mode, corner) for mode in options.modes for corner in options.corners]))

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

rows = []
results = {}
for mode, corner, status, result_file, log_file in sessions:
    label = f"{mode}/{corner}"
    if status != 0:
        tail = log_file.read_text(errors="replace").splitlines()[-5:]
        fail(f"{label}: openroad ended with {status}, see {log_file}: " + " | ".join(tail))
        rows.append([mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "FAIL"])
        continue
    found = parse(mode, corner, result_file)
    if found is None or any(key not in found for key in REQUIRED):
        rows.append([mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "FAIL"])
        continue
    results[label] = found
    before = len(failures)

    sinks = sum(counts[0] for counts in found["sinks"].values())
    clocked = sum(counts[1] for counts in found["sinks"].values())
    stopped = sum(counts[2] for counts in found["sinks"].values())
    unclocked = sum(counts[3] for counts in found["sinks"].values())
    latest, latest_pin = found["latest"]
    earliest, earliest_pin = found["earliest"]
    skew = max(found["skew"])

    for name in CLASSES:
        counts = found["sinks"].get(name)
        if counts and counts[1] == 0:
            fail(f"{label}: no {name} sink is clocked")
    if latest > options.max_insertion_ps:
        fail(f"{label}: insertion {latest:.1f} ps at {latest_pin} is over {options.max_insertion_ps:g} ps")
    if skew > options.max_skew_ps:
        fail(f"{label}: skew {skew:.1f} ps ({earliest_pin} to {latest_pin}) is over {options.max_skew_ps:g} ps")
    if unclocked or found.get("unclocked", [0])[0]:
        pins = ", ".join(f"{pin} ({source})" for pin, source in found["unclocked_pin"][:5])
        fail(f"{label}: {unclocked} sinks without clk: {pins}")
    if found.get("unannotated_clock_nets", [0])[0]:
        fail(f"{label}: {found['unannotated_clock_nets'][0]} clock nets have no parasitics in the SPEF")
    gate_slew, gate_slew_pin, gate_slew_measured = found["gate_slew"]
    gates = found["sinks"].get("clock_gate", [0])[0]
    if gate_slew_measured != gates:
        fail(f"{label}: {gates - gate_slew_measured} of {gates} clock gate CLK pins have no slew")
    if corner == GATE_SLEW_CORNER and gate_slew > options.max_gate_slew_ps:
        fail(f"{label}: clock gate CLK slew {gate_slew:.1f} ps at {gate_slew_pin} is over {options.max_gate_slew_ps:g} ps")
    parasitics = found["session"][2]
    estimates = found.get("fall_estimates", [0])[0]
    rows.append([mode, corner, parasitics, str(sinks), str(clocked), str(estimates), str(stopped), str(unclocked),
                 f"{found['entry']:.1f}", f"{latest:.1f}", f"{earliest:.1f}", f"{skew:.1f}", f"{gate_slew:.1f}", "PASS" if len(failures) == before else "FAIL"])

# The same database must show the same sinks and cells in every session.
signatures = {label: (tuple(tuple(found["sinks"].get(name, [0])[:1]) for name in CLASSES),
                      tuple(found.get("cells", [])))
              for label, found in results.items()}
if len(set(signatures.values())) > 1:
    fail("the sessions disagree on the sinks or cells: " + ", ".join(f"{label} {value}" for label, value in signatures.items()))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"Clock tree of {database}")
print(f"Limits: insertion {options.max_insertion_ps:g} ps, skew {options.max_skew_ps:g} ps, "
      f"clock gate CLK slew {options.max_gate_slew_ps:g} ps at {GATE_SLEW_CORNER}, "
      f"SLVT {options.max_slvt_pct:g}% of standard cells")
print("Arrivals are late (max) rise arrivals at the sink pins, from the clock edge at clk with the")
print("constraints' driving cell, 5% derate and propagated clocks. Entry is the arrival at the")
print("first cells after clk. Skew is the larger of the late and the early spread over all sinks.")
print("Stopped sinks sit behind a clock gate that the mode holds off.")
print("From_fall sinks sit behind a gate that the mode holds on, where OpenSTA passes no rising")
print("edge; their arrival below that gate is taken from the falling edge.")
print("Gate_slew is the worst rise or fall slew at a clock gate CLK pin.")
print()
header = ["mode", "corner", "parasitics", "sinks", "clocked", "from_fall", "stopped", "unclocked",
          "entry_ps", "insertion_ps", "earliest_ps", "skew_ps", "gate_slew_ps", "result"]
widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

print()
print("Late arrival range by sink class in ps (clocked sinks), tree buffers and their deepest chain:")
class_header = ["mode", "corner"] + CLASSES + ["tree_cells", "levels", "stopped_gates"]
class_rows = []
for label, found in results.items():
    mode, corner = label.split("/")
    row = [mode, corner]
    for name in CLASSES:
        counts = found["sinks"].get(name)
        if counts and counts[4] is not None:
            row.append(f"{counts[4]:.0f}-{counts[5]:.0f} ({counts[1]})")
        else:
            row.append("-")
    row += [str(found["tree"][0]), str(found["tree"][1]), str(found["stopped_gates"][0])]
    class_rows.append(row)
widths = [max(len(str(row[index])) for row in class_rows + [class_header]) for index in range(len(class_header))]
for row in [class_header] + class_rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

print()
cells = next((found["cells"] for found in results.values() if "cells" in found), None)
if cells is None:
    fail("no cell count from any session")
    print("SLVT share: not measured  FAIL")
else:
    standard, slvt, lvt, rvt, other, physical, macros = cells
    share = 100.0 * slvt / standard if standard else 100.0
    passed = standard > 0 and share <= options.max_slvt_pct
    if not passed:
        fail(f"SLVT share {share:.2f}% is over {options.max_slvt_pct:g}%")
    print(f"Standard cells {standard} (LVT {lvt}, RVT {rvt}, SLVT {slvt}, other {other}), "
          f"not counted: {physical} physical only, {macros} macros")
    print(f"SLVT share: {share:.2f}%  {'PASS' if passed else 'FAIL'}")

print()
for message in failures:
    print(f"FAIL  {message}")
print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
