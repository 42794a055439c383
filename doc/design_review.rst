=========================
BVSP unit design review
=========================

1 Architecture review
=====================

The architecture was reviewed against the requirements before design work
began, by reviewers who had no part in it. Each finding was shown with a
concrete failing case, and the architecture was fixed before the RTL was
written. Table 1 gives the findings, their fixes and the test or run that
covers each. Bench runs are named by their ``+test`` argument, and "planned"
marks a check that does not exist yet.

.. list-table:: Table 1  Findings of the architecture review
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - ``pu_y`` = 0 with ``dv_y`` = -4 gives y0 = -1 and clamped rows 0, 2, 3
       and 6, so one read sends two addresses to the same depth banks. The
       bottom edge fails alike.
     - high
     - Rows are clamped at issue, and the read schedule pairs them by parity
       with a third read where needed. The chain then reaches 6 cycles.
     - ``edges`` run (``dv_y`` = -4, -20, 4, 20 on the top and bottom rows),
       intake bank assertion, chain-length assertion
   * - DR2
     - A list 0 row pair hits and drains while its list 1 partner misses, so
       the averager loses the pair.
     - high
     - A sub-block starts only when the tiles of both lists are present.
     - ``directed`` run (list 1 miss at 40 cycles and more), averager
       partner assertion
   * - DR3
     - A blocking texture cache at 100 cycles of latency gives 7.6 M regions/s
       with two views, against 23.33 M.
     - high
     - 16-entry request queue, probe on entry, pending lines filled at once,
       pinned lines, fills into idle banks, depth probe one region ahead.
     - ``workload`` run (rates with misses at 100 and 200 cycles), Murphi
       lookup model
   * - DR4
     - An error beat on beat 2 closed burst A early, so beats 3 to 7 filled
       the next burst of the same ID.
     - medium
     - An error marks the fill failed, the fill ends only at RLAST, and the
       line is left invalid after use.
     - ``directed`` and ``registers`` runs (planted error beat), Murphi fill
       model (its replay of the old rule fails)
   * - DR5
     - A tag valid bit behind a closed clock gate is never reset, and a false
       hit sends random data out.
     - high
     - The synchronized reset is ORed into the enable of every gate whose
       flops have a reset.
     - four-state run with the gate latches closed at start (passes; the
       depth cache's 64 tag-gate enables stay unknown after reset in the
       RTL, since the write line has no reset), the same run on the final
       netlist of release 1.0 (passes, no enable unknown, unit test map,
       section 4.2)
   * - DR6
     - After a memory test, commands hit on stale tags and output the test
       pattern.
     - high
     - The test clears every valid bit and the pseudo-LRU state, and marks
       the table not loaded.
     - ``mbist`` and ``directed`` runs (same commands refetch every tile)
   * - DR7
     - Back-to-back commands keep the unit busy and a one-cycle start pulse
       is lost.
     - medium
     - The start is latched, lowers ``cmd_ready``, drains the accepted
       commands and then runs.
     - ``directed`` run (start as a pulse and as a level in mid-command)
   * - DR8
     - ``rst_n`` falls just after an edge, ``cmd_ready`` stays high to the next
       edge and a command is dropped. A stopped clock leaves the outputs
       random.
     - medium
     - The seven handshake and status outputs are ANDed with the
       asynchronously asserted reset.
     - ``reset`` run (random assertion point, clock stopped in reset)
   * - DR9
     - The south row east of the service gap was wider than half the core,
       so the clock entry fell on luma 4.
     - medium
     - The south row order was changed so that the gap is centred on the edge.
     - floorplan check in CI (run r001: ``clk`` 0.02 um from the middle,
       no macro over it)
   * - DR10
     - ``dv_y`` = -8400 on the bottom row wrapped in a 14-bit field and read
       the wrong rows.
     - medium
     - 9-bit positions and a 16-bit ``dv_y``.
     - ``edges`` run (``dv_y`` = -8400 and the field limits)
   * - DR11
     - The table read cycle with clamping came to about 1,065 ps at SS.
     - medium
     - The chain ends at the reference position, clamping moves after the
       queue, and the address unit sits beside the table.
     - SS timing after first placement (run r001: every register path
       meets, the worst by 71.9 ps)
   * - DR12
     - A reset of the unit alone left 5 beats of a luma fill to arrive at the
       next fill of ID 1.
     - medium
     - None in logic. The interconnect port is reset with the unit, and a
       reset of the unit alone is outside the interface contract.
     - ``reset`` run (AXI responder reset with the unit, reset in mid-burst)
   * - DR13
     - Hold at 1,258 macro inputs was short by up to 85 ps and unbudgeted.
       Placed after the test multiplexers it adds up to 200 ps to setup.
     - medium
     - Up to 8,000 hold buffers budgeted, placed ahead of the test
       multiplexers, each macro clock pin on its collar's leaf.
     - FF hold in all modes after the clock tree, buffer count (planned)
   * - DR14
     - The 51 mW of the macros, fed only at the bump points, scales from a
       known ASAP7 point to about 5% IR drop over the macro rows.
     - high
     - Sources on the M9 strap segments under the bump pads, and a denser M8
       and M9 mesh over the macro rows.
     - sign-off IR run with 3 mW a macro and the workload activity (planned)
   * - DR15
     - M6 and M8 are both horizontal, so M8 straps not over an M6 strap of
       their net float down to M9 only.
     - medium
     - Sparse vertical M7 straps join M6 to M8.
     - power grid check in the placement stage in CI (run r001: both nets
       connected), then the IR run (planned)

