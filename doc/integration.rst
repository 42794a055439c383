================================
BVSP unit integration notes
================================

1 Block
=======

The BVSP unit is one hard block, ``bvsp``, placed once in each of the SoC's two
decoder pipelines. It is a 2:1 rectangle with its long side east-west,
288.900 um x 143.640 um (41,497 um2), and its outline was fixed at RTL freeze
with 8 luma lanes. Commands enter on the west edge from the motion-vector stage, AXI4 sits
on the north edge towards the memory fabric, the prediction output leaves on
the east edge to reconstruction, and the clock, reset, register port and test
pins sit on the south edge. The block routes signals on M1 to M7 and offers
its supplies as M9 straps. Its ports and their behaviour are given in the
interface specification.

2 Clock
=======

``clk`` enters at the middle of the south edge, and the block's tree drives
every flop, clock gate, collar and macro clock pin from that single point. The
insertion delay is at most 350 ps and the skew at most 80 ps, at every corner
in every mode. The motion-vector stage and reconstruction are built to the same
insertion delay and time their ports flop to flop with this block. Port budgets
therefore count from the mean clock arrival at the block's registers, and the
constraints take that arrival as their reference once the tree is built.

The clock runs at 1.0 GHz in the ``func`` and ``mbist`` modes and at up to
100 MHz from the tester in the ``shift`` mode. Each mode has its own SDC.

3 Port budgets
==============

The budgets of table 1 of the interface specification are the SoC's share of
the period at each synchronous port, in every mode, with a minimum delay of 0.
The block's side was closed with every input driven by a ``BUFx4_ASAP7_75t_R``
and a load of 10 fF on every port, and the SoC must not exceed either. The
register port is asynchronous (section 5). Table 1 gives the outputs that the
block drives from constants, which the SoC may tie or leave unconnected at the
receiver.

.. table:: Table 1  Constant output bits

   =======================  =======================================
   port bits                value
   =======================  =======================================
   ``m_axi_arsize``         ``3'b100``
   ``m_axi_arburst``        ``2'b01``
   ``m_axi_araddr[5:0]``    0, because every tile is 64-byte aligned
   ``m_axi_arid``           never 3
   =======================  =======================================

ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION are not ports of the block and are
tied by the SoC.

4 Reset
=======

``rst_n`` is active low. While ``clk`` runs, the SoC asserts it from a flop on
``clk``. The SoC's share of that path (clock to output of the flop and the wire
to the pin) is 150 ps, because the assertion passes through the AND gates of
the seven handshake and status outputs and must reach the neighbours within
their own budgets. With the clock stopped the SoC may assert ``rst_n`` at any
time, and the seven outputs fall without a clock. The release may come at any
time and is synchronized inside the block.

The minimum reset length is two register-master clock periods plus four
``clk`` cycles (interface specification, section 10.1). The SoC must meet
three rules.

* The AXI4 interconnect port of this master is reset with the unit, as AXI4
  requires of both sides of an interface. A reset of the unit alone with the
  fabric running is outside the interface contract, because beats of a burst
  issued before the reset could reach a later fill of the same ID.
* The register master abandons its access on ``rst_n``, and ``rst_n`` is held
  until ``reg_req`` is low and the master's acknowledge synchronizer has
  cleared. The master is never reset alone during an access.
* Reconstruction is reset with the unit when it must restart at a command
  boundary, since a reset of the unit drops the rest of a command without
  ``pred_last``.

5 Register master
=================

The register port is a four-phase handshake with no timing relation to
``clk``. The SoC's register master must meet the rules below.

* It drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable at the pins no
  later than ``reg_req`` rises, and holds them until it has seen ``reg_ack``
  high.
* It synchronizes ``reg_ack`` with two flops or more on a clock of 1 GHz or
  slower, and reads ``reg_rdata`` only after the synchronized ``reg_ack``.
* It lowers ``reg_req`` after it has seen ``reg_ack`` high, and raises it again
  only after it has seen ``reg_ack`` low.
* It tolerates a write that waits. A write is acknowledged only once the unit is
  idle and no memory test runs, which can take the whole memory test
  (fewer than 20,000 cycles) or as long as reconstruction stalls the output.

