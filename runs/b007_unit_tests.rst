==================================================
Run b007: unit testbenches for survivors 9 and 108
==================================================

1 Cause
=======

Runs b003 to b005 left two mutants that no test of the top could kill. Table 1
gives them as the mutant check of run b005 wrote them.

.. table:: Table 1  Survivors of run b005

   ========  ================================================  ==============================================
   mutant    change                                            effect
   ========  ================================================  ==============================================
   9         clk inverted at pin CLK of                        the left half of output entry 12 is written at
             ``u_output.g_entry[12].u_left_gate.u_cell``       the falling edge of the cycle of its write
   108       ``u_reset.reset_n`` stuck at 1 in                 ``first_valid`` of luma lane 6 follows its
             ``first_valid <= 1'b0;``                          enable during reset
   ========  ================================================  ==============================================

With its clock pin inverted, the gate's latch is open while ``clk`` is high and
its clock rises at the falling edge, so entry 12 takes the data of its write
half a cycle early. The beat inputs come from the bipred stage's beat register
and have settled by then, and the region credits keep the entry unread until a
cycle later, so no run of the top at zero delay sees a difference. The fault is
one of timing: the path into the entry gets half a cycle.

Mutant 108 lets the lane's prediction register be rewritten once more after a
reset begins. In the top the lane's enable falls at the first edge in reset,
and a prediction is always rewritten before the bipred stage takes it.

2 Tests
=======

Commit 7cb75aa adds testbenches of ``bvsp_output`` and ``bvsp_luma_filter`` at
their own ports, on the RTL of commit bf1ecf9. The test map (section 5) gives
their rules. Each predicts every output in every cycle, and each input holds
its value only from 300 ps before a rising edge until 50 ps after it, with
random values for the rest of the cycle. The lane bench holds the enable high
through three of four resets, so the prediction register must hold its value
while the mutated lane rewrites it.

Each mutant is a patch in ``tests/cases/mutants/``. Table 2 gives the change
made in a copy of ``rtl/``.

