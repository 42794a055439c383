==========================================================
Run b004: the bench's two gate-level faults mended
==========================================================

1 Changes
=========

Commit afbd2d0 mends the two faults of the bench that failed the reset and
resident runs on the final netlist in runs r003 to r006 (both were listed
misses of the bench, not of the design):

- The reset run's scan visit expected ``scan_out`` to stay 0, which holds only
  in the RTL, where ``scan_out`` is tied low before the chains are stitched.
  The visit now shifts 4,096 cycles (over twice the longest chain) with
  ``scan_in`` held constant and then asks ``scan_out`` to hold one known value
  for 64 more shifts, in either view. While the flops carry chain data, the
  functional port checks and the AXI responder pause until the reset that ends
  the visit.
- The resident run's register clock had every 25th edge in the same
  picosecond as a ``clk`` edge, so the netlist's ``reg_req`` synchronizer took
  the request one cycle later than the RTL's, both legal. Its period is now
  an odd number of quarters of the ``clk`` period (2.25 to 3.75 ns), starting
  1/16 of a period in, which keeps every register clock edge at least 62 ps
  from every ``clk`` edge; the run checks that distance and fails under 50 ps.
- The resident run allows one replaced line per failed texture set: a
  request that probes a failed tile while its way is still pinned takes
  another way of the set and replaces a valid line there, as section 5.2 of
  the specification and section 9.7 of the interface specification state.

2 Figures
=========

``signoff run signoff/bvsp.toml --only lock,design,bench,mutants,coverage``
on commit 008fa45 (RTL and bench as afbd2d0) at 4 threads, on 2026-12-25:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 680 s
   all:     93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   lines 99.746 % (1573 of 1577), branches 99.668 % (601 of 603)
   bench_bipred_regions_per_us=90.91 miss100=20.67 miss200=12.32
   bench_mbist_cycles=5135

The survivors are the same three as in run b003 (mutants 9, 20 and 108), with
the reasons given there. The throughput figures on misses moved from 20.88
and 12.39 regions per microsecond to 20.67 and 12.32 with the new bench; the
cause of that move was not traced.

``signoff run --only gatesim`` on run r006's final netlist with this bench
passed all 22 gate-level runs, in 2,058 s. Each new check was seen to fail
once on a bad input before the commit. The mutant check above is the first
with this bench.

3 Weaknesses
============

- Under Verilator ``$isunknown`` never fires, so the "known" part of the
  steady ``scan_out`` check acts only in the four-state gate-level runs.
- The RTL has no check of its own that ``scan_out`` is 0.
- The port monitors are off for the whole scan visit, so a port that moves
  in shift is not caught by this run; the scan shift simulation of
  ``scripts/scan_shift`` checks the chains.
- The flush length is fixed at 4,096 shifts; a chain longer than that would
  not be flushed.
- The register clock now takes fewer phases relative to ``clk`` than before.
