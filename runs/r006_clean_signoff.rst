=================================================================
Run r006: first make signoff from a clean checkout to the verdict
=================================================================

1 Purpose
=========

The run is the first ``make signoff`` that went from a clean checkout through
synthesis, scan, floorplan, grid, placement, clock tree, repair, routing, the
routed-database swaps, fill, GDS and the hand-off views to ``signoff run`` in
all three modes at SS, TT and FF, and the project's own checks beside it. It
carries the flow of run r005 with the clock tree's double spacing taken off
the register nets (commit 5bd5617) and the router's report after every pass.
The verdict is SIGNOFF FAIL; this record gives the tool's lines, the causes
found and the fixes committed after it.

2 How it ran
============

A clone of commit 07d1ece under ``/var/cache/bvsp/clean6``, with ``build/``
linked to an empty folder, ran ``make signoff`` with the settings of
``flow/config.mk`` (8 threads, detailed routing 12) from 16:15 to 20:48 on
2026-12-24, 4 hours 33 minutes, with nothing else large on the machine. The
clone stood outside the project's usual place, so sign-off's ``lock`` check
found no limits to compare and reported N/A; it passes in the CI runs.
Table 1 gives the stage times.

.. table:: Table 1  Stage times, run r006

   ==========================  ========  ===================================================
   stage                       seconds   note
   ==========================  ========  ===================================================
   synthesis                   436
   scan swap, floorplan, pins  53
   power grid                  172
   global placement            1,294
   scan stitching              15
   placement, repair           280       257 input and 282 output port buffers
   clock tree                  372       448 gate clones; 845 nets lost double spacing
   scan reordering             18
   repair, slow                129       124 buffers on 41 nets, setup
   hold, fast                  142       965 misses found, 2,695 hold buffers
   hold, fast, shift           129
   hold and setup, slow        93        16 hold buffers
   hold and setup, shift       145       rst_n to reg_ack -113.8 to +37.8 ps
   global route, slow          255       6 buffers, setup +4.1 ps, hold +4.6 ps
   global route, fast          165       51 hold buffers, hold +5.2 ps
   detailed routing            7,462     7 passes, 0 violations
   extraction, swaps           557       20 cells swapped
   fill, GDS, picture          79
   views                       1,066     three corners' SPEF and Liberty, three SDCs
   sign-off and own checks     3,729     side by side
   ==========================  ========  ===================================================

3 Detailed routing
==================

The router's passes left 20,809, 2,035, 1,131, 18, 5, 5 and 0 violations
(r004: 23,985 after its first pass, r005: 39,815). Taking the double spacing
off the 845 register-level clock nets brought the first pass back below
r004's, and it took 36 minutes against r005's 74.

4 Sign-off
==========

``signoff run signoff/bvsp.toml -j 8`` ended with these lines:

.. code-block:: text

   SIGNOFF FAIL bvsp (not signed off): 21 passed; failed: ir, drc, clocks,
   record; open: gatesim, slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Table 2 gives each check that did not pass, its figure and its cause.