Software loads the disparity table and the picture registers before the first
command and writes CONTROL.INVALIDATE before the first command of each new
picture.

Release 1.1 adds the texture-cache statistics, TEXTURE_PROBES at 0x060 and
TEXTURE_MISSES at 0x064, and CONTROL bit 2, CLEAR_STATISTICS (interface
specification, section 6 and 9.10). For the counts of one picture, software
writes CONTROL with INVALIDATE and CLEAR_STATISTICS together before the
picture's first command, and reads both registers once the unit is idle
(STATUS.BUSY at 0 and no command pending) after its last. Each miss is one
luma and one chroma fill, 192 bytes of texture reads, which the memory fabric
can size its bandwidth from. Nothing else at the ports changed, so a release
1.0 driver runs unchanged. The two addresses read 0 in release 1.0 and read
the counts in release 1.1.

6 Memory test
=============

The memory test runs March C- on all 17 macros in parallel at 1.0 GHz, with
a solid and then a checkerboard data background. The SoC test controller
starts it and reads the result on three pins of the south edge, which are
synchronous to ``clk`` and carry the 500 ps budget of the test pins. Table 2
gives them.

.. table:: Table 2  Memory-test pins

   =================  ===  ================================================================
   pin                dir  function
   =================  ===  ================================================================
   ``mbist_start``    in   start, taken on its rising level at a rising edge of ``clk``
   ``mbist_done``     out  1 from the end of a test until the next start or reset
   ``mbist_fail``     out  1 with ``mbist_done`` when any macro failed
   =================  ===  ================================================================

The test controller holds ``test_mode`` and ``scan_enable`` at 0, runs ``clk`` at
1.0 GHz and releases a reset of at least the minimum length. It then raises
``mbist_start`` for one rising edge or more. A level that stays high starts one
test only, and a pin start while a start is pending or a test runs is
ignored (interface specification, section 9.4). The start is latched,
``cmd_ready`` falls within two more edges, the accepted commands finish, and
the test runs. ``mbist_done`` rises fewer than 20,000 cycles after the start
when the unit is idle, and later by the time the accepted commands take when
it is not. ``mbist_fail`` is valid while ``mbist_done`` is 1, and both hold
until the next start or reset, which clears them. The test leaves the macro
contents unspecified and the disparity table marked as not loaded, so the SoC
holds commands back from the start of a test until software has loaded the
table again.

Software can run the same test through the register port. Table 3 gives the
registers that serve it (interface specification, section 6). A write of
MBIST_START starts the test from the edge after the write is performed. Reads
are served while the test runs, but any write that arrives then stays pending
and unacknowledged until ``mbist_done`` has risen, and a waiting MBIST_START
then starts a second test.

.. table:: Table 3  Memory-test registers

   ========================  =====  =======  ====================================================
   register                  bits   access   content
   ========================  =====  =======  ====================================================
   CONTROL (0x000)           1      W        MBIST_START, 1 starts the test
   STATUS (0x004)            2      R        MBIST_RUNNING, a start has been taken and
                                             ``mbist_done`` has not yet risen
   STATUS (0x004)            3      R        MBIST_DONE, value of ``mbist_done``
   STATUS (0x004)            4      R        MBIST_FAIL, value of ``mbist_fail``
   MBIST_FAIL_MAP (0x018)    16:0   R        bit m set when macro m failed
   MBIST_FIRST_FAIL (0x01C)  7:0    R        address of the first failing read
   MBIST_FIRST_FAIL (0x01C)  12:8   R        macro index of the first failing read, the lowest
                                             when several fail on one read
   MBIST_FIRST_FAIL (0x01C)  31     R        a failing read was seen
   ========================  =====  =======  ====================================================

``mbist_fail`` is the OR of the 17 sticky fail flags at the end of the test,
so it tells a pass from a fail, and the two registers above name the macros.
The macro index orders MBIST_FAIL_MAP and the macro field of
MBIST_FIRST_FAIL, as in the specification, table 9.

6.1 Memory-test map
-------------------

