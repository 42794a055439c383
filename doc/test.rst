=============================
BVSP unit test map
=============================

1 Test access
=============

The BVSP unit has two test facilities. Full scan loads and unloads every flop
of the unit except the two of the reset synchronizer through eight chains, and
a built-in self-test runs March C- on all 17 ``fakeram_256x64`` macros at
1.0 GHz. Both are reached from pins on the south edge. The memory test can also
be started and read back through the register port. Table 1 gives the test
pins. Their budget is 500 ps in every mode, counted as in the interface
specification, section 1.

.. table:: Table 1  Test pins

   =================  ===  =====  ================================================================
   pin                dir  width  function
   =================  ===  =====  ================================================================
   ``clk``            in   1      core clock, also the scan shift and capture clock
   ``rst_n``          in   1      reset, active low
   ``test_mode``      in   1      scan mode, 1 throughout shift and capture
   ``scan_enable``    in   1      1 for shift and 0 for capture, and the test enable of every
                                  clock gate
   ``scan_in``        in   8      chain inputs, bit i feeds chain i
   ``scan_out``       out  8      chain outputs, bit i ends chain i
   ``mbist_start``    in   1      memory test start, taken on its rising level
   ``mbist_done``     out  1      memory test done
   ``mbist_fail``     out  1      memory test failed, valid while ``mbist_done`` is 1
   =================  ===  =====  ================================================================

Table 2 gives the pin settings of each test mode.

.. table:: Table 2  Test modes

   ============  ===============  =================  ===========  =========================================
   mode          ``test_mode``    ``scan_enable``    ``clk``      ``rst_n``
   ============  ===============  =================  ===========  =========================================
   memory test   0                0                  1.0 GHz      1 after a reset of the minimum length
   scan shift    1                1                  100 MHz max  held at 1
   scan capture  1                0                  100 MHz max  free, acts at the capture edge
   ============  ===============  =================  ===========  =========================================

2 Scan
======

2.1 Chains
----------

The chains are built from mux-D scan flops ``SDFHx*_ASAP7_75t_*``, which the
flow swaps in after synthesis and stitches by location on the placed database.
After the clock tree, each chain keeps its flops but takes the flops of one
clock leaf in a row, so that most shift paths start and end on one leaf.
There is no lockup latch, because every scan flop is on the rising edge of
``clk``. Table 3 gives the chains of run r017 (those of runs r014 and r016 were
the same).

.. table:: Table 3  Scan chains

   =====  ===============  ================  ======  ==========================
   chain  input            output            length  inverted at ``scan_out``
   =====  ===============  ================  ======  ==========================
   0      ``scan_in[0]``   ``scan_out[0]``   1,835   yes
   1      ``scan_in[1]``   ``scan_out[1]``   1,835   yes
   2      ``scan_in[2]``   ``scan_out[2]``   1,835   yes
   3      ``scan_in[3]``   ``scan_out[3]``   1,835   yes
   4      ``scan_in[4]``   ``scan_out[4]``   1,835   yes
   5      ``scan_in[5]``   ``scan_out[5]``   1,834   no
   6      ``scan_in[6]``   ``scan_out[6]``   1,834   no
   7      ``scan_in[7]``   ``scan_out[7]``   1,834   no
   =====  ===============  ================  ======  ==========================

The 14,677 scan flops are every flop of the unit but the two of the reset
synchronizer, which have an asynchronous clear and stay out of the chains.
Chain lengths change only when the chains are stitched again, and the chain
map of section 2.3 always gives the current ones.

2.2 Shift and capture
---------------------

``scan_in`` is sampled at the rising edge of ``clk``, and ``scan_out`` changes
after it. A full load or unload takes as many shifts as the longest chain,
1,973, and all eight chains shift together. While ``scan_enable`` is 1, every
clock gate passes the clock. In capture each gate follows its own functional
enable.

``SDFHx*`` has only an inverted output, so each scan flop inverts the bit on
its way to the next one. A register at position p (0 is the one behind
``scan_in``) therefore holds the inverse of its ``scan_in`` bit when p is odd,
and a chain with an odd length delivers the inverse of the bit at ``scan_in``.
For unload, the value of the register at position p reaches ``scan_out``
inverted when the chain length minus p is odd. The chain map of section 2.3
gives both inversions for every register.

