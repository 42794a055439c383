====================================================================
Run r021: release 1.1 with the clock tree's wires kept, not finished
====================================================================

1 Purpose
=========

Run r021 is release 1.1's third ``make signoff`` from a clean checkout with an
empty build folder. It carries the two fixes for the failures of run r020:
the third swap round for bus-bit registers (commit 6bdbc1b) and, new in
commit 63e8c1b, the ECO's routing keeps the wires of the clock tree's own
nets as the start routed them.

2 How it ran
============

``make signoff`` in a fresh clone of commit 63e8c1b, whose ``build/`` was a
link to a new, empty folder, from 20:45:50 on 2026-12-26. The clone stayed at
commit 63e8c1b. Nothing else large ran beside it. The kernel stopped the
ECO's detailed routing for lack of memory at 00:10:18 on 2026-12-27
(3 hours 24 minutes), and ``make`` ended there with status 2.

.. table:: Table 1  Stage times, run r021

   ===========================================================  ==========
   stages                                                       time
   ===========================================================  ==========
   release 1.0's start, synthesis through global routing        28 min
   release 1.0's start, detailed routing (12 threads)           66 min
   release 1.0's start, extraction, swaps, hold reports, fill   10 min
   ECO source, resynthesis, patch and global-route sessions     7 min
   ECO detailed routing (12 threads), stopped in pass 6         94 min
   ===========================================================  ==========

3 What changed since run r020
=============================

- ECO routing (``eco/global_route.tcl``, commit 63e8c1b): the stage takes off
  every signal wire, as before, but keeps the wires of the clock nets driven
  by the clock port or a tree buffer that the patch stage did not change
  (1,325 nets). The outputs of the 952 clock gates and the 41 leaves that
  took a new flop are routed again with the signals.

  The cause it answers: in run r020, routing every wire again gave
  ``clknet_leaf_34_clk`` the same total resistance and capacitance as run
  r017 (2,390 against 2,486 ohm, 13.8 against 14.2 fF in the TT SPEF), and its
  driver the same output slew (33.4 against 35.1 ps), but seven of its clock
  gates read 58.6 to 61.7 ps of CLK slew at
  TT, where run r017 read 38.5 to 41.4 ps (a scratch comparison of both runs' final
  databases with their sign-off TT parasitics, every clock gate pin; 30 pins
  rose by more than 3 ps, 36 fell by more than 3 ps, the mean moved by
  +0.2 ps).

  The scratch try of run r020's record, which kept the wires of every
  unchanged clock net (2,277), died with the machine's processes in its pass 2.
  Its report after pass 1 put 1,128 of its 3,747 violations on
  the outputs of the clock gates, 949 of them against the supply rails on M1
  and M2, and 81 on the tree's own nets. Those outputs are therefore routed
  again here.
- The third swap round (commit 6bdbc1b) takes part for the first time in a
  full run; this run did not reach it.

4 Result
========

The start stage found the rebuilt final database and DEF equal to run r017's
(md5 051c504f... and 3b04b070...). The ECO's global-route stage kept 1,325
clock nets with their wires, took off 75,746 others, and buffered 243
endpoints with 260 buffers, none refused for setup; setup at SS read
+11.8 ps on estimates.

.. table:: Table 2  Violations after each pass of the ECO's detailed routing (12 threads)

   ====  ==============  ==========  ==========  ==================
   pass  run r021        time        run r020    run r021, clock
   ====  ==============  ==========  ==========  ==================
   0     27,687          19.6 min    19,822      --
   1     2,127           34.6 min    2,490       172 on a clock net
   2     1,126           19.3 min    1,383       --
   3     88              6.6 min     19          --
   4     47              1.0 min     4           --
   5     47              0.4 min     4           41 on a clock net
   6     killed at 60%   9.4 min     0           --
   ====  ==============  ==========  ==========  ==================

Pass 6 is the router's stubborn-tile pass. In run r020 it held 29.6
GB and cleared the last 4 violations in 2.6 minutes; here its memory rose
from 31.6 to 47.1 GB between 40% and 60%, and the kernel's out-of-memory
killer stopped OpenROAD (48.9 GB resident).

The 47 violations left after pass 5: 36 metal spacing (9 on M1, 25
on M2, 2 on M3), 5 shorts and 6 end-of-line keep-outs on M2. 41 name a clock
net, 37 a clock net with a non-default rule (double width and spacing):
the root and trunk nets ``clk_regs``, ``clknet_0_clk``, ``clknet_0_clk_regs``,
``clknet_1_*``, ``clock_entry8573`` and the roots of two gated trees, mostly
against VDD or VSS. Of the 1,325 kept nets, only 16 carry such a rule; the
outputs of the clock gates carry one too, and their kept wires had stood
against the supply rails in the same way in the scratch try. The start's
router left these wires clean (0 violations, and sign-off's DRC clean in run
r017), and the DEF that the stage reads carries their taper segments
(``TAPER``), so why the router reads them as violations is not known.

5 What follows
==============

Commit 649b913 keeps only the tree nets without a non-default rule (1,309
of the 1,325) and routes the 16 root
and trunk nets again. ``clknet_leaf_34_clk`` and every other leaf carry no
such rule, so the clock gates' CLK slew still rests on the start's leaf
wires. Run r022 tries that change on this run's build (section 6 of its
record).

6 Not done
==========

This run signed nothing off: the ECO did not route, so there was no
extraction, sign-off or own check. ``runs/signoff.csv`` keeps release 1.0's
figures.
