=====================================================
Run r012: hand-off views and their check on r009
=====================================================

1 Purpose
=========

The hand-off views of run r009 had two faults that no check had looked at.
The abstract that ``write_abstract_lef -bloat_occupied_layers`` gave covered
every layer from the implants to M9 with one rectangle, over all 547 signal
pins and the 36 M9 supply straps, so an SoC router could reach no pin. The
timing models listed VDD and VSS as signal inputs, which the netlist does
not have, and gave the cells' area (25,499 um2) without the terminating
semicolon, which a strict Liberty reader rejects. Run r012 builds the views
again from r009's final database with the mended ``flow/views.tcl``, adds the
memory-test map, and runs the new view check (``make check-views``) on them.
It runs no flow stage.

2 How it ran
============

A copy of r009's build (commit 7e874ad, SIGNOFF PASS) was linked into a clone
at commit 9ee31d8, which carries these changes, and its views folder was
moved aside. ``make -j3 NUM_CORES=1 -o build/bvsp/final/bvsp.odb -o
build/bvsp/final/bvsp.gds views floorplan-image`` then wrote every view from
the final database, with the database and GDS taken as built, because flow
scripts changed after r009 would otherwise rebuild them. ``make check-views``
followed. Table 1 gives the times on a machine shared with other runs.

.. table:: Table 1  Times, run r012

   ============================================  ========
   step                                          seconds
   ============================================  ========
   layout session (netlists, abstract, DEF)      25
   slow, typical and fast sessions               146, 149, 152
   func, mbist and shift constraints sessions    63, 61, 59
   memory-test map                               4
   ``make views`` in all, three jobs             234
   ``make check-views``, three sta sessions      148
   ============================================  ========

3 Views
=======

Table 2 sets the views of r009 against those of r012. Every timing arc of the
three models is unchanged, the netlists, DEF, GDS, SDC and scan chain map are
r009's byte for byte, and the SPEF differs in its date line only.

.. table:: Table 2  Views before and after

   ===============================  ==================================  ==================================
   item                             r009                                r012
   ===============================  ==================================  ==================================
   abstract obstructions            15 layers whole, one rectangle      M1 to M8, 818 rectangles, a hole
                                    each, LVTN to M9                    at each pin (M4 523, M5 289)
   signal pins under obstruction    547 of 547                          0
   M9 supply straps obstructed      36 of 36                            0
   model supplies                   VDD, VSS as signal inputs           pg_pins at the corner's voltage
   model area                       25,499.455 um2, cells only          44,763.983 um2, the die
   memory-test map                  none                                ``bvsp_mbist_map.txt``, 17 macros
   ===============================  ==================================  ==================================

The memory-test map gives the March C- elements, 5,120 operation cycles, the
5,135 cycles from start to ``mbist_done`` of the record of figures, the three
test pins on M5 at the south edge, the protocol, and one line a macro with its
index, role, collar, outline and orientation.

The floorplan picture of r009's database (``build/bvsp/final/floorplan.png``,
900 x 559 pixels) shows the 17 macros by role and bank with their pin sides,
the nine pin channels, the standard-cell area, the pin groups of each edge
with their counts and the clock entry at the middle of the south edge. It was
looked at and is readable at that width.

4 View check
============

``make check-views`` passed with 91 items and no failure. The abstract's 549
pins (583 shapes) equal the routed DEF's, every M9 wire of the block lies in a supply
pin, M4 and M5 are open over 4.059 and 4.448 um2 at their 261 and 286 pins
and covered elsewhere, and each model's 35 ports equal the netlist's. Table 3
gives the largest difference between each model and flat timing of the
netlist with its SPEF in OpenSTA.

.. table:: Table 3  Model against flat timing, run r012

   =======================================  ==========  ==========  ==========  =========
   arcs                                     slow        typical     fast        tolerance
   =======================================  ==========  ==========  ==========  =========
   setup and hold, 797 arcs a corner        0.0 ps      0.0 ps      0.0 ps      1 ps
   clock latency, min and max, rise, fall   0.0 ps      0.0 ps      0.0 ps      1 ps
   clock to output, 564 arcs                -3.4 ps     -2.4 ps     -1.9 ps     5 ps
   ``rst_n`` to the seven outputs, 7 arcs   -2.7 ps     -2.1 ps     -1.8 ps     5 ps
   latency moved by a driving cell on clk   +32.7 ps    +20.9 ps    +14.7 ps    over 1 ps
   =======================================  ==========  ==========  ==========  =========

