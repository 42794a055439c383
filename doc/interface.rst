=======================
BVSP unit interface
=======================

1 Ports
=======

The unit ``bvsp`` has one core clock ``clk`` at 1.0 GHz. Every port except the
register port and ``rst_n`` is synchronous to ``clk`` and is timed flop to flop
with the neighbour, within the budget given in the port table, counted from the
mean clock arrival at the registers. Port names are fixed. Table 1 lists the
ports by edge.

.. table:: Table 1  Ports

   =====  ==================  ===  =====  ======  ==========================================
   edge   port                dir  width  budget  function
   =====  ==================  ===  =====  ======  ==========================================
   west   ``cmd_valid``       in   1      350 ps  command valid
   west   ``cmd_ready``       out  1      350 ps  command ready
   west   ``cmd_data``        in   64     350 ps  command word (table 2)
   north  ``m_axi_arid``      out  2      550 ps  read ID (table 6)
   north  ``m_axi_araddr``    out  32     550 ps  tile address
   north  ``m_axi_arlen``     out  8      550 ps  beats - 1
   north  ``m_axi_arsize``    out  3      550 ps  constant ``3'b100`` (16 bytes)
   north  ``m_axi_arburst``   out  2      550 ps  constant ``2'b01`` (INCR)
   north  ``m_axi_arvalid``   out  1      550 ps  read address valid
   north  ``m_axi_arready``   in   1      550 ps  read address ready
   north  ``m_axi_rid``       in   2      550 ps  read data ID
   north  ``m_axi_rdata``     in   128    550 ps  read data, byte n at bits 8n+7:8n
   north  ``m_axi_rresp``     in   2      550 ps  read response
   north  ``m_axi_rlast``     in   1      550 ps  last beat of a burst
   north  ``m_axi_rvalid``    in   1      550 ps  read data valid
   north  ``m_axi_rready``    out  1      550 ps  read data ready
   east   ``pred_valid``      out  1      400 ps  prediction beat valid
   east   ``pred_ready``      in   1      400 ps  prediction beat ready
   east   ``pred_data``       out  192    400 ps  prediction beat (table 4)
   east   ``pred_last``       out  1      400 ps  last beat of a command
   south  ``clk``             in   1              core clock, at the middle of the edge
   south  ``rst_n``           in   1      150 ps  reset, active low (section 10)
   south  ``reg_req``         in   1      async   register request
   south  ``reg_ack``         out  1      async   register acknowledge
   south  ``reg_write``       in   1      async   1 for a write, 0 for a read
   south  ``reg_addr``        in   12     async   byte address
   south  ``reg_wdata``       in   32     async   write data
   south  ``reg_rdata``       out  32     async   read data
   south  ``mbist_start``     in   1      500 ps  memory test start
   south  ``mbist_done``      out  1      500 ps  memory test done
   south  ``mbist_fail``      out  1      500 ps  memory test failed
   south  ``test_mode``       in   1      500 ps  scan mode
   south  ``scan_enable``     in   1      500 ps  scan shift enable, clock gate test enable
   south  ``scan_in``         in   8      500 ps  scan chain inputs
   south  ``scan_out``        out  8      500 ps  scan chain outputs
   =====  ==================  ===  =====  ======  ==========================================

The AXI4 signals ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION are not ports
and are tied at integration. ``m_axi_arsize`` and ``m_axi_arburst`` are driven
by constants. The seven outputs ``cmd_ready``, ``pred_valid``,
``m_axi_arvalid``, ``m_axi_rready``, ``reg_ack``, ``mbist_done`` and
``mbist_fail`` are 0 whenever the unit is in reset, with or without a running
clock.

2 Commands
==========

A command is transferred on a rising edge of ``clk`` at which ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_valid`` may fall and ``cmd_data`` may change
before a transfer, and only the word at the transfer edge is taken.
``cmd_ready`` is low only while two accepted commands wait behind the one that
the region walker holds, while a register write is pending, while a memory test
is pending or running (section 7), and in reset (section 10.2). For a write it
falls on the fifth ``clk`` edge after ``reg_req`` rises, or on the sixth when
the first synchronizer stage misses the rise, so a command can still be taken
on that edge. It rises again on the edge after the write is performed (section
9.1). Table 2 gives the command word. Bit 0 of ``dv_x`` and of ``dv_y`` has no
effect, because the depth block position rounds the disparity to whole samples.

