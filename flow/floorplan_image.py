# ==============================================================================
# floorplan_image.py : floorplan picture of the routed block
# ==============================================================================
# Usage: openroad -python -exit flow/floorplan_image.py DATABASE PNG_FILE

import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

database_path, png_path = sys.argv[-2:]
WIDTH_PX      = 900
TEXT_UM       = 4.0
SMALL_TEXT_UM = 3.2
TICK_UM       = 3.0
MARGIN_UM     = 3.0
LEGEND_UM     = 14.0

COLOURS = {
    "die":        (0xfafafa, 0x202020),
    "core":       (0xe4e9ef, 0xb0b8c0),
    "channel":    (0xf2cd7a, 0xc89a30),
    "depth":      (0x4c72b0, 0x1f3a66),
    "table":      (0x8172b3, 0x3f3470),
    "luma":       (0x55a868, 0x2a5e36),
    "chroma":     (0xc44e52, 0x6e2226),
    "pin side":   (0x202020, 0x202020),
    "commands":   (0xdd8452, 0xdd8452),
    "AXI4":       (0x937860, 0x937860),
    "prediction": (0xda8bc3, 0xda8bc3),
    "register":   (0x3c9dbf, 0x3c9dbf),
    "test":       (0xb8a43a, 0xb8a43a),
    "reset":      (0x7f7f7f, 0x7f7f7f),
    "clock":      (0xd62728, 0xd62728),
    "dark text":  (0x202020, 0x202020),
    "light text": (0xffffff, 0xffffff),
}
PIN_GROUPS = [
    ("commands", r"^cmd_"),
    ("AXI4", r"^m_axi_"),
    ("prediction", r"^pred_"),
    ("register", r"^reg_"),
    ("test", r"^(mbist_|scan_|test_mode$)"),
    ("reset", r"^rst_n$"),
    ("clock", r"^clk$"),
]
GROUP_LABELS = {"commands": "cmd_*", "AXI4": "m_axi_*", "prediction": "pred_*", "register": "reg_*",
                "test": "mbist_*, scan_*, test_mode", "reset": "rst_n", "clock": "clk"}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

layout = kdb.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(block.getName())
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLOURS)}
text_generator = kdb.TextGenerator.default_generator()


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def microns(value):
    return int(round(value * units))