``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches the
synchronous resets and the reset terms of the clock gate enables directly. In
shift the scan multiplexers ignore the reset, and ``rst_n`` is held at 1. In
capture, ``rst_n`` at 0 resets every register that has a reset at the capture
edge. The tester changes ``rst_n`` only between scan cycles.

No chain ends on the first stage of a synchronizer, so a value that the
``reg_req`` synchronizer samples at capture always passes a second flop before
it reaches ``scan_out``.

2.3 Chain map
-------------

The full order of every chain is given in ``bvsp_scan_chains.txt``, which is
delivered with the netlist. It is generated by ``scripts/scan_shift/chain_map.py``
from the chain map that scan stitching writes, and its header says so. The
header lists the chains of table 3. Table 4 gives the columns of its body, one
line for each scan flop.

.. table:: Table 4  Columns of the chain map

   ================  ==========================================================================
   column            content
   ================  ==========================================================================
   chain             chain number, 0 to 7
   position          position in the chain, 0 behind ``scan_in``
   load shift        shift of a load, counted from 1, whose ``scan_in`` bit the register takes
   load inv          1 when the register holds the inverse of that bit
   unload shift      shifts after capture before ``scan_out`` shows the register
   unload inv        1 when ``scan_out`` shows the inverse of the register
   register          flop instance in the netlist, named after its RTL register and bit
   ================  ==========================================================================

2.4 Macros in scan
------------------

The macros are not in the chains. Each macro collar has a 64-bit bypass
register, which is in the chains and is clocked on every edge while
``test_mode`` is 1. It captures the XOR fold ``wdata ^ {54'b0, ce, we,
addr[7:0]}`` of its macro's functional inputs, so the logic in front of the
macro is observed. While ``test_mode`` is 1 the register also replaces the
macro read data towards the functional logic, so the logic behind the macro is
controlled from the chains.

3 Memory test
=============

3.1 Algorithm
-------------

The controller runs March C- with the elements of table 5 on all 17 macros at
once. It broadcasts one operation and one address each cycle through two
register stages, its own and one in each collar, so every macro sees the same
operation at the same address in the same cycle.

.. table:: Table 5  March C- elements

   =======  ==========  ==========  ========================
   element  order       operations  cycles per background
   =======  ==========  ==========  ========================
   M0       ascending   w0          256
   M1       ascending   r0, w1      512
   M2       ascending   r1, w0      512
   M3       descending  r0, w1      512
   M4       descending  r1, w0      512
   M5       ascending   r0          256
   =======  ==========  ==========  ========================

The six elements run first with a solid data background, in which all 64 bits
of a word carry the operation's value, and then with a checkerboard. In the
checkerboard the even bits of the word at address a carry the value XOR
``a[0]`` and the odd bits its inverse, so adjacent bits and adjacent addresses
differ. The two backgrounds take 2 x 2,560 = 5,120 operation cycles.

Each collar compares every read word in full with the expected word, keeps a
sticky fail flag and reports each failing read to the controller, which delays
the broadcast address to match and keeps the macro and address of the first
failing read. When several macros fail on the same read, the lowest macro
index is kept.

3.2 Sequence and cycle count
----------------------------

A start comes from a rising level of ``mbist_start`` at a rising edge of
``clk`` or from a write of 1 to CONTROL.MBIST_START. The start is latched and
holds ``cmd_ready`` low. The controller waits four cycles for commands taken
just before the hold, then until the unit is idle. It then invalidates both
caches, clears TABLE_LOADED and the collar fail flags, runs the 5,120
operation cycles and waits seven more for the last compares before it raises
``mbist_done``. With the unit idle the bench measured 5,135 cycles from the
start to ``mbist_done`` (run record "Run b001: bench and mutants on the RTL",
table 1), against a limit of 20,000. A start during traffic first waits for the
accepted commands to finish.

3.3 Macros and results
----------------------

Table 6 gives every macro with its collar and its bit in MBIST_FAIL_MAP. The
index is also the value of MBIST_FIRST_FAIL.MACRO for that macro. All macros
are tested in the same cycles, so the index orders only the results. Each
macro instance is ``u_sram.u_macro`` inside its collar.

