================================================================
Run r022: release 1.1 with the clock leaves' wires kept, on r021
================================================================

1 Purpose
=========

Run r022 tries commit 649b913, which keeps the wires of the clock tree's nets
without a non-default rule, on the build of run r021. It is not a release
run: its start stages are run r021's, built from a clean checkout of commit
63e8c1b with an empty build folder, and ``make`` found them up to date. Commit
649b913 changes only ``eco/global_route.tcl`` and documents against 63e8c1b,
and the start was equal to run r017's by md5, so the stages that ran are
those that a clean run of 649b913 runs after the start. A clean run of the
same commit is still needed for the release.

2 How it ran
============

``make signoff`` in the clone of run r021, moved to commit 649b913, with the
same build folder, from 00:11:22 on 2026-12-27. Nothing else large ran
beside it.

.. table:: Table 1  Stage times, run r022

   ===========================================================  ==========
   stages                                                       time
   ===========================================================  ==========
   ECO global-route sessions (start and patch up to date)       5 min
   ECO detailed routing (12 threads, 19 passes)                 105 min
   ECO extraction, three swap rounds, hold reports, fill        9 min
   GDS, views, sign-off and the own checks                      33 min
   ===========================================================  ==========

3 What changed since run r021
=============================

The ECO's global-route stage keeps the wires of 1,309 clock nets (driven by
the clock port or a tree buffer, no non-default rule, not changed by the
patch stage) and takes off 75,762 others: the 16 root and trunk nets with
their non-default rule are now routed again, with the outputs of the 952
clock gates, the 41 leaves that took a new flop and the signals. Everything
else equals run r021: 243 endpoints buffered before routing with 260
buffers, none refused for setup, setup at SS +11.8 ps on estimates.

4 Routing
=========

.. table:: Table 2  Violations after each pass of the ECO's detailed routing (12 threads)

   ============  ==========  ==========  ==========
   pass          run r022    time        run r021
   ============  ==========  ==========  ==========
   0             26,822      20.9 min    27,687
   1             1,888       39.0 min    2,127
   2             989         21.0 min    1,126
   3             41          6.8 min     88
   4, guides     17          1.0 min     47
   5, guides     13          0.5 min     47
   6, guides     13          0.5 min     killed
   7, stubborn   3           6.2 min     --
   8 to 16       3           4.7 min     --
   17            2           0.5 min     --
   18, guides    0           0.2 min     --
   ============  ==========  ==========  ==========

The router converged in 101.6 minutes of its own time (peak 33.7 GB, where
run r021's stubborn-tile pass outgrew 47 GB). After pass 6 the 13
violations lay between kept clock nets and nets routed again, or the rails:
a leaf against a clock gate's output at ``u_output.u_output_gate.u_cell_clone_6``
on M2 (5), three roots of gated trees against new nets (``eco_net_919``,
``eco_net_925``, ``eco_net_940``) on M2 (3), a gated tree's root and a leaf
against a gate's output on M3 and M4 (3), and a gate's output against VDD
on M2 (2). The stubborn-tile passes brought them to 3 and the last passes
to 0; the router's log shows no passes 12 to 14.

5 Result
========

``make`` ended at 02:42:22 with status 0 (2 hours 31 minutes in all):

.. code-block:: text

   SIGNOFF PASS bvsp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   hold margin: func  FF       8.9 ps  (at least 6.0)  ok
   hold margin: mbist FF       8.9 ps  (at least 6.0)  ok
   hold margin: shift FF       8.9 ps  (at least 6.0)  ok
   checks passed: signoff-run scan-shift four-state four-state-netlist clock-check floorplan-final check-views hold-margin mbist-map

Sign-off passed in ``func``, ``mbist`` and ``shift`` at every corner, among
its items frozen (7 of 7: 1,362 cells added, 0 removed, 0 moved, 1 resized,
60,189 nets rerouted, the 65 new flops as the excepted clock-tree changes),
equiv, gatesim (22 of 22), bench, coverage (99.76% of lines, 99.36% of
branches), mutants (96.7%, 95.0%), drc (0 violations), lvs, electrical (19
of 19), slack (63 of 63: setup +5.1 ps at SS in ``func`` and ``mbist``, from
``g_luma_lane[0].u_filter.odd_reg`` to ``g_luma_lane[3].u_filter.partial[0][8]_reg``,
a start path; +82.2 ps in ``shift``; hold +8.9 ps at FF in every mode), clocks
(clock slew 55.0 ps at TT, port-register skew 27.3 ps), ir (1.60%, estimate)
and power (112.1 mW at TT, estimate).

The swaps after routing slowed 1 of the 3 cells that their first round
listed on paths under 8 ps at FF (worst +6.3 ps, cells
``chroma_wdata[251]_reg``, ``place6994`` and ``_066616_``); the second and
third rounds listed nothing, and no endpoint was left under 8 ps at FF in
``func`` or ``shift``.

Own checks, all passed: scan shift (8 chains, 14,742 flops, 0 mismatches),
the four-state run on the RTL and on the final netlist, the floorplan and
scan check, the view check, the memory-test map (5,135 cycles), the hold
margin (+8.9 ps at FF in every mode, against 6 and the aim of 8) and the
clock check:

.. table:: Table 3  Clock check, ``func``, run r022 against runs r020 and r017

   ===========================  ==================  ==================  ==================
   figure                       run r022            run r020            run r017
   ===========================  ==================  ==================  ==================
   insertion SS, TT, FF         325.8, 256.1,       323.0, 250.5,       326.5, 256.8,
                                220.6 ps            216.0 ps            221.3 ps
   skew SS, TT, FF              53.5, 44.3, 39.5    49.6, 37.6, 33.9    56.1, 46.4, 41.4
   clock-gate CLK slew, TT      49.0 ps             61.7 ps             50.2 ps
   SLVT share                   11.85% of 77,315    11.88%              11.72% of 75,953
   ===========================  ==================  ==================  ==================

The abstract is byte for byte release 1.0's (``bvsp.lef``, md5 2ec88814...,
equal to run r017's).

6 Weaknesses
============

- Setup at SS fell from +12.2 ps (run r020) to +5.1 ps, on a start path of
  the luma filters that the ECO did not change; its cause was not looked
  into.
- Nets rerouted rose from 49,524 (run r020) to 60,189 although fewer wires
  were taken off; how sign-off counts a rerouted net was not looked into.
- The router needed 19 passes and 105 minutes, against 7 and 67 in run r020,
  to clear violations between kept clock wires and nets routed again.

7 Not done
==========

This run is not a release run, since its start stages came from run r021.
Release 1.1 needs ``make signoff`` of commit 649b913 or a later one that
changes no stage input, from a clean checkout with an empty build folder
(about 4 hours 10 minutes), then ``signoff run signoff/bvsp.toml --release``,
``runs/signoff.csv`` from that run, the integration notes' release 1.1
section, the README's release 1.1 section and the tag ``v1.1``.
