==================================================================
Run r023: release 1.1 on a slower machine, stopped in ECO routing
==================================================================

1 Purpose
=========

Run r023 is the release run of release 1.1: ``make signoff`` of commit
976e268 from a clean checkout with an empty build folder. Commit 976e268
changes no stage input since commit 649b913, whose stages after the start
converged and passed sign-off in run r022 on an earlier run's start.

2 How it ran
============

``make signoff`` in a fresh clone of commit 976e268, whose ``build/`` was a
link to a new, empty folder, from 08:07:25 on 2026-12-27. Beside it ran only
a scratch simulation of four threads for about 20 minutes during synthesis
and placement. The machine of this run took 2.4 to 3.2 times as long as that
of run r021 for each group of stages in table 1, so the whole run would have
taken about 11 hours. ``make`` was therefore stopped at 13:23:48, in the first
pass of the ECO's detailed routing, because the run could not end in the
time the machine was available.

.. table:: Table 1  Stage times, run r023 against run r021

   ===========================================================  ==========  ==========
   stages                                                       run r023    run r021
   ===========================================================  ==========  ==========
   release 1.0's start, synthesis through global routing        89.9 min    28 min
   release 1.0's start, detailed routing, 12 threads            176.4 min   66 min
   release 1.0's start, extraction, swaps, hold reports, fill   29.8 min    10 min
   ECO source, resynthesis, patch and global-route sessions     16.6 min    7 min
   ===========================================================  ==========  ==========

The processor reported 15 cores of an AMD EPYC at 2.0 GHz, with no steal
time and, during detailed routing, no other load, so the difference is the machine's speed.

3 Result
========

The start stage found the rebuilt final database and DEF equal to run r017's
(md5 051c504f... and 3b04b070...). Detailed routing of the start read 19,337,
2,127, 1,349, 60, 3, 3 and 0 violations after its seven passes, with run
r017's first and last counts. The ECO's global-route stage kept 1,309 clock nets with their
wires, took off 75,762 others and buffered 243 endpoints, none left for
setup, with setup at SS +11.8 ps on estimates, as in run r022. The ECO's
detailed routing had begun its first pass when the run was stopped, so this
run gives no sign-off result.

4 Not done
==========

Release 1.1 still needs ``make signoff`` of commit 976e268 or a later one that
changes no stage input, from a clean checkout with an empty build folder, run
to its end, then ``signoff run signoff/bvsp.toml --release``,
``runs/signoff.csv`` from that run, the final figures in the integration
notes' section 12 and the README, and the tag ``v1.1``. At this machine's
speed the run takes about 11 hours.