.. table:: Table 6  Macros under test

   =====  ================  ========================  ==================
   index  macro             collar instance           MBIST_FAIL_MAP bit
   =====  ================  ========================  ==================
   0      depth bank 0      ``u_depth_collar_0``      0
   1      depth bank 1      ``u_depth_collar_1``      1
   2      depth bank 2      ``u_depth_collar_2``      2
   3      depth bank 3      ``u_depth_collar_3``      3
   4      disparity table   ``u_table_collar``        4
   5      luma bank 0       ``u_luma_collar_0``       5
   6      luma bank 1       ``u_luma_collar_1``       6
   7      luma bank 2       ``u_luma_collar_2``       7
   8      luma bank 3       ``u_luma_collar_3``       8
   9      luma bank 4       ``u_luma_collar_4``       9
   10     luma bank 5       ``u_luma_collar_5``       10
   11     luma bank 6       ``u_luma_collar_6``       11
   12     luma bank 7       ``u_luma_collar_7``       12
   13     chroma bank 0     ``u_chroma_collar_0``     13
   14     chroma bank 1     ``u_chroma_collar_1``     14
   15     chroma bank 2     ``u_chroma_collar_2``     15
   16     chroma bank 3     ``u_chroma_collar_3``     16
   =====  ================  ========================  ==================

Table 7 gives the result pins and registers. The register port and its timing
are given in the interface specification, sections 5 and 6.

.. table:: Table 7  Memory test results

   ========================  =====  ============================================================
   pin or register           bits   content
   ========================  =====  ============================================================
   ``mbist_done``            1      1 from the end of a test until the next start or reset
   ``mbist_fail``            1      1 with ``mbist_done`` when any macro failed
   STATUS (0x004)            2      MBIST_RUNNING, a start has been taken and ``mbist_done``
                                    has not yet risen
   STATUS (0x004)            3      MBIST_DONE, value of ``mbist_done``
   STATUS (0x004)            4      MBIST_FAIL, value of ``mbist_fail``
   MBIST_FAIL_MAP (0x018)    16:0   bit m set when macro m failed
   MBIST_FIRST_FAIL (0x01C)  7:0    address of the first failing read
   MBIST_FIRST_FAIL (0x01C)  12:8   macro index of the first failing read
   MBIST_FIRST_FAIL (0x01C)  31     1 when a failing read was seen
   ========================  =====  ============================================================

``mbist_done``, ``mbist_fail`` and MBIST_FIRST_FAIL are cleared when a start is
taken, and MBIST_FAIL_MAP when the test begins its first operation. A reset
abandons a running test and clears them all.

3.4 Tester procedure
--------------------

A tester runs the memory test as follows:

1. Hold ``test_mode`` and ``scan_enable`` at 0 and run ``clk`` at 1.0 GHz.
2. Assert ``rst_n`` for at least the minimum length of the interface
   specification, section 10.1, and release it. The internal reset ends on the
   second or third rising edge after the release.
3. Raise ``mbist_start`` for at least one rising edge of ``clk``. A level that
   stays high starts one test only.
4. Wait for ``mbist_done``. It rises after about 5,135 cycles when no commands
   are in flight, and a test that has not finished after 20,000 cycles has
   failed.
5. Read ``mbist_fail`` while ``mbist_done`` is 1. A 0 passes every macro.
6. For diagnosis, read MBIST_FAIL_MAP and MBIST_FIRST_FAIL through the
   register port.

After a test the macro contents are unspecified and TABLE_LOADED is 0, so
software loads the disparity table again before the first command.

4 Verification
==============

4.1 Scan shift
--------------

``scripts/scan_shift/run.sh NETLIST CHAINS_FILE OUT_DIR`` traces every chain
in a netlist against the chain map and simulates a flush in Verilator, with the
cell functions taken from the kit's Liberty and every flop starting from a
random value. With ``test_mode`` and ``scan_enable`` at 1 and ``rst_n`` at 1,
it measures each chain's length and inversion with a single 1 after a fill of
zeros, then shifts 0011 repeated and a random stream of each chain's own
through all eight chains at once and compares each ``scan_out`` bit by bit
after its chain length. ``run.sh --self-test`` with the same arguments checks
that a netlist with one scan flop bypassed, a damaged chain map and a missing
netlist each fail.