The model's clock-to-output lies up to 3.4 ps early, because its tables put
the load in place of the port net's own wire. The check also reports how much
later the model's clock-to-output is than the earliest flat arrival at the
same pin, since the model carries the latest arrival only:

.. code-block:: text

   note  slow prediction: the model's clock to output is up to 167.7 ps later than the earliest flat arrival (pred_valid fall), since it gives the late arrival only
   note  typical prediction: the model's clock to output is up to 121.0 ps later than the earliest flat arrival (pred_valid rise), since it gives the late arrival only
   note  fast prediction: the model's clock to output is up to 94.2 ps later than the earliest flat arrival (pred_valid rise), since it gives the late arrival only

5 The check on damaged views
============================

Two sets of damaged views, each linked with the good files of r012 into a
folder of its own, were checked.

The first had one pin of the abstract moved by one pin pitch, a typical model
without the pin ``reg_write``, a fast model with the hold of
``m_axi_rvalid`` lowered by 20 ps, and a slow model written from the
constraints with the driving cell on ``clk``. It failed with 20 items,
among them:

.. code-block:: text

   FAIL  LEF pins equal the DEF pins in direction, layer and position: 1 differ: ["cmd_data[5] [('M4', (0, 69984, 192, 70008))] against [('M4', (0, 69792, 192, 69816))]"]
   FAIL  typical Liberty pins equal the netlist ports: reg_write None against ('input', 1)
   FAIL  slow clock: 4 arcs, worst +10.0 ps (clk max fall), tolerance 1 ps, over: ['clk min rise +8.3', 'clk min fall +8.6', 'clk max rise +9.6']
   FAIL  slow commands, hold: 126 arcs, worst +3.4 ps (cmd_data[37] rise), tolerance 1 ps, over: ['cmd_data[0] rise +1.7', 'cmd_data[0] fall +1.9', 'cmd_data[10] rise +1.4']
   FAIL  typical register port, setup: 92 arcs, worst +inf ps (reg_write rise only in the flat timing), tolerance 1 ps, ...
   FAIL  fast AXI4, hold: 270 arcs, worst -20.0 ps (m_axi_rvalid rise), tolerance 1 ps, over: ['m_axi_rvalid rise -20.0']

The driving cell moved the slow model's clock latency by 8.3 to 10.0 ps and
every arc that hangs on it by 1 to 9 ps, which 16 of the failures show. The
second set was r009's own abstract and models. It failed with 8 items, on
the abstract (M4 and M5 obstructed over all 261 and 286 pins, M9 obstructed)
and on the models, whose area line lacks its semicolon:

.. code-block:: text

   FAIL  no obstruction on the supply layer M9
   FAIL  M4 obstruction outside the pins: 1 rectangles, 261 pins, 261 covered, open 0.000 um2 of at most 22.918
   FAIL  Liberty and netlist read: .../bvsp_slow.lib: expected ';' near token 525 (is_macro_cell)

6 What was not run
==================

No flow stage, sign-off or SoC-level timing was run. The views are those of
r009's database at 16 luma lanes, and the figures of tables 2 and 3 are r009's
block, not the production one. Sign-off's own checks were not run on the new
views. The abstract was read back by the check only, not by a router at an
SoC top. The models' macro arcs rest on the typical-only SRAM model, so their
figures are estimates. The memory-test map's generator stops on any field it
can't find in the RTL, but was not run on a damaged RTL.

Three weaknesses stay. The models carry the latest clock-to-output only, so a
top that times hold into the neighbours with them is up to 168 ps optimistic
at SS and 94 ps at FF on this block, and the integration notes ask for flat
timing there. The models' setup and hold checks carry no on-chip variation,
which a top's cell derate does not add. The abstract carries no antenna areas.
