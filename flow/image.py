# ==============================================================================
# image.py : layout picture of the placed block
# ==============================================================================

import os
import struct
import sys
import zlib

from stage import open_design

db, block = open_design(database=os.environ["PLACED_DB"])
png_file = sys.argv[-1]

die = block.getDieArea()
width = 1200
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\x14\x14\x1e" * width * height)

colours = {
    "core":   (0x30, 0x30, 0x40),
    "logic":  (0x9a, 0xa4, 0xb0),
    "flop":   (0x3c, 0xb0, 0x5c),
    "gate":   (0xf0, 0xc8, 0x30),
    "tap":    (0x50, 0x50, 0x58),
    "macro":  (0x3a, 0x5f, 0x9e),
    "pins":   (0xf0, 0x80, 0x30),
    "port":   (0xe0, 0x30, 0x30),
}


def fill(x_low, y_low, x_high, y_high, colour):
    left = max(0, int((x_low - die.xMin()) * scale))
    right = min(width, max(left + 1, int((x_high - die.xMin()) * scale)))
    top = max(0, int((die.yMax() - y_high) * scale))
    bottom = min(height, max(top + 1, int((die.yMax() - y_low) * scale)))
    row = bytes(colour) * (right - left)
    for line in range(top, bottom):
        start = (line * width + left) * 3
        pixels[start:start + len(row)] = row


core = block.getCoreArea()
fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), colours["core"])

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    name = master.getName()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["macro"])
        edge = box.xMin() if inst.getOrient() in ("R0", "MX") else box.xMax() - int(0.6 / scale)
        fill(edge, box.yMin(), edge + int(0.6 / scale), box.yMax(), colours["pins"])
    elif name.startswith("TAPCELL"):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["tap"])
    elif name.startswith("ICG"):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["gate"])
    elif master.isSequential():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["flop"])
    else:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["logic"])

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

mark = int(1.5 / scale)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(box.xMin() - mark // 3, box.yMin() - mark // 3, box.xMax() + mark // 3, box.yMax() + mark // 3,
             colours["port"])

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


raw = b"".join(b"\x00" + bytes(pixels[line * width * 3:(line + 1) * width * 3]) for line in range(height))
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
