=================
BVSP unit runs
=================

Table 1 lists every flow run that decided something, with the stage it
reached. WNS and TNS are setup figures at the SS corner in mode ``func`` with
ideal clocks, 5% OCV and 10% on the macros, after placement repair. Area is
the placed standard-cell area reported by OpenROAD. A dash marks a figure that
the stage reached does not produce.

.. table:: Table 1  Runs

   =====  ==========  ========  ==========  ========  ========  ======  ========  ======  ==========
   run    date        commit    stage       WNS ps    TNS ps    hold    overflow  DRC     area um2
   =====  ==========  ========  ==========  ========  ========  ======  ========  ======  ==========
   r001   2026-12-23  tree      placement   -50.5     -50.5     --      --        --      24,766
   r002   2026-12-23  af45b70   placement   +25.8     0         --      --        --      24,862
   r003   2026-12-24  a6d4f27   gl. route   -12.0     -15.1     -34.4   0         27,037  25,991
   r004   2026-12-24  ea36855   sign-off    +2.2      0         -45.5   0         0       25,991
   r005   2026-12-24  8f4d92c   gl. route   +9.0      0         +5.0    0         --      25,391
   r006   2026-12-24  07d1ece   sign-off    +26.4     0         -4.3    0         0       25,391
   r007   2026-12-25  afbd2d0   sign-off    +12.0     0         +0.4    0         0       25,626
   r008   2026-12-25  866920f   sign-off    +12.0     0         +0.4    0         0       25,626
   r009   2026-12-25  7e874ad   sign-off    +12.0     0         +0.4    0         0       25,626
   r010   2026-12-25  9acf465   sign-off    +12.0     0         +0.4    0         0       25,626
   r011   2026-12-25  4f3a589   gl. route   -4.4      -12.8     +10.0   0         --      25,635
   r012   2026-12-25  9ee31d8   views       --        --        --      --        --      --
   r013   2026-12-25  bfcf9d9   eco         +20.1     0         +3.9    0         0       22,855
   r014   2026-12-25  5b4809b   sign-off    +20.1     0         +3.9    0         0       22,855
   r015   2026-12-25  61013e8   sign-off    +15.4     0         +6.9    0         0       22,855
   r016   2026-12-25  0204619   sign-off    +15.4     0         +6.9    0         0       22,855
   r017   2026-12-25  1b74b70   release     +15.4     0         +6.9    0         0       22,855
   r018   2026-12-26  3836598   eco route   -224.5    -4,866.0  --      0         0       --
   r019   2026-12-26  bc6bc1b   sign-off    +7.0      0         +4.2    0         0       --
   r020   2026-12-26  a4c9a16   sign-off    +12.2     0         +5.8    0         0       --
   r021   2026-12-26  63e8c1b   eco route   --        --        --      0         47      --
   r022   2026-12-27  649b913   sign-off    +5.1      0         +8.9    0         0       --
   r023   2026-12-27  976e268   eco route   --        --        --      --        --      --
   =====  ==========  ========  ==========  ========  ========  ======  ========  ======  ==========

Run r001 used the working tree of 9e6a838 with an earlier edit of the texture
cache, so its netlist is not exactly that of any commit. Its record is
r001_first_placement.rst. Run r002 is the CI run of commit af45b70 from a
clean clone with an empty HOME; its record is r002_ci_placement.rst.

Run r003 is the first pass to GDS and sign-off. Its WNS, TNS and hold are the
flow's estimates after global routing with propagated clocks, its DRC count
is the detailed router's after its first pass, which was then stopped, and its
area is the standard-cell area after the clock tree. Its record is
r003_first_full_pass.rst.

Run r004 routes r003's tree to the end and signs the routed block off. Its
WNS, TNS and hold are sign-off's figures in mode ``func`` at SS after
extraction (setup in ``shift`` misses by 118.7 ps on one bounded path), its
DRC count is the detailed router's last, and its area is that after the
clock tree, as in r003. Its record is r004_routed.rst; its sign-off figures
are in signoff.csv.

Run r005 is a clean run with hold repaired at one corner a session, port
buffers and the shift repair; it was stopped in detailed routing, whose first
pass left 39,815 violations. Its WNS and hold are the flow's estimates after
global routing, each from its own corner's session (setup at SS, hold at FF),
and its area is that after the clock tree and repair. Its record is
r005_clean_run.rst.

