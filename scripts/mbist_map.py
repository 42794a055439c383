# ==============================================================================
# mbist_map.py : memory-test map for the SoC test team
# ==============================================================================
# Usage: openroad -python -exit scripts/mbist_map.py DATABASE SIGNOFF_REPORT OUT_FILE

import json
import re
import sys
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
TOP_FILE = ROOT / "rtl" / "bvsp.sv"
CONTROLLER_FILE = ROOT / "rtl" / "bvsp_mbist.sv"
REGISTERS_FILE = ROOT / "rtl" / "bvsp_registers.sv"
MACRO_SUFFIX = ".u_sram.u_macro"


def find(pattern, text, source, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"mbist_map: {source.name} has no match for {pattern}")
    return match


database_path, report_path, out_path = sys.argv[-3:]

# ------------------------------------------------------------------------------
# Collars and fail flags from the RTL
# ------------------------------------------------------------------------------

top = TOP_FILE.read_text()
macro_count = int(find(r"localparam int MACROS\s*=\s*(\d+);", top, TOP_FILE).group(1))
collars = {}
for name, body in re.findall(r"bvsp_mbist_collar\s+(u_\w+)\s*\((.*?)\n\s*\);", top, re.S):
    index = int(find(r"\.fail_flag\s*\(collar_fail_flag\[(\d+)\]\)", body, TOP_FILE).group(1))
    kind = find(r"^u_(depth|table|luma|chroma)_collar(?:_(\d+))?$", name, TOP_FILE)
    collars[index] = (name, kind.group(1), kind.group(2) or "-")
if sorted(collars) != list(range(macro_count)):
    sys.exit(f"mbist_map: collars carry fail flags {sorted(collars)}, not 0 to {macro_count - 1}")

# ------------------------------------------------------------------------------
# Algorithm from the controller
# ------------------------------------------------------------------------------

controller = CONTROLLER_FILE.read_text()
elements_text = find(r"//\s*Elements:\s*(.*)", controller, CONTROLLER_FILE).group(1)
elements = [element.split() for element in re.split(r",\s*(?=\d+\s)", elements_text.strip())]
descending = {int(value) for value in
              re.findall(r"element == 3'd(\d)", find(r"assign descending\s*=(.*);", controller,
                                                     CONTROLLER_FILE).group(1))}
march = []
for element in elements:
    index, direction, operations = int(element[0]), None, element[1:]
    if operations[0] in ("up", "down"):
        direction, operations = operations[0], operations[1:]
    if direction is not None and (direction == "down") != (index in descending):
        sys.exit(f"mbist_map: element {index} is {direction} in the comment but not in the address order")
    march.append((index, operations))
background_bits = find(r"logic\s+(?:\[(\d+):0\]\s+)?background;", controller, CONTROLLER_FILE).group(1)
backgrounds = 2 ** (int(background_bits) + 1 if background_bits else 1)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

registers = REGISTERS_FILE.read_text()
addresses = {name: int(value, 16) for name, value in
             re.findall(r"localparam logic \[11:0\] (\w+)\s*=\s*12'h([0-9A-Fa-f]+);", registers)}
for name in ("CONTROL", "STATUS", "MBIST_FAIL_MAP", "MBIST_FIRST_FAIL"):
    if name not in addresses:
        sys.exit(f"mbist_map: {REGISTERS_FILE.name} has no address for {name}")
start_bit = find(r"mbist_start\s*<=\s*perform && \(access_address == CONTROL\) && access_data\[(\d+)\];",
                 registers, REGISTERS_FILE).group(1)
status_bits = {signal: bit for bit, signal in re.findall(r"read_data\[(\d+)\]\s*=\s*(mbist_\w+);", registers)}
first_fail = {signal: bits for bits, signal in
              re.findall(r"read_data\[([\d:]+)\]\s*=\s*(mbist_first_fail_\w+);", registers)}
for signal in ("mbist_busy", "mbist_done", "mbist_fail"):
    if signal not in status_bits:
        sys.exit(f"mbist_map: STATUS has no bit for {signal}")
for field in ("address", "macro", "valid"):
    if f"mbist_first_fail_{field}" not in first_fail:
        sys.exit(f"mbist_map: MBIST_FIRST_FAIL has no {field} field")

# ------------------------------------------------------------------------------
# Measured cycles from the sign-off run
# ------------------------------------------------------------------------------

# The map takes the figure of the sign-off run that judged this database,
# whose bench measures the test from start to done.
try:
    with open(report_path) as handle:
        measured = int(float(json.load(handle)["figures"]["bench_mbist_cycles"]))
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"mbist_map: no bench_mbist_cycles in {report_path}: {error!r}")

# ------------------------------------------------------------------------------
# Macros and pins in the database
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
if len(macros) != macro_count:
    sys.exit(f"mbist_map: the database holds {len(macros)} macros, not {macro_count}")