.. table:: Table 2  Command word

   =====  ==============  =============================================================
   bits   field           meaning
   =====  ==============  =============================================================
   8:0    ``pu_x``        left edge of the PU, in units of 8 luma samples
   17:9   ``pu_y``        top edge of the PU, in units of 8 luma samples
   20:18  ``pu_width``    width / 8 - 1
   23:21  ``pu_height``   height / 8 - 1
   39:24  ``dv_x``        neighbouring-block disparity, quarter samples, signed
   55:40  ``dv_y``        same, vertical
   57:56  ``depth_view``  view whose depth picture is read
   59:58  ``view_l0``     reference view of list 0
   61:60  ``view_l1``     reference view of list 1
   62     ``use_l0``      list 0 predicts
   63     ``use_l1``      list 1 predicts, and both set is bi-prediction
   =====  ==============  =============================================================

The PU covers luma columns ``8 pu_x`` to ``8 pu_x + 8 (pu_width + 1) - 1`` and
rows ``8 pu_y`` to ``8 pu_y + 8 (pu_height + 1) - 1``, in 8x8 regions. Table 3
gives the limits of the fields, with W and H the picture size in PICTURE_SIZE.

.. table:: Table 3  Command limits

   ===============================  ==============================================================
   field                            allowed values
   ===============================  ==============================================================
   ``pu_x``, ``pu_width``           ``8 pu_x + 8 (pu_width + 1) <= W``
   ``pu_y``, ``pu_height``          ``8 pu_y + 8 (pu_height + 1) <= H``
   ``dv_x``, ``dv_y``               any 16-bit value, since depth positions are clamped into
                                    the picture
   ``depth_view``, ``view_l0``,     any view whose base registers hold a picture of the size in
   ``view_l1``                      PICTURE_SIZE (the view fields of an unused list are ignored)
   ``use_l0``, ``use_l1``           any
   ===============================  ==============================================================

A PU is thus 8 to 64 samples wide and tall, and gives ``(pu_width + 1)
(pu_height + 1)`` regions of four beats each. A command outside the limits of
table 3 still gives exactly four beats for each region and never hangs the
unit. A region that lies right of the picture is predicted at the picture's
last region column, and a region below it at the last region row, with the
command's own disparity and views (specification, section 2.2). Its samples are
therefore those of a region inside the picture, and no tile outside the picture
is read. A command taken while PICTURE_SIZE is outside the limits of table 6,
as it is after reset, also gives exactly four beats for each region and never
hangs the unit, but its samples, fills and counts are unspecified. Once a size
within the limits is written, the commands taken after it run normally without
a reset. A command that names a view whose base registers hold no picture of
the size in PICTURE_SIZE gives unspecified sample values. A command with
``use_l0`` and ``use_l1`` both 0 gives no beats, reads no memory and sets
STATUS.EMPTY_COMMAND. A command that the intake takes while the disparity table
is not loaded uses whatever the table holds, so its sample values are
unspecified, and it sets STATUS.TABLE_UNLOADED.

3 Prediction output
===================

A beat is transferred on a rising edge of ``clk`` at which ``pred_valid`` and
``pred_ready`` are both high. Once ``pred_valid`` is high, it stays high and
``pred_data`` and ``pred_last`` stay unchanged until the transfer, except in
reset. Table 4 gives beat k (k = 0 to 3) of a region, in which byte n of a
field holds sample x = n of its row.

.. table:: Table 4  Output beat k of a region

   ========  =========================================
   bits      content
   ========  =========================================
   63:0      luma row 2k, x = 0 to 7
   127:64    luma row 2k+1, x = 0 to 7
   159:128   Cb row k, x = 0 to 3
   191:160   Cr row k, x = 0 to 3
   ========  =========================================

