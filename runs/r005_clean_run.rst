===============================================================
Run r005: clean run with repair by corner, stopped in routing
===============================================================

1 Purpose
=========

The run was to be the first ``make signoff`` from a clean checkout. It
carries the repairs that run r004's sign-off called for: hold repaired in
sessions of one corner each, the mode's test pins held during hold repair, a
setup repair in mode ``shift``, a buffer at every port, a 10% slew margin, and
the clock tree of commit b96a94f (clock-gate cloning, late-arrival balancing).
It did not reach sign-off: detailed routing met 66% more violations in its
first pass than in run r004 and could not end within the working session, so
it was stopped in its second pass. This record gives what the run measured
and the diagnosis so far.

2 How it ran
============

A clean clone of commit 121b744 with an empty ``build/`` ran ``make signoff``
with the settings of ``flow/config.mk`` (8 threads, detailed routing 12).
Before global placement began, the clone was brought to commit 8f4d92c. The
stages up to then (synthesis, scan swap, floorplan, pins, grid) have the same
inputs in both commits. The make process had read the Makefile of 121b744, so
the later stages ran the scripts of 8f4d92c under the rules of 121b744, which
differ in two points: ``flow/repair.tcl`` (slew and setup) ran with both
corners loaded instead of the slow one alone, and mode ``shift`` had a setup
session only, with no hold session at either corner. The power grid is that of r004 (the grid of
commit 4de78c9 was not part of the run).

Table 1 gives the stage times.

.. table:: Table 1  Stage times, run r005

   ====================  =========  ======================================================
   stage                 seconds    note
   ====================  =========  ======================================================
   synthesis             356
   scan swap             22
   floorplan, pins       36
   power grid            184
   global placement      1,044
   scan stitching        14
   placement, repair     251        257 input and 282 output port buffers inserted
   clock tree            419
   scan reordering       21
   repair, slow          226        slew and setup, both corners in one session
   hold, fast            103        2,695 hold buffers
   hold and setup, slow  84         none needed
   setup, shift          95         rst_n to reg_ack from -113.8 ps to +37.8 ps
   global route, slow    259        slew, setup, hold at the slow corner
   global route, fast    163        84 hold buffers at the fast corner
   detailed routing      (stopped)  3 h 3 min, in its second pass
   ====================  =========  ======================================================

3 Clock tree
============

The balancing script's own figures on the placement estimate, after it added
169 delay cells, were 331.3 ps insertion and 44.6 ps skew at SS and 231.6 ps
and 42.3 ps at FF, against 412.2 ps and 88.2 ps for r004's tree on its
global-routing estimate. They are estimates; the tree has not been extracted.

4 Repair by corner
==================

The repair after the tree now runs in sessions of one corner each, as
sign-off times them. The fast-corner session found 965 hold endpoints
missing, worst -50.6 ps, where the earlier two-corner session had seen its
hold met: in a session with both corners, the fast corner's hold was judged
too optimistically, which is why r004 signed off with 412 hold misses at FF
while the flow saw 43. With a margin of 10 ps it inserted 2,695 hold buffers.
The slow-corner session then needed none.

A test of the earlier version on r004's tree showed the second cause of r004's
misses: with scan_enable and test_mode released, hold repair found one miss
and left -18.5 ps at scan inputs between clock leaves that the functional mode
shows. Hold is therefore repaired with each mode's pins held.

Table 2 gives the flow's own timing after each session, on placement or
global-routing estimates.

.. table:: Table 2  Timing after each repair session, run r005 (flow estimates)

   ========================  =========  ===========  ===========
   session                   corner     setup ps     hold ps
   ========================  =========  ===========  ===========
   after the tree, fast      FF         +111.1       +7.7
   after the tree, slow      SS         +10.8        +14.0
   after the tree, shift     SS         +37.8        +14.0
   global routing, slow      SS         +9.0         +8.6
   global routing, fast      FF         +114.1       +5.0
   ========================  =========  ===========  ===========

5 Detailed routing
==================

Detailed routing started at 11:37 on 12 threads. Its first pass took 74
minutes (r004: 48) and left 39,815 violations (r004: 23,985), with the same
wire length (780 mm). Table 3 compares the first passes by kind.

.. table:: Table 3  First-pass violations by kind and layer, r005 against r004

   ================  =============  =============  =============  ============
   kind              M2             M3             M4             V3, V4
   ================  =============  =============  =============  ============
   metal spacing     4,279 (423)    5,569 (1,244)  1,750 (779)    --
   short             1,734 (993)    1,666 (367)    1,009 (539)    82 (92)
   end-of-line       10,093         1,030          1,326          --
                     (7,478)        (710)          (917)
   recheck           4,452 (4,478)  2,910 (2,709)  1,084 (840)    --
   cut spacing       --             --             --             1,277 (866)
   ================  =============  =============  =============  ============

The second pass stood at 13,142 violations at 90% after 1 hour 42 minutes
(r004's second pass ended at 2,476). The run was stopped there at about 14:50,
since it could not reach sign-off within the session. Part of the slower
pace is load: study runs of 4 threads shared the machine during the first
pass (cpu time 14 h 6 min against 8 h 1 min for r004's first pass).

The cell count after global routing (86,325) is below r004's (87,213), so
the cause is not the number of cells. A count on the two global-routing
databases found it in the clock nets' non-default rule, which doubles their
spacing: r004 had 800 nets with the rule, of which 3 had more than ten pins;
r005 has 1,699, of which 842 have more than ten. The tree builder gives the
root net of each tree the rule, and with a gate cloned for every 24
registers, each clone's net is the root of its own tree and runs straight to
the registers' clock pins, so double-spaced wires reached 842 groups of
register pins on M2 to M4, where the spacing violations rose. The 539 port
buffers add about 680 cells within 5 um of the die edge (3,066 against
2,382), a smaller change. The violation report is written every five passes
and the run ended before the first one, so the markers' positions were not
seen. ``flow/cts.tcl`` now takes the rule off every clock net that reaches a
register, latch or macro clock pin, and keeps it on the trunk (section 7).

6 Threshold-voltage swaps on the routed database
================================================

The repair stage on the routed database now swaps threshold-voltage flavours
only (``flow/eco.tcl``), since the buffering version could not reroute on this
block in reasonable time (run r004). It was tried on r004's routed database
and extraction: the fast corner listed 419 cells on its 413 hold misses, of
which the slow corner could slow 3; 397 of them are hold buffers already in
the slowest flavour (RVT), and the paths' registers are not swapped. The swaps can thus mend only small
residues, and hold has to be closed before routing, which is what the repair
by corner does. The stage has not run in the flow on a routed database of
its own yet.

7 Result
==========

No routed database, no sign-off. The flow changes of this run are
committed; their figures after routing, and ``make signoff`` from a clean
checkout, remain open. r004 stays the last signed-off run.

The clock-tree stage with the rule taken off the register nets was run again
on r005's placed database: the tree and its balance are unchanged (331.3 ps
and 44.6 ps at SS), and 845 nets lost the rule while 854 trunk nets kept it.
The stages after it were not run with that change.