On the placed database all eight chains traced as in the chain map, measured
1,973 flops with ``scan_out`` inverted, and compared 3,946 bits each with no
mismatch. On the final netlist of run r007 (commit afbd2d0) the flush gave the
same: eight chains of 1,973 flops, ``scan_out`` inverted, 3,946 bits compared
each, no mismatch. The memory test figure of section 3.2 comes from the RTL.
Sign-off's gate-level runs of r007 ran the memory test and the two injected
macro faults on the synthesized and the final netlists, each from four
starting states, and all passed.

4.2 Four-state reset run
------------------------

``make four-state`` simulates the unit in Icarus with every flop unknown at the
start, every clock gate latch closed, and ``scan_enable`` and ``test_mode``
held at 0. In one scenario ``rst_n`` falls with the clock running, in the other
while the clock is stopped low, after which the clock starts. Both hold the
reset for six edges and release it between edges. The seven outputs that reset
clears must be 0 in reset, the control outputs must be known and idle for 300
cycles after the release, and a STATUS read must return 0. The two scenarios
make 20 checks. Yosys first elaborates the RTL into plain Verilog, because
Icarus cannot read the texture cache as written.

The bench's clock gate model counts each low clock phase after the release in
which a gate's enable is unknown. The bench notes the count of the idle cycles,
and the script prints the count at the end of the run, after the STATUS read.
On the RTL neither fails the run. There the count is 19,136 in the idle cycles
of each scenario, which is the 64 tag gates of the depth cache in each of 299
low phases, first ``u_depth_cache.g_tag[9].u_gate``, and 19,648 (64 times 307)
to the end of the run. The enable of tag gate e is bit e of ``{63'd0,
tag_write} << tag_write_line``. The write line has no reset, and a shift by an
unknown amount is unknown in every bit, although ``tag_write`` is 0 after
reset.

``make four-state-netlist`` runs the same scenarios on a gate-level netlist,
where that shift is a decoder of gates. The netlist is the ECO's final one
(``build/eco/final/bvsp.v``) unless ``FOUR_STATE_NETLIST`` names another. The
physical cells are dropped, the kit's RVT models stand for the LVT and SLVT
cells too, and every clock gate type takes the bench's clock gate model. Each
flop output changes 10 ps after its clock edge, so a flop never sees its data
change before its own edge comes through the zero-delay clock tree. In this
mode an unknown enable after the release fails the run.

The netlist run was made on the final netlist of release 1.0 (run r017, whose
database matches the committed checksum, 75,970 cells and macros after the
physical cells are dropped, 952 clock gates), with the scripts of commit
57f744a. Table 8 compares it with the RTL run of the same
commit. No gate enable is unknown in the netlist, so the unknown enables of the
RTL run come from the simulation of the shift and not from the circuit. Copies
of that netlist fail as they should. With the enable of
``u_depth_cache.g_tag[9].u_gate.u_cell`` left undriven the run counts 307
unknown enables in each scenario, with that enable unknown only while
``reg_req`` is 1 it counts 5, and with the buffer of ``reg_ack`` left undriven
14 checks fail.

.. table:: Table 8  Four-state reset run on the RTL and on the final netlist

   ======================================================  ========  =============
   result                                                  RTL       final netlist
   ======================================================  ========  =============
   checks passed                                           20 of 20  20 of 20
   unknown gate enables after release, ``closed_latches``  19,648    0
   unknown gate enables after release, ``stopped_clock``   19,648    0
   control outputs unknown after release                   none      none
   time of the whole run                                   5 s       30 s
   ======================================================  ========  =============

Both runs are zero-delay, so they show the logic values after reset and not
the settling of any path. The final netlist of the ECO has not been run yet,
because it was not built with these scripts.

5 Testbench at both lane counts
===============================

5.1 Lane count
--------------

The testbench (``tb/bvsp_tb.sv``) judges the unit at its ports only, against
the beats of the reference model, which do not depend on ``LUMA_LANES``. The
define ``BVSP_LUMA_LANES`` sets the lane count of the RTL top and of the
testbench together. Without it on the compile line both take the RTL's own
default, which the testbench sees because the RTL is read first. A build for
the other size gives ``-DBVSP_LUMA_LANES=8`` or ``16`` on the compile line, so
no parameter of the unit is overridden. A netlist carries no define, and the
testbench then accepts the timing of either size, whichever the workload
shows.