.. table:: Table 2  Checks not passed, run r006

   ===========  ====================================================  ================================================
   check        tool's figure                                         cause
   ===========  ====================================================  ================================================
   slack        hold -4.3 ps at FF in func and mbist (7 endpoints,    the flow's fast session read at least +5.2 ps
                luma_wdata[15]_reg to the luma 2 macro's wd_in)       there at global routing, so routing and
                                                                      extraction took 9.5 ps or more
   slack        hold in shift -0.7 ps at SS, -12.6 ps at TT,          the collar bypass registers sit behind clock
                -20.9 ps at FF (20 endpoints, scan inputs of          gates whose enable test_mode holds at 1, where
                collar bypass registers)                              OpenSTA passes no clock edge: the flow never
                                                                      timed them; sign-off does
   electrical   103 to 114 pins over the 320 ps slew limit in every   the gate clones hang their SE pins on three
                mode, worst 478.3 ps at SS and 508.3 ps at FF, at     scan-enable nets of 84 to 127 loads over 180
                SE of u_output.g_entry[1].u_right_gate clone 2        to 250 um of M2 to M4; extraction gave 57
                                                                      ohm/um against the estimate's 34, and the
                                                                      estimate read 271 ps
   clocks       clock slew 91.5 ps at TT against 60 ps, 57 of         small gated branches lost their leaf buffers,
                14,698 clock pins, at u_output.entry_data[781]_reg    so one BUFx24 drives 24 registers over 140 um
   drc          M9.W.5, 12 markers: M9 wider than 2 um                the 8 um M9 straps of commit 4de78c9
   record       cell area, setup and hold differ from                 runs/signoff.csv holds run r004's figures
                runs/signoff.csv
   ir           pass, but nothing fails under the pending row         VDD 0.99%, VSS 1.06% against 3% (estimate,
                bvsp:ir, so the row must go                           macros at the limits' 3 mW a macro)
   gatesim      reset and resident runs on the final netlist          faults of the bench, listed misses since r003
   ===========  ====================================================  ================================================

Setup is met in every mode and corner: +26.4 ps at SS in func and mbist
(m_axi_rvalid to a clock gate's enable), +890.9 ps in shift at SS. The shift
path rst_n to reg_ack, which missed by 118.7 ps in r004, passes. Hold at SS
and TT in func passes (+13.4 and +9.5 ps). Port skew passes in every mode
(17.3 ps at SS in func against 50 ps). LVS, routing, placement, grid, macros,
parasitics, power (111.7 mW at TT, an estimate), equivalence, crossings,
structure, bench (14 of 14), coverage (99.75% of lines, 99.67% of branches),
mutants (93.3%, 95.0%) and the other gate-level runs (20 of 22) pass.

5 Own checks
============

The project's checks ran beside sign-off on the final database and netlist
and all passed:

- scan shift through every chain on the final netlist: PASS
  (``scripts/scan_shift/run.sh``).
- four-state reset run: 20 of 20 items pass.
- clock insertion and skew (``scripts/check_clock_tree.py``, extracted, every
  mode and corner): 327.1 ps and 53.1 ps at SS, 234.3 ps and 57.1 ps at FF,
  264.4 ps and 53.9 ps at TT, against 350 ps and 80 ps; SLVT 9.88% of 86,317
  cells against 25%.
- floorplan and scan check on the final database: every item passes, eight
  chains of 1,973 flops.

6 Changes after the run
=======================

Commit 83289c9 takes up every cause of Table 2 that the flow can mend:

- a fanout limit of 32 in the flow's repair sessions after the tree and at
  global routing, which splits the scan-enable nets;
- hold repair in shift with test_mode released, so that the bypass registers
  are clocked in OpenSTA. On r006's routed database, with its extraction, the
  flow's timer then reads -20.9 ps at the same endpoint as sign-off, where it
  had found no path at all;
- hold sessions in shift at global routing, at FF and SS, and the hold margin
  of 10 ps there too;
- the routed-database swaps now reach the registers: the database escapes the
  brackets of bus names, so the stage had looked up no register at all; on
  r006's database it listed 70 cells on the hold misses but still slowed
  none;
- small gated branches keep their leaf buffers unless their sinks span at
  most 40 um;
- three 2 um M9 straps 5 um apart under each bump column instead of one of
  8 um, and the sign-off sources on their centre lines.

The record's figures are written with ``signoff run --record`` on the next
full run. The bench changes of commit 453eb03 (three sharper checks for the
surviving mutants) are not part of r006.

7 Result
========

r006 is the first ``make signoff`` from a clean checkout. It is not signed
off: it fails on hold (up to 20.9 ps, in shift at FF), data slew on three
scan-enable nets, clock slew at TT, the M9 width rule and the stale record.
Run r007 with the changes of section 6 started from a clean clone of commit
453eb03 at 21:08; it has not reached routing at the time of this record.
