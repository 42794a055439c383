# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==============================================================================

import json
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.03
CLOCK_TOLERANCE_UM = 3.0
CHANNEL_UM = 14.0
HALO_UM = 2.0
CHAINS = 8
BALANCE_PCT = 5.0
TOP_SIGNAL_LAYER = 7

NORTH_ORDER = ["depth0", "depth1", "table", "luma0", "luma1", "luma2", "luma3", "chroma0", "chroma1"]
SOUTH_ORDER = ["depth2", "depth3", "luma4", "luma5", "luma6", "luma7", "chroma2", "chroma3"]

# Pins face the shared channel of a pair, so the west macro of a pair is
# mirrored and the east one is not. The table faces the depth pair.
ORIENT = {
    "depth0": "MY", "depth1": "R0", "table": "R0",
    "luma0": "MY", "luma1": "R0", "luma2": "MY", "luma3": "R0", "chroma0": "MY", "chroma1": "R0",
    "depth2": "R180", "depth3": "MX", "luma4": "R180", "luma5": "MX",
    "luma6": "R180", "luma7": "MX", "chroma2": "R180", "chroma3": "MX",
}
CHANNELS = [("depth0", "depth1"), ("depth1", "table"), ("luma0", "luma1"), ("luma2", "luma3"),
            ("chroma0", "chroma1"), ("depth2", "depth3"), ("luma4", "luma5"), ("luma6", "luma7"),
            ("chroma2", "chroma3")]

PIN_SIDES = [
    (r"^cmd_", "west"),
    (r"^m_axi_", "north"),
    (r"^pred_", "east"),
    (r"^(clk|rst_n|reg_\w+|mbist_\w+|test_mode|scan_enable|scan_in|scan_out)$", "south"),
]
PIN_LAYERS = {"M4", "M5"}
ASYNC_PORTS = ["reg_req"]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

database = Path(sys.argv[-1])
settings = {}
for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
    match = re.match(r"^export\s+(\w+)\s*\?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
synth_report = database.parent.parent / "synth" / "synth.json"

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))


if not database.is_file() or not synth_report.is_file():
    print(f"FAIL  inputs: {database} or {synth_report} is missing")
    print("0 passed, 1 failed")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {database}")
block = design.getDb().getChip().getBlock()
if block is None:
    print(f"FAIL  inputs: {database} holds no design")
    print("0 passed, 1 failed")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
synth = json.loads(synth_report.read_text())


