==========================================================
Run r008: run r007 restarted at the routed-database swaps
==========================================================

1 Purpose
=========

Run r007 left one open item: 15 pins over the 320 ps slew limit at SS on
three nets, each driven by an SDFHx1 write-data register over 70 to 104 um.
Its swaps stage sped up no driver of those nets, for two reasons found in
``flow/eco.tcl``: it looked the report's pins up with ``get_pins``, which
reads the bus brackets of names such as ``depth_wdata[51]_reg/QN`` as a
pattern, finds nothing and skipped every one without a word; and it left
register drivers alone. Commit 866920f looks the pins up by name, stops on a
pin it can't find, and lets a register driver take the SL flavour of the
same layout. A probe of the flow's timer on r007's swapped database, before
the change, read the three nets at 302.8, 281.7 and 278.5 ps at SS with the
three registers in SL, with hold at FF unchanged at +0.4 ps.

2 How it ran
============

A clean clone of commit 866920f took a copy of r007's build, whose stages
up to extraction have the same inputs, and ran ``make signoff`` from 04:46
on 2026-12-25; the stages' content stamps restarted it at the swaps stage,
and every stage before it was taken as built. Before sign-off began, the
pending row of the slew miss was removed (commit 9155ab1) and pulled into
the clone, since the swaps had left no pin over the limit in the flow's
timing. The first swap round sped up the three drivers (8 cells swapped in
all, 5 of them slowed for hold at FF as in r007); the flow's timer then read
no slew violation at SS, setup +12.0 ps at SS and hold +0.4 ps at FF.

Table 1 gives the stage times.

.. table:: Table 1  Stage times, run r008

   ==========================  ========  ===================================================
   stage                       seconds   note
   ==========================  ========  ===================================================
   swaps                       352       two rounds; 3 register drivers sped up, 5 cells
                                         slowed for hold at FF
   fill, GDS, picture          51
   views                       583       three corners' SPEF and Liberty, three SDCs
   sign-off and own checks     about     side by side, 05:04 to 05:45
                               2,460
   ==========================  ========  ===================================================

Detailed routing, extraction and every stage before them are r007's (Table
1 of r007's record); the swaps change cell flavours only, so the routing and
its parasitics stay valid.

3 Sign-off
==========

``signoff run signoff/bvsp.toml -j 8 --record`` (signoff 1.6d) ended with
these lines:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1131 s
   PASS  slack        63 of 63 items passed, 1136 s
   PASS  clocks       15 of 15 items passed, 1892 s
   PASS  gatesim      22 of 22 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2294 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   checks passed: signoff-run scan-shift four-state clock-check floorplan-final

The worst data slew at SS is now 315.7 ps at ``place10010/A`` against
320 ps, on the net of ``depth_wdata[51]_reg``, which was 362.6 ps in r007;
at TT the worst is 228.3 ps and at FF 219.0 ps. Every other figure of sign-off
equals r007's to the figure given in Table 2 of r007's record: setup +12.0 ps
at SS (func and mbist) and +61.9 ps in shift, hold +0.4 ps at FF in every
mode, clock slew 55.6 ps at TT, port-register skew 24.1 ps at FF, IR drop
0.98% on VDD and 1.10% on VSS, power 112.2 mW at TT (the last three
estimates), DRC, LVS, routing and parasitics clean, 22 of 22 gate-level runs.
``runs/signoff.csv`` holds this run's figures. The not-applicable checks are
those of r007: nothing is frozen or rebuilt, the kit has no antenna rules,
the block has no lower level and no fault of its own is listed, and the record
is written, not compared, by ``--record``.

4 Own checks
============

All passed: scan shift through every chain on the final netlist (8 chains of
1,973 flops, 3,946 bits each, 0 mismatches), the four-state reset run (20 of
20), clock insertion and skew (334.1 and 56.4 ps at SS, 236.9 and 53.0 ps at
FF, 266.9 and 51.5 ps at TT, every mode), SLVT share (10.03% of 88,784
cells, three more SLVT cells than r007) and the floorplan and scan check.

5 Result
========

r008 is signed off: SIGNOFF PASS in all three modes at SS, TT and FF, with
the project's own checks passing beside it. It is not a run from a clean
checkout: the stages up to extraction are r007's, which was one, and the run
restarted at the stage whose script changed. The thin margins are hold at FF
(+0.4 ps, into a luma macro's write data), data slew at SS (315.7 ps against
320) and setup at SS (+12.0 ps); the figures on paths that touch the macros
rest on the typical-only macro model and are estimates.