``make views`` writes the memory-test map ``bvsp_mbist_map.txt`` beside the
chain map for the SoC test team. ``scripts/mbist_map.py`` generates it from the
final database, which gives each macro's outline and orientation and the pins'
positions, from the RTL, which gives the collar of each fail flag, the March
elements and the register fields, and from the record of figures
(``runs/signoff.csv``), which gives the cycles from start to ``mbist_done``
that the bench measured. Its header states the algorithm, the operation count
(2 backgrounds x 10 operations x 256 words), the measured cycles against the
limit of 20,000, the three pins with their edge, layer and position, and the
start, done and fail protocol on the pins and the register port. Its body has
one line for each macro, with the columns of table 4.

.. table:: Table 4  Columns of the memory-test map

   =================  =========================================================================
   column             content
   =================  =========================================================================
   index              macro index, which is its MBIST_FAIL_MAP bit and its value in
                      MBIST_FIRST_FAIL.MACRO
   role               ``depth``, ``table``, ``luma`` or ``chroma``
   bank               bank number within the role, ``-`` for the disparity table
   collar             collar instance, which holds the test multiplexers, the compare and
                      the scan bypass register
   macro              macro instance in the netlist (collar, then ``u_sram.u_macro``)
   x0, y0, x1, y1     macro outline in um from the lower-left corner of the die
   orient             macro orientation in the floorplan (R0, MY, MX or R180)
   row                ``north`` or ``south`` macro row
   =================  =========================================================================

For example, in the map of run r009 macro 9 is luma bank 4 (``u_luma_collar_4``),
placed in the south row in orientation R180. A failure of that macro alone
sets ``mbist_fail``, bit 9 of MBIST_FAIL_MAP and MBIST_FIRST_FAIL.MACRO = 9.

7 Scan
======

The block has eight scan chains of mux-D flops, with ends at ``scan_in[7:0]``
and ``scan_out[7:0]`` and lengths within 5% of each other. During scan,
``test_mode`` is held at 1, ``scan_enable`` is 1 for shift and 0 for capture,
and the shift clock is at most 100 MHz. ``test_mode`` bypasses the reset
synchronizer, and the tester changes ``rst_n`` only between scan cycles. The
chains are stitched by location on the placed database, and ``make views``
writes the chain map and the memory-test map for the SoC test team from the
final database. Table 5 gives the chain lengths.

.. table:: Table 5  Scan chains

   ==========================  ====================
   item                        value
   ==========================  ====================
   chains                      8
   flops in the chains         14,677 (run r017)
   longest and shortest chain  1,835 and 1,834 flops
   lockup latches              none, every scan flop is on the rising edge of ``clk``
   ==========================  ====================

8 Power
=======

The block's supply pins are its M9 straps of VDD and VSS. The static IR-drop
limit of the block is 3% of the supply on each rail. It is this block's share
only, since the drops in the block and in the SoC's grid add, and the SoC
budgets its own share separately. Each macro is taken to draw 3 mW, an estimate
because the macro models carry no power, so the 17 macros draw 51 mW.

The drop is analysed with the sources on the M9 straps under the SoC's bump
pads, so the bump map is an SoC input. Table 6 gives the map assumed until the
SoC confirms it, in die coordinates from the lower-left die corner.

.. table:: Table 6  Assumed bump map

   =======================  ==================================================
   item                     value
   =======================  ==================================================
   pad size                 16 um x 16 um
   pad columns              x = 12.5 + 25k um, k = 0 to 10 (25 um apart)
   VDD pads                 even k, x = 12.5 + 50j um, j = 0 to 5
   VSS pads                 odd k, x = 37.5 + 50j um, j = 0 to 4
   pad rows                 y = 25, 75 and 125 um (50 um apart)
   pitch of one rail        50 um in both directions
   pads on the outline      18 of VDD, 15 of VSS
   feed                     the three M9 straps under each pad, over the full
                            16 um of the pad, in 1.6 um steps
   =======================  ==================================================

The power grid places three M9 straps of each net, 2 um wide (the layer's
widest) and 5 um apart, under every column of pads of that net. Only pads
that lie wholly over the core feed it, so the outline of 8 luma lanes holds
11 columns, and the westmost and eastmost both carry VDD. The west corner
macros have a VDD column over them and a VSS column 25 um away, and the east
corner macros have the nearest VDD column 9 um and the nearest VSS column
34 um west of their edge. If the SoC's bump map differs, the sources are
derived again and the IR drop is analysed again.