Two rules of the interface specification depend on the lane count, and table 9
gives both. The workload run times three passes of its case on hits and
compares the cycles with the rule of section 3 of the interface specification.
Every beat of an expected-beat file carries the split of its region (flag 4)
for this purpose. The passes must take exactly the specified cycles. More
cycles mean that the unit falls short of the specification, and fewer mean that
the testbench was built for fewer lanes than the unit has. Every run also
counts the cycles in which ``m_axi_rready`` stays low outside reset
(section 4 of the interface specification). The directed run gives a region
whose fills wait behind the read slots of a full request queue, and it
requires ``m_axi_rready`` to stay low there for at least two thirds of the
limit, so that the case keeps testing it.

.. table:: Table 9  Rules that depend on the lane count

   ===========================================  ==============  ==============
   rule                                         16 lanes        8 lanes
   ===========================================  ==============  ==============
   region split 8x4 on hits, for each list      4 cycles        8 cycles
   region split 4x8 on hits, for each list      8 cycles        16 cycles
   workload on hits, three passes               2,112 cycles    4,224 cycles
   ``bipred_regions_per_us`` of the workload    90.91           45.45
   ``m_axi_rready`` low, longest                120 cycles      240 cycles
   ===========================================  ==============  ==============

The workload case holds 40 regions split 8x4 and 24 split 4x8, all
bi-predicted, so a pass takes 704 cycles at 16 lanes and 1,408 at 8 lanes.

5.2 Runs in CI
--------------

CI runs the full testbench at both lane counts, with mutants and coverage at
the RTL default only, and the unit testbenches. Table 10 gives the parts.

.. table:: Table 10  Testbench runs in CI

   ==============  =====================  ==============================================================
   lane count      target                 checks
   ==============  =====================  ==============================================================
   RTL default     ``make bench``         ``signoff run --only lock,design,bench,mutants,coverage``: the
                                          11 runs of ``design.json``, coverage and the mutant draw
   the other one   ``make bench-other``   the same 11 runs, without mutants or coverage
   both            ``make unit-tests``    the unit testbenches of section 6 at 8 and 16 lanes
   both            ``make unit-mutants``  the hand-applied mutants of table 16, each of which must fail
   ==============  =====================  ==============================================================

``make bench-other`` runs ``tb/run_bench.py --lanes other``. The script reads
the RTL default from the ``define`` of ``BVSP_LUMA_LANES`` in the RTL and takes
the other size (``OTHER_LANES=8`` or ``16`` names a size instead). It builds
the testbench with Verilator (``--binary --timing``) from the sources of
``design.json``, the macro model of the sign-off configuration and the models
of the two kit cells that the RTL instantiates (``tb/asap7_cells.sv``). It then
runs every ``plusargs`` entry from the project's root with ``+period_ns`` of the
first clock, ``BENCH_CORES`` runs at a time, and prints the ``FIGURE`` lines of
each run, ``bipred_regions_per_us`` among them. A run passes when it ends
within 120 s with exit status 0, its last line is ``BENCH PASS``, and no line
holds ``BENCH FAIL``, a Verilator error or a failed assertion. A missing tool
or source, an RTL default other than 8 or 16, a failed build and an empty run
list fail the target as well.

The benches run one after another in one ``make`` job at 6 threads
(``BENCH_CORES``), beside the flow through placement at 8 (``NUM_CORES``), so
at most 14 of the 15 cores are busy and the flow never waits for a job slot.
The flow synthesizes ``LUMA_LANES`` of ``flow/config.mk``, which should equal
the RTL default, so that the gate-level runs of sign-off test the size that
the RTL runs test.

5.3 Texture statistics
----------------------

The testbench reads TEXTURE_PROBES (0x060) and TEXTURE_MISSES (0x064) through
the register port after the commands of each part of a case, once STATUS.BUSY
reads 0. Each part is counted from the reset or the CLEAR_STATISTICS write
before it. TEXTURE_PROBES must equal the probes of
``tests/cases/NAME_statistics.hex``, and TEXTURE_MISSES must lie between its
fewest and most misses, which are equal where the model fixes the count. The
files give the misses without error beats. Each luma or chroma burst with an
error beat raises the most misses by 2, because the failed tile and one more
line of its set may miss again (interface specification, section 9.10). The
file is required for the workload and random cases, and a missing or malformed
file fails the run. The edge and resident cases are held to their files as
well, and the memory-test case, which has none, to its fills alone.

