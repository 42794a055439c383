===================================================================
Run r016: a clock gate swapped, SIGNOFF PASS with every check met
===================================================================

1 Purpose
=========

Run r015 met the hold margin but missed the clock insertion bound at SS by
0.3 ps (350.3 ps at five configuration registers). Run r016 takes the same
clean checkout on with the swap of the clock cells on that path, and is the
first run whose sign-off and own checks all pass at 8 luma lanes.

2 Cause and change
==================

The five registers (``cfg_height``) hang on one clone of the register
block's clock gate, ``u_registers.u_config_gate.u_cell_clone_4``, an
``ICGx1`` of the RVT flavour, which took 50.2 ps at SS while the tree's
buffers are all SLVT. Commit 7717567 adds a first step to each round of swaps
at the slow corner (``flow/eco.tcl``): each cell that drives the clock of a
register or clock gate arriving later than 345 ps at SS (the 350 ps bound
less 5 ps) takes the fastest flavour of its layout. As with every swap,
nothing moves and no wire changes. Commit 0204619 then empties
``signoff/pending``, since run r015 had met the hold margin.

3 How it ran
============

The clone of run r015 was moved from commit 61013e8 to commit 0204619, with
no other change; its build folder is that of run r015, made from empty. No
input of any stage up to the routed database changed (the stages' stamps
hold the content of their inputs), so ``make signoff`` began at the swaps of
the routed database and ran from 19:37 to 20:20 on 2026-12-25 (39 minutes 35
seconds): the swaps and their reports 9 minutes, fill, GDS, pictures, views
and maps 7 minutes, and the checks side by side 24 minutes. So the layout up to routing is that of a
clean checkout from an empty build, and the steps after it are those of a
clean checkout of 0204619 on it. A run of 0204619 from an empty build has not
been made.

4 Result
========

.. code-block:: text

   eco: clock cell u_registers.u_config_gate.u_cell_clone_4 R -> SL, on the clock of cfg_height[7]_reg/CLK at 350.3 ps
   eco: clock cells sped up: 1, latest clock pin cfg_height[7]_reg/CLK at 326.5 ps
   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold margin: func  FF       6.9 ps  (at least 6.0)  ok
   hold margin: mbist FF       6.9 ps  (at least 6.0)  ok
   hold margin: shift FF       6.9 ps  (at least 6.0)  ok
   checks passed: signoff-run scan-shift four-state clock-check floorplan-final check-views hold-margin

Sign-off passes in all three modes, and every own check passes: scan shift
(0 mismatches through 8 chains of 1,834 and 1,835 flops), four-state reset
run (20 of 20), clock check (table 1), floorplan and scan check (22 of 22),
view check (91 of 91) and hold margin (+6.9 ps at FF in every mode). The
endpoints under 8 ps at FF are the same two macro inputs as in run r015
(+6.9 and +7.8 ps); the swap brought no new one.

.. table:: Table 1  Clock check, runs r015 and r016 (own check, extracted)

   ==============================  ======================  ======================
   figure                          r015                    r016
   ==============================  ======================  ======================
   insertion, skew at SS           350.3, 79.8 ps          326.5, 56.1 ps
   insertion, skew at FF           229.3, 49.4 ps          221.3, 41.4 ps
   insertion, skew at TT           270.1, 59.6 ps          256.8, 46.4 ps
   clock gate CLK slew at TT       50.2 ps                 50.2 ps
   SLVT share                      11.72% (8,899)          11.72% (8,900)
   ==============================  ======================  ======================

Sign-off's other figures equal run r015's but for the setup in ``shift``
(+65.1 against +66.6 ps) and the last digit of the power: setup +15.4 ps
at SS in ``func`` and ``mbist`` and +65.1 ps in ``shift``; hold +6.9 ps at
FF, +16.4 ps at TT and +27.3 ps at SS; clock slew 52.9 ps at TT; port-register
skew 25.6 ps at SS in ``func``; static IR drop VDD 1.22% (8.54 mV) and VSS
1.60% (11.2 mV) and power 112.0 mW at TT (estimates, typical-only macro
model); 75,953 placed standard cells, 706,893 um of wire, 0 DRC and router
violations.

5 Not checked
=============

- The run did not start from an empty build; the stages up to the routed
  database are run r015's.
- ``signoff run signoff/bvsp.toml --release`` ran afterwards in the same
  clone and build with the figures that this run recorded (20:21 to 20:45,
  23 minutes 39 seconds): ``SIGNOFF PASS bvsp: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, the record of figures now
  compared. It does not make release 1.0, whose run starts from an empty
  build folder.