The sources of the drop analysis are written from this map and the frozen
outline of ``flow/config.mk`` by ``scripts/bump_sources.py`` into
``signoff/bvsp.toml``.


9 Hand-off views
================

``make views`` writes the hand-off views from the final database into
``build/bvsp/views/``. Each is generated by the flow, and none is edited by
hand. Table 7 lists them.

.. table:: Table 7  Hand-off views

   ================  ============================  ===============================================  ==========================================
   view              file                          made by                                          used for
   ================  ============================  ===============================================  ==========================================
   GDS               ``bvsp.gds``                  KLayout stream of the final DEF, macros          merge into the SoC layout
                                                   referenced by name
   abstract          ``bvsp.lef``                  ``flow/views.tcl``, layout session               SoC floorplan, placement and routing
   DEF               ``bvsp.def``                  ``flow/views.tcl``, layout session               the routed block for flat SoC checks
   netlist           ``bvsp.v``                    ``flow/views.tcl``, layout session, without      simulation, equivalence, flat timing
                                                   supplies and physical cells
   netlist, supply   ``bvsp_power.v``              ``flow/views.tcl``, layout session, with         LVS
                                                   supplies and physical cells
   timing model      ``bvsp_slow.lib``,            ``flow/views.tcl``, one session for each         SoC timing with the block as one cell
                     ``bvsp_typical.lib``,         corner
                     ``bvsp_fast.lib``
   parasitics        ``bvsp_CORNER.spef``          extraction in the same session as the            flat timing with the netlist
                                                   corner's model
   constraints       ``bvsp_func.sdc``,            ``flow/views.tcl``, one session for each mode,   flat timing of each mode
                     ``bvsp_mbist.sdc``,           on the slow corner's parasitics
                     ``bvsp_shift.sdc``
   scan chain map    ``bvsp_scan_chains.txt``      ``scripts/scan_shift/chain_map.py``              scan patterns of the SoC test team
   memory-test map   ``bvsp_mbist_map.txt``        ``scripts/mbist_map.py`` (section 6.1)           memory test of the SoC test team
   ================  ============================  ===============================================  ==========================================

``make floorplan-image`` draws the floorplan of the final database (macros by
role, pin channels, standard-cell area and pin groups by edge) into
``build/bvsp/final/floorplan.png`` with ``flow/floorplan_image.py``.

9.1 Abstract
------------

The abstract has the die as its size and the signal pins of the routed DEF,
with the same names, layers and positions, on M4 at the west and east edges
and on M5 at the north and south edges. The supply pins VDD and VSS are the
block's M9 straps (section 8), and M9 carries nothing else. M1 to M8 are
obstructed over the whole die except for a hole at each signal pin, which is
the pin grown by the layer's minimum spacing, so that an SoC wire can reach
the pin from outside the die. M8 is obstructed whole because it carries the
block's supply mesh. The abstract carries no antenna areas, so the SoC's
antenna check of the nets into the block rests on its own layout.

9.2 Timing model
----------------

Each corner's model is written by OpenSTA in a session that has loaded that
corner alone, because with several corners loaded every model took the slow
corner's clock-to-output. It is written from the functional constraints with
their driving cells left out, because the model would otherwise count the
driving cell of ``clk`` into every arc. The writer sets the port delays and
the derating aside, and its checks carry no clock uncertainty. Table 8 gives
the content of the model.

.. table:: Table 8  Timing model

   =================================  ==========================================================================
   pins                               arcs
   =================================  ==========================================================================
   ``clk``                            earliest and latest clock arrival at the registers and macros
                                      (min and max clock tree path), rise and fall, without a driving cell
   synchronous inputs                 setup and hold against the rising edge of ``clk``, rise and fall, the
                                      worst over every path of the input
   synchronous outputs                clock to output against the load, the latest arrival only
   ``rst_n``                          setup of its release at the reset synchronizer, and its path through the
                                      AND gates to the seven handshake and status outputs
   register port                      setup of the inputs and clock to output of ``reg_ack`` and
                                      ``reg_rdata`` against ``clk``, which stand for the asynchronous bounds of
                                      section 5 and are not port budgets
   ``test_mode``, ``scan_enable``     none, since the functional constraints hold them
   VDD, VSS                           supply pins at the corner's voltage
   =================================  ==========================================================================

