==========================================================
Run r007: second make signoff from a clean checkout
==========================================================

1 Purpose
=========

The run is the second ``make signoff`` from a clean checkout to the verdict.
It carries every change that run r006's sign-off called for (commit 83289c9:
a fanout limit in the repair, hold repair in shift with the collar bypass
registers clocked, shift sessions at global routing, 2 um M9 straps), the
clock gate clones cut to 50 um of span (commit 049994f), the test pins'
case analysis released for the slew and fanout repair (commit 053f509), the
record of figures written by the run (commit 7c18c54), and the bench whose
gate-level faults are mended (commit afbd2d0, run b004).

2 How it ran
============

A clone of commit afbd2d0 beside the project's checkout, with ``build/``
linked to an empty folder, ran ``make signoff`` with the settings of
``flow/config.mk`` (8 threads, detailed routing 12) from 01:07 on 2026-12-25,
with nothing else large on the machine once detailed routing began; the
mutant check of run b004 ran beside the stages before it. An earlier attempt
with the same stage inputs reached detailed routing on another machine of the
same kind and was lost with it; its figures up to global routing (clock tree,
hold buffers, slacks) were the same as this run's to the tenth of a
picosecond. The sign-off pending list was updated from the flow's timing of
the extracted, swapped database (commit 9b0d8a2) and pulled into the clone
before sign-off began; no stage input changed.

Table 1 gives the stage times.

.. table:: Table 1  Stage times, run r007

   ==========================  ========  ===================================================
   stage                       seconds   note
   ==========================  ========  ===================================================
   synthesis                   237       80,728 cells, 74,965 without buffers
   scan swap, floorplan, pins  34
   power grid                  107
   global placement            793
   scan stitching              9
   placement, repair           175       257 input and 282 output port buffers
   clock tree                  263       616 gate clones; 1,006 nets lost double spacing
   scan reordering             14
   repair, slow                151       1,462 buffers in 796 nets (fanout, slew), setup
   hold, fast                  99        1,763 misses found, 3,038 hold buffers
   hold, fast, shift           103       60 hold buffers
   hold and setup, slow        74
   hold and setup, shift       118
   global route, slow          261       108 buffers in 57 nets; setup -7.7 ps, hold +12.5
   global route, fast          239       250 hold buffers, hold +9.7 ps
   global route, fast, shift   169       99 hold buffers, hold +10.0 ps
   global route, slow, shift   171       setup +11.4 ps, hold +16.0 ps
   detailed routing            6,158     7 passes, 0 violations, peak about 36 GB
   extraction                  99
   swaps                       342       two rounds; 5 cells slowed for hold at FF
   fill, GDS, picture          57        543,532 fill cells
   views                       615       three corners' SPEF and Liberty, three SDCs
   sign-off and own checks     2,520     side by side; again after the pending fix
   ==========================  ========  ===================================================

The clock tree at the tree stage, on the flow's estimate, reads 339.1 ps
insertion and 50.4 ps skew at SS and 244.5 ps and 53.3 ps at FF, macro clock
pins included; the clock gate clones of commit 049994f brought the SS figures
from 360.3 and 74.0 ps to these. The one setup miss at global routing,
-7.7 ps, is the path from ``probe_tile_x0[0]_reg`` to
``u_depth_cache.lookup_request[3]_reg``, with 59 ps of clock skew against it;
no congestion was reported (no overflow).

3 Detailed routing
==================

The router's passes left 20,899, 2,321, 1,162, 9, 1, 1 and 0 violations
(r006: 20,809 after its first pass, 0 after the seventh), with no antenna
violation. It took 1 hour 43 minutes against r006's 2 hours 4 minutes, on a
machine whose global placement was also about a third faster (793 s against
1,294 s).

On the extracted database the flow's timer read, before the swaps, setup
+12.0 ps at SS in ``func`` and hold -5.9 ps at FF in ``func`` and ``shift``
(``luma_wdata[313]_reg`` to the luma macro's write data, 14 cells on the
paths within 2 ps). The swaps slowed 5 of those cells, after which hold at FF
read +0.4 ps in ``func``, ``mbist`` and ``shift`` and setup at SS stayed at
+12.0 ps; at TT setup read +86.4 ps and hold +10.6 ps. Three nets read over
the 320 ps slew limit at SS (15 pins, worst 362.6 ps), none at TT or FF; each
is driven by an SDFHx1 write-data register (``depth_wdata[51]_reg``,
``luma_wdata[74]_reg``, ``luma_wdata[78]_reg``) over 70 to 104 um to its scan
successor and three logic loads. The swaps sped up none of their drivers,
since they leave registers alone. On the clock, 13 clock gate CLK pins read
over 60 ps of slew at TT, worst 77.1 ps, 12 of them on the leaf net
``clkbuf_leaf_40_clk``, where one BUFx16f drives 16 clock gates. These
figures come from probes of the flow's timer outside the flow
(setup, timing and parasitics as ``flow/eco.tcl`` reads them).

In the first swap session the timer's report after the swaps read a worst
setup slack of -375.2 ps with no such path in its path report; a fresh
session on the written database read +12.0 ps. The cause was not traced.