A miss allocates a texture line, whose fill is one luma and one chroma burst.
TEXTURE_MISSES must therefore also equal the ARID 1 bursts and the ARID 2
bursts taken at the AXI port since the same reset or clear, in every part that
is read. This holds the misses exactly, although the line that a miss evicts
depends on the pins of queued requests and so on the random stalls. Table 11
gives the checks and the runs that make them. No check reaches inside the
unit, so every run also passes on a netlist.

.. table:: Table 11  Checks of the texture statistics

   ==========================================================================  ===========================
   check                                                                       runs
   ==========================================================================  ===========================
   Both counts read 0 after reset and start-up, so reset clears them and the   workload, random,
   size, base, table and INVALIDATE writes count nothing.                      registers
   Probes exact and misses within the file's range, for the warm-up pass, the  workload, random, edges,
   two passes from an empty cache, both parts of each random case, the three   resident
   edge cases and the first resident pass.
   Misses equal the luma and the chroma bursts of each part read, and never    workload, random, mbist,
   exceed the probes.                                                          edges, resident
   The same commands probe the same tiles. Four passes on hits give four       workload, resident
   times the probes of one pass and no miss, and each pass of the resident
   case gives the probes of its first, with no miss in its last.
   CLEAR_STATISTICS alone reads back 0 at idle and leaves the cache valid.     workload, random, edges,
                                                                               resident
   CLEAR_STATISTICS with INVALIDATE clears both counts and the cache.          workload
   CLEAR_STATISTICS with INVALIDATE and MBIST_START clears both counts, and    mbist
   the memory test still passes.
   CONTROL writes of 0x00000000 and 0xFFFFFFF8, and writes of the inverted     workload, random
   counts and of 0 to 0x060 and 0x064, are acknowledged and change nothing.
   INVALIDATE and the size, base and table writes of a new scene leave both    random
   counts.
   The memory test, started by pin and by register, leaves both counts, and    mbist
   the same commands after it give twice the probes and more misses.
   Each count read while commands run never falls and never passes its value   random
   at idle, and at least one read falls between its first and last value.
   Both counts read 0 after each reset of the reset run (in commands, in an    reset, registers
   AXI burst, in each phase of a register access, in the memory test, with
   the clock stopped, after scan mode, twice in a row), and at least half of
   the resets follow a nonzero TEXTURE_PROBES.
   ==========================================================================  ===========================

Some rules of the statistics are not reached at the ports. A list whose row
lies outside the picture counts nothing, but the region rows are clamped to
the last tile row for every legal PICTURE_SIZE, so no legal case has such a
list. Saturation needs 2^32 probes and is checked in the unit testbench of
section 6.4 only. A probe in the cycle of a clear cannot happen, because every
write waits for the unit to be idle. The testbench keeps that in view with its
check that no write is acknowledged while beats of accepted commands are
outstanding. The counts after scan mode are not checked before the reset that
follows it.

``make bench`` on the sources of commit 6722e2e passed all 11 runs. Table 12
gives the counts that they read. Every part read gave as many misses as luma
bursts and as chroma bursts.

.. table:: Table 12  Texture statistics of the runs

   ======================================  ==============  ==============  ==============  ==============  ======
   part                                    TEXTURE_PROBES  expected        TEXTURE_MISSES  expected        failed
                                                                                                           fills
   ======================================  ==============  ==============  ==============  ==============  ======
   workload, warm-up pass                  456             456             68              68              0
   workload, four passes on hits           1,824           1,824           0               0               0
   workload, from empty at latency 100     456             456             68              68              0
   workload, from empty at latency 200     456             456             68              68              0
   random1_a                               546             546             144             130 to 193      22
   random1_b                               196             196             67              64 to 86        6
   random2_a                               572             572             147             138 to 192      21
   random2_b                               363             363             93              80 to 141       18
   edges_a                                 623             623             131             124 to 156      0
   overrun                                 166             166             13              8 to 32         0
   edges_b                                 347             347             69              67 to 75        0
   resident, first pass                    1,292           1,292           129             128 to 132      2
   resident, second pass                   1,292           1,292           2               fills only      0
   resident, third pass                    1,292           1,292           0               0               0
   mbist, before the memory tests          80              none            23              fills only      0
   mbist, both passes                      160             160             46              over 23         0
   ======================================  ==============  ==============  ==============  ==============  ======

