===========================================================
Run r018: texture-cache statistics as an ECO on release 1.0
===========================================================

1 Purpose
=========

Release 1.1 adds TEXTURE_PROBES and TEXTURE_MISSES (interface specification,
section 9.10) as an ECO on the routed block of release 1.0, so that the
floorplan, placement, clock tree and pins stay (specification, section 14).
Run r018 is the first pass of the ECO stages of ``eco/`` on that block. It
decided how the changed nets are routed.

2 Start
=======

The start is release 1.0's final database. In run r018 it is a copy of run
r017's build folder, not a rebuild; the ``start`` stage compared it with
``eco/start.md5`` and found the final database and DEF equal to run r017's
(md5 051c504f... and 3b04b070...). That stage fails on a changed checksum
(seen with one digit of the committed md5 changed).

3 Patch
=======

The resynthesis of the patched RTL by ``flow/synth.tcl`` gave 67,623 cells
(62,518 without buffers) against 67,050 of release 1.0, with the one FSM of
the block (``u_registers.state``) coded as before and DECODE on one-hot bit 3.
Its registers are those of release 1.0 plus 65 new ones
(``texture_probes[*]_reg``, ``texture_misses[*]_reg``,
``clear_statistics_reg``); 11 registers without a name are renumbered, and no
copied cone reaches one. ``eco/patch.py`` reported:

::

    new registers: 65
    cones of the new registers: 376 cells
    read data patch: 148 cells on 32 reg_rdata inputs
    placed 589 new cells beside their drivers and loads
    ungated clock leaves: 81
    clock: 65 new sinks on 33 leaves, farthest 42.7 um from its leaf's sinks
    scan: chain lengths 1842 to 1843 (0.05% apart)
    new cells after repair: 610
    start cells moved or resized: 0
    nets to route: 205 start nets whose pins changed and 610 new nets

4 Routing
=========

Table 1 gives the routing attempts in order. Each decided the next.

.. table:: Table 1  Routing attempts, run r018

   ===  ==========================================  ===============================================
   try  method                                      result
   ===  ==========================================  ===============================================
   1    ``global_route -start_incremental``, the    the router's first pass went over the whole
        edits, wires of the changed nets            die (15 minutes, 3,349 violations at 70%) and
        destroyed, ``-end_incremental``,            stopped on DRT-1231 at
        ``detailed_route``                          ``u_output.entry_data[2901]_reg/D``, far from
                                                    any new cell
   2    as 1, new cells one site from their         the same stop; with that pin's net rerouted the
        neighbours, the named pin's net's wire      next run gave 24,457 violations after its
        destroyed and the route run again           first pass, as many as a full route (19,337 in
                                                    run r017), so every net was being routed again;
                                                    stopped
   3    every other routed net made special (its    3,444 violations after the first pass, 12 to 16
        segments, patches and vias as boxes) for    left from the 8th pass on; the session, read
        the route, then attached again              from the .odb, crashed in
        (``eco/route.py``)                          ``dbITerm::setAccessPoint`` as the router wrote
                                                    its pin access back
   4    as 3, read from the DEF                     36 violations after 10 passes; releasing the
                                                    958 held nets near them for a second pass
                                                    stopped on DRT-0218 (guides not connected)
   5    as 4, and the start nets within 3 um of a   22,887 violations after the first pass, 3,614
        new cell routed as well (11,670 nets)       after the second, 49 after the seventh; stopped
                                                    for try 6
   6    as 4, the new cells spread by the global    3,450 violations after the first pass, 25
        placer (incremental, density 0.7, start     after 20 passes, in 14 spots over the die;
        cells fixed) before legalization            the 2,302 held nets near them were released,
                                                    and the second round, after incremental
                                                    global routing, left the same 25 (see
                                                    section 5)
   8    every wire taken off and the block routed   0 violations after 7 passes; its timing showed
        again from global routing with release      faults of the stages before routing (section
        1.0's settings, the patch stage's           6)
        placement kept (``eco/global_route.tcl``,
        ``flow/detail_route.tcl``)
   ===  ==========================================  ===============================================

The copied cones had gathered where their mean positions fell: 311 of the 610
new cells stood in the 20 um x 10 um area from x = 130 um to 150 um and
y = 60 um to 70 um, 165 of them in its eastern half, and the violations left
after the fourth pass of try 3 lay there (x = 135.6 um to 146.4 um,
y = 64.1 um to 66.7 um). Spread by the global placer, the 637 new cells of try 6 (27 more
buffers for the longer nets) occupy 123 squares of 10 um, at most 14 in one.

