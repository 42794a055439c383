==========================================
Run b001: bench and mutants on the RTL
==========================================

1 Results
=========

``signoff run signoff/bvsp.toml --only lock,design,bench`` on commit 9e6a838
passed lock, design and all 13 bench items (ten runs and their figures) in
59 s. ``--only mutants`` on commit 07a721f passed both items in 5 min 41 s
with 6 jobs. Table 1 gives the figures.

.. table:: Table 1  Bench figures

   ======================================  ========
   figure                                  value
   ======================================  ========
   bi-predicted regions per us, on hits    90.91
   same, misses at 100 cycles              20.88
   same, misses at 200 cycles              12.39
   memory test cycles                      5,135
   ======================================  ========

The miss figures come from one cold pass of the workload's 64-region window
at a fixed AXI latency.

Before this run the ``reset`` run failed: a register write was acknowledged
while 4 beats of an accepted command were still in the aligner and filters,
because neither the texture cache nor the output counted them as busy. The
texture cache now reports idle only with every region credit back. The
``directed`` run also failed: its error-beat case counted fetches of the
failed line only from the second command on, while the cache fetches it again
inside the first command once the waiting requests have read it, as the
specification allows. The case now counts fetches from the error beat on.

2 Surviving mutants
===================

The check passed, but eight drawn mutants survived. Each needs a better test,
and none has one yet.

.. table:: Table 2  Survivors

   ====  ============================================================================
   id    mutant
   ====  ============================================================================
   9     a texture-cache tag gate's clock inverted at an output-buffer gate
   20    ``height_last[7]`` stuck at 1 in the intake's region row clamp
   21    the enable of texture tag gate 104 stuck at 0
   26    bit 0 of the chroma base register index inverted
   92    ``allocate_line[92]`` inverted in the enable of tag gate 92
   104   the depth cache's ``beat_error_seen`` stuck at 1
   108   reset of ``first_valid`` in luma lane 6 lost
   110   the chroma beat tag compare of the texture cache's error line stuck at 1
   ====  ============================================================================

Survivors 20 and 26 point at missing cases: a picture taller than 1,024 rows
with a command on its bottom rows, and distinct chroma bases for views 0 and 1
read back through the register port. Survivors 104 and 110 point at error
beats on depth and chroma fills, which the bench injects only on luma fills.