The expected probes of the repeated passes are multiples of the first pass of
the same run, and the expected misses include 2 for each failed fill. Counts
read in flight rose through 177 of 181 and 136 of 145 reads of TEXTURE_PROBES
in the two random runs, and 22 of the 27 resets of the reset run followed a
nonzero TEXTURE_PROBES.

The same run covered 1,633 of 1,637 lines (99.8%) and 619 of 623 branches
(99.4%) of the RTL. Two of the four branches left are the saturating arms of
the counts, which no run reaches and the unit testbench of section 6.4 covers.
Its mutant draw caught 29 of 30 mutants over all modules and 19 of 20 in
control logic. One mutant fell in the counts (bit 26 of the misses inverted),
and the workload run caught it. The two survivors are those of table 16, which
the unit testbenches catch. The 11 runs took 15.2 s of simulation together.
``make bench-other`` passed the same 11 runs at 16 lanes, with the same probes
in every part and misses within their bounds (140 in random1_a).

6 Unit testbenches
==================

6.1 Purpose and timing
----------------------

The output buffer (``bvsp_output``), the luma lane (``bvsp_luma_filter``) and
the texture-cache counts (``bvsp_texture_statistics``) have testbenches of their
own in ``tb/units/``, because some of their faults never reach the ports of the
unit as a whole. The region credits never let an output entry be read in the
cycle of its write, a lane's prediction is always rewritten before the bipred
stage takes it, and no run of the unit comes near the top of a 32-bit count. Each testbench drives the
ports of one instance, predicts every output in every cycle and ends with
UNIT PASS or UNIT FAIL.

Every input holds its value for a rising edge from 300 ps before the edge until
50 ps after it and carries random values for the rest of the cycle, in place of
the unknown values of a path that is still settling. Every register and clock
gate of these units acts on the rising edge of ``clk``, so the random values
never reach an output. A register or a gate that samples at the falling edge
takes them. The clock gates are simulated with the kit's own model of
``ICGx1_ASAP7_75t_R``, and every register starts from a random value, so
nothing is judged before the first reset.

6.2 Output buffer
-----------------

The source sends the row groups of one region at a time in the slot order of
the specification (section 3.2), at random rates, and starts a region only when
it holds a region credit. It takes a returned credit at the edge that ends the
``out_credit`` pulse, which is the earliest that the credit rule allows. Regions
are split 8x4 or 4x8 at random, every field of a beat carries random data,
``pred_ready`` runs at 100%, 50%, 10% and 0% in turns, and resets of 4 to 8
cycles fall in mid-traffic with random beats during the reset. The bench runs
at ``LUMA_LANES`` of 8 and of 16. Table 13 gives the rules that it checks.

.. table:: Table 13  Rules checked at the output buffer

   ==========================================================================  =============================
   rule                                                                        source
   ==========================================================================  =============================
   An 8x4 row group writes both halves of entry k of its region, and a 4x8     specification, section 3.3
   row group the half of its sub-block. The left half holds luma columns 0
   to 3 and chroma columns 0 and 1.
   At 8 lanes luma row 2k and Cb come from the row 2k beat, and luma row       specification, section 3.3
   2k+1 and Cr from the row 2k+1 beat.
   The head entry moves to ``pred_data`` at the first edge at which both       specification, section 3.3
   halves are present and ``pred_data`` is empty or being taken.
   ``pred_valid``, ``pred_data`` and ``pred_last`` hold until the transfer.     interface, section 3
   ``pred_last`` is high on beat 3 of the last region of a command.            interface, section 3
   ``out_credit`` is high for one cycle after the edge at which beat 3 of a    specification, section 3.3
   region is taken.
   ``idle`` is low while any half or beat is held, and high when the buffer    specification, section 7
   is empty and no credit is due.
   Nothing written before or during a reset leaves after it.                   interface, section 10.3
   ==========================================================================  =============================

A run fails unless every entry was read at least 20 times, 15 entries were
full behind a beat waiting on ``pred_data`` at some point, 4x8 beats were
written and at least two resets fell in mid-traffic.

6.3 Luma lane
-------------

The lane bench gives random windows and fractions with the enable high in 60%
of cycles, and windows whose taps are all 0 or 255 by the sign of their
coefficient, so the prediction reaches both ends of its range, -6120 and
22440. One cycle in 40 starts a reset of 1 to 8 cycles, and in three of four
resets the enable stays high throughout. Table 14 gives the rules.