The model carries no uncertainty and no derating, so the SoC applies its own.
A derate on cell delays scales the clock tree and clock-to-output arcs but not
the setup and hold checks, so the inputs' checks carry no on-chip variation.
The clock-to-output arcs give the latest arrival only, and the earliest flat
arrival at an output can be much earlier (in run r009, for example, 121 ps
earlier at ``pred_valid`` at TT). Hold into the neighbours must therefore be
timed flat, with the netlist, the parasitics and the mode's constraints of
table 7. The paths inside the block need the same flat check, because flat
timing can read hold a few ps worse than the block alone and the block's own
hold margin at FF is small (in run r017, +6.9 ps beyond the 10 ps hold
uncertainty, into an address input of a chroma macro).

9.3 View check
--------------

``make check-views``, which ``make signoff`` runs beside the other checks,
holds the views to the design that they stand for, with
``scripts/check_views.py``. It compares the abstract's size, pins and supply
pins with the routed DEF and checks that its obstructions cover M1 to M8
except at the pins, and it compares each model's pins, directions and bus
widths with the netlist's ports and its supply pins with the supply netlist.
At each corner it then times the netlist with the corner's parasitics in an
OpenSTA session of its own, from the functional constraints set up as the
model's writer sets them, and compares every arc of table 8 with the flat
figure. Setup, hold and clock latency must agree within 1 ps, since both
sides are the same timer on the same parasitics. Clock-to-output and the
arcs from ``rst_n`` must agree within 5 ps at the 10 fF port load, because
the model's tables put the SoC's load in place of the port net's own wire. The
check also asks that a driving cell on ``clk`` would move the clock latency by
more than 1 ps, so that a model written with one would fail. Any missing file,
unparsed line or port group without an arc fails the check.

10 Flow results
===============

The figures of the routed block that the SoC needs (outline, pin positions,
insertion delay and skew per mode, worst IR drop per rail) are entered here
from the flow runs. Table 9 gives those of run r017 at 8 luma lanes, release
1.0 (commit 1b74b70, tag ``v1.0``), which ended in SIGNOFF PASS in all three modes with every own check of the project
passing. The pin positions are those of the LEF view that the run wrote; they
follow the edges of Table 17 of the specification.

.. table:: Table 9  Figures of the routed block, run r017

   ===========================  ==============================================================
   figure                       value
   ===========================  ==============================================================
   die                          288.900 um x 143.640 um (41,497 um2)
   core                         286.740 um x 141.480 um
   insertion delay, skew, SS    326.5 ps, 56.1 ps in func, mbist and shift
   insertion delay, skew, TT    256.8 ps, 46.4 ps in func, mbist and shift
   insertion delay, skew, FF    221.3 ps, 41.4 ps in func, mbist and shift
   clock slew at TT             52.9 ps at the register clock pins, 50.2 ps at clock gates
   hold at FF inside the block  +6.9 ps beyond the 10 ps uncertainty, into a macro address input
   static IR drop               VDD 1.22% (8.54 mV), VSS 1.60% (11.2 mV), with the bump map
                                of Table 6 and 3 mW a macro (estimates)
   power at TT, workload        112.0 mW (estimate, typical-only macro model)
   ===========================  ==============================================================

Insertion delay and skew are the project's own measure
(``scripts/check_clock_tree.py``) on the extracted database, from the clock
pin to every register, clock gate, collar and macro clock pin.

11 Open items and known weaknesses
==================================

Table 10 lists what the SoC should know beyond the figures of section 10.
Each row says where the figure comes from; figures that rest on the
typical-only macro model are estimates.

