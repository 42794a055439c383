#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py : IR-drop sources under the assumed bump pads
# ==============================================================================
"""Writes the [power] sources of signoff/bvsp.toml from the assumed bump map.

Usage: bump_sources.py [--write signoff/bvsp.toml]

Without --write the block is printed. With it, the lines between the two
marker comments of the file are replaced.
"""

import sys

# Assumed bump map (integration notes, section 8), die coordinates in um.
PAD_UM = 16.0
COLUMN_FIRST_UM = 12.5
COLUMN_PITCH_UM = 25.0
COLUMNS = 12
ROWS_UM = (25.0, 75.0, 125.0)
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


def block():
    lines = [BEGIN]
    for net, parity in (("VDD", 0), ("VSS", 1)):
        entries = []
        for column in range(parity, COLUMNS, 2):
            x_centre = COLUMN_FIRST_UM + column * COLUMN_PITCH_UM
            for y_centre in ROWS_UM:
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