.. table:: Table 2  Patches

   ==============================  ================================================================
   patch                           change
   ==============================  ================================================================
   ``output_entry12_left_clock``   ``.clk (entry == 12 ? ~clk : clk)`` at ``u_left_gate`` in
                                   ``bvsp_output.sv``
   ``luma_first_valid_reset``      ``if (reset)`` made ``if (1'b0)`` ahead of
                                   ``first_valid <= 1'b0;`` in ``bvsp_luma_filter.sv``
   ==============================  ================================================================

``make unit-tests`` and ``make unit-mutants`` ran on commit 7cb75aa with
Verilator 5.046, GNU patch 2.8 and the kit's ``asap7sc7p5t_SEQ_RVT_TT_220101.v``
for the clock gate, at 3 threads:

.. code-block:: text

   UNIT PASS output_lanes8: bvsp_output lanes 8 seed 1
   UNIT PASS output_lanes8: bvsp_output lanes 8 seed 2
   UNIT PASS output_lanes16: bvsp_output lanes 16 seed 1
   UNIT PASS output_lanes16: bvsp_output lanes 16 seed 2
   UNIT PASS luma_filter: bvsp_luma_filter seed 1
   UNIT PASS luma_filter: bvsp_luma_filter seed 2
   6 passed, 0 failed
   real    0m13.902s

   UNIT PASS mutant luma_first_valid_reset caught by luma_filter seed1: ERROR cycle 27 after an edge
     in reset: prediction 11536, expected 3584
   UNIT PASS mutant luma_first_valid_reset caught by luma_filter seed2: ERROR cycle 53 after an edge
     in reset: prediction 5184, expected 16320
   UNIT PASS mutant output_entry12_left_clock caught by output_lanes8 seed1: ERROR cycle 138: entry 12:
     pred_data c044690e2a87c2667aae62242a0769160078e949946410e7, expected c044c7962a878fd37aae6224ba0...
   UNIT PASS mutant output_entry12_left_clock caught by output_lanes8 seed2: ERROR cycle 288: entry 12: ...
   UNIT PASS mutant output_entry12_left_clock caught by output_lanes16 seed1: ERROR cycle 42: entry 12: ...
   UNIT PASS mutant output_entry12_left_clock caught by output_lanes16 seed2: ERROR cycle 70: entry 12: ...
   6 caught, 0 not caught
   real    0m25.253s

The runs without mutants reported:

.. code-block:: text

   lanes 8, seed 1: 20000 cycles, 3204 beats, 797 regions, 797 credits, 3289 split beats written,
     14 resets, 3279 cycles full, each entry read at least 196 times
   lanes 16, seed 1: 20000 cycles, 5885 beats, 1469 regions, 1469 credits, 6272 split beats written,
     10 resets, 1366 cycles full, each entry read at least 364 times
   seed 1: 20000 cycles, 10875 results from -6120 to 22440, 1671 enabled cycles in reset,
     179 resets with a result held, 265 with one in flight, 265 enables in the first cycle after reset

Both targets together take about 40 s, so both are in ``make ci``.

3 Checks of the tests
=====================

Mutant 9 is caught only through the random input values around the falling
edge. With the bench's ``drive_unsettled`` call removed in a scratch copy, so
that the inputs change only 50 ps after each rising edge, the output bench
passed with the patch applied at 8 and at 16 lanes on seeds 1 and 2. Mutant 9
is therefore not equivalent at the unit's ports, but it is invisible to any
zero-delay run whose inputs settle before the falling edge.

Further faults were applied by hand to scratch copies and run on seed 1. Each
failed, as table 3 gives.

.. table:: Table 3  Hand-applied faults on seed 1

   ==============================================================  ==============================================
   fault                                                           first report
   ==============================================================  ==============================================
   right half gate of output entry 3 on the inverted clock, 8      ERROR cycle 44, entry 3 ``pred_data``
   lanes
   assembly gate on the inverted clock, 8 lanes                    ERROR cycle 9, entry 0 ``pred_data``
   ``pred_data`` gate on the inverted clock, 16 lanes              ERROR cycle 13, entry 0 ``pred_data``
   ``out_credit`` without ``pred_ready``, 16 lanes                 ERROR cycle 19 ``out_credit``, then the
                                                                   RTL's overrun assertion
   ``pred_last`` on every beat 3, 16 lanes                         ERROR cycle 26 ``pred_last``
   first stage gate of the lane on the inverted clock              ERROR cycle 7 ``prediction``
   second stage gate of the lane on the inverted clock             ERROR cycle 7 ``prediction``
   constant of the tap 0 field made ``16'h00fe``                   ERROR cycle 9, prediction 9642 for 9640
   ==============================================================  ==============================================

The scripts failed, with a nonzero exit, on an unset ``FLOW_HOME``, an RTL
folder without sources (build failed), an unknown test name, a patch with no
tests listed, a patch that does not apply and a patch that changes nothing
(2 of the 6 runs not caught).

Table 4 compares the state before and after.

.. table:: Table 4  Before and after

   ==================================  ======================  ==============================================
   figure                              b005 (commit caa7021)   b007 (commit 7cb75aa)
   ==================================  ======================  ==============================================
   tests that catch survivor 9         none                    output bench at 8 and 16 lanes, 4 of 4 runs
   tests that catch survivor 108       none                    lane bench, 2 of 2 runs
   unit runs in ``make ci``            none                    6 runs and 6 mutant runs, about 40 s
   ==================================  ======================  ==============================================

4 Not checked
=============

- The sign-off's mutant check was not run. It counts only benches of the top,
  so its score and its survivors are unchanged by these tests, and the numbers
  of the two mutants in a draw at 8 lanes were not looked up. The patches copy
  the changes that run b005 names.
- The specification gives no rule for a lane in reset, none for ``idle`` at the
  unit, and no arrival time for the inputs of a unit. The lane rule and the
  input window are the bench's own (test map, sections 5.1 and 5.3), and the
  ``out_credit`` cycle is the one the RTL gives to "when the fourth beat
  leaves".
- No timing analysis was run with the inverted gate, which would show the
  half-cycle path of mutant 9 directly.
- The benches ran on the RTL only, not on a netlist, and Verilator ignores the
  kit model's timing checks.
- ``make ci`` as a whole was not run. ``unit-mutants`` needs ``patch``, which
  the CI script does not install.
