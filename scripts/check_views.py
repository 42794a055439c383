# ==============================================================================
# check_views.py : hand-off views against the routed design
# ==============================================================================
# Usage: check_views.py VIEWS_DIR ROUTED_DEF --out DIR [--jobs N]

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS       = ["slow", "typical", "fast"]
SDC_FILE      = ROOT / "constraints" / "func.sdc"
COMMON_FILE   = ROOT / "constraints" / "common.tcl"
STA_TIMEOUT_S = 3600

# ------------------------------------------------------------------------------
# Tolerances
# ------------------------------------------------------------------------------

# Setup, hold and clock latency are the same figures of the same timer on the
# same parasitics, so they must agree to rounding. Clock-to-output and
# input-to-output tables put the SoC's load in place of the port net's own
# wire, which moves them by a few ps, so they get 5 ps.
SCALAR_TOLERANCE_PS = 1.0
TABLE_TOLERANCE_PS  = 5.0

INPUT_GROUPS = [
    ("commands", r"^cmd_"),
    ("AXI4", r"^m_axi_"),
    ("prediction", r"^pred_"),
    ("register port", r"^reg_"),
    ("test pins", r"^(mbist_|scan_|test_mode$)"),
    ("reset", r"^rst_n$"),
]
OUTPUT_GROUPS = [
    ("commands", r"^cmd_"),
    ("AXI4", r"^m_axi_"),
    ("prediction", r"^pred_"),
    ("register port", r"^reg_"),
    ("test pins", r"^(mbist_|scan_)"),
]

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f": {detail}" if detail else ""), flush=True)


class ParseError(Exception):
    pass


def group_of(port, groups):
    for name, pattern in groups:
        if re.match(pattern, port):
            return name
    return None


# ------------------------------------------------------------------------------
# DEF pins and supply straps
# ------------------------------------------------------------------------------

def read_def(path):
    """Die, pins {name: (direction, use, [(layer, box)])} and supply-layer wires."""
    pins = {}
    wires = []
    die = None
    units = None
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = tuple(numbers[:4])
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if stripped.startswith("END PINS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                entry += " " + stripped
                if stripped.endswith(";"):
                    name, pin = parse_def_pin(entry)
                    pins[name] = pin
                    entry = ""
            elif section == "special":
                wires.extend(parse_special_wire(stripped))
    if die is None or units is None or not pins:
        raise ParseError(f"{path}: no DIEAREA, UNITS or PINS section")
    return units, die, pins, wires


def parse_def_pin(entry):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise ParseError(f"DEF pin entry does not start with '-': {entry[:80]}")
    name = tokens[1]
    direction = use = None
    shapes = []
    origin = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword == "NET":
                index += 3
            elif keyword == "SPECIAL" or keyword == "PORT":
                index += 2
            elif keyword == "DIRECTION":
                direction = tokens[index + 2]
                index += 3
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                values = tokens[index + 3:index + 11]
                if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise ParseError(f"DEF pin {name}: unparsed LAYER shape")
                box = (int(values[1]), int(values[2]), int(values[5]), int(values[6]))
                shapes.append((layer, box))
                index += 11
            elif keyword in ("FIXED", "PLACED"):
                values = tokens[index + 2:index + 7]
                if values[0] != "(" or values[3] != ")" or values[4] != "N":
                    raise ParseError(f"DEF pin {name}: unparsed placement {' '.join(values)}")
                origin = (int(values[1]), int(values[2]))
                index += 7
            else:
                raise ParseError(f"DEF pin {name}: unparsed keyword {keyword}")
        elif token == ";":
            index += 1
        else:
            raise ParseError(f"DEF pin {name}: unparsed token {token}")
    if origin is None or direction is None or not shapes:
        raise ParseError(f"DEF pin {name}: no placement, direction or shape")
    placed = [(layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
              for layer, box in shapes]
    return name, (direction, use, placed)


def parse_special_wire(line):
    """Wire segments of a special net line as (layer, box)."""
    match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
    if not match:
        return []
    layer, width, x0, y0, x1, y1 = match.groups()
    width, x0, y0 = int(width), int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    half = width // 2
    if x0 == x1:
        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    else:
        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    return [(layer, box)]


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

def read_lef(path, units):
    """Size, pins {name: (direction, use, [(layer, box)])} and obstructions."""
    def to_units(values):
        return tuple(round(float(value) * units) for value in values)

    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = to_units([words[1], words[3]])
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = [None, None, []]
            elif keyword == "OBS":
                in_obstructions = True
            elif keyword == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif keyword == "USE" and pin:
                pins[pin][1] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = to_units(words[1:5])
                if in_obstructions:
                    obstructions.append((layer, box))
                elif pin:
                    pins[pin][2].append((layer, box))
                else:
                    raise ParseError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END":
                if len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) == 1 and in_obstructions:
                    in_obstructions = False
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                             "FOREIGN", "CLASS", "PORT", "SHAPE", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
    if size is None or not pins:
        raise ParseError(f"{path}: no SIZE or PIN")
    return size, {name: tuple(pin) for name, pin in pins.items()}, obstructions


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def union_area(boxes):
    """Area covered by the boxes, in slabs between their y edges."""
    edges = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] < top and box[3] > bottom)
        covered = 0
        reach = None
        for start, end in spans:
            if reach is None or start > reach:
                covered += end - start
                reach = end
            elif end > reach:
                covered += end - reach
                reach = end
        area += covered * (top - bottom)
    return area


