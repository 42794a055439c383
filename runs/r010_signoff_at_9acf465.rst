=====================================================
Run r010: sign-off of commit 9acf465 on r009's block
=====================================================

1 Purpose
=========

The commits after run r009's commit 7e874ad change the swaps stage's timing
refresh and two parse guards of the flow (commit 319ff91), and the
specification, model, cases and bench for regions right of and below the
picture (commits e7b0a73 to 9142a08, run b005). Run r010 signs the block off
at commit 9acf465, which carries both, on r009's routed database, so that the
verdict holds for the project's sources as they now stand.

2 How it ran
============

A clean clone of commit 9acf465 had ``build/bvsp`` linked to r009's build
and ran ``signoff run signoff/bvsp.toml -j 12`` into a folder of its own from
09:56 to 10:25 on 2026-12-25, with nothing else on the machine. No stage of
the flow was run. The database is r009's, which the changed swaps stage would
make again: on r008's routed database, the same as r009's, it makes the same
eight swaps (commit 319ff91).

3 Sign-off
==========

.. code-block:: text

   PASS  bench        14 of 14 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  gatesim      22 of 22 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1305 s
           note: survivor 9 (all): rtl/bvsp_clock_gate.sv:12: ...
           note: survivor 108 (control): rtl/bvsp_luma_filter.sv:148: ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bvsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check reads 96.667% on the all draw (29 of 30) and 95% on the
control draw (19 of 20), as in run b005. The gate-level runs, which r009 ran
with the older cases, pass with the cases of run b005. The record check
compared the run's figures with ``runs/signoff.csv`` (r009's) and found all
21 equal. The project's own checks were not run again, since neither their
scripts nor the database changed since r009.

4 Result
========

Commit 9acf465 is signed off on r009's block: SIGNOFF PASS in all three modes,
with the figures of r009.
