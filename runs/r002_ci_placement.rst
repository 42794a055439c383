==========================================
Run r002: CI run through placement
==========================================

1 Purpose
=========

The run is ``bash .ci/run`` on a clean clone of commit af45b70 with an empty
HOME, as CI runs it. It checks that the test command installs what it uses
and passes, and gives the placement figures after the setup repair added
after run r001.

2 Results
=========

The whole run took 17 min 50 s on 15 cores and exited 0. Table 1 gives the
figures.

.. table:: Table 1  Figures of run r002

   ==============================  =========================================
   figure                          value
   ==============================  =========================================
   lock, design, bench, mutants    pass (bench 13 of 13, mutants 2 of 2)
   four-state reset run            20 passed, 0 failed
   synthesized cells               80,728 (74,965 without buffers)
   flops, clock gates              15,786 and 397
   VT share at synthesis           LVT 21.4%, RVT 65.4%, SLVT 13.3%
   core (width x height)           296.0 um x 148.0 um
   placed area, utilization        24,862 um2 with macros, 57%
   scan chains                     8 chains of 1,973 flops
   worst setup slack, func, SS     +25.8 ps, TNS 0
   floorplan and scan check        22 passed, 0 failed
   signoff --early                 lock, placement, exceptions, sdc and
                                   constrained pass in every mode
   ==============================  =========================================

The worst path now runs inside the texture cache, from the probe set register
to the way lookup register (920.9 ps of arrival against 946.7 ps required).
Global placement converged without the divergence of run r001, and
``repair_timing`` found no setup violation after ``repair_design``, which had
inserted 878 buffers on 103 nets for slew. The ``rst_n`` path to
``m_axi_rready`` met in this placement, so the setup repair did not act on it
here, while it took that path from -50.5 ps to +9.7 ps on the database of run
r001.

The synthesized count differs from run r001 by 253 cells, because the texture
cache changed between the two runs.

3 Not checked
=============

No clock tree, hold repair, routing, parasitics, power or IR drop was run.
The slack rests on ideal clocks and on the typical-only SRAM model with its
10% derate, so it is an estimate.