def um(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
core_area = um(core.dx()) * um(core.dy())
utilization = 100 * (synth["cell_area_um2"] + macro_area) / core_area
check("utilization at floorplan", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"{utilization:.2f}% of {core_area:.0f} um2")
check("flow utilization setting", abs(float(settings.get("CORE_UTILIZATION", 0)) * 100 - UTILIZATION_PCT) < 1e-6,
      f"CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')}")
ratio = core.dx() / core.dy()
check("2:1 outline, long side east-west", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
      f"{um(core.dx()):.2f} x {um(core.dy()):.2f} um")

# ------------------------------------------------------------------------------
# Macro rows, order and orientation
# ------------------------------------------------------------------------------

role_pattern = re.compile(r"u_(depth|luma|chroma)_collar_(\d+)|u_(table)_collar")
roles = {}
for inst in macros:
    match = role_pattern.search(inst.getName())
    if match:
        roles[f"{match.group(1)}{match.group(2)}" if match.group(1) else "table"] = inst
check("17 macros by role", len(macros) == 17 and set(roles) == set(ORIENT),
      f"{len(macros)} macros, roles {sorted(set(ORIENT) - set(roles))} missing")

if set(roles) == set(ORIENT):
    north_flush = all(roles[role].getBBox().yMax() == core.yMax() for role in NORTH_ORDER)
    south_flush = all(roles[role].getBBox().yMin() == core.yMin() for role in SOUTH_ORDER)
    check("north row flush with the core edge", north_flush)
    check("south row flush with the core edge", south_flush)
    for row, order in (("north", NORTH_ORDER), ("south", SOUTH_ORDER)):
        placed = sorted(order, key=lambda role: roles[role].getBBox().xMin())
        check(f"{row} row order west to east", placed == order, " ".join(placed))
    wrong = [f"{role} {roles[role].getOrient()}" for role in ORIENT if roles[role].getOrient() != ORIENT[role]]
    check("macro orientations", not wrong, ", ".join(wrong))
    narrow = []
    for west, east in CHANNELS:
        gap = um(roles[east].getBBox().xMin() - roles[west].getBBox().xMax())
        if abs(gap - CHANNEL_UM) > 0.1:
            narrow.append(f"{west}-{east} {gap:.2f}")
    check("14 um pin channels", not narrow, ", ".join(narrow))

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

site_width = block.getRows()[0].getSite().getWidth()
track_origin, _, track_step = block.findTrackGrid(design.getDb().getTech().findLayer("M4")).getGridPatternY(0)
off_grid = []
for inst in macros:
    box = inst.getBBox()
    if (box.xMin() - core.xMin()) % site_width or inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        off_grid.append(inst.getName())
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        if (((pin_box.yMin() + pin_box.yMax()) // 2 - track_origin) % track_step):
            off_grid.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("macros fixed on the site grid with pins on M4 tracks", not off_grid, ", ".join(off_grid[:5]))

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

halo = int(HALO_UM * dbu)
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        outer = macro.getBBox()
        if (box.xMin() < outer.xMax() + halo and outer.xMin() - halo < box.xMax()
                and box.yMin() < outer.yMax() + halo and outer.yMin() - halo < box.yMax()):
            intruders.append(f"{inst.getName()} at {macro.getName()}")
            break
check(f"{HALO_UM:g} um keep-out around every macro", not intruders, ", ".join(intruders[:5]))

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def side_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    port = re.sub(r"\[\d+\]$", "", bterm.getName())
    wanted = next((side for pattern, side in PIN_SIDES if re.search(pattern, port)), None)
    pins = bterm.getBPins()
    if wanted is None or not pins:
        misplaced.append(f"{bterm.getName()} unplaced or unknown")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            if side_of(box) != wanted or box.getTechLayer().getName() not in PIN_LAYERS:
                misplaced.append(f"{bterm.getName()} {side_of(box)} {box.getTechLayer().getName()}")
check("pin sides by interface on M4 and M5", not misplaced, ", ".join(misplaced[:5]))

clock = block.findBTerm("clk")
clock_box = clock.getBPins()[0].getBBox() if clock and clock.getBPins() else None
if clock_box:
    clock_x = (clock_box.xMin() + clock_box.xMax()) // 2
    offset = um(abs(clock_x - (die.xMin() + die.xMax()) // 2))
    check("clk at the middle of the south edge", side_of(clock_box) == "south" and offset <= CLOCK_TOLERANCE_UM,
          f"{offset:.3f} um from the middle")
    covering = [inst.getName() for inst in macros
                if inst.getBBox().xMin() <= clock_x <= inst.getBBox().xMax()]
    check("no macro over the clock entry", not covering, ", ".join(covering))
else:
    check("clk at the middle of the south edge", False, "clk has no pin")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_flops = {inst.getName(): inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"DFFHQN?x\d", inst.getMaster().getName())]
check("every plain flop swapped for its scan twin", not plain_flops, ", ".join(plain_flops[:5]))

first_stages = set()
for port in ASYNC_PORTS:
    bterm = block.findBTerm(port)
    frontier = [bterm.getNet()] if bterm and bterm.getNet() else []
    for depth in range(3):
        reached = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential():
                    if iterm.getMTerm().getName() == "D":
                        first_stages.add(inst.getName())
                    continue
                reached += [term.getNet() for term in inst.getITerms()
                            if term.isOutputSignal() and term.getNet() is not None]
        frontier = reached


def repeated(net):
    # Buffers and inverters that repair put on a chain are passed through.
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and all(output.getNet().getId() != known.getId() for known in nets):
                        nets.append(output.getNet())
    return nets


def follow(net, seen):
    length = 0
    last = None
    while True:
        nets = repeated(net)
        scan_inputs = [iterm for current in nets for iterm in current.getITerms()
                       if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]
        if len(scan_inputs) > 1:
            return None, last, "fans out to two scan inputs"
        if not scan_inputs:
            return length, last, nets
        inst = scan_inputs[0].getInst()
        if inst.getName() in seen:
            return None, last, "loops"
        seen.add(inst.getName())
        length += 1
        last = inst
        net = inst.findITerm("QN").getNet()
        if net is None:
            return length, last, []


seen = set()
lengths = []
faults = []
for index in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        faults.append(f"chain {index} has no scan ports")
        continue
    length, last, end = follow(scan_in.getNet(), seen)
    if length is None:
        faults.append(f"chain {index} {end}")
        continue
    out_net = scan_out.getNet()
    if out_net is None or all(net.getId() != out_net.getId() for net in end):
        faults.append(f"chain {index} does not reach scan_out[{index}]")
    if last is not None and last.getName() in first_stages:
        faults.append(f"chain {index} ends on synchronizer stage {last.getName()}")
    lengths.append(length)

check("eight chains from scan_in to scan_out", not faults and len(lengths) == CHAINS, ", ".join(faults[:4]))
if lengths and min(lengths) > 0:
    spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
    check("chain lengths within 5%", spread <= BALANCE_PCT, f"{lengths}")
else:
    check("chain lengths within 5%", False, f"{lengths}")
unchained = sorted(set(scan_flops) - seen)
check("every scan flop on a chain", not unchained, f"{len(unchained)} off the chains")
bypass = [name for name in scan_flops if re.search(r"_collar_?\d*\.bypass", name)]
check("collar bypass registers on the chains", bool(bypass) and all(name in seen for name in bypass),
      f"{len(bypass)} bypass flops")

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------


def top_layer(setting):
    return int(setting.split("-")[-1].lstrip("M")) if setting else 99


check("signal and clock routing within M1 to M7",
      top_layer(settings.get("SIGNAL_LAYERS")) <= TOP_SIGNAL_LAYER
      and top_layer(settings.get("CLOCK_LAYERS")) <= TOP_SIGNAL_LAYER,
      f"signals {settings.get('SIGNAL_LAYERS')}, clock {settings.get('CLOCK_LAYERS')}")
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry() if hasattr(net.getWire(), "getGeometry") else []:
        if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
            high_wires.append(net.getName())
            break
check("no signal wire above M7", not high_wires, ", ".join(high_wires[:5]))

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
