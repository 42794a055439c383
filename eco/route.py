# ==============================================================================
# route.py : ECO nets routed with every other wire held
# ==============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from stage import design, open_design, tcl  # noqa: E402

route_dir = os.environ["ECO_ROUTE_DIR"]
route_name = os.environ["ECO_ROUTE_NAME"]
report_lines = []


def fail(message):
    sys.exit(f"route: {message}")


def note(message):
    print(f"route: {message}")
    report_lines.append(message)


db, block = open_design(database=os.environ["ECO_IN"])
tcl(f"source {os.path.dirname(os.path.abspath(__file__))}/../flow/timing.tcl")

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


held = []
shape_count = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in route_names:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = wire_boxes(wire)
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in boxes:
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    held.append((net, wire))
    shape_count += len(boxes)
note(f"held {len(held)} routed nets as {shape_count} special boxes; {len(route_names)} nets to route")

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

tcl("global_route -allow_congestion -verbose")
tcl(f"detailed_route -output_drc {route_dir}/{route_name}_drc.rpt -droute_end_iter 64 -verbose 1")

unrouted = [name for name in route_names
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) +
            len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets were left without wires, first {unrouted[:5]}")

# ------------------------------------------------------------------------------
# Held wires back
# ------------------------------------------------------------------------------

for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
note(f"released {len(held)} held nets")

tcl(f"write_db {os.environ['ECO_OUT']}")
with open(os.path.join(route_dir, f"{route_name}_route.rpt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