def check_abstract(lef_path, def_path):
    units, die, def_pins, wires = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, units)

    check("LEF size equals the DEF die", size == (die[2] - die[0], die[3] - die[1]),
          f"LEF {size}, DEF {die}")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check("LEF pins equal the DEF pins by name", not missing and not extra,
          f"{len(lef_pins)} pins" + (f", not in the LEF: {missing[:5]}" if missing else "")
          + (f", not in the DEF: {extra[:5]}" if extra else ""))

    differing = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or (def_use or "SIGNAL") != (lef_use or "SIGNAL"):
            differing.append(f"{name} direction or use")
        elif sorted(def_shapes) != sorted(lef_shapes):
            differing.append(f"{name} {sorted(lef_shapes)[:1]} against {sorted(def_shapes)[:1]}")
    check("LEF pins equal the DEF pins in direction, layer and position", not differing,
          f"{len(differing)} differ: {differing[:3]}" if differing else
          f"{sum(len(pin[2]) for pin in def_pins.values())} shapes")

    # Supply layer and signal layers
    supply = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supply.values() for layer, _ in pin[2]}
    check("supply pins on one layer", len(supply) == 2 and len(supply_layers) == 1,
          f"{sorted(supply)} on {sorted(supply_layers)}")
    supply_layer = next(iter(supply_layers)) if len(supply_layers) == 1 else None
    supply_boxes = [box for pin in supply.values() for layer, box in pin[2]]
    stray = [box for layer, box in wires if layer == supply_layer
             and not any(inside(box, pin_box) for pin_box in supply_boxes)]
    supply_wires = sum(1 for layer, _ in wires if layer == supply_layer)
    check(f"every {supply_layer} wire of the routed block lies in a supply pin",
          supply_wires > 0 and not stray,
          f"{supply_wires} wires, {len(stray)} outside the pins {stray[:2]}")

    signal_shapes = {}
    for name, pin in lef_pins.items():
        if name not in supply:
            for layer, box in pin[2]:
                signal_shapes.setdefault(layer, []).append(box)

    metals = {layer for layer, _ in obstructions if re.fullmatch(r"M\d+", layer)}
    covering = sorted(metals, key=lambda name: int(name[1:]))
    if supply_layer is None:
        check("obstructions below the supply layer", False, "no single supply layer")
        return
    expected = [f"M{level}" for level in range(1, int(supply_layer[1:]))]
    check("obstructions on every metal below the supply layer", covering == expected,
          f"{covering} against {expected}")
    check(f"no obstruction on the supply layer {supply_layer}",
          not any(layer == supply_layer for layer, _ in obstructions))

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in expected:
        boxes = [box for name, box in obstructions if name == layer]
        pins_here = signal_shapes.get(layer, [])
        covered_pins = [pin for pin in pins_here if any(overlaps(pin, box) for box in boxes)]
        open_area = die_area - union_area(boxes)

        # Each pin may leave a hole of its own size plus a track on each side.
        allowed = sum((box[2] - box[0] + 200) * (box[3] - box[1] + 200) for box in pins_here)
        check(f"{layer} obstruction outside the pins", not covered_pins and 0 <= open_area <= allowed,
              f"{len(boxes)} rectangles, {len(pins_here)} pins, {len(covered_pins)} covered, "
              f"open {open_area / units / units:.3f} um2 of at most {allowed / units / units:.3f}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def read_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unreadable text")
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
        elif word is not None:
            tokens.append(("word", word))

    index = 0

    def expect(symbol):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("symbol", symbol):
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise ParseError(f"{path}: expected '{symbol}' near token {index} ({found})")
        index += 1

    def statements():
        nonlocal index
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index] != ("symbol", "}"):
            kind, name = tokens[index]
            if kind != "word":
                raise ParseError(f"{path}: unparsed statement at '{name}'")
            index += 1
            if tokens[index] == ("symbol", ":"):
                index += 1
                attributes[name] = tokens[index][1]
                index += 1
                expect(";")
            elif tokens[index] == ("symbol", "("):
                index += 1
                arguments = []
                while tokens[index] != ("symbol", ")"):
                    if tokens[index] != ("symbol", ","):
                        arguments.append(tokens[index][1])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == ("symbol", "{"):
                    index += 1
                    inner_attributes, inner_children = statements()
                    expect("}")
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    expect(";")
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise ParseError(f"{path}: unparsed statement '{name}'")
        return attributes, children

    attributes, children = statements()
    if len(children) != 1 or children[0][0] != "library" or index != len(tokens):
        raise ParseError(f"{path}: not one library group")
    return children[0]


