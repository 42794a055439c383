===============================================================
Run r017: release 1.0, make signoff from an empty build folder
===============================================================

1 Purpose
=========

Release 1.0 asks that ``make signoff`` from a clean checkout of the release
commit, with an empty build folder, end in SIGNOFF PASS in all three modes
with every own check passing, and that ``signoff run signoff/bvsp.toml
--release`` then pass. Run r016 met sign-off and the own checks, but its
layout up to routing came from run r015's build. Run r017 is the release
run: commit 1b74b70, which the tag ``v1.0`` names.

2 Change
========

None to the design or the flow. Commit 1b74b70 differs from commit 0204619
(run r016) only in records, documents and pictures (``runs/``,
``README.rst``, ``doc/``). Of these, a stage reads only
``runs/signoff.csv``: the memory-test map takes its cycle count from it, and
that count (5,135) is the same in both commits.

3 How it ran
============

``make signoff`` in a fresh clone of commit 1b74b70, whose ``build/`` was a
link to a new, empty folder, from 21:11 to 23:33 on 2026-12-25 (141 minutes
53 seconds), with nothing else running beside it:

.. table:: Table 1  Stage times, run r017

   ====================================================  ==========
   stages                                                time
   ====================================================  ==========
   synthesis through global routing (four sessions)      31.7 min
   detailed routing, 12 threads (7 passes)               68.5 min
   extraction, swaps, hold reports, fill, GDS, pictures  17.9 min
   and the views and maps
   sign-off and the own checks, side by side             23.9 min
   ====================================================  ==========

Then, in the same clone and build, ``signoff run signoff/bvsp.toml -j 8
--release --out build/signoff-release`` (section 4).

4 Result
========

.. code-block:: text

   scan hold fast: scan inputs under 24 ps: 11810, buffered 1114, same clock leaf and left 10696
   scan hold fast_shift: scan inputs under 24 ps: 10851, buffered 183, same clock leaf and left 10668
   eco: clock cell u_registers.u_config_gate.u_cell_clone_4 R -> SL, on the clock of cfg_height[7]_reg/CLK at 350.3 ps
   eco: clock cells sped up: 1, latest clock pin cfg_height[7]_reg/CLK at 326.5 ps
   SIGNOFF PASS bvsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold margin: func  FF       6.9 ps  (at least 6.0)  ok
   hold margin: mbist FF       6.9 ps  (at least 6.0)  ok
   hold margin: shift FF       6.9 ps  (at least 6.0)  ok
   checks passed: signoff-run scan-shift four-state clock-check floorplan-final check-views hold-margin

Sign-off passes in all three modes and every own check passes: scan shift
(0 mismatches through 8 chains of 1,834 and 1,835 flops), four-state reset
run (20 of 20), clock check (insertion and skew 326.5 and 56.1 ps at SS,
221.3 and 41.4 at FF, 256.8 and 46.4 at TT; clock-gate CLK slew 50.2 ps at
TT; SLVT 11.72% of 75,953 cells), floorplan and scan check (22 of 22), view
check (91 of 91) and hold margin (+6.9 ps at FF in every mode).

The run repeats run r016 exactly. The global-routing database and the
databases of the clock tree and its slow-corner repair are bit-identical to
run r015's; detailed routing met 19,337 violations after its first pass and
0 after the seventh, as in run r015. Sign-off's report equals run r016's in
every figure and item but the run times, the folder names and the GDS's
checksum; the GDS equals run r016's in every record but the date fields of
its library and structure headers, and the SPEF differs in its date line
only. ``make signoff`` wrote ``runs/signoff.csv`` anew and it equals the
committed file byte for byte.

The figures are those of table 1 of the README: setup +15.4 ps at SS in
``func`` and ``mbist`` and +65.1 ps in ``shift``; hold +6.9 ps at FF, +16.4
ps at TT and +27.3 ps at SS; clock slew 52.9 ps at TT; port-register skew
25.6 ps in ``func``; worst slew 294.8 ps at SS; static IR drop VDD 1.22% and
VSS 1.60% and power 112.0 mW at TT (estimates, typical-only macro model);
67,050 synthesized cells; 75,953 placed standard cells, 5,805 hold buffers
(1,297 on scan inputs), 706,893 um of wire, 0 DRC and router violations.

``signoff run signoff/bvsp.toml -j 8 --release --out
build/signoff-release`` on the same build ran from 23:35 to 00:00
(24 minutes 29 seconds), the record of figures compared with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bvsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Not checked
=============

- The routed-database buffer stage did not run (``ECO_HOLD_BUFFERS=0``, as
  in runs r015 and r016); the two endpoints under 8 ps at FF are macro inputs
  at +6.9 and +7.8 ps, judged by the hold-margin check.
- The weaknesses of the README's section "Known weaknesses" stand unchanged.
