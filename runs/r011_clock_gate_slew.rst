=============================================================
Run r011: clock gate slew and fanout, tree and global routing
=============================================================

1 Purpose
=========

Run r009 passed sign-off, which judges the clock slew limit of 60 ps at TT
on register clock pins only. The flow's timer read up to 77.1 ps at TT on 13
clock gate CLK pins of its extracted database, 12 of them on the leaf net
``clknet_leaf_40_clk``, where one BUFx16f drives 16 clock gates. A clock
gate's CLK pin is a clock pin, so the limit holds there too. The same
database also kept two logic nets over the flow's own fanout limit of 32
loads, and the tree stage had left three. Run r011 repeats the tree stage and
global routing of r009 with the fixes of commit 4f3a589 and compares the two
on the same estimates.

2 Causes
========

The tree builder clusters sinks by count (16 within 40 um). A clock gate's
CLK pin takes 2.35 fF against 0.5 fF of a scan flop's, and the leaves of the
main tree that drive gates carry no registers, so a leaf of 16 gates has
about 38 fF of pins. The leaves with the most wire read the highest slew. At
the end of the tree stage the TT estimate of r009 read 65.6 ps on
``clknet_leaf_64_clk`` (12 gates and 3 buffers over 195 um of half
perimeter), 65.1 ps on ``clknet_leaf_56_clk`` and 63.6 ps on
``clknet_leaf_40_clk`` (16 gates over 85 um). Extraction read up to 1.26
times this estimate on the gates of r009, most on ``clknet_leaf_40_clk``.

On a copy of r009's tree, BUFx24 in place of the four worst leaf buffers
brought the worst gate only from 65.6 to 62.7 ps at TT, because the wire
dominates, and halving the loads of the same leaves onto a second buffer
brought it to 52.1 ps. Placed at the middle of its half, the second buffer
lengthened the trunk wire and made the leaves under that trunk net up to
20 ps later at SS (a macro clock pin at 358.6 ps), so it stands beside the
first. A late
gate fed from its own buffer beside the trunk buffer can also read high slew
over a long wire: 71.1 ps at SS for a gate 113 um away, against 36 ps at
68 um.

The resizer repairs a net over the fanout limit by halving the box of its
loads, and only where the box is more than 1 um wide and high. The three
nets over the limit after the tree stage of r009 each fed a collar's test
multiplexers in a column beside the macro pins, so their boxes were 0.81 to
0.94 um wide and the repair counted them and did nothing. The repair at
global routing split ``net9285`` but left the other two, as the report of
r009's routed database shows:

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   ---------------------------------------------------------
   place9574/Y                              32     38     -6 (VIOLATED)
   place9578/Y                              32     33        (VIOLATED)

3 Fix
=====

The tree stage (``flow/clock_balance.tcl``, section Clock gate leaves) cuts
each leaf that drives clock gates in halves by location, the second half on
a copy of the leaf buffer beside it on the same trunk net, while a gate on it
reads more than 50 ps at SS on the estimate, for up to three rounds. A
macro's clock buffer moves with its collar's gate, so that the two stay on
one leaf. A late gate more than 80 um from its trunk buffer is no longer fed
from the trunk. The repair after the tree (``flow/repair.tcl``) cuts each
net over the fanout limit whose loads lie within 1 um in one direction into
groups of at most 32 along the line, each behind a BUFx4f at its middle,
which the repair then sizes. Both rules are found by query, not by name.

The project's clock check (``scripts/check_clock_tree.py``) now reports the
worst clock gate CLK slew in every session and fails above 60 ps at TT, or
when a gate pin has no slew. On r009's final database with its TT
extraction it fails:

.. code-block:: text

   mode  corner   parasitics  ...  skew_ps  gate_slew_ps  result
   func  typical  spef        ...  51.5     77.1          FAIL
   FAIL  func/typical: clock gate CLK slew 77.1 ps at
         g_luma_lane[0].u_filter.u_first_gate.u_cell_clone_3/CLK is over 60 ps

4 How it ran
============

