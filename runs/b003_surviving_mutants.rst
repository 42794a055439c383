===============================================
Run b003: sharper tests for the three survivors
===============================================

1 Survivors
===========

Sign-off's mutant check of runs r004 and r006 (the same draw) left three
mutants alive. Table 1 gives each, as the tool wrote it, and what the new
tests of commit 453eb03 found.

.. table:: Table 1  Surviving mutants and their tests

   ========  ==============================================  ==============================================
   mutant    change                                          result
   ========  ==============================================  ==============================================
   9         clk inverted at the CLK pin of                   survives; entry 12's left half captures the
             u_output.g_entry[12].u_left_gate.u_cell          same data half a cycle early, which a port
                                                              would see only if the entry were read and
                                                              rewritten in one cycle, an overrun that the
                                                              RTL's assertion rejects; a probe over all 11
                                                              runs found at least 13 cycles between a read
                                                              of entry 12 and its next write
   20        height_last[7] stuck at 1 in the clamp of        survives; it acts only on commands below the
             u_intake.region_y                                picture's bottom edge, whose samples the
                                                              interface specification leaves unspecified
   108       reset of first_valid removed in luma lane 6      survives; an induction proof of a two-lane
                                                              miter (not in the repository) showed that a
                                                              lane's prediction is used only two cycles
                                                              after the lane was enabled outside reset
   ========  ==============================================  ==============================================

Each mutant was applied by hand to a private copy of ``rtl/`` and the
affected bench runs were run on it: all three pass the new bench, as they
passed the old one. None is killed, and the design is unchanged.

2 New checks
============

- Every run checks that the outputs change only in the time step of a rising
  edge of clk, or when rst_n moves (interface specification, section 1). It
  failed on a ``pred_data`` register clocked on the falling edge (9 of 11
  runs) and on ``pred_last`` 0.2 ns late.
- The edges run sends five PUs that reach below the picture, one wholly below
  it and one at pu_y = 511, and checks the beat count, ``pred_last``, that the
  unit never hangs and that no fill reads a tile outside the picture. With
  expected beats computed on regions pulled back inside the picture, the
  unmutated RTL passed and mutant 20 failed at the fifth beat; that rule is
  not in the specification, so the run does not check those samples.
- The reset run resets while every luma lane filters the first region of a
  bi-predicted PU of four 8x4 regions, then checks a PU whose first region is
  split 4x8 exactly. It failed on one corrupted expected byte.

``signoff run --only lock,design,bench,coverage`` passed on the RTL with the
new bench: 11 of 11 runs, 99.75% of lines, 99.67% of branches. The mutant
check has not been run with the new bench, and the gate-level runs neither.

3 Weaknesses
============

- Survivor 20 can be killed once the specification states what the unit
  does with rows below the picture; until then the overrun samples are
  unchecked.
- The reset in the lanes relies on the read slots still running at the first
  beat, about 25 cycles of margin; a pipeline change could move the reset out
  of that window without any failure showing it.
- The arguments for survivors 9 and 108 are a probe and a proof outside the
  repository, not tests.
- Started with every register at 1 (``+verilator+rand+reset+1``), the reset
  run trips the RTL's output-overrun assertion before its first reset, on the
  unmutated RTL too; sign-off's bench runs do not use that start.
- The bench's runs took 46 s under load against 36.2 s in run r004; sign-off
  notes runs over 40 s.