def liberty_cell(library, name):
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [name]]
    if len(cells) != 1:
        raise ParseError(f"library {library[1]} has {len(cells)} cells named {name}")
    return cells[0]


def liberty_ports(library, cell):
    """{name: (direction, width)} of signal pins and buses, {name: pg_type} of supplies."""
    types = {child[1][0]: child[2] for child in library[3] if child[0] == "type"}
    ports = {}
    supplies = {}
    for kind, arguments, attributes, children in cell[3]:
        name = arguments[0]
        if kind == "pin":
            ports[name] = (attributes.get("direction"), 1)
        elif kind == "pg_pin":
            supplies[name] = attributes.get("pg_type")
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise ParseError(f"bus {name} has no type")
            width = int(bus_type["bit_width"])
            members = {child[1][0] for child in children if child[0] == "pin"}
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            expected = {f"{name}[{bit}]" for bit in range(low, high + 1)}
            if members != expected or len(expected) != width:
                raise ParseError(f"bus {name}: {len(members)} member pins against a width of {width}")
            ports[name] = (attributes.get("direction"), width)
    return ports, supplies


def liberty_pins(cell):
    """{pin name: [timing groups as (attributes, {table kind: (index, values)})]}."""
    pins = {}

    def visit(group):
        for kind, arguments, attributes, children in group[3]:
            if kind == "bus":
                visit((kind, arguments, attributes, children))
            elif kind == "pin":
                timings = []
                for timing in children:
                    if timing[0] != "timing":
                        continue
                    tables = {}
                    for table in timing[3]:
                        index = [float(value) for value in
                                 table[2]["index_1"][0][0].split(",")] if "index_1" in table[2] else []
                        values = [float(value) for value in table[2]["values"][0][0].split(",")]
                        tables[table[0]] = (index, values)
                    timings.append((timing[2], tables))
                pins[arguments[0]] = timings
    visit(cell)
    return pins


