# ==============================================================================
# route.py : ECO nets routed with every other wire held
# ==============================================================================

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from stage import FLOW_DIR, design, tcl  # noqa: E402

route_dir = os.environ["ECO_ROUTE_DIR"]
route_name = os.environ["ECO_ROUTE_NAME"]
report_lines = []


def fail(message):
    sys.exit(f"route: {message}")


def note(message):
    print(f"route: {message}")
    report_lines.append(message)


# The database is read from its DEF: a session read from the .odb crashed
# when the router wrote its pin access back (dbITerm::setAccessPoint).
tcl(f"source {FLOW_DIR}/setup.tcl")
tcl(f"read_def {os.environ['ECO_IN']}")
db = design.getDb()
block = db.getChip().getBlock()
tcl(f"source {FLOW_DIR}/timing.tcl")

# Nets to route: those that the patch stage changed or created
with open(os.environ["ECO_NETS"]) as handle:
    route_names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
missing = [name for name in route_names if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} listed nets are missing, first {missing[:5]}")
if not route_names:
    note("no net to route")
    tcl(f"write_db {os.environ['ECO_OUT']}")
    with open(os.path.join(route_dir, f"{route_name}_route.rpt"), "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# The router moves the wires of neighbours it meets, whatever their type, so
# every other routed net is made special for the route, with its segments,
# patches and vias as special boxes that the router keeps clear of. Each
# net's own wire is detached meanwhile and attached again afterwards, and its
# old route guides, which the router would read, are dropped.
decoder_ops = odb.dbWireDecoder


def wire_boxes(wire):
    boxes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            boxes.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Vias from the encoded wire, at the point that precedes each
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            point = None
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif op in (decoder_ops.TECH_VIA, decoder_ops.VIA):
            if point is None:
                fail(f"a via of {wire.getNet().getName()} follows no point")
            via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
            for via_box in via.getBoxes():
                boxes.append((via_box.getTechLayer(), point[0] + via_box.xMin(), point[1] + via_box.yMin(),
                              point[0] + via_box.xMax(), point[1] + via_box.yMax()))
    return boxes


# With ECO_FREE_UM set, start nets whose wires pass within that distance of a
# new cell are routed too, to give the router room around the change.
units = block.getDbUnitsPerMicron()
cell_size = 2 * units
margin = int(float(os.environ.get("ECO_FREE_UM", "0")) * units)
with open(os.environ["ECO_CELLS"]) as handle:
    new_cells = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
free_cells = set()
for name in new_cells if margin > 0 else []:
    inst = block.findInst(name)
    if inst is None:
        fail(f"listed cell {name} is missing")
    box = inst.getBBox()
    for column in range((box.xMin() - margin) // cell_size, (box.xMax() + margin) // cell_size + 1):
        for row in range((box.yMin() - margin) // cell_size, (box.yMax() + margin) // cell_size + 1):
            free_cells.add((column, row))

# Start nets that an earlier round of this stage released
release_path = os.path.join(route_dir, f"{route_name}_release.txt")
release_names = set()
if os.path.exists(release_path):
    with open(release_path) as handle:
        release_names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

held = {}
grid = {}
freed_nets = []
shape_count = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in route_names:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = wire_boxes(wire)
    if net.getName() in release_names or any((column, row) in free_cells
           for _, x1, y1, x2, y2 in boxes
           for column in range(x1 // cell_size, x2 // cell_size + 1)
           for row in range(y1 // cell_size, y2 // cell_size + 1)):
        odb.dbWire_destroy(wire)
        net.clearGuides()
        freed_nets.append(net.getName())
        continue
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in boxes:
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        for column in range(x1 // cell_size, x2 // cell_size + 1):
            for row in range(y1 // cell_size, y2 // cell_size + 1):
                grid.setdefault((column, row), set()).add(net.getId())
    held[net.getId()] = (net, wire)
    shape_count += len(boxes)
note(f"held {len(held)} routed nets as {shape_count} special boxes; {len(route_names)} listed nets and "
     f"{len(freed_nets)} nets near them to route")

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Where the router cannot finish beside held wires, the held nets that take
# part in the violations, or lie near their boxes, are listed for release, and
# the stage runs this script again from the same placed database. A second
# round in one session got no guides for the released nets (run r018).
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "20")
released = list(freed_nets)
report = f"{route_dir}/{route_name}_drc.rpt"
if os.path.exists(report):
    os.remove(report)
tcl("global_route -allow_congestion")
tcl(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
if not os.path.exists(report):
    fail(f"the router wrote no report {report}")
with open(report) as handle:
    text = handle.read()
violations = text.count("violation type:")
note(f"{violations} violations after {iterations} iterations, {len(release_names)} start nets released before")
if violations:
    freed = set()
    for names, x1, y1, x2, y2 in re.findall(
            r"srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
        for name in re.findall(r"net:(\S+)", names):
            net = block.findNet(name)
            if net is not None and net.getId() in held:
                freed.add(net.getName())
        box = [int(float(value) * units) for value in (x1, y1, x2, y2)]
        for column in range((box[0] - units) // cell_size, (box[2] + units) // cell_size + 1):
            for row in range((box[1] - units) // cell_size, (box[3] + units) // cell_size + 1):
                freed.update(held[net_id][0].getName() for net_id in grid.get((column, row), ()) if net_id in held)
    if not freed:
        fail(f"{violations} violations name no held net, see {report}")
    with open(release_path, "w") as handle:
        handle.write(f"# start nets released for the next round, written by eco/route.py\n")
        for name in sorted(release_names | freed):
            handle.write(name + "\n")
    note(f"{len(freed)} more held nets near the violations listed for release in {release_path}")
    with open(os.path.join(route_dir, f"{route_name}_route.rpt"), "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(3)

unrouted = [name for name in route_names | set(released)
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) +
            len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets were left without wires, first {unrouted[:5]}")

# ------------------------------------------------------------------------------
# Held wires back
# ------------------------------------------------------------------------------

for net, wire in held.values():
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
note(f"released {len(held)} held nets; rerouted {len(route_names)} listed and {len(released)} neighbouring nets")
with open(os.path.join(route_dir, f"{route_name}_rerouted.txt"), "w") as handle:
    handle.write(f"# nets whose wires the {route_name} route rebuilt, written by eco/route.py\n")
    for name in sorted(route_names | set(released)):
        handle.write(name + "\n")

tcl(f"write_db {os.environ['ECO_OUT']}")
with open(os.path.join(route_dir, f"{route_name}_route.rpt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
