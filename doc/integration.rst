================================
BVSP unit integration notes
================================

1 Block
=======

The BVSP unit is one hard block, ``bvsp``, placed once in each of the SoC's two
decoder pipelines. It is a 2:1 rectangle with its long side east-west, about
267 um x 134 um at the planned cell area, and its outline is fixed at RTL
freeze. Commands enter on the west edge from the motion-vector stage, AXI4 sits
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

6 Memory-test pins
==================

The SoC test controller starts the memory test with ``mbist_start``, a pulse or
a level synchronous to ``clk`` within the 500 ps budget, and reads
``mbist_done`` and ``mbist_fail``, which are driven from flops and held until
the next start or reset. The same test can be started and read back through
the register port. The test finishes within 20,000 cycles of the start with the
unit idle, and a start during traffic first lets the accepted commands finish.
The test leaves the disparity table marked as not loaded, so the SoC holds
commands back from the start of a test until software has loaded the table
again.
The macro order of the fail registers is given in the specification, table 9.

7 Scan
======

The block has eight scan chains of mux-D flops, with ends at ``scan_in[7:0]``
and ``scan_out[7:0]`` and lengths within 5% of each other. During scan,
``test_mode`` is held at 1, ``scan_enable`` is 1 for shift and 0 for capture,
and the shift clock is at most 100 MHz. ``test_mode`` bypasses the reset
synchronizer, and the tester changes ``rst_n`` only between scan cycles. The
chains are stitched by location on the placed database, and the scan scripts
write the chain map and the memory-test map for the SoC test team from that
database. Table 2 gives the chain lengths.

.. table:: Table 2  Scan chains

   ==========================  ====================
   item                        value
   ==========================  ====================
   chains                      8
   flops in the chains         not yet stitched
   longest and shortest chain  not yet stitched
   lockup latches              not yet stitched
   ==========================  ====================

8 Power
=======

The block's supply pins are its M9 straps of VDD and VSS. The static IR-drop
limit of the block is 3% of the supply on each rail. It is this block's share
only, since the drops in the block and in the SoC's grid add, and the SoC
budgets its own share separately. Each macro is taken to draw 3 mW, an estimate
because the macro models carry no power, so the 17 macros draw 51 mW.

The drop is analysed with the sources on the M9 straps under the SoC's bump
pads, so the bump map is an SoC input. Table 3 gives the map assumed until the
SoC confirms it, in die coordinates from the lower-left die corner.

.. table:: Table 3  Assumed bump map

   =======================  ==================================================
   item                     value
   =======================  ==================================================
   pad size                 16 um x 16 um
   pad columns              x = 12.5 + 25k um, k = 0 to 11 (25 um apart)
   VDD pads                 even k, x = 12.5 + 50j um, j = 0 to 5
   VSS pads                 odd k, x = 37.5 + 50j um, j = 0 to 5
   pad rows                 y = 25, 75 and 125 um (50 um apart)
   pitch of one rail        50 um in both directions
   pads on the outline      18 a rail
   feed                     the three M9 straps under each pad, over the full
                            16 um of the pad, in 1.6 um steps
   =======================  ==================================================

The power grid places three M9 straps of each net, 2 um wide (the layer's
widest) and 5 um apart, under every column of pads of that net. The westmost column carries VDD and the eastmost
VSS, so each corner macro has a column of one rail over it and one of the other
rail 25 um away. If the SoC's bump map or the final outline differs, the
sources are derived again from the real grid and the IR drop is analysed again.

The sources of the drop analysis are written from this map by
``scripts/bump_sources.py`` into ``signoff/bvsp.toml``.


9 Hand-off views
================

``make views`` builds the views of table 4 from the routed database into
``build/bvsp/views/``.

.. table:: Table 4  Hand-off views

   =========  ==============================  =========================================================
   view       file                            content
   =========  ==============================  =========================================================
   GDS        ``bvsp.gds``                    the routed block, macros referenced by name
   LEF        ``bvsp.lef``                    abstract with the pins, the M9 supply straps and the
                                              obstructions
   Liberty    ``bvsp_CORNER.lib``             timing model of the ports, one file per corner (slow,
                                              fast, typical)
   netlist    ``bvsp.v``, ``bvsp_power.v``    final Verilog netlist with scan stitched, without and
                                              with supplies and physical cells
   SPEF       ``bvsp_CORNER.spef``            extracted parasitics, one file per corner
   SDC        ``bvsp_MODE.sdc``               one file per mode: ``func``, ``mbist`` and ``shift``
   scan map   ``bvsp_scan_chains.txt``        chain order and inversion of every scan flop
   test map   doc/test.rst                    chains, modes, and the collar and fail bit of each macro
   =========  ==============================  =========================================================

Each Liberty view is written in a session with one corner from a copy of the
functional SDC without the driving cell on ``clk``, because the timing model
would otherwise count that cell into every arc. The SoC times the block with
these views and should also run a flat check with the netlist and SPEF across
the boundary to the neighbours. Hold inside the block closes at FF with
+0.4 ps of slack beyond the 10 ps hold uncertainty, on a path into a luma
macro's write data. Flat timing can read hold inside a block a few ps worse
than the block alone, so the flat check should cover these paths too.

10 Flow results
===============

The figures of the routed block that the SoC needs (outline, pin positions,
insertion delay and skew per mode, worst IR drop per rail) are entered here
from the flow runs. Table 5 gives those of run r009 (commit 7e874ad), the
block's ``make signoff`` from a clean checkout that ended in SIGNOFF PASS; its
open item is in the README. The pin positions are those of the LEF view
that the run wrote; they follow the edges of Table 17 of the specification.

.. table:: Table 5  Figures of the routed block, run r009

   ===========================  ==============================================================
   figure                       value
   ===========================  ==============================================================
   die                          298.188 um x 150.120 um (44,764 um2)
   core                         296.028 um x 147.960 um
   insertion delay, skew, SS    334.1 ps, 56.4 ps in func, mbist and shift
   insertion delay, skew, TT    266.9 ps, 51.5 ps in func, mbist and shift
   insertion delay, skew, FF    236.9 ps, 53.0 ps in func, mbist and shift
   clock slew at TT             55.6 ps at the register clock pins
   static IR drop               VDD 0.98% (6.87 mV), VSS 1.10% (7.73 mV), with the bump map
                                of Table 3 and 3 mW a macro (estimates)
   power at TT, workload        112.2 mW (estimate, typical-only macro model)
   ===========================  ==============================================================

Insertion delay and skew are the project's own measure
(``scripts/check_clock_tree.py``) on the extracted database, from the clock
pin to every register, clock gate, collar and macro clock pin.