def at_load(table, load):
    index, values = table
    if not index:
        return values[0]
    if not index[0] <= load <= index[-1]:
        raise ParseError(f"load {load} fF lies outside the table {index[0]} to {index[-1]}")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    raise ParseError("table without a bracket")


def netlist_ports(path):
    """{name: (direction, width)} of the module's port declarations."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", stripped)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
            elif ports and stripped.startswith("wire "):
                break
    if not ports:
        raise ParseError(f"{path}: no port declarations")
    return ports


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

def run_flat(corner, views_dir, out_dir):
    result_file = out_dir / f"flat_{corner}.txt"
    log_file = out_dir / f"flat_{corner}.log"
    result_file.unlink(missing_ok=True)
    environment = dict(os.environ, CORNER=corner, VIEWS_DIR=str(views_dir),
                       RESULT_FILE=str(result_file), SDC_FILE=str(SDC_FILE))
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "check_views.tcl")]
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=STA_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return corner, None, f"sta timed out after {STA_TIMEOUT_S} s"
    if status != 0:
        return corner, None, f"sta ended with status {status}, see {log_file}"
    log_text = log_file.read_text()
    if re.search(r"^Error", log_text, re.M):
        return corner, None, f"sta reported an error, see {log_file}"
    if not result_file.is_file():
        return corner, None, f"sta wrote no {result_file}"
    return corner, result_file, ""


def read_flat(path):
    """{(kind, port, ...): picoseconds} from the sta session's result file."""
    flat = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if ended:
            raise ParseError(f"{path}:{number}: line after the end")
        if words == ["end"]:
            ended = True
        elif len(words) == 4 and words[0] in ("latency", "latency_driven") \
                and words[1] in ("rise", "fall") and words[2] in ("min", "max"):
            flat[(words[0], words[1], words[2])] = float(words[3])
        elif len(words) == 5 and words[0] == "output" and words[2] in ("rise", "fall") \
                and words[3] in ("min", "max"):
            flat[("output", words[1], words[2], words[3])] = float(words[4])
        elif len(words) == 4 and words[0] in ("setup", "hold") and words[2] in ("rise", "fall"):
            flat[(words[0], words[1], words[2])] = float(words[3])
        elif len(words) == 6 and words[0] == "combinational" and words[3] in ("rise", "fall") \
                and words[4] in ("min", "max"):
            flat[("combinational", words[1], words[2], words[3], words[4])] = float(words[5])
        else:
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise ParseError(f"{path}: no end line, so the session stopped early")
    return flat


def output_load():
    match = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", COMMON_FILE.read_text(), re.M)
    if not match:
        raise ParseError(f"{COMMON_FILE}: no set_load on all_outputs")
    return float(match.group(1))


