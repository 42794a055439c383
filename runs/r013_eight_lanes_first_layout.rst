===============================================================
Run r013: first layout at eight lanes, stopped at hold buffers
===============================================================

1 Purpose
=========

Run r013 is the first ``make signoff`` at ``LUMA_LANES`` = 8, from a clean
clone of commit bfcf9d9 with ``build/`` linked to an empty folder. It carries
the outline derived again at 8 lanes (286.740 um x 141.480 um core), the
clock-gate leaf split and fanout split of run r011, and the hold margins for
the SoC's flat check: 14 ps in the fast-corner sessions at global routing,
swaps up to 8 ps on the routed database, and the new stage that buffers each
endpoint still under 8 ps at FF (``flow/eco_hold.tcl``).

2 Result
========

The run went from 12:20 to 14:53 on 2026-12-25 and stopped in the hold-buffer
stage, when the detailed router gave up on a pin without an access point:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2298.
   Viol/Layer          M1     M2     M3     V3     M5
   Metal Spacing     1132   1155      4      0      0
   ...
   [INFO DRT-0199]   Number of violations = 2291.
   [ERROR DRT-1231] Pin u_output.entry_data\[3039\]_reg/SE does not have access point
   Error: eco_hold.tcl, 196 DRT-1231
   make: *** [Makefile:257: build/bvsp/route/eco.odb] Error 1

Every stage before it ran clean. Table 1 gives the figures.

.. table:: Table 1  Figures of run r013

   ===================================================  ==========================================
   figure                                               value
   ===================================================  ==========================================
   synthesized cells                                    67,050 (62,206 without buffers), 9,563 um2
   flops, clock gates                                   14,679 and 374
   chains                                               8, of 1,834 and 1,835 flops
   utilization after placement                          56% (22,855 um2 with the macros)
   global placement                                     346 s (568 s at 16 lanes, run r009)
   hold buffers after the tree                          2,601
   hold buffers at global routing, FF in func, shift    1,880 and 512 (margin 14 ps)
   setup at SS on the global-routing estimate           -4.4 ps, 5 endpoints (func)
   detailed routing                                     4,396 s, 0 violations after 7 passes
   setup at SS, hold at SS after extraction             +20.1 ps, +28.7 ps
   hold at FF after the swaps (flow's timer)            +3.9 ps at u_output.entry_data[611]_reg/SI
   endpoints under 8 ps at FF, func and shift           5, every one a scan input
   cells slowed by the swaps                            3
   ===================================================  ==========================================

3 Diagnosis
===========

The swaps left five endpoints under the 8 ps margin at FF, all scan inputs
(``SI``) of the output buffer, a texture tag and a collar bypass register,
whose launching registers could not be slowed within the setup guard. The
stage put a BUFx2 ahead of each, legalized them (2.2 um of displacement),
took new guides for the changed nets from an incremental global route and ran
the detailed router. Its first pass left 2,298 spacing violations on M1 and M2
over the whole die, which no later pass reduced (2,291 after the second), and
the third pass stopped on DRT-1231 at a pin of a net that the stage had not
touched. A probe of the same stage on run r009's database earlier in the day
showed the same count after 30% of the first pass (1,035). Each pass took
about 17 minutes, as long as a pass of the first route, so the router did not
work on the changed nets alone. The cause of the spacing violations was not
found. The sign-off guidance on ECOs names DRT-1231 on untouched nets and
mends it by destroying those nets' wires too and routing again.

4 What followed
===============

Run r014 finishes this layout without the buffers (``ECO_HOLD_BUFFERS = 0``,
commit fd5d3c2), so that sign-off and the own checks judge the eight-lane
block while the stage's routing is mended. Moving the margin ahead of detailed
routing for scan inputs, where all five endpoints lie, is the other course,
since a buffer placed before routing needs no second route.

5 Not checked
=============

- Nothing after the hold-buffer stage ran: no fill, GDS, views or sign-off.
- The spacing violations were not located on the layout, and no stage of the
  ECO was tried without the incremental global route.