The branch's clone, with the flow of commit 4f3a589, took a copy of r009's
build up to placement, whose content stamps were unchanged, and ran ``make
cts`` (11:45 to 11:55 UTC on 2026-12-25) and the global routing target
(11:56 to 12:06) with 4 threads. Global routing wrote no congestion report.
Detailed routing and the later stages were not run. The clock figures below
come from probes of the flow's timer (setup, libraries and constraints as
``flow/repair.tcl`` reads them, with propagated clocks) and from the clock
check on the global-routing database, both on estimated parasitics, and
equally on r009's own databases.

The tree stage printed these lines:

.. code-block:: text

   clock balance: gate leaves split: 23, worst clock gate slew on them at SS 85.4 ps, then 49.4 ps
   clock balance: late branches fed from the trunk: 15
   clock balance: worst clock gate CLK slew at SS 52.1 ps (u_texture_cache.g_queue\[11\].u_gate.u_cell_clone_1/CLK)

and the repair after it:

.. code-block:: text

   fanout in a line: net9285, 54 loads in 2 groups
   fanout in a line: net9574, 38 loads in 2 groups
   fanout in a line: net9578, 33 loads in 2 groups
   fanout in a line: buffers inserted: 6

5 Results
=========

Table 1 compares the two runs. Tree stage figures are on the placement
estimate, global routing figures on the global-routing estimate, and the
final figure on r009's extraction. They are estimates, not extracted
figures, except where marked.

.. table:: Table 1  Clock gate slew, tree and fanout, runs r009 and r011

   ==================================================  ====================  ====================
   figure                                              r009                  r011
   ==================================================  ====================  ====================
   clock gate CLK slew at TT, tree stage               65.6 ps, 10 over 60   44.1 ps, 0 over 60
   clock gate CLK slew at TT, global routing           81.2 ps, 21 over 60   49.0 ps, 0 over 60
   clock gate CLK slew at TT, extracted                77.1 ps, 13 over 60   not measured
   register clock slew at TT, tree stage               57.7 ps               57.7 ps
   register clock slew at TT, global routing           62.0 ps, 4 over 60    63.7 ps, 12 over 60
   insertion and skew at SS, tree stage                339.1, 50.4 ps        344.6, 58.3 ps
   insertion and skew at FF, tree stage                244.5, 53.3 ps        256.2, 66.1 ps
   insertion and skew at SS, global routing            350.9, 54.6 ps        358.9, 64.5 ps
   insertion and skew at FF, global routing            253.0, 54.8 ps        265.1, 66.6 ps
   insertion and skew at TT, global routing            284.5, 53.2 ps        294.0, 63.0 ps
   late gates fed from the trunk                       11                    15
   hold buffers, tree stage and global routing         3,098 and 349         3,353 and 421
   setup WNS and TNS at SS, global routing             -7.7, -7.7 ps         -4.4, -12.8 ps
   hold at FF, global routing                          +9.7 ps               +10.0 ps
   setup at SS in shift, global routing                +11.4 ps              +6.8 ps
   logic nets over 32 loads, after the repair          3 (54, 38, 33)        0
   logic nets over 32 loads, global routing            2 (38, 33)            0
   cell area after the repair                          25,626 um2            25,635 um2
   ==================================================  ====================  ====================

6 Not checked
=============

Detailed routing, extraction, the swaps stage, the views and sign-off were
not run, so the clock gate slew after extraction is not measured. On the
gates of r009, extraction read up to 1.26 times the TT estimate of the tree
stage, which would put r011's worst gate at about 56 ps.

The copies of the leaf buffers load the trunk nets, so insertion and skew
grow. On the global-routing estimate both runs read over 350 ps at SS, at the
same collar register (``u_luma_collar_2.test_addr[4]_reg``, whose gate is fed
from the trunk), and the clock check fails them there. Extraction read r009
16.8 ps earlier than its global-routing estimate (334.1 ps), so r011 would
read about 342 ps, with less margin than r009. Sizing the trunk buffers that
take a copy up to BUFx24 did not help (345.0 ps at SS at the tree stage on a
copy of the tree), and was not kept.

The shift mode's setup repair at the tree stage merges a buffer into
``net5850`` (40 loads), as in r009, and the repair at global routing splits
it again. The register clock pins on the leaf ``clock_balance_net_15811952``
read over 60 ps at TT on the global-routing estimate in both runs; sign-off
read 55.6 ps on the extracted registers of r009.