def compare_corner(model_path, flat, load, netlist):
    library = read_liberty(model_path)
    pins = liberty_pins(liberty_cell(library, "bvsp"))
    deviations = {}

    def note(group, value, tolerance, label):
        entry = deviations.setdefault(group, [0, None, "", tolerance, []])
        entry[0] += 1
        if entry[1] is None or abs(value) > abs(entry[1]):
            entry[1], entry[2] = value, label
        if abs(value) > tolerance:
            entry[4].append(f"{label} {value:+.1f}")

    # Clock latency
    clock_timings = {timing[0].get("timing_type"): timing[1] for timing in pins.get("clk", [])}
    for side in ("min", "max"):
        tables = clock_timings.get(f"{side}_clock_tree_path")
        for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
            key = ("latency", edge, side)
            if tables is None or table not in tables or key not in flat:
                note("clock", float("inf"), SCALAR_TOLERANCE_PS, f"clk {side} {edge} missing")
                continue
            model = tables[table][1][0]
            note("clock", model - flat[key], SCALAR_TOLERANCE_PS, f"clk {side} {edge}")
            driven = flat.get(("latency_driven", edge, side))
            if driven is None or abs(model - driven) <= SCALAR_TOLERANCE_PS:
                note("clock, driving cell apart", float("inf"), SCALAR_TOLERANCE_PS,
                     f"clk {side} {edge} not told apart from a driving cell")
            else:
                note("clock, driving cell apart", driven - model, float("inf"), f"clk {side} {edge}")

    # Inputs, setup and hold
    directions = {name: direction for name, (direction, _) in netlist.items()}
    input_bits = sorted(bit for bit in pins if directions.get(bit.split("[")[0]) == "input" and bit != "clk")
    output_bits = sorted(bit for bit in pins if directions.get(bit.split("[")[0]) == "output")
    for bit in input_bits:
        group = group_of(bit, INPUT_GROUPS)
        timings = {timing[0].get("timing_type"): timing[1] for timing in pins[bit]
                   if timing[0].get("related_pin") == "clk"}
        for kind in ("setup", "hold"):
            tables = timings.get(f"{kind}_rising", {})
            for edge in ("rise", "fall"):
                key = (kind, bit, edge)
                model = tables.get(f"{edge}_constraint")
                if model is None and key not in flat:
                    continue
                if model is None or key not in flat:
                    note(f"{group}, {kind}", float("inf"), SCALAR_TOLERANCE_PS,
                         f"{bit} {edge} only in the {'flat timing' if model is None else 'model'}")
                    continue
                note(f"{group}, {kind}", model[1][0] - flat[key], SCALAR_TOLERANCE_PS, f"{bit} {edge}")

    # Clock to output and input to output
    gaps = {}
    for bit in output_bits:
        group = group_of(bit, OUTPUT_GROUPS)
        for attributes, tables in pins[bit]:
            related = attributes.get("related_pin")
            kind = attributes.get("timing_type")
            if related == "clk" and kind == "rising_edge":
                for edge in ("rise", "fall"):
                    key = ("output", bit, edge, "max")
                    if f"cell_{edge}" not in tables or key not in flat:
                        note(f"{group}, clock to output", float("inf"), TABLE_TOLERANCE_PS, f"{bit} {edge} missing")
                        continue
                    model = at_load(tables[f"cell_{edge}"], load)
                    note(f"{group}, clock to output", model - flat[key], TABLE_TOLERANCE_PS, f"{bit} {edge}")
                    early = flat.get(("output", bit, edge, "min"))
                    if early is not None:
                        gap = gaps.setdefault(group, [0.0, ""])
                        if model - early > gap[0]:
                            gap[0], gap[1] = model - early, f"{bit} {edge}"
            elif kind == "combinational":
                model = max(at_load(tables[table], load) for table in ("cell_rise", "cell_fall") if table in tables)
                arrivals = [flat.get(("combinational", related, bit, edge, "max")) for edge in ("rise", "fall")]
                arrivals = [value for value in arrivals if value is not None]
                if not arrivals:
                    note(f"{group}, from {related}", float("inf"), TABLE_TOLERANCE_PS, f"{related} to {bit} missing")
                    continue
                note(f"{group}, from {related}", model - max(arrivals), TABLE_TOLERANCE_PS, f"{related} to {bit}")
            else:
                note(f"{group}, unknown arc", float("inf"), 0, f"{bit} {kind} from {related}")

    # Arcs of the flat timing that the model lacks
    for key in flat:
        if key[0] in ("setup", "hold"):
            timings = [attributes for attributes, _ in pins.get(key[1], [])
                       if attributes.get("timing_type") == f"{key[0]}_rising"]
            if not timings:
                note(f"{group_of(key[1], INPUT_GROUPS)}, {key[0]}", float("inf"), SCALAR_TOLERANCE_PS,
                     f"{key[1]} {key[2]} only in the flat timing")
        elif key[0] == "output" and key[3] == "max":
            if not any(attributes.get("timing_type") == "rising_edge" for attributes, _ in pins.get(key[1], [])):
                note(f"{group_of(key[1], OUTPUT_GROUPS)}, clock to output", float("inf"), TABLE_TOLERANCE_PS,
                     f"{key[1]} only in the flat timing")
        elif key[0] == "combinational" and key[4] == "max":
            if not any(attributes.get("related_pin") == key[1] for attributes, _ in pins.get(key[2], [])):
                note(f"{group_of(key[2], OUTPUT_GROUPS)}, from {key[1]}", float("inf"), TABLE_TOLERANCE_PS,
                     f"{key[1]} to {key[2]} only in the flat timing")

    return deviations, gaps


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views_dir", type=Path)
    parser.add_argument("routed_def", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    views_dir = arguments.views_dir
    arguments.out.mkdir(parents=True, exist_ok=True)

    files = [views_dir / "bvsp.lef", views_dir / "bvsp.v", views_dir / "bvsp_power.v", arguments.routed_def, SDC_FILE]
    files += [views_dir / f"bvsp_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    missing = [str(path) for path in files if not path.is_file()]
    check("view files present", not missing, f"missing {missing}" if missing else f"{len(files)} files")
    if missing:
        return 1

    # Flat sessions run while the files are compared
    pool = ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(CORNERS))))
    sessions = [pool.submit(run_flat, corner, views_dir, arguments.out) for corner in CORNERS]

    try:
        check_abstract(views_dir / "bvsp.lef", arguments.routed_def)
    except (ParseError, OSError, ValueError, IndexError) as error:
        check("LEF and DEF read", False, str(error))

    netlist = {}
    try:
        netlist = netlist_ports(views_dir / "bvsp.v")
        power_netlist = netlist_ports(views_dir / "bvsp_power.v")
        supply_ports = sorted(set(power_netlist) - set(netlist))
        for corner in CORNERS:
            library = read_liberty(views_dir / f"bvsp_{corner}.lib")
            ports, supplies = liberty_ports(library, liberty_cell(library, "bvsp"))
            differing = sorted(name for name in set(ports) | set(netlist) if ports.get(name) != netlist.get(name))
            check(f"{corner} Liberty pins equal the netlist ports", not differing,
                  f"{len(ports)} ports" if not differing else
                  "; ".join(f"{name} {ports.get(name)} against {netlist.get(name)}" for name in differing[:4]))
            check(f"{corner} Liberty supplies equal the supply ports", sorted(supplies) == supply_ports
                  and all(supplies.values()), f"{supplies} against {supply_ports}")
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        check("Liberty and netlist read", False, str(error))

    try:
        load = output_load()
    except (ParseError, OSError) as error:
        check("port load read", False, str(error))
        load = None

    for future in sessions:
        corner, result_file, problem = future.result()
        if result_file is None:
            check(f"{corner} flat timing", False, problem)
            continue
        if load is None or not netlist:
            check(f"{corner} model against flat timing", False, "no port load or netlist")
            continue
        try:
            flat = read_flat(result_file)
            deviations, gaps = compare_corner(views_dir / f"bvsp_{corner}.lib", flat, load, netlist)
        except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
            check(f"{corner} model against flat timing", False, str(error))
            continue

        groups = {name for name, _ in INPUT_GROUPS} | {name for name, _ in OUTPUT_GROUPS}
        compared = {group.split(",")[0] for group in deviations}
        absent = sorted(groups - compared)
        check(f"{corner} every port group compared", not absent, f"no arc in {absent}" if absent else "")
        for group in sorted(deviations):
            count, worst, label, tolerance, misses = deviations[group]
            detail = f"{count} arcs, worst {worst:+.1f} ps ({label}), tolerance {tolerance:g} ps"
            if "driving cell" in group:
                detail = f"{count} arcs, a driving cell on clk would move the latency by up to {worst:+.1f} ps"
            check(f"{corner} {group}", not misses, detail + (f", over: {misses[:3]}" if misses else ""))
        for group, (gap, label) in sorted(gaps.items()):
            print(f"note  {corner} {group}: the model's clock to output is up to {gap:.1f} ps later "
                  f"than the earliest flat arrival ({label}), since it gives the late arrival only")

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