Every region gives exactly four beats, k = 0 to 3 in order. Regions follow
raster order within their PU, and commands give their beats in the order in
which they were accepted, never interleaved. ``pred_last`` is high on the last
beat of the last region of a command. The sample values are those of the
function in the specification, section 2.

Beats leave at the rate of the unit's read slots (specification, sections 3.2
and 12.2), which depends on ``LUMA_LANES``, so ``pred_valid`` can be low
between the beats of one region. On hits and with ``pred_ready`` high, a
region split 8x4 and predicted from one list takes 4 cycles at 16 lanes and 8
cycles at 8 lanes, and bi-prediction and a 4x8 split each double this. Ports,
beat format and order are the same at both sizes.

4 AXI4 read master
==================

The unit reads tiles of reference pictures over AXI4 and never writes. Every
burst is INCR with 16-byte beats, covers one tile aligned to its size, and so
never crosses a 4 KB boundary. Table 5 gives the three kinds of fill, with the
addresses of the specification, section 4.1.

.. table:: Table 5  Fills

   =======  ====  =====  =====  ================================
   fill     ARID  beats  ARLEN  bursts outstanding, at most
   =======  ====  =====  =====  ================================
   depth    0     8      7      8
   luma     1     8      7      16
   chroma   2     4      3      16
   =======  ====  =====  =====  ================================

