==========================================
Run r001: first placement of the full RTL
==========================================

1 Purpose
=========

The run takes the complete RTL at ``LUMA_LANES`` = 16 through synthesis,
scan flop swap, floorplan, pins, power grid, timing-driven global placement,
chain stitching and placement repair, to count cells, size the outline and
find the long paths at the SS corner. It ran with 8 threads on the working
tree of commit 9e6a838, in which the texture cache was an earlier edit of the
committed file.

2 Results
=========

Table 1 gives the figures of the stages.

.. table:: Table 1  Stage figures

   ==============================  ===================================
   figure                          value
   ==============================  ===================================
   synthesized cells               80,475 (74,866 without buffers)
   flops, clock gates              15,779 and 397
   synthesized cell area           11,249 um2
   VT share at synthesis           LVT 22.1%, RVT 61.3%, SLVT 16.6%
   core at 53% (width x height)    295.7 um x 148.0 um
   utilization after scan, taps    56.0%
   placed standard-cell area       24,766 um2 with macros, 57%
   scan chains                     8 chains of 1,972 or 1,973 flops
   worst setup slack, func, SS     -50.5 ps (TNS -50.5 ps)
   worst register-to-register      +71.9 ps
   stage times                     synth 184 s, global place 529 s,
                                   place 141 s, power grid 70 s
   ==============================  ===================================

The only failing endpoint is ``m_axi_rready``, driven from ``rst_n``
through its AND gate:

.. code-block:: text

   150.0  150.0 v input external delay
    33.1  183.1 v rst_n (in)
    51.0  234.1 v wire1970/Y (BUFx16f_ASAP7_75t_R)
   130.3  364.3 v wire1969/Y (BUFx16f_ASAP7_75t_R)
    40.4  404.7 v u_m_axi_rready_gate/Y (AND2x2_ASAP7_75t_R)
    26.1  430.9 v place5533/Y (BUFx6f_ASAP7_75t_L)
    38.8  469.7 v place2001/Y (BUFx6f_ASAP7_75t_L)
          420.0   data required time
          -50.5   slack (VIOLATED)

The worst register-to-register path runs from the intake's probe tile
register to the depth cache's tag match (+71.9 ps). Every path from the
disparity table's read data to the request queue has more slack than that,
so the table read cycle of review finding DR11 meets at placement.

The floorplan check passed all 22 items, and ``signoff --early`` passed lock,
placement (taps), exceptions, sdc and constrained in every mode and corner.

3 Diagnosis
===========

``rst_n`` enters at the south edge and ``m_axi_rready`` leaves at the north
edge, 148 um away. The budget leaves 270 ps inside the block for this path
(1000 - 30 - 150 - 550 ps), and the wire across the core with two buffers
takes 181 ps of it before the AND gate. The AND gates stand at their ports,
so the fix is a faster crossing of the core for ``rst_n``, not logic.

Global placement diverged at iteration 400 and went back to iteration 375,
with an overflow of 0.19 (``GPL-0999``). Legalization then absorbed the rest.
The divergence is the next thing to read in the congestion picture, because
the logic spreads into the AXI and service gaps and into the pin channels
between the macros (see the layout picture in the README).

4 Next
======

- Route ``rst_n`` from the south edge to the north-edge AND gates on a
  buffered M6 and M7 trunk, or move the budget split between the SoC and the
  block into the integration notes, whichever the SoC accepts.
- Find the cause of the placement divergence before the clock tree.
- Measure the cell count at ``LUMA_LANES`` = 8 once the aligner and the
  read-slot sequence support it.

5 Not checked
=============

No clock tree, hold repair, routing, parasitics, power or IR drop was run.
The slack figures rest on ideal clocks and on the typical-only SRAM model
scaled by the 10% derate, so they are estimates.