4 Sign-off
==========

``signoff run signoff/bvsp.toml -j 8 --record`` (signoff 1.6d) ended its
first pass with these lines:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 2019 s
           fail pending/*: nothing fails under the pending row bvsp:clocks: remove the row
   OPEN  electrical   16 of 19 items passed, 1213 s
           fail slew/func/SS: 15 pins over; worst place10010/A 0.3626 ns (at most 0.32),
           _084046_/A 0.3554 ns (at most 0.32)
   SIGNOFF FAIL bvsp (not signed off): 26 passed; failed: clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending row for clock slew had been written from the flow's timer, which
read 77.1 ps at TT on 13 clock gate CLK pins; sign-off judges the register
clock pins and read 55.62 ps at ``u_depth_cache.schedule_word[0]_reg/CLK``,
0 of 14,698 pins over 60 ps. The row was removed (commit 8f145cf) and
``make signoff`` was run again in the same clone; every stage was up to date,
so only the checks ran, from 04:41. That pass ended with these lines:

.. code-block:: text

   PASS  clocks       15 of 15 items passed, 1466 s
   OPEN  electrical   16 of 19 items passed, 903 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bvsp (not signed off): 27 passed; open: electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   checks passed: signoff-run scan-shift four-state clock-check floorplan-final

Table 2 gives sign-off's main figures (the second pass's equal the first's;
``runs/signoff.csv`` holds those the record compares).

.. table:: Table 2  Sign-off figures, run r007

   ==============================  ===================================================
   figure                          value
   ==============================  ===================================================
   setup, func and mbist           +12.0 ps at SS, probe_tile_x0[0]_reg to
                                   u_depth_cache.lookup_request[3]_reg; +86.4 ps at
                                   TT, +119.4 ps at FF
   setup, shift                    +61.9 ps at SS (rst_n to reg_ack, output budget)
   hold, every mode                +0.4 ps at FF, luma_wdata[313]_reg to the luma 6
                                   macro's wd_in[57]; +10.6 ps at TT, +12.1 ps at SS
   clock latency, skew             278.1 ps and 53.6 ps (sign-off's figures)
   clock slew at TT                55.6 ps, 0 of 14,698 register clock pins over 60
   port-register skew              18.1 ps at SS, 21.4 ps at TT, 24.1 ps at FF in func
   data slew                       15 pins over 320 ps at SS (362.6 ps), every mode;
                                   worst 248.5 ps at TT and 219.0 ps at FF
   capacitance                     worst 14.74 fF against 23.04 fF at FF
   power at TT, workload           112.2 mW, of which 99.1 mW the macros (estimate)
   IR drop, static                 VDD 0.98% (6.87 mV), VSS 1.10% (7.73 mV) (estimate)
   DRC                             0 violations in 258 rules on 96 of 480 windows;
                                   50,768 markers in 15 rules that stock blocks break
   LVS, routing, parasitics        clean: 0 shorts, 0 opens of 90,134 nets
   cells                           80,728 synthesized, 74,963 without buffers and
                                   ties; 88,784 placed; cell area 13,804.4 um2
   wire length                     790,936 um, 961,812 vias, M2 to M7
   gate-level runs                 22 of 22, synthesized and final netlists
   ==============================  ===================================================

Paths that touch the macros rest on the typical-only macro model, so their
slacks are estimates.

5 Own checks
============

The project's checks ran beside sign-off on the final database and netlist
and passed in both passes:

- scan shift through every chain on the final netlist: 8 chains of 1,973
  flops, 3,946 bits compared each, 0 mismatches (``scripts/scan_shift/run.sh``);
- four-state reset run: 20 of 20 items pass;
- clock insertion and skew (``scripts/check_clock_tree.py``, extracted, every
  mode and corner, macro clock pins and collar flops included): 334.1 ps and
  56.4 ps at SS, 236.9 ps and 53.0 ps at FF, 266.9 ps and 51.5 ps at TT,
  against 350 ps and 80 ps; SLVT 10.03% of 88,784 cells against 25%;
- floorplan and scan check on the final database: every item passes, eight
  chains of 1,973 flops, 1,088 collar bypass flops on the chains.

6 Result
========

r007 is the second ``make signoff`` from a clean checkout, and the first whose
only miss is one open item: SIGNOFF OPEN, on data slew at SS on three nets
(15 pins, up to 362.6 ps against 320 ps). Setup, hold, clock tree, clock
slew, DRC, LVS, IR drop, the gate-level runs and the project's own checks
pass. Run r008 takes up the open item from r007's routed database.

The cause of the open item is known: each of the three nets is driven by an
SDFHx1 register over 70 to 104 um, the slew repair at global routing judged
them on the estimate with a 10% margin, and the routed-database swaps leave
registers alone. Run r008 speeds the three registers up by flavour on the
routed database; a larger slew margin on register outputs before routing
would leave the swaps less to do, and has not been made.
Clock gate CLK pins read up to 77.1 ps of slew at TT in the flow's timer
(12 of them on one leaf net of 16 clock gates); sign-off does not judge
them, and the tree builder's clustering by sink count does not weigh their
larger input capacitance.
