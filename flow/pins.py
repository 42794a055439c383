# ==============================================================================
# pins.py : block pins by interface and edge
# ==============================================================================

import json
import os
import re
import sys

import odb
from stage import open_design, tcl

db, block = open_design(database=os.environ["FLOORPLAN_DB"])
out_dir = os.environ["PINS_DIR"]
with open(os.environ["FLOORPLAN_REPORT"]) as handle:
    floorplan = json.load(handle)

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_left, die_bottom, die_right, die_top = die.xMin(), die.yMin(), die.xMax(), die.yMax()

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Each group lists its ports in the order in which they are laid along the
# edge, from west to east or from south to north.
interfaces = [
    ("commands",   "west",  r"^cmd_"),
    ("axi",        "north", r"^m_axi_"),
    ("prediction", "east",  r"^pred_"),
    ("clock",      "south", r"^clk$"),
    ("reset",      "south", r"^rst_n$"),
    ("registers",  "south", r"^reg_"),
    ("test",       "south", r"^(mbist_|test_mode$|scan_)"),
]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


groups = {name: [] for name, _, _ in interfaces}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for name, _, pattern in interfaces:
        if re.search(pattern, bterm.getName()):
            groups[name].append(bterm)
            break
    else:
        sys.exit(f"pins: port {bterm.getName()} belongs to no interface")
for name in groups:
    groups[name].sort(key=lambda bterm: natural_key(bterm.getName()))

# ------------------------------------------------------------------------------
# Tracks and pin shapes
# ------------------------------------------------------------------------------

# West and east pins are on M4 and north and south pins on M5, the layers
# next to the macro pins, each on its own routing track.
horizontal = db.getTech().findLayer("M4")
vertical = db.getTech().findLayer("M5")


def track_pattern(layer, axis):
    grid = block.findTrackGrid(layer)
    if axis == "y":
        origin, _, step = grid.getGridPatternY(0)
    else:
        origin, _, step = grid.getGridPatternX(0)
    return origin, step


pin_depth = 4 * horizontal.getPitch()


def place(bterm, layer, edge, position):
    half = layer.getWidth() // 2
    pin = odb.dbBPin_create(bterm)
    if edge == "west":
        odb.dbBox_create(pin, layer, die_left, position - half, die_left + pin_depth, position + half)
    elif edge == "east":
        odb.dbBox_create(pin, layer, die_right - pin_depth, position - half, die_right, position + half)
    elif edge == "north":
        odb.dbBox_create(pin, layer, position - half, die_top - pin_depth, position + half, die_top)
    else:
        odb.dbBox_create(pin, layer, position - half, die_bottom, position + half, die_bottom + pin_depth)
    pin.setPlacementStatus("FIRM")


def spread(bterms, layer, axis, edge, low, high, max_tracks=4):
    origin, step = track_pattern(layer, axis)
    count = len(bterms)
    tracks = min(max_tracks, (high - low) // (step * max(count, 1)))
    if tracks < 2:
        sys.exit(f"pins: {count} pins do not fit on {edge} between {low / dbu} and {high / dbu} um")
    span = (count - 1) * tracks * step
    start = (low + high - span) // 2
    start = origin + ((start - origin + step - 1) // step) * step
    for index, bterm in enumerate(bterms):
        place(bterm, layer, edge, start + index * tracks * step)
    return start, start + span


def um(value):
    return value * dbu


placed = {}

# ------------------------------------------------------------------------------
# West and east: commands and prediction in the middle band
# ------------------------------------------------------------------------------

macros = floorplan["macros"]
macro_height = next(inst.getMaster().getHeight() for inst in block.getInsts() if inst.getMaster().isBlock())
halo = int(float(os.environ["MACRO_HALO_UM"]) * dbu)
band_low = int(um(floorplan["core_um"][1])) + macro_height + halo
band_high = int(um(floorplan["core_um"][3])) - macro_height - halo

placed["commands"] = spread(groups["commands"], horizontal, "y", "west", band_low, band_high)
placed["prediction"] = spread(groups["prediction"], horizontal, "y", "east", band_low, band_high)

# ------------------------------------------------------------------------------
# North: AXI4 in the gap of the north row
# ------------------------------------------------------------------------------

axi_low, axi_high = (int(um(value)) for value in floorplan["axi_gap_um"])
placed["axi"] = spread(groups["axi"], vertical, "x", "north", axi_low + halo, axi_high - halo)

# ------------------------------------------------------------------------------
# South: clock at the middle, register port west of it, test pins east
# ------------------------------------------------------------------------------

# The clock takes the M5 track nearest the middle of the edge, and every other
# south pin keeps a few microns from it.
origin, step = track_pattern(vertical, "x")
middle = (die_left + die_right) // 2
clock_x = origin + int(round((middle - origin) / step)) * step
place(groups["clock"][0], vertical, "south", clock_x)
placed["clock"] = (clock_x, clock_x)

service_low, service_high = (int(um(value)) for value in floorplan["service_gap_um"])
clearance = int(um(2.0))
placed["reset"] = spread(groups["reset"], vertical, "x", "south",
                         clock_x - clearance - 8 * step, clock_x - clearance)
placed["registers"] = spread(groups["registers"], vertical, "x", "south",
                             service_low + halo, placed["reset"][0] - clearance)
placed["test"] = spread(groups["test"], vertical, "x", "south",
                        clock_x + clearance, service_high - halo)

# ------------------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------------------

summary = {name: {"edge": edge, "count": len(groups[name]),
                  "from_um": placed[name][0] / dbu, "to_um": placed[name][1] / dbu}
           for name, edge, _ in interfaces}
with open(os.path.join(out_dir, "pins.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
with open(os.path.join(out_dir, "pins.rpt"), "w") as report:
    for name, entry in summary.items():
        report.write(f"{name:<12}{entry['edge']:<7}{entry['count']:>5}"
                     f"{entry['from_um']:>11.3f}{entry['to_um']:>11.3f}\n")

tcl(f"write_db {os.path.join(out_dir, 'pins.odb')}")