2 Second review
===============

A second review of the architecture, made after the findings of table 1 were
fixed, found the five cases of table 2.

.. list-table:: Table 2  Findings of the second review
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The shift mode held ``scan_enable`` at 1, so the scan capture paths were
       timed in no mode.
     - medium
     - The shift mode holds ``test_mode`` at 1 and leaves ``scan_enable``
       free, so shift and capture are both timed.
     - shift SDC, and shift-mode sign-off timing (planned)
   * - R2-2
     - Disparity table writes during the memory test were acknowledged but
       lost when the test overwrote the table.
     - high
     - Writes stay pending and unacknowledged until the test is done, and the
       table is marked not loaded before they are performed.
     - ``registers`` run (full table load during a test)
   * - R2-3
     - Cached tiles of the previous picture could hit after a picture change.
     - high
     - Base and size writes invalidate both caches, and software invalidates
       before each picture.
     - ``registers`` run (size and base writes refetch)
   * - R2-4
     - The asynchronous reset could change handshake outputs inside a running
       neighbour's setup window.
     - medium
     - The SoC asserts ``rst_n`` from a flop on ``clk`` while the clock runs,
       and that edge is timed through the AND gates.
     - SDC of every mode (``rst_n`` input delay; run r001 misses it by
       50.5 ps at ``m_axi_rready``, still open), ``reset`` run
   * - R2-5
     - A short reset during a register access could leave the master's
       synchronizer holding an old acknowledge, a false one for its next access.
     - medium
     - The master abandons its access on ``rst_n``, and the reset is held
       until ``reg_req`` is low and the master's synchronizer has cleared.
     - ``reset`` run (reset in each phase of a register access)

3 Review of the LUMA_LANES = 8 datapath
=======================================

The datapath at ``LUMA_LANES`` = 8 was specified before its RTL and reviewed
against the requirements by a reviewer who had no part in it. The review
worked the chain, the slot order, the beat assembly, the picture edges,
back-pressure, fills, the memory test in mid-traffic and the throughput
through the specification at both lane counts. Table 3 gives its findings.