ARID 3 is never issued. The interconnect must return the beats of one ID in the
order of their bursts, as AXI4 requires, and may interleave beats of different
IDs. Each beat is routed by RID, and a burst ends only at its RLAST.
``m_axi_rready`` can fall at any beat. It stays low while the unit reads the
banks that the beat at the head of its two-entry read buffer must write, for
at most the read slots of the requests queued ahead of the one that needs the
fill, 240 cycles at 8 lanes and 120 at 16 lanes (specification, section 3.2).
Beats of every ID wait meanwhile.
An RRESP other than OKAY (``2'b00``) marks the fill as failed and sets
STATUS.AXI_ERROR (section 9.7).

5 Register port
===============

The register port is a four-phase request and acknowledge handshake with no
timing relation to ``clk``. The SoC's register master runs on a clock of its
own and synchronizes ``reg_ack`` with at least two flops. An access goes
through four phases.

1. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, stable at
   the pins no later than ``reg_req``, and raises ``reg_req``.
2. The unit passes ``reg_req`` through two flops, samples the other inputs once
   it sees the request, performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge that raises ``reg_ack``.
3. The master sees ``reg_ack`` high, takes ``reg_rdata`` and lowers
   ``reg_req``. It may change the other inputs only after it has seen
   ``reg_ack``.
4. The unit sees ``reg_req`` low and lowers ``reg_ack``. The master starts the
   next access only after its synchronizer shows ``reg_ack`` low.

A read is acknowledged within five ``clk`` edges of ``reg_req`` rising. A write
is acknowledged once it has been performed, which waits until the unit is idle
and no memory test runs (section 9.1). ``reg_ack`` falls within four ``clk``
edges of ``reg_req`` falling. ``reg_rdata`` changes only on the edge that raises
``reg_ack`` for a read, and holds its value until the next read.

Inside the block the register inputs reach their capture flops within 1 ns and
are captured at least two ``clk`` edges after ``reg_req`` reaches the first
synchronizer stage, which leaves one period of margin for inputs that are
stable at the pins when ``reg_req`` rises. ``reg_rdata`` is valid at the pins no
later than 1 ns after ``reg_ack`` rises there. A master that synchronizes
``reg_ack`` with two flops on a clock of 1 GHz or slower reads it later than
that.

6 Register map
==============

Registers are 32 bits wide at 12-bit byte addresses. Addresses not listed,
including those whose bits 1:0 are not zero, read 0, and a write to them is
acknowledged with no effect. Every write, to any address, waits as section 9.1
describes. Table 6 gives every field. Access is R for read only, W for write
only (reads 0), RW for read and write, and W1C for read and write 1 to clear.
Bits not listed read 0 and ignore writes.

.. table:: Table 6  Register map

   ==============  ==================  =======  ===================  ======  =====  ==============================================
   address         register            bits     field                access  reset  function
   ==============  ==================  =======  ===================  ======  =====  ==============================================
   0x000           CONTROL             0        INVALIDATE           W       0      1 clears every valid bit and the pseudo-LRU
                                                                                    state of both caches
   0x000           CONTROL             1        MBIST_START          W       0      1 starts the memory test (section 7)
   0x000           CONTROL             2        CLEAR_STATISTICS     W       0      1 clears TEXTURE_PROBES and TEXTURE_MISSES
   0x004           STATUS              0        BUSY                 R       0      unit not idle
   0x004           STATUS              1        TABLE_LOADED         R       0      the disparity table has been written since
                                                                                    the last reset or since a memory test began
                                                                                    to run
   0x004           STATUS              2        MBIST_RUNNING        R       0      a memory-test start has been taken and
                                                                                    ``mbist_done`` has not yet risen, the wait
                                                                                    for accepted commands included
   0x004           STATUS              3        MBIST_DONE           R       0      value of ``mbist_done``
   0x004           STATUS              4        MBIST_FAIL           R       0      value of ``mbist_fail``
   0x004           STATUS              8        AXI_ERROR            W1C     0      a beat with RRESP not OKAY was received
   0x004           STATUS              9        EMPTY_COMMAND        W1C     0      a command with neither list was taken
   0x004           STATUS              10       TABLE_UNLOADED       W1C     0      a command was taken while the table was not
                                                                                    loaded
   0x008           PICTURE_SIZE        12:0     WIDTH                RW      0      W in luma samples, a multiple of 8 from 16 to
                                                                                    4096
   0x008           PICTURE_SIZE        28:16    HEIGHT               RW      0      H in luma samples, a multiple of 8 from 16 to
                                                                                    4096
   0x00C           TABLE_INDEX         7:0      INDEX                RW      0      table entry of the next TABLE_DATA_HIGH
                                                                                    write, incremented after it (255 wraps to 0)
   0x010           TABLE_DATA_LOW      31:0     DATA                 RW      0      views 0 (15:0) and 1 (31:16) of the entry,
                                                                                    staged
   0x014           TABLE_DATA_HIGH     31:0     DATA                 W       0      views 2 (15:0) and 3 (31:16), and a write
                                                                                    stores {HIGH, LOW} at TABLE_INDEX
   0x018           MBIST_FAIL_MAP      16:0     MAP                  R       0      bit m set when macro m failed
   0x01C           MBIST_FIRST_FAIL    7:0      ADDRESS              R       0      address of the first failing read
   0x01C           MBIST_FIRST_FAIL    12:8     MACRO                R       0      macro of the first failing read
   0x01C           MBIST_FIRST_FAIL    31       VALID                R       0      a failing read was seen
   0x020 + 16v     LUMA_BASE[v]        31:7     BASE                 RW      0      luma picture of view v, bits 6:0 read 0
   0x024 + 16v     CHROMA_BASE[v]      31:6     BASE                 RW      0      chroma picture of view v, bits 5:0 read 0
   0x028 + 16v     DEPTH_BASE[v]       31:7     BASE                 RW      0      depth picture of view v, bits 6:0 read 0
   0x060           TEXTURE_PROBES      31:0     COUNT                R       0      tiles probed by the texture cache,
                                                                                    saturating
   0x064           TEXTURE_MISSES      31:0     COUNT                R       0      probes that allocated a line and issued its
                                                                                    fill, saturating
   ==============  ==================  =======  ===================  ======  =====  ==============================================

The base registers of views v = 0 to 3 lie at 0x020 to 0x058, and 0x02C + 16v
is unmapped. A write to CONTROL may set any of its bits at once. A write to
STATUS clears the sticky bits whose write data bit is 1 and leaves the others. The
macro index of MBIST_FAIL_MAP and MBIST_FIRST_FAIL is given in the
specification, table 9. When several macros fail on the same read, MACRO holds
the lowest index.

TABLE_LOADED is set by every TABLE_DATA_HIGH write and cleared by reset and
when a memory test begins to run, after the accepted commands have finished
(section 7). A single write sets it, so software loads all 256 entries before
the first command. The effect of base and size writes on the caches is given in
section 9.3.

TEXTURE_PROBES and TEXTURE_MISSES count the work of the texture cache since
the last reset or CLEAR_STATISTICS, for software that sizes the memory
bandwidth of each picture. A write to either is acknowledged and changes
nothing. Section 9.10 gives what they count and how they meet other requests.

7 Memory test pins
==================

``mbist_start`` is synchronous to ``clk``. It is sampled by a flop and taken on
its rising level, so a pulse must be high at one rising edge at least, and a
level that stays high starts one test only. A start latches at once, lowers
``cmd_ready`` after at most two more edges, lets the accepted commands finish,
invalidates both caches, clears TABLE_LOADED and runs the test. A start from
CONTROL.MBIST_START behaves in the same way from the edge after its write is
performed.

``mbist_done`` and ``mbist_fail`` are cleared when a start is taken, and
MBIST_FIRST_FAIL with them. MBIST_FAIL_MAP is cleared when the test begins its
first operation. At the end ``mbist_done`` rises and ``mbist_fail`` is set in the
same cycle if any macro failed. Both hold until the next start or reset, so
``mbist_fail`` is high only while ``mbist_done`` is high. With the unit idle,
``mbist_done`` rises fewer than 20,000 cycles after the start. A start during
traffic adds the time to finish the accepted commands. The macro contents after
a test are unspecified.

8 Scan pins
===========

In the ``func`` and ``mbist`` modes ``test_mode`` and ``scan_enable`` are 0. In
scan, ``test_mode`` stays 1 throughout, ``scan_enable`` is 1 for shift and 0 for
capture, and the shift clock is at most 100 MHz. ``test_mode`` bypasses the
reset synchronizer, so the tester's ``rst_n`` acts on the synchronous resets at
the next edge, and it selects each collar's bypass register in place of the
macro read data. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i (0
to 7). ``scan_out`` is 0 in the RTL and is driven by the chains once they are
stitched.

9 Requests that meet
====================

9.1 Register writes against commands in flight
----------------------------------------------

A write is performed only while the unit is idle, which means that no accepted
command is unfinished, no fill is outstanding and the output buffer is empty.
Once the unit has decoded the write request, ``cmd_ready`` falls (section 2),
and commands accepted before it fell run to completion with the old settings.
The write is then performed and acknowledged, ``cmd_ready`` rises again, and
every command accepted after that uses the new settings. This holds for
PICTURE_SIZE, the base registers, the table registers and CONTROL alike, so a
table write never meets a table read and a configuration change never meets a
command. The write waits as long as the output is stalled, so reconstruction
must keep taking beats for the write to complete. Reads are served at once,
with commands in flight and during the memory test. BUSY follows the idle
defined here, so it reads 1 while a memory test waits for accepted commands and
0 while the test runs alone.

9.2 Register writes during the memory test
------------------------------------------

A write that arrives while a memory test is pending or running stays pending
and unacknowledged until ``mbist_done`` has risen, and is then performed. The
test clears TABLE_LOADED when it begins to run, before any pending write is
performed, so table writes held during the test load the table again. A write
of CONTROL.MBIST_START that waits in this way starts a second test once the
first is done. When a pin start and a write become ready in the same cycle the
order is free, and the write is performed wholly before the test or wholly
after it. A table write performed before the test is overwritten by it, and
TABLE_LOADED then reads 0.

9.3 Base, size and picture changes
----------------------------------

A write to PICTURE_SIZE or to any base register is performed at idle and
invalidates both caches, so no tile fetched under the old values can hit. The
unit cannot tell a new picture written at the same addresses from the old one,
so software writes CONTROL.INVALIDATE before the first command of each new
picture. Without it, tiles of the previous picture can hit.

9.4 Memory test against traffic
-------------------------------

A start is latched whether or not commands stream, and no command is accepted
after the second edge following the one that first samples ``mbist_start``
high. Every accepted command finishes and gives all its beats before the test
runs, so the longest wait is the drain of the accepted commands. A command
waiting at the port is accepted after ``mbist_done`` rises, with the table not
loaded, so its samples are unspecified. The SoC therefore holds commands back
from the start of a memory test until it has loaded the table again. A pin
start while a start is pending or a test runs is ignored. The test uses every
macro, so no functional access meets it.

9.5 Fill writes against bank reads
----------------------------------

Fill beats are written into a bank only in cycles in which the texture path or
the depth chain does not read it. A beat that finds its banks busy waits at the
head of the read buffer of section 4, and ``m_axi_rready`` falls once that
buffer is full. A request reads a line
only once its fill has ended, so no read ever returns a partly filled line. The
only visible effect is the back-pressure on the R channel.

9.6 Two lists in one set
------------------------

The window of one list covers one tile or two adjacent tiles, which always fall
into different sets, but the tiles of its two lists can share a set. They then take two ways of the set, or
one line when both lists name the same tile, since a tile is never held in two
ways. A request that needs a tile already pending waits for the same fill, so
the AXI master never has two bursts for one line. When every way of a set is
pinned or pending, the probe waits, and because lines are allocated in queue
order the head request can always finish. The output is the same in every case.

9.7 Error beats
---------------

A beat with RRESP not OKAY marks its fill as failed and sets STATUS.AXI_ERROR.
The fill still runs to its RLAST, so later bursts of the same ID keep their
beats. The beats are written as received, the requests that waited for the line
use them, and the line is then left invalid, so the next request for that tile
fetches it again. Output samples taken from an error beat hold whatever data
that beat carried. The same rules hold for depth, luma and chroma fills.

A request for the tile that arrives while the failed line is still in use
fetches the tile into another way of its texture set and replaces one valid
line there, which is then fetched again when it is next requested. Whether this
happens depends on the order of probes and fills, so after an error beat the
fills that follow may include, besides the failed tile, one more line of the
failed tile's set. No line of another set is affected.

9.8 Invalidate
--------------

CONTROL.INVALIDATE, and the invalidate of a base or size write or of a memory
test, acts only while the unit is idle, so it never meets a fill, a tag probe or
a bank read. It clears every valid bit and the pseudo-LRU state of both caches.

9.9 Status bits
---------------

An event in the cycle of a write that clears its sticky bit keeps the bit set.
Sticky bits are set by events from every command and fill, in any order.

9.10 Texture-cache statistics
-----------------------------

Each list of a sub-block request looks up the texture tiles of its luma
window, one tile or two adjacent tiles (specification, section 5.2). The
lookup of a list commits in the cycle in which every tile of the list either
hits or allocates a line. A list that finds no free way in a set, or no room
for a fill, is looked up again and commits later. The counts follow these
rules.

1. TEXTURE_PROBES grows by one for each tile of a list when the list commits.
   TEXTURE_MISSES grows by one for each of those tiles that allocates a line,
   which issues one luma fill (ARID 1, 128 bytes) and one chroma fill (ARID
   2, 64 bytes). A list that is looked up again is counted once, when it
   commits. Depth fills are not counted.
2. One list commits in a cycle at most, so each count grows by 0, 1 or 2 in a
   cycle, and the two tiles of a list count in the same cycle.
3. A tile hits when its line is valid at the lookup, which includes a line
   whose fill is still in flight. Two lists of a request that name the same
   tile therefore give two probes and at most one miss. A probe that found the
   line valid counts as a hit even when an error beat drops the line before
   the list commits. The hits are TEXTURE_PROBES - TEXTURE_MISSES.
4. Each count saturates at 0xFFFFFFFF. A count of 0xFFFFFFFE that takes 2
   becomes 0xFFFFFFFF, and 0xFFFFFFFF stays until a reset or a clear.
5. Reset sets both counts to 0. In scan the count flops are in the chains, so
   after scan the counts are arbitrary until a reset or a clear.
6. A write to CONTROL with CLEAR_STATISTICS at 1 sets both counts to 0 on the
   clock edge after the write is performed, the edge at which MBIST_START
   starts the memory test. INVALIDATE and MBIST_START of the same write act as
   they do alone. A CONTROL write with CLEAR_STATISTICS at 0 leaves the counts.
7. The clearing write waits until the unit is idle with commands held (section
   9.1), so no probe can meet the clear. The rule for that cycle is still
   defined: the clear acts first and the probes of the cycle are counted, so a
   count becomes 0, 1 or 2, as a status event in the cycle of its clearing
   write keeps its bit (section 9.9).
8. INVALIDATE, a write to PICTURE_SIZE or to a base register, and the memory
   test neither clear nor count. The memory test runs with commands held and
   the unit idle, and commands accepted before its start finish first and are
   counted. After the test every line is invalid, so the next probe of each
   tile misses.
9. A read returns the count held in the cycle before the edge that raises
   ``reg_ack``, with all 32 bits from that one cycle, so a changing count
   never reads torn. Probes counted at that edge are not included, and a read
   that follows a clearing write never returns a count from before the clear.
10. With PICTURE_SIZE within the limits of table 6 the row of every list lies
    in the picture. For a PICTURE_SIZE outside those limits the counts are
    unspecified.

Every miss is one luma and one chroma fill, so with the unit idle
TEXTURE_MISSES equals the luma bursts issued since the last reset or clear,
and the texture traffic is 192 bytes a miss. Which probes miss depends on the
order of probes and fills wherever a set must replace a line. Where no texture
set receives more than four different tiles between invalidates and no error
beat arrives, TEXTURE_MISSES after an invalidate is exactly the number of
different tiles probed. Otherwise the victim of a miss depends on the lines
that queued requests pin at that moment, which follow the fill latency and the
output's back-pressure, and so do the later misses in that set. After an error
beat the failed tile misses again when it is next probed, and so may one more
line of its set (section 9.7). In every case, counted from a write that sets
both INVALIDATE and CLEAR_STATISTICS, TEXTURE_MISSES is at least the number
of different tiles probed and at most TEXTURE_PROBES.

The two counts are read by two accesses, so while the unit is busy they come
from different cycles. For a consistent pair of one picture, software stops
the commands of the next picture at their source, waits until the last beat of
the picture has been taken and STATUS.BUSY reads 0, reads TEXTURE_PROBES and
TEXTURE_MISSES, and then writes CONTROL with INVALIDATE and CLEAR_STATISTICS
at 1 (0x005) before it lets the next picture's first command go. STATUS.BUSY
at 0 does not hold commands at the port. A command of the next picture that
the unit accepts before it sees the clearing write finishes first, so its
probes are counted and then cleared, and it also runs before the invalidate
(section 9.3).

10 Reset
========

10.1 Assertion and minimum length
---------------------------------

``rst_n`` is active low. While ``clk`` runs, the SoC asserts it from a flop on
``clk``, and the assertion is timed through the AND gates of the seven
handshake and status outputs (150 ps outside the block), so those outputs fall
within their own port budgets and never inside a running neighbour's setup
window. The asynchronous action of ``rst_n`` serves a stopped clock, and the
seven outputs fall then too.

The register master abandons any access on ``rst_n``. It drops ``reg_req`` at
its first clock edge in reset, and ``reg_ack`` has already fallen with
``rst_n``. The reset lasts until ``reg_req`` is low and the master's acknowledge
synchronizer has cleared, and then for four more rising edges of ``clk``. For a
master with a two-flop synchronizer and a clock period Tm, the minimum length is

``Treset = 2 Tm + 4 Tclk``.

Four edges of ``clk`` are enough because one edge can meet an untimed assertion
inside its setup window, one opens the clock-gate latches, and one resets the
flops behind them. The fourth is margin. The master's part keeps a stale
acknowledge from completing its first access after the reset.

10.2 Release
------------

``rst_n`` is released through a two-stage synchronizer, so the internal reset
ends on the second rising edge of ``clk`` after ``rst_n`` rises, or on the
third when the release meets the first edge. No port accepts a transfer before
then. ``cmd_ready`` rises on the first ``clk`` edge after the internal reset
ends, which is the third edge after ``rst_n`` rises, the fourth when the release
meets the first edge, and the first with ``test_mode`` at 1. A command held at
the port is taken on the next edge. A register request raised before the
internal reset ends is served as if it rose at that end (section 5).

10.3 Every interface in reset
-----------------------------

Table 7 gives what a reset does at each interface.

.. table:: Table 7  Reset at each interface

   ==============  ===================================================================================
   interface       in reset and after it
   ==============  ===================================================================================
   commands        ``cmd_ready`` falls with ``rst_n``. Accepted commands are dropped and their
                   remaining beats never come. A command held on the port with ``cmd_valid`` high
                   may stay there and is accepted after the reset, with PICTURE_SIZE at its reset
                   value (section 2).
   output          ``pred_valid`` falls with ``rst_n``, withdrawing a beat that was not taken. The
                   rest of the command never comes and no ``pred_last`` ends it, so reconstruction
                   drops the partial command.
   AXI4            ``m_axi_arvalid`` and ``m_axi_rready`` fall with ``rst_n``, and every
                   outstanding burst is forgotten. The interconnect port is reset with the unit,
                   so no beat of a burst issued before the reset arrives after it.
   register port   ``reg_ack`` falls with ``rst_n``. Table 8 gives the outcome in each phase.
   registers       Every register takes its reset value, TABLE_LOADED is 0 and both caches are
                   empty. The table macro keeps its contents except that a table write in progress
                   may or may not have taken place.
   memory test     A running test is abandoned. ``mbist_done`` and ``mbist_fail`` fall with
                   ``rst_n`` and stay 0 until a new test ends, and the fail registers read 0. A
                   level on ``mbist_start`` that is still high when the reset ends starts a test.
   scan            In scan, ``test_mode`` bypasses the synchronizer, and the tester changes
                   ``rst_n`` only between scan cycles.
   ==============  ===================================================================================

Table 8 gives the outcome of a reset in each phase of a register access.

.. table:: Table 8  Reset during a register access

   =====  ======================  ===============================================================
   phase  pins at ``rst_n``       outcome
   =====  ======================  ===============================================================
   1      ``reg_req`` 1,          The master abandons the access. A write may or may not have
          ``reg_ack`` 0           been performed, and every register returns to its reset value.
   2      ``reg_req`` 1,          ``reg_ack`` falls with ``rst_n``. The access is complete if the
          ``reg_ack`` 1           master has already seen ``reg_ack``, and abandoned otherwise.
   3      ``reg_req`` 0,          The access is complete. ``reg_ack`` falls with ``rst_n``, which
          ``reg_ack`` 1           the master may take as the end of phase 4.
   4      ``reg_req`` 0,          The access is complete and nothing changes at the port.
          ``reg_ack`` 0
   =====  ======================  ===============================================================

In every phase the reset is held until ``reg_req`` is low and the master's
acknowledge synchronizer has cleared, so no acknowledge from before the reset
can complete a later access.

10.4 Reset of one side alone
----------------------------

A reset of the unit alone, with its neighbours running, behaves as table 7
gives. The AXI interconnect port must be reset with the unit, as AXI4 requires
of both sides of an interface. A reset of the unit alone with the fabric still
running is outside the interface contract, because beats of an earlier burst
could then reach a new fill of the same ID.

The register master must not be reset alone while ``reg_req`` or ``reg_ack`` is
high. It is reset with ``rst_n``, or between accesses. The unit finishes an
access that it has taken and can raise ``reg_ack`` after the master's own reset,
which a new access would take as its acknowledge.

A reset of the motion-vector stage or of reconstruction alone leaves the unit's
state unchanged. The neighbour holds its ``cmd_valid`` or ``pred_ready`` low
while in reset, and the unit waits. Beats taken by reconstruction before its
reset are not sent again, so the SoC resets reconstruction and the unit together
to restart at a command boundary.
