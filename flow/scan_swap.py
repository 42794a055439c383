# ==============================================================================
# scan_swap.py : swap every plain flop for its mux-D scan twin
# ==============================================================================

import os
import re
import sys

import odb
from stage import open_design, tcl

db, block = open_design(netlist=os.environ["SYNTH_NETLIST"])
out_dir = os.environ["SCAN_DIR"]

# ------------------------------------------------------------------------------
# Twins
# ------------------------------------------------------------------------------

# DFFHQNxN has the twin SDFHxN of the same flavour and the same QN output, so
# the function is kept. Flops with asynchronous pins (the reset synchronizer)
# and DFFHQx4 have no twin and stay as they are.
plain = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


def twin_of(master_name):
    match = plain.match(master_name)
    if not match:
        return None
    return db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")


scan_enable = block.findBTerm("scan_enable")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: the block has no scan_enable port")
enable_net = scan_enable.getNet()

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

swapped = 0
kept = []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.isBlock() or not master.isSequential():
        continue
    twin = twin_of(master.getName())
    if twin is None:
        kept.append((inst.getName(), master.getName()))
        continue

    connections = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            connections[iterm.getMTerm().getName()] = iterm.getNet()

    name = inst.getName()
    inst.rename(name + "_plain")
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(enable_net)
    odb.dbInst_destroy(inst)
    swapped += 1

# ------------------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------------------

with open(os.path.join(out_dir, "scan_swap.rpt"), "w") as report:
    report.write(f"{'swapped to SDFH':<24}{swapped:>8}\n")
    report.write(f"{'kept out':<24}{len(kept):>8}\n")
    for name, master in sorted(kept):
        report.write(f"  {master:<28}{name}\n")
print(f"scan_swap: {swapped} flops swapped, {len(kept)} kept out")

if swapped == 0:
    sys.exit("scan_swap: no flop was swapped")
if any(master.startswith("DFFHQNx") for _, master in kept):
    sys.exit("scan_swap: a plain flop was left without its twin")

tcl(f"write_db {os.path.join(out_dir, 'scan.odb')}")
