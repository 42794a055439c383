==================================================================
Run r015: scan inputs buffered at global routing, hold margin met
==================================================================

1 Purpose
=========

Run r014 ended in SIGNOFF PASS with the hold margin at FF at +3.9 ps against
the 6 ps that the block keeps for the SoC's flat timing. Five scan inputs
stayed under 8 ps after the swaps of the routed database, and the buffer
stage there did not converge in run r013. Run r015 is ``make signoff`` from a
clean checkout of commit 61013e8 with an empty build folder, which gives those
scan inputs their margin before detailed routing.

2 Cause and change
==================

A probe timed run r013's database at FF in ``func`` and ``shift`` twice: on
the global-routing estimates of its final global route and on the routed
SPEF, before the swaps. For each endpoint under 60 ps it took the change from
the estimate to the routed figure, and for each scan input (SI) it read
whether the register that drives it hangs on the same clock leaf net as the
register that captures.

.. table:: Table 1  Hold at FF, routed less estimated, run r013's database (func)

   ============================================  ======  =============  ============  ================
   endpoints                                     count   worst change   1st pct       routed under 8 ps
   ============================================  ======  =============  ============  ================
   SI, launched from the same clock leaf         11,025  -9.4 ps        -3.5 ps       0
   SI, launched from another leaf                548     -11.1 ps       -10.2 ps      3
   SI, driven by a buffer                        1,962   -15.3 ps       -5.8 ps       1
   D inputs of registers                         7,551   -12.7 ps       -8.5 ps       (swaps mend them)
   other (macro inputs and the like)             1,276   -18.9 ps       -11.6 ps      (swaps mend them)
   ============================================  ======  =============  ============  ================

The scan inputs under 8 ps after routing were those launched from another
leaf or through a buffer; a scan input has no logic between the registers,
so the swaps cannot slow its path, and a faster capturing register asks for
more hold (run r014's probe). Commit 61013e8 therefore adds the step
``scan_hold`` to the two fast-corner sessions at global routing: ahead of
their hold repair, each such scan input under 24 ps (``SCAN_HOLD_MARGIN_PS``,
8 ps plus the worst change of table 1) gets a BUFx2 ahead of its pin, placed
at its register. Run after the repair, the step's buffers left two macro
write inputs at +7.3 ps on the estimates, so it runs first. A first try of
that order stopped in ``insert_buffer`` with SIGFPE in the detailed placer,
which the step now sets up with a ``detailed_placement`` that moves nothing
(0.0 um of displacement). The buffer stage of the routed database is off by
default (``ECO_HOLD_BUFFERS=0``); the endpoints it lists are judged by the
hold-margin check. The same commit takes the synthesized areas from the
module's total and the macro's Liberty area, and keeps ``stat.json`` as valid
JSON checked against the cell table.

3 How it ran
============

``make signoff`` in a clean clone of commit 61013e8, build folder empty, from
17:02 to 19:34 on 2026-12-25 (151 minutes 51 seconds): synthesis through
the tree and its repair 18 minutes, global routing 20 minutes, detailed
routing 74 minutes at 12 threads (19,337 violations after the first pass, 0
after the seventh), extraction, the swaps, fill, views and the checks 40
minutes. Probes of this session ran beside the global routing.

4 Result
========

.. code-block:: text

   scan hold fast: scan inputs under 24 ps: 11810, buffered 1114, same clock leaf and left 10696
   scan hold fast_shift: scan inputs under 24 ps: 10851, buffered 183, same clock leaf and left 10668
   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold margin: func  FF       6.9 ps  (at least 6.0)  ok
   hold margin: mbist FF       6.9 ps  (at least 6.0)  ok
   hold margin: shift FF       6.9 ps  (at least 6.0)  ok
   FAIL  func/slow: insertion 350.3 ps at cfg_height[7]_reg/CLK is over 350 ps
   FAIL  mbist/slow: insertion 350.3 ps at cfg_height[7]_reg/CLK is over 350 ps
   FAIL  shift/slow: insertion 350.3 ps at cfg_height[7]_reg/CLK is over 350 ps

Sign-off passes in all three modes, and the hold margin check passes at
+6.9 ps at FF in every mode. After the swaps no scan input is under 8 ps; the
two endpoints under 8 ps are macro inputs, ``u_chroma_collar_1`` address bit
4 (+6.9 ps, its path already of the slowest flavour but the launching
register) and ``u_chroma_collar_3`` write data bit 0 (+7.8 ps). The scan
shift (0 mismatches in 8 chains of 1,834 and 1,835), the four-state run (20
of 20), the floorplan and scan check (22 of 22) and the view check (91 of 91)
pass. The clock check fails by 0.3 ps: five configuration registers behind
one RVT clock gate read 350.3 ps of insertion at SS against 350 ps. Run r016
mends that with a swap of the gate.

.. table:: Table 2  Figures of runs r014 and r015

   ==================================================  ======================  ======================
   figure                                              r014                    r015
   ==================================================  ======================  ======================
   hold buffers (repair, scan inputs)                  4,993 (4,993, 0)        5,805 (4,508, 1,297)
   placed standard cells                               75,141                  75,953
   setup at SS (func, mbist; shift)                    +20.1; +78.1 ps         +15.4; +66.6 ps
   hold at FF, every mode                              +3.9 ps                 +6.9 ps
   hold at TT, SS                                      +18.5, +28.7 ps         +16.4, +27.3 ps
   insertion, skew at SS (own check)                   340.3, 68.8 ps          350.3, 79.8 ps
   insertion, skew at FF                               219.7, 38.9 ps          229.3, 49.4 ps
   insertion, skew at TT                               260.6, 49.2 ps          270.1, 59.6 ps
   clock gate CLK slew at TT (own check)               49.5 ps                 50.2 ps
   clock slew at TT, registers (sign-off)              52.4 ps                 52.9 ps
   port-register skew, func (sign-off)                 42.0 ps                 25.4 ps
   SLVT share                                          11.84%                  11.72%
   static IR drop, VSS (estimate)                      1.60%                   1.60%
   power at TT, workload (estimate)                    112.0 mW                112.0 mW
   ==================================================  ======================  ======================

The skew of the own check is the larger of the late and the early spread of
arrivals over all clock sinks; at SS it came within 0.2 ps of its 80 ps bound
in this run.

5 Not checked
=============

- The clock check failed, so run r015 is not the closing run; run r016 takes
  its build on from the swaps.
- The routed database's buffer stage did not run (it is off by default).