Run r006 is the first ``make signoff`` from a clean checkout to the verdict
(SIGNOFF FAIL). Its WNS, TNS and hold are sign-off's figures in mode
``func`` (hold at FF; in ``shift`` hold misses by up to 20.9 ps at FF), its
DRC count is the detailed router's last, and its area is that after the clock
tree and repair. Its record is r006_clean_signoff.rst.

Run r007 is the second ``make signoff`` from a clean checkout, with the
changes that r006 called for. Its figures are sign-off's, as for r006 (hold
at FF in every mode), and its area is that after the clock tree and repair.
Its sign-off verdict is SIGNOFF OPEN, on data slew at SS on three nets. Its
record is r007_second_signoff.rst.

Run r008 restarts r007's build at the routed-database swaps, whose script
commit 866920f mends, and runs the rest of ``make signoff``: SIGNOFF PASS in
all three modes. Its figures and area are r007's but for data slew (worst
315.7 ps at SS). Its record is r008_slew_swaps.rst.

Run r009 is the third ``make signoff`` from a clean checkout and the first to
end in SIGNOFF PASS, in all three modes with every own check passing. Every
figure and the final netlist and DEF equal r008's. Its record is
r009_clean_signoff_pass.rst, and runs/signoff.csv holds its figures.

Run r010 signs off commit 9acf465, with the mended swaps stage and the bench
of run b005, on r009's routed database: SIGNOFF PASS, the record of figures
equal to r009's. Its record is r010_signoff_at_9acf465.rst.

Run r011 repeats the tree stage and global routing of r009 on r009's placed
database with clock gate leaves cut to 50 ps of slew at SS and nets whose
loads stand in a line split before the repair. Its WNS, TNS and hold are the
flow's estimates after global routing, each from its own corner's session,
as for r005, and its area is that after the clock tree and repair. Its
record is r011_clock_gate_slew.rst.

Run r012 writes the hand-off views of r009's database again with the mended
abstract and timing models and the new memory-test map, draws the floorplan
picture, and runs the view check, which passes on them with 91 items and
fails on damaged views. It runs no flow stage, so its row has no figures. Its
record is r012_views_and_check.rst.

Run r013 is the first layout at 8 lanes, on the outline derived again. It
stopped in the hold-buffer stage on the routed database, where the detailed
router made no headway on 2,291 spacing violations and ended on DRT-1231. Its
WNS, TNS and hold are the flow's timer after extraction and the swaps, and its
area is that after placement. Its record is r013_eight_lanes_first_layout.rst.

Run r014 takes r013's build on from the routed database with the hold
buffers left out (``ECO_HOLD_BUFFERS=0``): SIGNOFF PASS in all three modes
with every own check passing but the hold margin, +3.9 ps at FF against 6 ps.
Its figures are sign-off's. Its record is r014_eight_lanes_signoff.rst.

Run r015 is ``make signoff`` from a clean checkout of commit 61013e8 with an
empty build folder. Scan inputs launched from another clock leaf or through a
buffer take a hold buffer at global routing when under 24 ps at FF: SIGNOFF
PASS in all three modes and the hold margin met at +6.9 ps at FF, with every
own check passing but the clock check, whose insertion at SS read 350.3 ps
against 350. Its figures are sign-off's and its area that after placement.
Its record is r015_scan_hold_margin.rst.

Run r016 takes r015's clone and build on at commit 0204619, which swaps the
RVT clock gate of the five late registers to SLVT on the routed database:
``make signoff`` began at the swaps, since no earlier stage's inputs had
changed, and ended in SIGNOFF PASS with every own check passing (insertion
326.5 ps at SS, hold margin +6.9 ps); ``signoff run --release`` on its build
then passed too. Its figures are sign-off's. Its record is
r016_clock_gate_swap.rst.

Run r017 is release 1.0: ``make signoff`` from a clean checkout of commit
1b74b70 with an empty build folder, 142 minutes, ending in SIGNOFF PASS in
all three modes with every own check passing, and then ``signoff run
signoff/bvsp.toml --release`` on its build, which passed. It repeats run r016
in every figure; commit 1b74b70 carries the tag ``v1.0``. Its record is
r017_release_1_0.rst.

