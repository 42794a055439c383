======================================================
Run r009: make signoff from a clean checkout, passing
======================================================

1 Purpose
=========

Run r008 passed sign-off, but it restarted run r007's build at the swaps
stage, so no single run had yet taken the block from a clean checkout to
SIGNOFF PASS. Run r009 is that run: ``make signoff`` on a clean clone of
commit 7e874ad, which carries the mended swaps of commit 866920f and differs
from r008's commit in documents only.

2 How it ran
============

A clone of commit 7e874ad beside the project's checkout, with ``build/``
linked to an empty folder, ran ``make signoff`` with the settings of
``flow/config.mk`` (8 threads, detailed routing 12) from 06:37 to 09:24 on
2026-12-25, 2 hours 47 minutes. Nothing was pulled into the clone during the
run and no stage was restarted. Small probes of the swaps stage on r008's
database (two OpenROAD sessions of 8 threads) ran beside global placement and
the clock tree, and a bench and mutant run of 3 threads beside detailed
routing.

Table 1 gives the stage times.

.. table:: Table 1  Stage times, run r009

   ==========================  ========  ===================================================
   stage                       seconds   note
   ==========================  ========  ===================================================
   synthesis                   181       80,728 cells, 74,965 without buffers
   scan swap, floorplan, pins  25
   power grid                  72
   global placement            568
   scan stitching              9
   placement, repair           159
   clock tree                  205
   scan reordering             9
   repair, slow                94
   hold, fast                  62
   hold, fast, shift           65
   hold and setup, slow        49
   hold and setup, shift       72
   global route, slow          170
   global route, fast          187
   global route, fast, shift   131
   global route, slow, shift   128
   detailed routing            4,598     7 passes, 0 violations
   extraction                  73
   swaps                       273       two rounds; 3 register drivers sped up, 5 cells
                                         slowed for hold at FF
   fill, GDS, picture          47
   views                       540       three corners' SPEF and Liberty, three SDCs
   sign-off and own checks     about     side by side, 08:46 to 09:24
                               2,300
   ==========================  ========  ===================================================

The stages repeat r007's exactly at the same thread counts: the four timing
reports of global routing and the routing guides are byte for byte those of
r007, and the router's passes left 20,899, 2,321, 1,162, 9, 1, 1 and 0
violations, as in r007. The swaps made the eight swaps of r008, and the final
netlist and DEF are byte for byte r008's. Detailed routing took 1 hour
17 minutes against r007's 1 hour 43 minutes, with less beside it.

3 Sign-off
==========

``signoff run signoff/bvsp.toml -j 8 --record`` (signoff 1.6d) ended with
these lines:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1560 s
   PASS  slack        63 of 63 items passed, 870 s
   PASS  electrical   19 of 19 items passed, 865 s
   PASS  clocks       15 of 15 items passed, 1645 s
   PASS  ir           2 of 2 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  routing      5 of 5 items passed, 2169 s
   PASS  mutants      2 of 2 items passed, 2284 s
   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   checks passed: signoff-run scan-shift four-state clock-check floorplan-final

The record of figures that the run wrote (``runs/signoff.csv``) equals r008's
line for line: setup +12.0 ps at SS, hold +0.4 ps at FF, 112.22 mW at TT
(estimate), 790,940 um of wire, 114,500 timed endpoints. The mutant check
drew as in r008 (93.3% and 95.0%, survivors 9, 20 and 108), since the bench
of commit 7e874ad is r008's.

4 Own checks
============

All passed, with r008's figures: scan shift through every chain on the final
netlist (8 chains of 1,973 flops, 3,946 bits each, 0 mismatches), the
four-state reset run (20 of 20), clock insertion and skew (334.1 and 56.4 ps
at SS, 236.9 and 53.0 ps at FF, 266.9 and 51.5 ps at TT, every mode), SLVT
share (10.03% of 88,784 cells) and the floorplan and scan check.

5 Result
========

r009 is the design's sign-off: ``make signoff`` from a clean checkout of
commit 7e874ad gave SIGNOFF PASS in all three modes at SS, TT and FF, with
the project's own checks passing beside it. The thin margins are those of
r008: hold at FF (+0.4 ps, into a luma macro's write data), data slew at SS
(315.7 ps against 320) and setup at SS (+12.0 ps). Figures on paths that
touch the macros, power and IR drop rest on the typical-only macro model and
are estimates.

Not checked in this run: the commits after 7e874ad. Commit 319ff91 changes
the swaps stage's timing refresh and two parse guards; on r008's routed
database, which is r009's, the changed stage makes the same eight swaps.
Commits e7b0a73 to 9142a08 change the specification, the model, the cases and
the bench (run b005). Run r010 signs off the later commit 9acf465 on r009's
database.