.. list-table:: Table 3  Findings of the review of the LUMA_LANES = 8 datapath
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Table 5 of the specification registered the corners of the second
       depth read at edge 2 and had the table read sub-block 0 at edge 3,
       which leaves the split and maximum logic in front of the table pins.
       Registering the address instead gives 7 cycles for y0 = -1.
     - high
     - Table 5 states what the RTL does: the first read takes rows y0 and
       y0+7, and at the last read's edge the split and the sub-block 0
       maximum, formed with the row y0+3 bytes of the read data, are
       registered as the table address. The path is budgeted beside table 20.
     - chain-length assertion in every bench run at 8 and 16 lanes, ``edges``
       run (third reads at the top and bottom rows), SS setup in the sign-off
       of runs r009 (16 lanes), r014 and r016 (8 lanes)
   * - R3-2
     - At 8 lanes the outline frozen from the 16-lane cell area starts well
       below 53% utilization.
     - high
     - The outline is derived again from the 8-lane cell area at 53% and
       frozen with the choice of 8 lanes: 286.740 um x 141.480 um of core
       (section 10).
     - floorplan check of CI (53.0% synthesized utilization)
   * - R3-3
     - At 8 lanes 15 queued bi-predicted 4x8 requests that hit hold a fill
       beat for about 240 cycles, while the interface said that
       ``m_axi_rready`` falls for a cycle. The specification also gave two
       readings of when a beat is taken.
     - medium
     - One rule: a beat is taken only before a cycle without a slot. The
       interface bounds ``m_axi_rready`` low at the slots of the requests
       ahead, 240 cycles at 8 lanes and 120 at 16.
     - ``random`` and ``resident`` runs at both sizes (misses among hits);
       the 240-cycle bound itself is not exercised by the bench
   * - R3-4
     - In a picture 64 samples wide a window at x = 56 reads words 6 to 8,
       and word 8 lies in a tile outside the picture. The specification
       named neither that tile's fate nor a rule for equal tile keys.
     - medium
     - The tiles of a list are those of the first and last samples of its
       clamped window. A window inside one tile needs that tile alone, and
       two different tiles are always in different sets.
     - ``edges`` run (windows at the right picture edge), assertion that no
       tile is in two ways
   * - R3-5
     - The spacing of regions in the chain was not stated, so two regions
       could meet at the table or the queue.
     - low
     - The issue rule is stated: a region starts after the previous
       region's last depth read, at least two cycles later.
     - assertions that no region reads before the previous one finished
       and that the table never takes two reads in a cycle
   * - R3-6
     - 51 mW over the 0.0438 mm2 core is 1.16 W/mm2, not 1.4.
     - low
     - Corrected to about 1.2 W/mm2.
     - arithmetic only
   * - R3-7
     - Table 22 gave 11,700 um2 of macros, and section 10 gives 11,938.1 um2.
     - low
     - Both are right in their own terms. Table 22 now names its figure as
       the macros' Liberty area (17 x 687.97 um2 = 11,696 um2), while the
       outline uses their footprint of 16.72 um x 42 um (17 x 702.2 um2).
     - synthesis reports at 8 and 16 lanes (section 13)

4 Review of the texture-cache statistics
========================================

The statistics change of release 1.1 (specification, section 14) and its ECO
plan were reviewed before their RTL by a reviewer who had no part in them and
read the requirements, the plan, the change and the release 1.0 RTL and
constraints. The review worked the counting, the clear against the write order
and the register read, reset and scan, clock gating, hold and setup on the new
paths, the equivalence of the read-data patch and the ECO steps. Table 4 gives
its findings. Where a fix rests on the ECO's own run, the figures are those of
run r019, the first run of release 1.1, which is not signed off.