.. table:: Table 14  Rules checked at the luma lane

   ==========================================================================  =============================
   rule                                                                        source
   ==========================================================================  =============================
   The result of a window is ``sum fL[frac][k] s(k)`` modulo 2^16, where s(k)  specification, section 2.5
   is byte k of ``window``.
   A result taken at edge e is on ``prediction`` after edge e+1.               specification, section 3.3
   An enable taken at an edge in reset gives no result, and ``prediction``     none at the lane
   holds its value in every cycle that brings no result.
   ==========================================================================  =============================

The specification states no rule for a lane in reset. The bench takes the last
rule from the lane's design, in which the reset clears the valid bit of the
second stage, so that no enable seen in reset lands on ``prediction``. A result
already in the first stage when the reset begins still lands at its first edge.
A run fails unless both ends of the range were reached and at least 20 resets
each began with a result held, with a result in flight, and were followed by an
enable in their first cycle after release.

6.4 Texture-cache counts
------------------------

The counts bench drives ``probe``, ``miss``, ``clear`` and ``reset`` for 102
directed cycles and then for 20,000 random cycles, in which each ``probe`` bit
is 1 in half of the cycles, ``miss`` is nonzero in about a fifth, ``clear`` is
high in 3% and ``reset`` in 1%. To reach the top of a count, the bench loads
both count flops between two edges with a force that it releases at once,
near 0xFFFFFFFF in 3% of cycles and to random values in 2%. It does so only at
the RTL, because a netlist has other flop names. Table 15 gives the rules.

.. table:: Table 15  Rules checked at the texture-cache counts

   ==========================================================================  =============================
   rule                                                                        source
   ==========================================================================  =============================
   Each count grows by the number of its two event bits at each edge, 0, 1     interface, register map
   or 2, with carries through all 32 bits.
   A count of 0xFFFFFFFE that takes 1 or 2 becomes 0xFFFFFFFF, and             interface, register map
   0xFFFFFFFF stays with any events.
   A clear sets both counts to the events of its own cycle (0, 1 or 2), also   interface, register map
   from 0xFFFFFFFF.
   Reset sets both counts to 0, whatever the clear and events of its cycle.    interface, register map
   ==========================================================================  =============================

The directed cycles give every combination of events from 0, one and two events
at each carry position, every step to the top, a clear with 0, 1 and 2 events,
and reset with clear and events at the top. A run fails unless at least 20
counts reached the top by one event and 10 by two, 20 events met a count at
the top, 20 clears each came with 0, 1 and 2 events, 5 clears met a count at
the top and 20 reset cycles carried events.

Both seeds passed on the RTL of commit 6722e2e, with 525 and 465 counts
reaching the top by one event, 177 and 158 by two, and 177 and 195 clears with
two events. Six faults applied to the module by hand each failed both seeds:
no saturation, a clear that drops the events of its cycle, the second event
lost, bit 31 lost, no reset, and the misses saturated by the carry of the
probes. None is kept in ``tests/cases/mutants/``, because the mutant draw of
sign-off leaves no survivor in the module (section 5.3).

6.5 Targets and mutants
-----------------------

``make unit-tests`` builds the four configurations with Verilator and runs each
with two seeds. ``make unit-mutants`` first runs them on ``rtl/``, then applies
each patch in ``tests/cases/mutants/`` to a copy of ``rtl/`` and requires the
tests named for it to report mismatches on every seed. A failed build, a crash,
a time-out or a patch that does not apply fails either target. Both targets are
in ``make ci``. Table 16 gives the mutants.

.. table:: Table 16  Hand-applied mutants

   ==============================  ===========================================  ==============================
   patch                           change                                       tests that must fail
   ==============================  ===========================================  ==============================
   ``output_entry12_left_clock``   clock of the left half gate of output        output at 8 and at 16 lanes
                                   entry 12 inverted
   ``luma_first_valid_reset``      reset of ``first_valid`` in a luma lane      luma lane
                                   lost
   ==============================  ===========================================  ==============================

The inverted gate writes entry 12 at the falling edge of the cycle of its write
with the data of that cycle, so it shows only where an input is still settling
at the falling edge. With inputs that change only just after the rising edge,
as the registered beat of the bipred stage does, the output bench passes with
this mutant.