Run r018 is the first pass of release 1.1's ECO on a copy of run r017's
build, whose final database equals run r017's by md5. It placed, clocked and
stitched the 65 new flops and their 545 cells with no start cell moved, and
decided how the changed nets are routed. Routing the changed nets alone
between the held wires of the start never reached zero violations (25 left at
best), so its eighth try routed the whole block again with the patch stage's
placement, which converged in 7 passes; the row gives that try's setup at SS
after routing (commit 3836598), whose misses on the copied cones, with the
other faults it showed, were mended before run r019. Its record is
r018_statistics_eco.rst.

Run r019 is the first ``make signoff`` of release 1.1 from a clean checkout
with an empty build folder (commit bc6bc1b, 3 hours 56 minutes). Release
1.0's start was rebuilt equal to run r017's, and the ECO's routing converged,
but sign-off failed on the supply connections of the new cells and the fill,
on slew at the scan inputs and enables of the new flops and on one load, and
the hold margin read +4.2 ps at FF against 6; the row's setup and hold are
sign-off's worst. Its record, with the cause of each failure and what was
mended, is r019_release_1_1_first.rst.

Run r020 is release 1.1's second ``make signoff`` from a clean checkout with
an empty build folder (commit a4c9a16, 3 hours 43 minutes), with the counters
in a faster form, the new flops' scan connections buffered and the start's
endpoints under 12 ps of hold buffered before routing. Sign-off ended in
SIGNOFF PASS in all three modes, and two own checks failed: the hold margin
(+5.8 ps at FF on a scan link, which the release flow's swaps could not slow
because they lose bus-bit names) and a clock gate's CLK slew at TT (61.7 ps),
both moved by routing the clock tree's wires again. Its record is
r020_release_1_1.rst.

Run r021 is release 1.1's third ``make signoff`` from a clean checkout with
an empty build folder (commit 63e8c1b), whose ECO routing keeps the wires of
the clock tree's own nets. Release 1.0's start was rebuilt equal to run
r017's; the ECO's detailed routing stood at 47 violations after pass 5, 37 of
them on kept clock nets with a non-default rule, and the kernel stopped its
stubborn-tile pass for lack of memory (47 GB) after 3 hours 24 minutes. The
row's DRC count is the router's last. Its record is
r021_release_1_1_clock_wires.rst.

Run r022 is ``make signoff`` of commit 649b913 on run r021's build, whose
start stages were up to date, so it is not a release run. The ECO keeps only
the clock tree's nets without a non-default rule; its routing converged in
19 passes (105 minutes), and sign-off ended in SIGNOFF PASS in all three
modes with every own check passing (hold margin +8.9 ps at FF, clock-gate
CLK slew 49.0 ps at TT). The row's setup and hold are sign-off's worst. Its
record is r022_release_1_1_tree_wires.rst.

Run r023 is ``make signoff`` of commit 976e268 from a clean checkout with an
empty build folder, meant as release 1.1's release run. It rebuilt the start
equal to run r017's by md5 and reached the ECO's global-route result of run
r022, but its machine took 2.4 to 3.2 times as long for each stage, and it
was stopped at 13:23:48 in the first pass of the ECO's detailed routing.
Its record is r023_release_1_1_slow_machine.rst.

The bench and mutant runs on the RTL are recorded in
b001_bench_and_mutants.rst, with the eight surviving mutants that still need
better tests, and b002_coverage.rst, which gives the first coverage run
(99.75% of lines, 99.67% of branches) and the new tests that catch five of
those survivors. b003_surviving_mutants.rst gives the sharper tests for the three
mutants that still survive, none of which they kill. b004_gate_level_bench.rst
gives the bench whose two gate-level faults are mended, with the first mutant
check on it (93.3%, 95.0%, the same three survivors).
b005_region_clamp.rst gives the rule for regions right of and below the
picture, now in the specifications and the model, whose checked samples catch
survivor 20 (96.7%, 95.0%, survivors 9 and 108).
b006_eight_lanes_bench.rst gives the bench at 8 and 16 lanes on the RTL of
commit 384a6c1, whose default is 8: the workload's cycles on hits and the time
``m_axi_rready`` stays low are checked against the interface specification at
each size, all runs pass at both (45.45 and 90.91 regions/us), mutants score
96.7% and 95.0% at 8 lanes with the two survivors of b005, and CI runs the
bench at 16 lanes beside ``make bench``.
b007_unit_tests.rst gives the testbenches of the output buffer and the luma
lane at their own ports, which catch survivors 9 and 108 there on every seed
and run in CI with the hand-applied mutants.
