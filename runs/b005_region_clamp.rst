========================================================
Run b005: the region clamp specified, survivor 20 caught
========================================================

1 Cause
=======

Mutant 20 sets bit 7 of ``height_last`` in the value that the intake selects
when a region row lies below the picture. It survived runs b003 and b004
because the specifications left the samples of such a region unspecified, so
the bench checked only the beat count and ``pred_last`` of the ``overrun``
case and of the last two commands of ``edges_a``.

The intake clamps the region column to ``width_last`` and the region row to
``height_last`` before it forms the depth position, and the texture position
is formed later from the same clamped region. A region right of the picture
or below it is therefore predicted exactly as the region of the last region
column or row, with the command's own disparity and views. The texture cache
also skips the fill of a tile row below the picture, so the mutated region
takes whatever the luma and chroma banks hold.

2 Fix
=====

The interface specification (section 2) and the specification (section 2.2)
now state that rule, with ``(xR, yR) = (min(xP + 8 rx, W - 8), min(yP + 8 ry,
H - 8))``. A command that names a view without a picture of the current size
still gives unspecified samples. The model applies the clamp in
``Command.regions`` and its self-test covers a PU past both edges (109 checks
pass). The ``overrun`` and ``edges_a`` cases were regenerated with every beat
checked, and ``edges_b`` gained two PUs past the corner of scene b
(256 x 16), whose last region column and row (31 and 1) differ from scene a's
(16 and 7). The edges run now fails a case that carries any unchecked beat.

Each new check was seen to fail on a private copy of the repository, with
the bench and cases of commit e7b0a73 for the first, second and fourth item
below and those of commit caa7021 for the third:

- Mutant 20 applied by hand (``? height_last :`` made
  ``? (height_last | 9'h080) :`` in the ``region_y`` clamp, the tool's "$mux,
  pin B, bit 7 of 9") fails ``test=edges`` at the first region below the
  picture.
- The same change of bit 7 in the ``region_x`` clamp fails ``test=edges`` at
  ``edges_a`` command 22, beat 4.
- A stuck-at-0 of ``width_last[0]`` in the ``region_x`` clamp, which scene a
  cannot show, fails ``test=edges`` at ``edges_b`` command 13, beat 8.
- The ``overrun`` file of commit 7e874ad, with its unchecked beats, fails with
  the unmutated RTL.

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 79 s
           fail run/test=edges: BENCH FAIL too many errors (test edges, seed 1, cycle 19190), after:
           ERROR at 19076.500 ns, cycle 19077: case overrun command 0 (d0fffa0003200e00) beat 4
           (region 1, row pair 0): pred_data cbd1d5d98e949aa0a4709dc3d4c2c5c3797c907dd2bdc2c0, ex...
   FAIL  bench        13 of 14 items passed, 74 s
           fail run/test=edges: BENCH FAIL case overrun leaves 124 of 124 beats unchecked

3 Figures
=========

``signoff run signoff/bvsp.toml --only lock,design,bench,coverage -j 3`` and
``--only mutants -j 3`` on commit caa7021:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 162 s
   test edges passed: 44 commands, 828 beats, 554 bursts, 1057 register accesses, 1 resets, 36563 cycles
   PASS  mutants      2 of 2 items passed, 445 s
           note: survivor 9 (all): rtl/bvsp_clock_gate.sv:12: u_texture_cache.g_reference[0].g_list[0].u_gate.clk
           inverted at pin CLK of u_output.g_entry[12].u_left_gate.u_cell
           note: survivor 108 (control): rtl/bvsp_luma_filter.sv:148: u_reset.reset_n stuck at 1 in
           'first_valid <= 1'b0;', in the logic of g_luma_lane[6].u_filter.first_valid
   all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   20,all,caught,test=edges,"rtl/bvsp_intake.sv:263: u_intake.height_last[7] stuck at 1 in ..."

Table 1 compares the figures with those of run b004.

.. table:: Table 1  Before and after

   ==============================  ======================  ======================
   figure                          b004 (commit 008fa45)   b005 (commit caa7021)
   ==============================  ======================  ======================
   bench items                     14 of 14                14 of 14
   beats of the edges run          780                     828
   beats whose samples it checks   644                     828
   lines, branches                 99.75%, 99.67%          99.75%, 99.67%
   mutants, all draw               28 of 30 (93.3%)        29 of 30 (96.7%)
   mutants, control draw           19 of 20 (95.0%)        19 of 20 (95.0%)
   survivors                       9, 20, 108              9, 108
   ==============================  ======================  ======================

The 11 bench runs took 16.7 s of wall time together.

4 Survivors 9 and 108
=====================

Survivor 9 writes the left half of output entry 12 at the falling edge of the
cycle in which it is enabled instead of the next rising edge. A port could see
that only if the entry were read in the cycle of its write, which the region
credits never allow and the RTL's overrun assertion rejects, so no port-level
test was found.

Survivor 108 lets ``first_valid`` of luma lane 6 follow its enable during
reset, so the lane's prediction register may be rewritten once more after a
reset begins. That register is used only two cycles after an enable outside
reset has written it again, and lanes 4 to 7 of a 4x8 slot are never read, so
no port-level test was found either.

5 Not checked
=============

- The gate-level runs were not repeated with the new cases.
- ``make bench`` was not used, because it runs at 6 cores. The same checks
  ran through the command at 3.
- The clamp is checked on two picture sizes only. A bit of ``width_last`` or
  ``height_last`` that is 0 in both (bits 5 to 8 of the column, 3 to 8 of the
  row) can stick at 0 without any run failing.
- No port-level test was written for survivors 9 and 108.