words = set()
for inst in macros.values():
    size = re.search(r"_(\d+)x(\d+)$", inst.getMaster().getName())
    if not size:
        sys.exit(f"mbist_map: no word count in the master name {inst.getMaster().getName()}")
    words.add(int(size.group(1)))
if len(words) != 1:
    sys.exit(f"mbist_map: macros of {sorted(words)} words")
words = words.pop()
operations = sum(len(element_operations) for _, element_operations in march)
operation_cycles = backgrounds * operations * words


def microns(value):
    return f"{value / units:.3f}"


def edge_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


pin_lines = []
for name in ("mbist_start", "mbist_done", "mbist_fail"):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        sys.exit(f"mbist_map: no placed pin {name}")
    box = bterm.getBPins()[0].getBBox()
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    pin_lines.append(f"#   {name:<12}{bterm.getIoType().lower():<8}{edge_of(box):<7}{layer:<5}"
                     f"x {microns((box.xMin() + box.xMax()) // 2):>9}  y {microns((box.yMin() + box.yMax()) // 2):>9}")

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def address(name):
    return f"0x{addresses[name]:03X}"


element_text = ", ".join(f"{'down' if index in descending else 'up'}{{{','.join(element_operations)}}}"
                         for index, element_operations in march)

lines = [
    "# BVSP memory-test map",
    f"# Generated by scripts/mbist_map.py from {Path(database_path).name}, the RTL and",
    "# the sign-off run's report. Do not edit.",
    "#",
    f"# Algorithm      March C- on all {macro_count} macros in parallel: {element_text}",
    f"# Backgrounds    {backgrounds}, solid then checkerboard",
    f"# Operations     {operation_cycles} cycles ({backgrounds} x {operations} x {words} words)",
    f"# Start to done  {measured} cycles with the unit idle (bench_mbist_cycles of the sign-off run),",
    "#                limit 20000; a start during traffic first drains the accepted commands",
    "#",
    "# Pins",
    *pin_lines,
    "#",
    "# Start          mbist_start is taken on its rising level at a rising edge of clk (high for one",
    f"#                edge at least, a held level starts one test), or a write of 1 to CONTROL",
    f"#                ({address('CONTROL')}) bit {start_bit}",
    "# Done           mbist_done rises at the end of the test and holds until the next start or",
    f"#                reset; STATUS ({address('STATUS')}) bit {status_bits['mbist_busy']} is 1 from the start until done, "
    f"bit {status_bits['mbist_done']} follows mbist_done",
    "# Fail           mbist_fail is set with mbist_done when any macro failed (the OR of all fail",
    f"#                flags) and holds with it; STATUS bit {status_bits['mbist_fail']} follows mbist_fail",
    f"# Fail map       MBIST_FAIL_MAP ({address('MBIST_FAIL_MAP')}) bit index is set when that macro failed",
    f"# First fail     MBIST_FIRST_FAIL ({address('MBIST_FIRST_FAIL')}) bits {first_fail['mbist_first_fail_address']} "
    f"address, {first_fail['mbist_first_fail_macro']} macro index,",
    f"#                {first_fail['mbist_first_fail_valid']} valid, of the first failing read (the lowest index when "
    "several fail on one read)",
    "# Settings       test_mode and scan_enable at 0, clk at 1.0 GHz; after the test the macro",
    "#                contents are unspecified and the disparity table must be loaded again",
    "#",
    "# index      macro index, its MBIST_FAIL_MAP bit and its MBIST_FIRST_FAIL macro value",
    "# role       depth, table, luma or chroma bank, and its bank number",
    "# x0 y0 x1 y1  macro outline in um from the lower-left die corner",
    "# orient     macro orientation in the floorplan",
    "#",
    f"# {'index':<6}{'role':<8}{'bank':<6}{'collar':<20}{'macro':<36}"
    f"{'x0':>9}{'y0':>9}{'x1':>9}{'y1':>9}  {'orient':<7}row",
]
for index in range(macro_count):
    collar, kind, bank = collars[index]
    instance = macros.get(collar + MACRO_SUFFIX)
    if instance is None:
        sys.exit(f"mbist_map: no macro {collar + MACRO_SUFFIX} in the database")
    box = instance.getBBox()
    row = "north" if box.yMin() + box.yMax() > die.yMin() + die.yMax() else "south"
    lines.append(f"  {index:<6}{kind:<8}{bank:<6}{collar:<20}{collar + MACRO_SUFFIX:<36}"
                 f"{microns(box.xMin()):>9}{microns(box.yMin()):>9}{microns(box.xMax()):>9}{microns(box.yMax()):>9}"
                 f"  {instance.getOrient():<7}{row}")

Path(out_path).write_text("\n".join(lines) + "\n")
print(f"mbist_map: {macro_count} macros, {operation_cycles} operation cycles written to {out_path}")
