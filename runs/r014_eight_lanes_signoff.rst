=============================================================
Run r014: eight lanes to SIGNOFF PASS, hold margin 3.9 ps
=============================================================

1 Purpose
=========

Run r013 routed the eight-lane block clean and stopped in the hold-buffer
stage on the routed database. Run r014 takes the same build on from there with
the buffers left out (``make signoff ECO_HOLD_BUFFERS=0``), so that sign-off
and the project's own checks judge the block at the chosen size while the
stage's routing is mended.

2 How it ran
============

The clone of run r013 was moved to commit 5b4809b, which adds the switch
``ECO_HOLD_BUFFERS`` (fd5d3c2) and mends a ``return`` at the top level of
``flow/eco_hold.tcl``, on which a first try stopped at 15:00. No flow file
before the routed-database stage changed, and ``make route`` found every
stage up to date. ``make signoff ECO_HOLD_BUFFERS=0`` then ran from 15:06 to
15:47 on 2026-12-25: the swaps again (8 minutes), fill, GDS, pictures, views
(5 minutes) and the checks side by side (29 minutes). So the layout of r014
is that of a clean checkout up to routing, and a command-line setting after
it. The reports of the hold stage timed the database without wire parasitics
(-26.0 ps of hold at FF); commit 764d6e0 mends that, and the same report then
reads +3.9 ps on r014's database.

3 Result
========

.. code-block:: text

   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold margin: func  FF       3.9 ps  (at least 6.0)  below
   hold margin: mbist FF       3.9 ps  (at least 6.0)  below
   hold margin: shift FF       3.9 ps  (at least 6.0)  below
   hold margin: FAIL
   failed: one or more of signoff-run scan-shift four-state clock-check floorplan-final check-views hold-margin

Sign-off passes in all three modes. Of the own checks, the scan shift (0
mismatches in 8 chains), the four-state run (20 of 20), the clock check (no
failure), the floorplan and scan check (22 of 22) and the view check (91 of
91) pass, and the hold margin fails at +3.9 ps against 6 ps. Table 1 gives
the figures beside those of run r009 at 16 lanes.

.. table:: Table 1  Figures of runs r009 (16 lanes) and r014 (8 lanes)

   ==================================================  ======================  ======================
   figure                                              r009, 16 lanes          r014, 8 lanes
   ==================================================  ======================  ======================
   synthesized cells                                   80,728                  67,050
   die                                                 298.188 x 150.120 um    288.900 x 143.640 um
   placed standard cells                               88,784                  75,141
   setup at SS (func, mbist; shift)                    +12.0; +61.9 ps         +20.1; +78.1 ps
   hold at FF, every mode                              +0.4 ps                 +3.9 ps
   hold at TT, SS                                      +10.6, +12.1 ps         +18.5, +28.7 ps
   insertion, skew at SS (own check)                   334.1, 56.4 ps          340.3, 68.8 ps
   insertion, skew at FF                               236.9, 53.0 ps          219.7, 38.9 ps
   insertion, skew at TT                               266.9, 51.5 ps          260.6, 49.2 ps
   clock slew at TT, registers (sign-off)              55.6 ps                 52.4 ps
   clock gate CLK slew at TT (own check)               77.1 ps                 49.5 ps
   worst data slew at SS                               315.7 ps                309.2 ps
   port-register skew                                  24.1 ps                 42.0 ps
   SLVT share                                          10.03%                  11.84%
   static IR drop, VDD and VSS (estimates)             0.98%, 1.10%            1.15%, 1.60%
   power at TT, workload (estimate)                    112.2 mW                112.0 mW
   bipred regions per us on hits                       90.91                   45.45
   detailed routing                                    4,598 s                 4,396 s
   ==================================================  ======================  ======================

The 16-lane figures come from runs r009 and r007; the clock gate slew of r009
is the flow's timer of run r007's record. The hold at FF rose from +0.4 to
+3.9 ps with the margins at global routing, but five scan inputs stayed under
the 8 ps that the swaps aim at, and the buffers that were to close them were
left out. VSS reads more drop than VDD, because the outline holds 11 pad
columns, and the east corner macros have the nearest VSS column 34 um away.

A probe on r014's database swapped the five capturing registers of the
scan inputs under 8 ps to SLVT in the flow's timer at FF: their hold fell
from +3.9 to +2.4 ps at worst, since the faster register asks for more hold,
so the capture side offers no fix.

4 Not checked
=============

- The hold-buffer stage did not run, so the 6 ps hold margin is not met and
  stands in ``signoff/pending``.
- ``runs/signoff.csv`` is this run's record, made with the buffers left out.
- The layout is not from a single ``make signoff`` of one commit: the build of
  run r013 (commit bfcf9d9) was taken on at commit 5b4809b with a setting on
  the command line.