.. table:: Table 10  Known weaknesses

   ==================================  =========================================================================
   item                                weakness and what the SoC does about it
   ==================================  =========================================================================
   macro timing, power and IR drop     ``fakeram_256x64`` has a typical view only, applied at every corner, so
                                       paths into and out of the macros, the power and the IR drop are
                                       estimates. Sign-off with the SRAM's own corner views is the SoC's.
   timing model                        The clock-to-output arcs give the latest arrival only, and the model
                                       carries no on-chip variation (section 9.2): time hold into and out of
                                       the block flat, with the netlist, the SPEF and the mode's SDC.
   hold inside the block               +6.9 ps beyond the 10 ps uncertainty at FF (run r017), which keeps the
                                       6 ps that flat timing may read worse than the block alone, with 0.9 ps
                                       to spare. The SoC's flat run should show it.
   abstract                            The LEF has no antenna data, because the kit's technology LEF has no
                                       antenna rules; rules that the SoC adds need the block's gate areas.
   clock insertion and skew            326.5 ps and 56.1 ps at SS (run r017) against 350 and 80 ps, after one
                                       clock gate was swapped to SLVT on the routed block; the tree as built
                                       reached 350.3 ps there (runs r015, r017).
   IR drop, VSS                        VSS reads more drop than VDD, because the east corner macros have the
                                       nearest VSS column 34 um away with the assumed bump map (section 8).
   size                                67,050 synthesized cells against the 50,000-cell estimate, for the
                                       reasons of section 12.1 of the specification; the outline is derived
                                       from it and stays under the die-area ceiling.
   hold buffers on the routed block    The flow's stage that buffers the last hold endpoints on the routed
                                       database is off, because its detailed router did not converge; hold
                                       margin comes from the repairs before routing and from swaps after it.
   ==================================  =========================================================================

12 Release 1.1
==============

Release 1.1 adds the texture-cache statistics (TEXTURE_PROBES, TEXTURE_MISSES
and CONTROL.CLEAR_STATISTICS, section 5 and interface specification, sections
6 and 9.10) as an ECO on the routed block of release 1.0. The outline, the
pins, the floorplan, the macros and the clock tree's cells stay, so the
abstract ``bvsp.lef`` is byte for byte release 1.0's and the SoC floorplan
needs no change. The netlists, timing models, parasitics, constraints, DEF,
GDS and scan chain map change and are replaced. ``make signoff`` writes
release 1.1's views into ``build/eco/views/``, with the files and generators
of table 7.

The 65 new registers sit on existing leaves of the clock tree, at most two on
a leaf and none on a leaf that clocks a macro or a collar, and join the scan
chains at 8 or 9 flops a chain. The memory test and its map are unchanged. A
release 1.0 driver runs unchanged, since the two new addresses read 0 in
release 1.0 and CLEAR_STATISTICS was a bit that ignored writes.

Release 1.1 is not yet released. Table 11 gives the preliminary figures of run
r022, which ended in SIGNOFF PASS in all three modes with every own check of
the project passing but reused the start stages of an earlier run, against
those of run r017, release 1.0.

.. table:: Table 11  Figures of release 1.1 (preliminary) against release 1.0

   ===========================  ============================  ============================
   figure                       release 1.0, run r017         release 1.1, run r022
   ===========================  ============================  ============================
   abstract ``bvsp.lef``        md5 2ec88814...               the same file
   cells                        75,953                        77,315 (1,362 added, 1
                                                              resized, none removed or
                                                              moved)
   flops in the scan chains     14,677, chains of 1,834 and   14,742, chains of 1,842 and
                                1,835                         1,843
   memory test, start to done   5,135 cycles                  5,135 cycles
   insertion delay, skew, SS    326.5 ps, 56.1 ps             325.8 ps, 53.5 ps
   insertion delay, skew, TT    256.8 ps, 46.4 ps             256.1 ps, 44.3 ps
   insertion delay, skew, FF    221.3 ps, 41.4 ps             220.6 ps, 39.5 ps
   clock-gate CLK slew at TT    50.2 ps                       49.0 ps
   setup at SS                  +15.4 ps                      +5.1 ps
   hold at FF inside the block  +6.9 ps                       +8.9 ps
   static IR drop, worst rail   1.60%                         1.60%
   power at TT, workload        112.0 mW                      112.1 mW
   ===========================  ============================  ============================

IR drop and power rest on the typical-only macro model and are estimates.
Hold is the margin beyond the 10 ps hold uncertainty, and the cells are those
of the clock check's count.
