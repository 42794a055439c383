# ==============================================================================
# scan_stitch.py : eight balanced scan chains stitched by location
# ==============================================================================

import os
import re
import sys

import odb
from stage import open_design, tcl

db, block = open_design(database=os.environ["GLOBAL_DB"])
out_dir = os.environ["PLACE_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
balance_pct = float(os.environ["SCAN_BALANCE_PCT"])
dbu = block.getDbUnitsPerMicron()

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chain_count:
    sys.exit("scan_stitch: too few scan flops")
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"scan_stitch: {inst.getName()} is stitched already")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A flop that samples an asynchronous port through at most two cells is the
# first stage of a synchronizer, and a chain that ended on it would carry its
# metastable value to a scan output.
first_stages = set()
for port in os.environ["ASYNC_PORTS"].split():
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"scan_stitch: no port {port}")
    frontier = [bterm.getNet()]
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
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        reached.append(output.getNet())
        frontier = reached

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The flops are cut into vertical strips of equal count from west to east, one
# chain a strip. Inside a strip the chain climbs and descends in an even
# number of columns, so it starts and ends near the south edge, where the scan
# pins are.
flops.sort(key=lambda inst: centre(inst))
base, extra = divmod(len(flops), chain_count)
chains = []
start = 0
for index in range(chain_count):
    size = base + (1 if index < extra else 0)
    strip = flops[start:start + size]
    start += size
    left = min(centre(inst)[0] for inst in strip)
    right = max(centre(inst)[0] for inst in strip)
    columns = max(2, 2 * round((right - left) / (10 * dbu) / 2))
    width = max(1, (right - left + 1) / columns)
    ordered = []
    for column in range(columns):
        members = [inst for inst in strip
                   if min(columns - 1, int((centre(inst)[0] - left) / width)) == column]
        members.sort(key=lambda inst: centre(inst)[1], reverse=bool(column % 2))
        ordered.extend(members)
    if ordered[-1].getName() in first_stages:
        swap = next(position for position in range(len(ordered) - 2, -1, -1)
                    if ordered[position].getName() not in first_stages)
        ordered[-1], ordered[swap] = ordered[swap], ordered[-1]
    chains.append(ordered)

lengths = [len(chain) for chain in chains]
if (max(lengths) - min(lengths)) > balance_pct / 100 * min(lengths):
    sys.exit(f"scan_stitch: chain lengths {lengths} differ by more than {balance_pct}%")

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------


def output_net(inst):
    qn = inst.findITerm("QN")
    if qn.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_qn")
        qn.connect(net)
    return qn.getNet()


for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan_stitch: no scan ports for chain {index}")
    if scan_in.getNet() is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    chain[0].findITerm("SI").connect(scan_in.getNet())
    for previous, current in zip(chain, chain[1:]):
        current.findITerm("SI").connect(output_net(previous))

    # The RTL ties scan_out low, so the port leaves its tie net for the QN of
    # the last flop.
    tie_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(output_net(chain[-1]))
    if tie_net is not None and tie_net.getBTermCount() == 0 and tie_net.getITermCount() <= 1:
        for iterm in list(tie_net.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie_net)

# ------------------------------------------------------------------------------
# Chain map
# ------------------------------------------------------------------------------

# Every SDFH stores SI and drives QN, so each flop inverts the chain once. The
# map gives, for each flop, whether its stored bit is the inverse of the bit
# that entered at scan_in.
with open(os.path.join(out_dir, "scan_chains.txt"), "w") as handle:
    handle.write(f"# {'chain':<6}{'position':>9}  {'inverted':<9}{'flop'}\n")
    for index, chain in enumerate(chains):
        for position, inst in enumerate(chain):
            handle.write(f"  {index:<6}{position:>9}  {position % 2:<9}{inst.getName()}\n")
with open(os.path.join(out_dir, "scan_chains.rpt"), "w") as report:
    report.write(f"{'chain':<8}{'length':>8}{'scan_out inverted':>20}\n")
    for index, chain in enumerate(chains):
        report.write(f"{index:<8}{len(chain):>8}{len(chain) % 2:>20}\n")
    report.write(f"\nsynchronizer first stages kept off chain ends: {len(first_stages)}\n")
print(f"scan_stitch: {len(flops)} flops in chains of {lengths}")

tcl(f"write_db {os.path.join(out_dir, 'stitched.odb')}")