def label(text, x, y, layer, height=TEXT_UM, align="center", upright=False):
    region = text_generator.text(text, layout.dbu, height)
    if upright:
        region.transform(kdb.Trans(kdb.Trans.R90))
    extent = region.bbox()
    if upright:
        shift_x, shift_y = -extent.width() // 2, -extent.height() // 2
    else:
        shift_x = {"center": -extent.width() // 2, "left": 0, "right": -extent.width()}[align]
        shift_y = -extent.height() // 2
    region.move(x + shift_x - extent.left, y + shift_y - extent.bottom)
    top.shapes(layers[layer]).insert(region)
    return region.bbox()


top.shapes(layers["die"]).insert(box(die))
top.shapes(layers["core"]).insert(box(core))

# ------------------------------------------------------------------------------
# Macros and their pin side
# ------------------------------------------------------------------------------

macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = re.match(r"^u_(depth|table|luma|chroma)_collar(?:_(\d+))?\.", inst.getName())
    if not match:
        sys.exit(f"floorplan_image: macro {inst.getName()} sits in no collar")
    role, bank = match.group(1), match.group(2)
    outline = inst.getBBox()

    # The side on which the macro's signal pins lie faces its channel
    pin_boxes = [pin_box for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                 for pin_box in [iterm.getBBox()]]
    pins_x = sum((pin_box.xMin() + pin_box.xMax()) / 2 for pin_box in pin_boxes) / max(1, len(pin_boxes))
    pin_side = "west" if pins_x < (outline.xMin() + outline.xMax()) / 2 else "east"
    macros.append((inst.getName(), role, bank, outline, pin_side))
if not macros:
    sys.exit("floorplan_image: the database holds no macro")

# Channels: a gap in one macro row that the pins of a macro beside it face
rows = {}
for name, role, bank, outline, pin_side in macros:
    rows.setdefault((outline.yMin(), outline.yMax()), []).append((outline, pin_side))
for (bottom, top_y), members in rows.items():
    members.sort(key=lambda member: member[0].xMin())
    for (west, west_side), (east, east_side) in zip(members, members[1:]):
        if (west_side == "east" or east_side == "west") and east.xMin() > west.xMax():
            top.shapes(layers["channel"]).insert(kdb.Box(west.xMax(), bottom, east.xMin(), top_y))

for name, role, bank, outline, pin_side in macros:
    top.shapes(layers[role]).insert(box(outline))
    strip = microns(0.8)
    if pin_side == "west":
        top.shapes(layers["pin side"]).insert(kdb.Box(outline.xMin(), outline.yMin(),
                                                      outline.xMin() + strip, outline.yMax()))
    else:
        top.shapes(layers["pin side"]).insert(kdb.Box(outline.xMax() - strip, outline.yMin(),
                                                      outline.xMax(), outline.yMax()))
    centre_x = (outline.xMin() + outline.xMax()) // 2
    centre_y = (outline.yMin() + outline.yMax()) // 2
    label(role, centre_x, centre_y + microns(TEXT_UM * 0.8), "light text")
    if bank is not None:
        label(bank, centre_x, centre_y - microns(TEXT_UM * 0.8), "light text")

label("standard cells", (core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2, "dark text")

# ------------------------------------------------------------------------------
# Pins by group and edge
# ------------------------------------------------------------------------------

groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((name for name, pattern in PIN_GROUPS if re.match(pattern, bterm.getName())), None)
    if group is None:
        sys.exit(f"floorplan_image: pin {bterm.getName()} belongs to no group")
    for bpin in bterm.getBPins():
        pin_box = bpin.getBBox()
        distances = {"west": pin_box.xMin() - die.xMin(), "east": die.xMax() - pin_box.xMax(),
                     "south": pin_box.yMin() - die.yMin(), "north": die.yMax() - pin_box.yMax()}
        edge = min(distances, key=distances.get)
        groups.setdefault((group, edge), []).append(pin_box)

# Ticks outside the die, so that they cover nothing
tick = microns(TICK_UM)
half_width = microns(0.35)
for (group, edge), pin_boxes in groups.items():
    for pin_box in pin_boxes:
        centre_x = (pin_box.xMin() + pin_box.xMax()) // 2
        centre_y = (pin_box.yMin() + pin_box.yMax()) // 2
        tick_box = {
            "west":  kdb.Box(die.xMin() - tick, centre_y - half_width, die.xMin(), centre_y + half_width),
            "east":  kdb.Box(die.xMax(), centre_y - half_width, die.xMax() + tick, centre_y + half_width),
            "south": kdb.Box(centre_x - half_width, die.yMin() - tick, centre_x + half_width, die.yMin()),
            "north": kdb.Box(centre_x - half_width, die.yMax(), centre_x + half_width, die.yMax() + tick),
        }[edge]
        top.shapes(layers[group]).insert(tick_box)

# Group labels beside their ticks, upright on the west and east edges, and in
# rows that step outwards where two meet on the north and south edges
placed = []
for (group, edge), pin_boxes in sorted(groups.items(), key=lambda item: min(b.xMin() for b in item[1])):
    centre_x = sum((b.xMin() + b.xMax()) // 2 for b in pin_boxes) // len(pin_boxes)
    centre_y = sum((b.yMin() + b.yMax()) // 2 for b in pin_boxes) // len(pin_boxes)
    text = f"{GROUP_LABELS[group]} ({len(pin_boxes)})" if len(pin_boxes) > 1 else GROUP_LABELS[group]
    gap = tick + microns(TEXT_UM)
    if edge in ("west", "east"):
        x = die.xMin() - gap if edge == "west" else die.xMax() + gap
        placed.append(label(text, x, centre_y, group, upright=True))
        continue
    width = text_generator.text(text, layout.dbu, TEXT_UM).bbox().width()
    for step in range(8):
        offset = gap + step * microns(TEXT_UM * 1.5)
        y = die.yMin() - offset if edge == "south" else die.yMax() + offset
        candidate = kdb.Box(centre_x - width // 2 - microns(1.5), y - microns(TEXT_UM * 0.7),
                            centre_x + width // 2 + microns(1.5), y + microns(TEXT_UM * 0.7))
        if not any(candidate.overlaps(other) for other in placed):
            break
    placed.append(candidate)
    label(text, centre_x, y, group)

    # The clock entry gets a marker pointing into the die
    if group == "clock":
        for pin_box in pin_boxes:
            centre_x = (pin_box.xMin() + pin_box.xMax()) // 2
            arrow = kdb.Polygon([kdb.Point(centre_x - microns(2.0), die.yMin() - tick - microns(2.5)),
                                 kdb.Point(centre_x + microns(2.0), die.yMin() - tick - microns(2.5)),
                                 kdb.Point(centre_x, die.yMin())])
            top.shapes(layers["clock"]).insert(arrow)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

legend = [("depth", "depth bank"), ("table", "disparity table"), ("luma", "luma bank"),
          ("chroma", "chroma bank"), ("channel", "pin channel, collars"), ("core", "standard cells")]
legend_y = top.bbox().bottom - microns(LEGEND_UM / 2)
x = die.xMin()
for layer, text in legend:
    swatch = microns(TEXT_UM)
    top.shapes(layers[layer]).insert(kdb.Box(x, legend_y - swatch // 2, x + swatch, legend_y + swatch // 2))
    extent = label(text, x + swatch + microns(1.5), legend_y, "dark text", height=SMALL_TEXT_UM, align="left")
    x = extent.right + microns(6)

size = f"{die.dx() / units:.3f} um x {die.dy() / units:.3f} um"
label(f"{block.getName()}, {size}, {Path(database_path).name}", die.xMin(),
      top.bbox().top + microns(TEXT_UM), "dark text", align="left")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current()
    fill, frame = COLOURS[layout.get_info(current.layer_index()).name]
    current.fill_color = fill
    current.frame_color = frame
    current.dither_pattern = 0
    current.width = 1
    view.set_layer_properties(properties, current)
    properties.next()

world = top.dbbox().enlarged(MARGIN_UM)
height_px = int(round(WIDTH_PX * world.height() / world.width()))
view.zoom_box(world)
view.save_image(png_path, WIDTH_PX, height_px)
print(f"floorplan_image: {len(macros)} macros, {sum(len(b) for b in groups.values())} pins drawn to {png_path}")
