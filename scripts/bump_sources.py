#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : IR-drop sources under the assumed bump pads
# ==============================================================================
"""Writes the [power] sources of signoff/bvsp.toml from the assumed bump map.

Usage: bump_sources.py [--write signoff/bvsp.toml]

Without --write the block is printed. With it, the lines between the two
marker comments of the file are replaced. The outline is the frozen one of
flow/config.mk.
"""

import re
import sys
from pathlib import Path

CONFIG = Path(__file__).resolve().parent.parent / "flow" / "config.mk"

# Assumed bump map (integration notes, section 8), die coordinates in um.
PAD_UM = 16.0
COLUMN_FIRST_UM = 12.5
COLUMN_PITCH_UM = 25.0
ROW_FIRST_UM = 25.0
ROW_PITCH_UM = 50.0
STRAP_WIDTH_UM = 2.0
STRAP_SHIFTS_UM = (-5.0, 0.0, 5.0)
STEP_UM = 1.6

BEGIN = "# begin of the sources, written by scripts/bump_sources.py"
END = "# end of the sources"


def points(x_centre, y_centre):
    # Each pad feeds the three straps under it over the pad's full height,
    # one point on each strap's centre line every 1.6 um.
    along = int(round(PAD_UM / STEP_UM))
    for shift in STRAP_SHIFTS_UM:
        x = x_centre + shift
        for j in range(along):
            y = y_centre - PAD_UM / 2 + (j + 0.5) * STEP_UM
            yield x, y


def outline():
    settings = {}
    for line in CONFIG.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\?=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    try:
        margin = float(settings["DIE_MARGIN_UM"])
        width = float(settings["CORE_WIDTH_UM"])
        height = float(settings["CORE_HEIGHT_UM"])
    except (KeyError, ValueError) as error:
        sys.exit(f"bump_sources: no usable outline in {CONFIG}: {error}")
    return margin + width, margin + height


def centres(first, pitch, limit):
    # Only pads that lie wholly over the core, where the straps run, feed it.
    values = []
    centre = first
    while centre + PAD_UM / 2 <= limit:
        values.append(centre)
        centre += pitch
    return values


def block():
    core_right, core_top = outline()
    columns = centres(COLUMN_FIRST_UM, COLUMN_PITCH_UM, core_right)
    rows = centres(ROW_FIRST_UM, ROW_PITCH_UM, core_top)
    if len(columns) < 2 or not rows:
        sys.exit(f"bump_sources: the core up to {core_right} x {core_top} um holds no pad of each rail")
    lines = [BEGIN]
    for net, parity in (("VDD", 0), ("VSS", 1)):
        entries = []
        for x_centre in columns[parity::2]:
            for y_centre in rows:
                entries += [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(x_centre, y_centre)]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 5):
            lines.append("  " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main(argv):
    if len(argv) == 1:
        print("\n".join(block()))
        return 0
    if len(argv) != 3 or argv[1] != "--write":
        sys.exit(__doc__)
    text = open(argv[2]).read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"bump_sources: {argv[2]} needs one line '{BEGIN}' and one '{END}'")
    first, last = text.index(BEGIN), text.index(END)
    if last < first:
        sys.exit(f"bump_sources: the end marker stands before the begin marker in {argv[2]}")
    open(argv[2], "w").write("\n".join(text[:first] + block() + text[last + 1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