5 Result
========

Sign-off's frozen check, run alone on the placed database of the patch
(before routing, with a configuration that named it as the final database),
passed all 7 items: ports, pins, pin order, outline, placement and clock tree
kept, with the 65 new flops as the excepted clock-tree changes. Its figures:

::

    cells_added 610, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 205
    note: clock_tree: frozen.except allows 65 changes

The fill that the stage removes is not counted as removed cells.

None of tries 1 to 7, which routed the changed nets alone, reached zero
violations. The best is try 6: 25 violations on M2 (10 shorts, 12
end-of-line keep-outs, 3 end-of-line spacings) in 14 spots across the die.
21 of them name a new net (``eco_net_*``), against a start net in 13 and
against another new net in 8, and 4 name two start nets. Its second round reported exactly the first round's violations: the
released nets got no new guides from ``global_route -end_incremental``, so
the router had nothing new to route there, and the stage failed as it should
("25 violations name no held net"). The next step is to release the nets
near each spot before a fresh ``global_route`` of the round, not through the
incremental mode, or to give the router those few nets with a rerouting
ring (``ECO_FREE_UM``), which try 5 showed to converge slowly over 12,485
nets.

Try 7 ran the rounds as separate sessions from the same placed database
(``eco/route_rounds.sh``): its first round left the same 25 violations and
listed the 2,302 held nets near them, and its second round routed those with
the 864 listed nets (12,676 violations after the first pass) and stood at 25
violations after 13 passes when this record was written, so releasing
neighbours has not yet removed them.

Times at 12 threads: the patch stage takes under a minute, the conversion of
the held nets about 2 minutes, and a routing round of 20 passes about 25
minutes, against 15 minutes for the router's first pass alone in tries 1 and
2.

6 Try 8: the block routed again
===============================

Try 8 (commit 3836598) took every wire off the placed database of the patch
stage, routed it globally with the settings of ``flow/global_route.tcl`` and
in detail with ``flow/detail_route.tcl``, after hold buffers for the
change's endpoints (``eco/global_route.tcl``). Detailed routing converged as
release 1.0's did: 12,584, 1,668, 1,051, 21, 1, 1 and 0 violations after its
seven passes, in 67 minutes at 12 threads (peak 33 GB).

The timing of the routed result showed three faults of the stages before it,
none of the routing:

- Setup at SS: 47 endpoints missed, the worst by 224.5 ps, all on the copied
  cones, from ``clear_statistics_reg`` through 14 levels of OR gates to
  ``texture_probes[*]_reg``. The cones keep the cells that synthesis mapped
  them to, and no repair had timed them. The global-route sessions had read
  the design from its DEF after ``flow/setup.tcl``, which sets the wire
  parasitics only for a session whose block exists already, so their
  estimates carried pin capacitance alone and read that path at +286 ps.
  With the wire parasitics set, the same estimates read -302 ps.
- The release flow's swap stage (``flow/eco.tcl``) stopped with a
  segmentation fault in OpenSTA's path properties in its loop over setup
  misses, which run r017 never entered. The flow is frozen at release 1.0,
  so the ECO has to reach routing without setup misses.
- Clock slew at TT: three new flops read 61.7 to 64.6 ps at their clock pins
  against 60. They stood 51 to 56 um from their leaf's driver, where the
  start's sinks lie within 21 um.

On estimates, the new cells had also made the start path from the reset
synchronizer to ``m_axi_rready`` 40 ps slower: the new logic read
``u_reset.stage[1]_reg`` directly, 60 um away.

Commit bc6bc1b mends all three before routing (specification, table 24):
each start net and port that the new logic reads does so through one buffer
at its driver (34 of them), a new flop farther than 15 um from the middle of
its leaf's sinks moves to that distance (33 of 65), the global-route sessions
set the wire parasitics after the DEF, and the insert session repairs slew,
capacitance and setup at SS on the new cells and the nets between them alone,
with every start cell and every other net held, to a margin of 40 ps. On
that session's estimates (start nets on their routed parasitics), the worst
setup slack then lay on start paths (+9.0 ps from ``u_axi_read.r_read_reg``
to ``chroma_wdata[87]_reg``, +16.1 ps at sign-off in run r017), and every path
of the change had at least +13.7 ps; 10 endpoints of the change under 14 ps
of hold at FF took 15 buffers. The result of these stages is run r019's.

7 Not run
=========

Try 8's routed database was not carried further: its timing showed the
faults of section 6, and the stages were mended before another route. The
ECO's sign-off belongs to the release run (run r019).
