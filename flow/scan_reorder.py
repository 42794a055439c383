# ==============================================================================
# scan_reorder.py : scan chains reordered by clock leaf after the tree
# ==============================================================================

import os
import sys

from stage import open_design, tcl

db, block = open_design(database=os.path.join(os.environ["CTS_DIR"], "tree.odb"))
out_dir = os.environ["CTS_DIR"]
balance_pct = float(os.environ["SCAN_BALANCE_PCT"])

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

chains = {}
with open(os.path.join(os.environ["PLACE_DIR"], "scan_chains.txt")) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"scan_reorder: unparsed line in the chain map: {line.rstrip()}")
        chain, position, _, name = fields
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"scan_reorder: flop {name} of chain {chain} is missing")
        chains.setdefault(int(chain), []).append((int(position), inst))
for index in chains:
    chains[index] = [inst for _, inst in sorted(chains[index], key=lambda entry: entry[0])]

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Neighbours on different leaves see the skew and the derated clock paths
# below their common point, which left 9,650 scan inputs short of hold at FF
# with the chains in placement order. Each chain keeps its flops and its path
# across the die, but takes the flops of one leaf in a row, so that most shift
# paths start and end on the same leaf.


def clock_leaf(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        sys.exit(f"scan_reorder: {inst.getName()} has no clock")
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getName()
    sys.exit(f"scan_reorder: the clock net of {inst.getName()} has no driver")


ordered_chains = {}
hops_before = 0
hops_after = 0
for index, chain in sorted(chains.items()):
    leaves = [clock_leaf(inst) for inst in chain]
    hops_before += sum(1 for previous, current in zip(leaves, leaves[1:]) if previous != current)
    positions = {}
    for position, leaf in enumerate(leaves):
        positions.setdefault(leaf, []).append(position)
    leaf_order = sorted(positions, key=lambda leaf: sum(positions[leaf]) / len(positions[leaf]))
    ordered = [chain[position] for leaf in leaf_order for position in positions[leaf]]

    # The last flop stays the one that the stitching chose, which is never a
    # synchronizer's first stage.
    ordered.remove(chain[-1])
    ordered.append(chain[-1])
    ordered_leaves = [clock_leaf(inst) for inst in ordered]
    hops_after += sum(1 for previous, current in zip(ordered_leaves, ordered_leaves[1:]) if previous != current)
    ordered_chains[index] = ordered

lengths = [len(chain) for chain in ordered_chains.values()]
if (max(lengths) - min(lengths)) > balance_pct / 100 * min(lengths):
    sys.exit(f"scan_reorder: chain lengths {lengths} differ by more than {balance_pct}%")

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

for index, chain in sorted(ordered_chains.items()):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        sys.exit(f"scan_reorder: no scan ports for chain {index}")
    # The chain's head keeps the net that fed it, which is the port's buffer
    # once the placement stage has buffered the ports.
    head_net = chains[index][0].findITerm("SI").getNet()
    if head_net is None:
        sys.exit(f"scan_reorder: the head of chain {index} has no scan input net")
    for inst in chain:
        inst.findITerm("SI").disconnect()
    chain[0].findITerm("SI").connect(head_net)
    for previous, current in zip(chain, chain[1:]):
        current.findITerm("SI").connect(previous.findITerm("QN").getNet())

# ------------------------------------------------------------------------------
# Chain map
# ------------------------------------------------------------------------------

with open(os.path.join(out_dir, "scan_chains.txt"), "w") as handle:
    handle.write(f"# {'chain':<6}{'position':>9}  {'inverted':<9}{'flop'}\n")
    for index, chain in sorted(ordered_chains.items()):
        for position, inst in enumerate(chain):
            handle.write(f"  {index:<6}{position:>9}  {position % 2:<9}{inst.getName()}\n")
with open(os.path.join(out_dir, "scan_chains.rpt"), "w") as report:
    report.write(f"{'chain':<8}{'length':>8}{'scan_out inverted':>20}\n")
    for index, chain in sorted(ordered_chains.items()):
        report.write(f"{index:<8}{len(chain):>8}{len(chain) % 2:>20}\n")
    report.write(f"\nshift paths between clock leaves: {hops_before} as placed, {hops_after} reordered\n")
print(f"scan_reorder: shift paths between clock leaves {hops_before} as placed, {hops_after} reordered")

tcl(f"write_db {os.path.join(out_dir, 'reordered.odb')}")