.. list-table:: Table 4  Findings of the review of the texture-cache statistics
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - ``reg_rdata[13]`` D has +39 ps of setup at SS in release 1.0, and 14
       bits have under 65 ps, all from ``u_registers.access_address[4]``. An
       OR level at D and a decoder on that net can take 20 to 35 ps.
     - medium
     - The patch decodes the DECODE state from its one-hot bit alone and
       ORs the count bit in at D. The slack at the 32 D pins is read after
       routing.
     - sign-off timing at SS (run r019): every register-to-register path
       met, the worst at +9.0 ps elsewhere, so the 32 ``reg_rdata`` D pins
       have more; their own figure was not read
   * - R4-2
     - TEXTURE_MISSES does not follow from the command stream: the victim of
       a miss depends on the lines that queued requests pin, which follow
       the fill latency and back-pressure, and error beats drop lines.
     - medium
     - PROBES is exact. MISSES equals the luma and the chroma fills, and the
       model gives bounds (exact where no set takes more than four lines).
     - ``workload``, ``random``, ``edges`` and ``resident`` runs (misses equal
       to the fills at the AXI port in every part, within the model's
       bounds)
   * - R4-3
     - The flow names each flop after the top-level wire it drives, so the
       new flops are ``texture_probes[*]_reg``, ``texture_misses[*]_reg`` and
       ``clear_statistics_reg``; lists written with the RTL's hierarchy
       names would match nothing.
     - low
     - The ECO takes the new registers from the resynthesis (those the start
       lacks) and checks them against ``ECO_NEW_REGISTERS``; the frozen
       check excepts those names.
     - ``eco/patch.py`` (65 new registers found, run r018)
   * - R4-4
     - Rows of a list are clamped into the picture, so a row outside it
       occurs only for a PICTURE_SIZE outside its limits; the rule for such
       rows cannot be tested.
     - low
     - The counts are unspecified for a PICTURE_SIZE outside its limits.
     - interface specification, section 9.10, rule 10
   * - R4-5
     - Saturation needs 2^32 probes, out of reach of the 40-second bench, and
       a force on the counters would break the netlist runs.
     - medium
     - A unit testbench of ``bvsp_texture_statistics`` loads the counters
       near the top and checks +1 and +2 there, the hold at 0xFFFFFFFF,
       clear with events and reset.
     - ``tb/units`` statistics test (test map, section 6.4)
   * - R4-6
     - The two start endpoints under 8 ps at FF are macro inputs (+6.9 and
       +7.8 ps), which may not take a buffer between the test multiplexer
       and the pin (DR13).
     - low
     - 8 ps is the aim for new and changed endpoints; start endpoints keep
       at least 6 ps and no less than in run r017.
     - not met in run r019: with every wire routed again, hold at FF read
       +4.2 ps into ``u_luma_collar_5`` ``wd_in[50]`` and +5.1 ps into
       ``u_chroma_collar_0`` ``addr_in[4]``, both start macro inputs. Run
       r020 buffered start endpoints under 12 ps ahead of their multiplexer
       before routing (no macro input under 8 ps after it), and read +5.8 ps
       on a scan link of the output buffer, which a third swap round with
       the registers' names kept brings to +8.3 ps on the same database
       (commit 6bdbc1b). Run r022 (commit 649b913, the clock tree's wires
       kept, on run r021's build, not a release run) read +8.9 ps at FF in
       every mode with no endpoint under 8 ps; open until a clean run shows it
   * - R4-7
     - The nearest ungated leaf can carry a macro clock pin or collar flops,
       whose paths have the block's smallest margins.
     - low
     - New flops join only leaves that clock no macro and no collar flop,
       two new flops a leaf at most.
     - ``eco/patch.py`` (65 flops on 40 leaves, run r019); clock check and
       sign-off's clocks check passed (run r019)
   * - R4-8
     - Splicing by location alone would put most new flops into the one or
       two chains that cross the tag area.
     - low
     - Each chain takes 8 or 9 new flops, the shortest chains first, then
       the nearest link.
     - ``eco/patch.py`` (chains of 1,842 and 1,843 flops); scan shift through
       every chain, 0 mismatches (run r019)
   * - R4-9
     - Copying the cones up to registers and ports copies the reset
       multiplexer, which adds ``rst_n`` paths to the new flops in
       ``shift``.
     - low
     - Kept: the copied logic equals the resynthesis, and the new paths are
       timed and buffered by the ECO's hold stage.
     - ECO hold step before routing (15 buffers on 10 endpoints of the
       change) and sign-off hold met at every corner (run r019)
   * - R4-10
     - The reason first given for no clock gate (insertion) was wrong: a
       gate above a leaf need not add delay.
     - low
     - The counters are ungated because the clock tree is frozen and the
       power saved would be small (about 0.05 mW, estimate).
     - specification, section 14.2
   * - R4-11
     - A patch that compared all five state bits with DECODE's code would
       differ from the resynthesis at codes that cannot occur, and fail a
       register-by-register equivalence check.
     - low
     - The patch takes the DECODE bit alone, whose index the stage reads
       from both syntheses' FSM logs and checks equal.
     - ``eco/patch.py`` (bit 3 in both); sign-off's equivalence against the
       resynthesis passed (run r019)
