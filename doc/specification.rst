=============================
BVSP unit specification
=============================

1 Design
========

The BVSP unit forms the backward view-synthesis prediction of 3D-HEVC dependent
views for one decoder pipeline of the XR display SoC, which holds two pipelines
and one unit in each. It takes prediction-unit commands from the motion-vector
stage, reads the depth of a reference view, turns it into a horizontal disparity
for each 8x4 or 4x8 sub-block, fetches the reference texture through a cache,
interpolates luma and 4:2:0 chroma, and sends 8-bit prediction samples to
reconstruction.

The unit is one flat block, ``bvsp`` (top module and sign-off level of the same
name), in ASAP7 with one core clock ``clk`` at 1.0 GHz at the SS corner (0.63 V,
100 C). It contains 17 ``fakeram_256x64`` macros and about 50,000 cells, with no
hardened partition. Samples are 8 bits, chroma is 4:2:0, pictures are at most
4096 x 4096 luma samples, and the vertical disparity of view synthesis is zero,
so every texture filter is horizontal.

Release 1.1 adds two counters of the texture cache's probes and misses, read
through the register port, as an ECO on the routed layout of release 1.0
(section 14).

The ports, command and output formats, register map, and the outcome of every
meeting of requests are given in the interface specification (BVSP unit
interface). The integration notes give what the SoC must provide.

2 Function
==========

The reference model and the RTL compute exactly the function of this section.
Arithmetic is on signed integers, ``>>>`` is an arithmetic right shift, and
``clip8(v) = min(max(v, 0), 255)``.

2.1 Pictures
------------

A picture is W x H luma samples, with W and H multiples of 8 from 16 to 4096.
A depth picture has the size of its texture (W x H samples of 8 bits). Chroma
is W/2 x H/2 samples of Cb and of Cr, 8 bits each. Four views (0 to 3) can be
referenced, each with its own luma, chroma and depth picture in system memory.

2.2 Prediction units and regions
--------------------------------

A command describes one prediction unit (PU). Its fields are given in table 2
of the interface specification. The PU is

* ``xP = 8 * pu_x`` and ``yP = 8 * pu_y``,
* ``wP = 8 * (pu_width + 1)`` and ``hP = 8 * (pu_height + 1)``.

A command must satisfy ``xP + wP <= W`` and ``yP + hP <= H``. A command outside
this limit still gives exactly four beats for each region and never hangs the
unit. A command with ``use_l0`` and ``use_l1`` both 0 gives no beats, reads no
memory and sets the status bit EMPTY_COMMAND.

The PU is walked in 8x8 regions in raster order. For ``ry`` from 0 to
``hP/8 - 1`` and, inside it, ``rx`` from 0 to ``wP/8 - 1``, the region lies at

``(xR, yR) = (min(xP + 8 rx, W - 8), min(yP + 8 ry, H - 8))``.

Within the limit the minimum has no effect. A region of a command outside it
that lies right of the picture or below it is moved to the picture's last
region column or row, and everything that follows uses the moved position.

2.3 Depth block and split
-------------------------

The depth block of a region is read from the picture of view ``depth_view`` at

* ``xD = xR + ((dv_x + 2) >>> 2)``,
* ``yD = yR + ((dv_y + 2) >>> 2)``,

Every sample is clamped into the picture on its own (HEVC 8.5.3.3.3), so

``d(i, j) = depth[depth_view][clampY(yD + j)][clampX(xD + i)]``, for i and j
from 0 to 7, where ``clampX(v) = min(max(v, 0), W - 1)`` and ``clampY`` uses
``H - 1``.

The corners are ``TL = d(0,0)``, ``TR = d(7,0)``, ``BL = d(0,7)`` and
``BR = d(7,7)``. The region is split 8x4 (two sub-blocks 8 wide and 4 tall)
when ``(TL < BR) == (TR < BL)``, and 4x8 (two sub-blocks 4 wide and 8 tall)
otherwise.

Table 1 gives the maximum of each sub-block, which is taken over four depth
samples.

.. table:: Table 1  Sub-block depth maxima

   =====  =========  ==================================================
   split  sub-block  maximum
   =====  =========  ==================================================
   8x4    0          ``max(d(0,0), d(7,0), d(0,3), d(7,3))``
   8x4    1          ``max(d(0,4), d(7,4), d(0,7), d(7,7))``
   4x8    0          ``max(d(0,0), d(3,0), d(0,7), d(3,7))``
   4x8    1          ``max(d(4,0), d(7,0), d(4,7), d(7,7))``
   =====  =========  ==================================================

The origin ``(xS, yS)`` of sub-block 0 is ``(xR, yR)``. Sub-block 1 lies at
``(xR, yR + 4)`` for an 8x4 split and at ``(xR + 4, yR)`` for a 4x8 split. A
sub-block is ``wS x hS`` luma samples (8 x 4 or 4 x 8).

2.4 Disparity
-------------

The disparity of list L (0 or 1) for a sub-block is
``disp = table[max][view_lL]``, a signed 16-bit value in quarter luma samples.
The table has 256 words of 64 bits, addressed by the depth maximum, and bits
``16v + 15 : 16v`` of a word hold the disparity of view v.

2.5 Luma interpolation
----------------------

For list L, row r (0 to ``hS - 1``) and column c (0 to ``wS - 1``) of the
sub-block,

* ``xInt = xS + c + (disp >>> 2)`` and ``frac = disp & 3``,
* ``s(k) = luma[view_lL][yS + r][clampX(xInt - 3 + k)]`` for k from 0 to 7,
* ``p = sum over k of fL[frac][k] * s(k)``.

Table 2 gives the luma coefficients.

.. table:: Table 2  Luma filter coefficients fL

   ====  ====  ====  ====  ====  ====  ====  ====  ====
   frac  k=0   k=1   k=2   k=3   k=4   k=5   k=6   k=7
   ====  ====  ====  ====  ====  ====  ====  ====  ====
   0        0     0     0    64     0     0     0     0
   1       -1     4   -10    58    17    -5     1     0
   2       -1     4   -11    40    40   -11     4    -1
   3        0     1    -5    17    58   -10     4    -1
   ====  ====  ====  ====  ====  ====  ====  ====  ====

2.6 Chroma interpolation
------------------------

The chroma sub-block has its origin at ``(xS/2, yS/2)`` and is
``wS/2 x hS/2`` samples. Cb and Cr are filtered alike. For list L, chroma row r
and column c,

* ``xIntC = xS/2 + c + (disp >>> 3)`` and ``fracC = disp & 7``,
* ``s(k) = chroma[view_lL][yS/2 + r][clampXC(xIntC - 1 + k)]`` for k from 0
  to 3, with ``clampXC`` into 0 to ``W/2 - 1``,
* ``p = sum over k of fC[fracC][k] * s(k)``.

Table 3 gives the chroma coefficients.

.. table:: Table 3  Chroma filter coefficients fC

   =====  ====  ====  ====  ====
   fracC  k=0   k=1   k=2   k=3
   =====  ====  ====  ====  ====
   0         0    64     0     0
   1        -2    58    10    -2
   2        -4    54    16    -2
   3        -6    46    28    -4
   4        -4    36    36    -4
   5        -4    28    46    -6
   6        -2    16    54    -4
   7        -2    10    58    -2
   =====  ====  ====  ====  ====

With ``xRef = xS + (disp >>> 2)``, the integer luma position of column 0, the
chroma position of column 0 is ``xIntC = xRef >>> 1`` and
``fracC = {xRef[0], frac}``. The depth path therefore sends only ``xRef`` and
``frac`` to the texture path.

2.7 Weighting and output
------------------------

With one list set, ``out = clip8((p + 32) >>> 6)``. With both set the sub-block
is bi-predicted and ``out = clip8((p0 + p1 + 64) >>> 7)``, where p0 and p1 are
the filtered values of lists 0 and 1.

A region gives exactly four output beats, k = 0 to 3. Beat k carries luma rows
2k and 2k+1 and chroma row k of Cb and of Cr, in the layout of table 4 of the
interface specification. Regions follow their raster order, ``pred_last`` marks
the last beat of the last region of a command, and beats of different commands
never interleave.

3 Units and pipeline
====================

Each unit is one module in one file. The macros, clock gates and synchronizers
are instantiated only through the wrappers ``bvsp_sram``, ``bvsp_clock_gate`` and
``bvsp_sync``. Table 4 lists the units in data-flow order.

.. table:: Table 4  Units

   ============================  ==============================================================
   module                        function
   ============================  ==============================================================
   ``bvsp_intake``               command skid buffer and decode, region walker, depth tag probe
                                 one region ahead, chain issue rule
   ``bvsp_depth_cache``          four depth banks, 64 direct-mapped tags in flops, read
                                 schedule, tile fill requests
   ``bvsp_depth_split``          corner select, split decision, sub-block maxima
   ``bvsp_disparity_table``      one macro with four 16-bit disparities per depth value,
                                 register writes
   ``bvsp_texture_address``      reference position and fraction of each sub-block and list,
                                 placed beside the table
   ``bvsp_texture_cache``        request queue, tag probe, 32 sets of 4 ways with tags in flops,
                                 pseudo-LRU, pending and pinned lines, fills, eight luma and
                                 four chroma banks
   ``bvsp_texture_statistics``   probe and miss counters of the texture cache, instantiated in
                                 ``bvsp_texture_cache`` (release 1.1)
   ``bvsp_texture_align``        word rotation and byte shift from 768 bank bits into the
                                 lanes, picture-edge replication
   ``bvsp_luma_filter``          one HEVC 8-tap horizontal lane, ``LUMA_LANES`` instances
   ``bvsp_chroma_filter``        one HEVC 4-tap horizontal lane, ``LUMA_LANES / 2`` instances
   ``bvsp_bipred``               uni-prediction rounding, bi-prediction average, clipping
   ``bvsp_output``               region reorder for 4x8 splits, output buffer with credits,
                                 192-bit handshake
   ``bvsp_axi_read``             AXI4 read master for depth and texture fills, beats routed by
                                 RID
   ``bvsp_registers``            register-port synchronizer, register file, table writes,
                                 status
   ``bvsp_mbist``                March C- controller
   ``bvsp_mbist_collar``         test multiplexers, compare and scan bypass at one macro
   ``bvsp_reset``                reset synchronizer with its scan bypass
   ============================  ==============================================================

``LUMA_LANES`` sets the size of the interpolator and is 8 or 16, because a lane
row is one region row of 8 samples. At 16 lanes a read slot filters two luma
rows, and at 8 lanes one, so every throughput figure on hits halves at 8 lanes.
There are ``LUMA_LANES / 2`` chroma lanes. The value is chosen after synthesis
so that the synthesized cell count comes nearest 50,000 (section 13). Any other
value is an elaboration error of the top. The top takes its default from the define
``BVSP_LUMA_LANES``, which simulation can set, and synthesis sets the parameter
from the flow configuration. The outline of section 10 is derived from the
cell area at the chosen size.

3.1 Fixed chain
---------------

The fixed chain runs from the edge at which the depth banks capture the first
read address of a region to the edge at which a sub-block request is registered
at the texture request queue. It is at most 6 cycles for every sub-block on
hits, at either value of ``LUMA_LANES``. Table 5 gives the stages of the
ordinary path.

.. table:: Table 5  Fixed chain on hits

   ====  ==================================================================================
   edge  work
   ====  ==================================================================================
   -1    region issued, depth tags hit, clamped rows and read schedule known, first read
         addresses registered at the collars
   0     depth banks read rows y0 and y0+7 (two words each, four banks)
   1     depth banks read rows y0+3 and y0+4, corner bytes of rows y0 and y0+7
         registered
   2     split decided from the registered corners, sub-block 0 maximum formed with the
         row y0+3 bytes of the read data and registered as the table address, row y0+4
         corner bytes registered
   3     table reads sub-block 0, sub-block 1 maximum registered as the table address
   4     table reads sub-block 1, sub-block 0 disparities selected by list, positions
         added and registered at the request queue
   5     sub-block 1 request registered
   ====  ==================================================================================

Depth bank b holds the words whose ``{y[0], x[3]}`` equals b, so an unclamped
read of two rows of opposite parity and two adjacent words uses four different
banks. At the top and bottom picture edges the row clamp can leave three
distinct rows of one parity (y0 = -1 gives rows 0, 2, 3 and 6). The read
schedule then pairs rows by parity and takes a third read, and the chain of
that region reaches 5 and 6 cycles. Rows y0+3 and y0+4 always come in the last
read, so edges 2 to 5 of table 5 follow the last read in every case. The table
address is registered, so the collar multiplexer is the only logic before the
table pins. Only the maximum of an 8x4 sub-block 0 needs the last read's data
in the cycle of its arrival, and every other term of the split and the maxima
comes from registered corner bytes. The chain keeps no spare stage, so the
two cycles of table 5 that carry read data (edges 1 to 2 and 3 to 4) are closed
by precomputing everything else and by placing ``bvsp_texture_address`` beside
the table, never by adding a stage (section 12.3).

The intake issues a region when its depth tiles are present, the request queue
has room for its two sub-blocks and the read schedule has given the previous
region's last read. Every region takes two depth reads, or three, so regions
enter the chain at least two cycles apart, and the table and the request queue
each take at most one sub-block a cycle. RTL assertions check that no region
reads before the previous one has finished and that the table is never given
two reads in one cycle.

The chain never stalls. A region enters it only when the request queue has room
for both sub-blocks of every region in flight, so no SRAM read data ever waits.
The intake starts with 16 credits, takes 2 per region, and gets one back for
each entry that leaves the queue (``sb_credit``, at most one per cycle). RTL
assertions check the length of every sub-block's chain and that no depth bank
pair is given two rows in one cycle.

Table 6 gives the sub-block request, which is issued on ``sb_valid`` with no
ready.

.. table:: Table 6  Sub-block request

   ==============================  ======  ==============================================
   field                           width   meaning
   ==============================  ======  ==============================================
   ``sb_use_l0``, ``sb_use_l1``    1, 1    lists used
   ``sb_view_l0``, ``sb_view_l1``  2, 2    reference views
   ``sb_xref_l0``, ``sb_xref_l1``  16, 16  ``xS + (disp >>> 2)``, signed
   ``sb_frac_l0``, ``sb_frac_l1``  2, 2    ``disp & 3``
   ``sb_y``                        12      ``yS``, the luma row of the sub-block's top
   ``sb_split``                    1       0 for 8x4, 1 for 4x8
   ``sb_index``                    1       0 for the first sub-block of the region
   ``sb_last``                     1       the region is the last of its command, set
                                           on both sub-blocks
   ==============================  ======  ==============================================

Clamping and the tile keys are formed after the queue, in the probe stage.

3.2 Texture path
----------------

The request queue holds 16 sub-block requests. When a request enters it, the
probe stage clamps its window, forms the keys of the left and right tiles of
each list used, and probes the tags. A missing tile is allocated at once as a
pending line in the pseudo-LRU way that no queued request has pinned, and its
fill is issued. Every line a queued request needs stays pinned until that
request has read its last row group. If no way of a set is free, the probe
waits. Allocation is in queue order, so the head request can always finish, and
fills overlap the hit work of earlier requests.

The head request starts only when all its tiles, for both lists, are present
and the output buffer holds a region credit for it. Its tiles are the same for
every slot, because the vertical disparity is zero and the rows lie in one tile
row. It then reads one row group per cycle through bank read, alignment, two
filter stages, rounding or averaging, and the output buffer. A row group is a
luma row pair and its chroma row at 16 lanes, and one luma row and one plane of
its chroma row at 8 lanes. A slot reads the window of one sub-block, and the
two sub-blocks of a 4x8 region lie side by side, so a 4x8 region takes twice
the slots of an 8x4 region. For each list an 8x4 region takes 4 slots and a
4x8 region 8 at 16 lanes, and 8 and 16 at 8 lanes. A bi-predicted sub-block
alternates list 0 and list 1 slots of the same row group, so each list 0 row
group is averaged with its list 1 partner one cycle later. ``pred_ready``
reaches only the output buffer.

The cache drives the bank addresses and a read slot from flops in cycle c. The
aligner registers the slot at the end of cycle c, receives the bank data in
cycle c+1 and registers the aligned samples at the end of cycle c+1. Table 7
gives the slot.

.. table:: Table 7  Read slot

   =====================  =====  ===================================================================
   field                  width  meaning
   =====================  =====  ===================================================================
   ``rd_valid``           1      a read slot
   ``rd_list``            1      list of the slot
   ``rd_bi``              1      bi-predicted, so a list 0 slot is followed by its list 1 partner
                                 in the next cycle
   ``rd_luma_base``       2      ``wx0 & 3`` for the first of three words. Row 2k uses banks
                                 ``{0, (wx0 + j) & 3}`` and row 2k+1 banks ``{1, (wx0 + j) & 3}``,
                                 j = 0 to 2
   ``rd_luma_offset``     6      ``off = xs - 8 * wx0`` saturated to -16 to 24, signed, with
                                 ``xs = xRef - 3`` and ``wx0 = clampX(xs) >> 3``
   ``rd_luma_high``       5      ``hi = min(W - 1 - 8 * wx0, 23)``
   ``rd_luma_frac``       2      luma fraction
   ``rd_chroma_base``     2      ``wc0 & 3``, words j = 0 to 2 in banks ``(wc0 + j) & 3``
   ``rd_chroma_offset``   5      ``offC = xsC - 4 * wc0`` saturated to -8 to 12, signed, with
                                 ``xsC = (xRef >>> 1) - 1`` and ``wc0 = clampXC(xsC) >> 2``
   ``rd_chroma_high``     4      ``hiC = min(W/2 - 1 - 4 * wc0, 11)``
   ``rd_chroma_frac``     3      ``{xRef[0], frac}``
   ``rd_row_pair``        2      k, for luma rows 2k and 2k+1 and chroma row k of the region
   ``rd_row``             1      at 8 lanes, 0 for luma row 2k and Cb, 1 for luma row 2k+1 and
                                 Cr. Always 0 at 16 lanes
   ``rd_split``           1      0 for 8x4 (8 samples a row), 1 for 4x8 (4 samples a row)
   ``rd_half``            1      for 4x8, 0 for columns 0 to 3 and 1 for columns 4 to 7
   ``rd_last``            1      last slot of the region (the list 1 slot when bi-predicted)
   ``rd_command_last``    1      the region is the last of its command
   =====================  =====  ===================================================================

At 16 lanes a slot reads three words of each of its two rows, in six of the
eight luma banks, and three words of its chroma row in three of the four
chroma banks. At 8 lanes a slot enables only the three luma banks of its own
row, and it reads the same three chroma words as at 16 lanes, so each chroma
row is read twice, once for Cb and once for Cr.

Aligned luma sample i (0 to 14) of a row is byte ``min(max(off + i, 0), hi)``
of the 24 bytes of words wx0 to wx0+2 of that row. Aligned chroma pair i
(0 to 6) is pair ``min(max(offC + i, 0), hiC)`` of the 12 pairs of words wc0
to wc0+2. Tiles outside the picture are never fetched, because the clamped offsets
never select a word beyond the picture, and the bank words there may hold
anything. The x offset of the right half of a 4x8 region is already in ``xRef``
(``xS = xR + 4``). Both rows of a row group share the offsets and limits, so
the edge replication is the same at both sizes. At 8 lanes the aligner forms
the window of the slot's row and the chroma window of its plane only. The row
is folded into the one-hot select of the word rotation and the plane into that
of the pair shift, both registered with the slot, so the bank data passes the
same AND-OR stages at both sizes, with eight terms instead of four in the
first.

Slots of a sub-block follow its row groups in order. For each row group the
list 0 slot comes first and, when bi-predicted, the list 1 slot in the very
next cycle. A sub-block with list 1 alone gives list 1 slots only. Sub-block 0
of an 8x4 region gives k = 0 and 1 and sub-block 1 gives k = 2 and 3, both with
``rd_half`` 0. Sub-block 0 of a 4x8 region gives k = 0 to 3 with ``rd_half`` 0
and sub-block 1 gives k = 0 to 3 with ``rd_half`` 1. At 8 lanes each k is given
twice, first with ``rd_row`` 0 and then with ``rd_row`` 1. A bi-predicted 8x4
sub-block 0 at 8 lanes thus gives the slots (list, k, row) (0, 0, 0),
(1, 0, 0), (0, 0, 1), (1, 0, 1), (0, 1, 0), (1, 1, 0), (0, 1, 1) and (1, 1, 1).
The slots of the next sub-block follow without a gap when it is ready.

Fill beats are written only in cycles without a read slot. The cache takes a
texture beat from the AXI master only in a cycle whose next cycle holds no
slot, and writes it in that next cycle. Until then the beat waits at the head
of the master's two-entry read buffer, beats of every ID wait behind it, and
``m_axi_rready`` is low while the buffer is full. A cycle without a slot comes
at the latest when the request that needs the fill reaches the head and waits
for it, after the slots of at most the 15 requests queued ahead of it. For
bi-predicted 4x8 sub-blocks that is 15 x 16 = 240 cycles at 8 lanes and 120
cycles at 16 lanes. The rule is the same at both sizes. At 8 lanes four luma
banks are idle in every slot, but the chroma banks are read in every slot, and
one rule for both kinds of beat keeps the write port simple.

3.3 Lanes and output buffer
---------------------------

Luma lane l filters sample ``l mod 8`` of row ``l / 8`` of the aligned window,
so at 16 lanes lanes 0 to 7 take row 2k and lanes 8 to 15 row 2k+1, and at 8
lanes all eight take the slot's row. Chroma lane j filters column ``j mod 4``
of plane ``j / 4``. At 16 lanes lanes 0 to 3 take Cb and lanes 4 to 7 Cr of
chroma row k. At 8 lanes the four chroma lanes take the slot's plane, which is
Cb in the slot of row 2k and Cr in that of row 2k+1. A 4x8 slot enables only
the luma lanes with ``l mod 8`` below 4 and the chroma lanes with ``j mod 4``
below 2. Every lane has two pipeline stages and is clock gated by its enable.

The averaging stage keeps the list 0 results of a bi-predicted row group for
one cycle and averages them with the list 1 results of the same row group in
the next cycle. A uni-predicted row group is rounded alone (section 2.7). The
stage then writes one beat for each row group into a register in front of the
output buffer. A 4x8 row group carries luma columns 0 to 3 and chroma columns 0
and 1, which are copied to columns 4 to 7 and 2 and 3, so either half of a
beat can be written. At 8 lanes the row is copied into both luma rows of the
beat and the plane into both chroma fields.

The output buffer holds four regions of four beats (``OUTPUT_REGIONS``). Each
beat entry is written in two halves. The left half holds luma columns 0 to 3 of
both rows and chroma columns 0 and 1 of both planes, and the right half the
rest. An 8x4 row group writes both halves of entry k of its region, and a 4x8
row group the half of its sub-block, so the two sub-blocks of a 4x8 region fill
the two halves of the same four entries. The head entry is sent once both of
its halves are present, which puts the beats of a 4x8 region into the order
k = 0 to 3. At 8 lanes the buffer first takes the row 2k beat into an assembly
register of 96 bits (luma row 2k and Cb). The row 2k+1 beat then writes the
entry with luma row 2k and Cb from the register, and luma row 2k+1 and Cr from
its own data. The row 2k+1 beat always follows its row 2k beat, with at most
one list 0 slot between them, so the register never holds two rows. An RTL
assertion checks this order.

A beat moves to the ``pred_data`` register when the head entry is complete and
that register is empty or is being taken, so reconstruction sees a beat on
every cycle that the buffer can give one. The cache starts the first sub-block
of a region only when it holds a region credit, and takes one for each region.
It has four credits after reset, and the output returns one ``out_credit``
pulse when the fourth beat of a region leaves on ``pred_data``. While
``pred_ready`` is low, at most four regions are between the bank pins and the
output, the slots stop at the first sub-block of the next region, the request
queue fills and returns no ``sb_credit``, and the intake stops issuing regions.
No sample is dropped or overwritten at either size, and the chain does not
stall, because a region enters it only with room in the queue.

The depth path, the fixed chain, the sub-block credits, both caches, the
macros, the memory test and scan are the same at both sizes. A memory test
started in mid-traffic waits for the accepted commands to drain through the
slots (section 9.1), which takes up to twice as long on hits at 8 lanes.

4 Memories
==========

All 17 macros are ``fakeram_256x64``: one read-write port, 256 words of 64
bits, read data one cycle after the address edge, 16.72 um x 42 um, pins on one
vertical edge on M4, with the read data pins in the lower 18 um. Table 8 gives
their use.

.. table:: Table 8  Macros

   ===============  =====  ================================  =========================================
   macros           count  word                              organisation
   ===============  =====  ================================  =========================================
   depth banks      4      8 depth samples                   64 tiles of 16x8, direct mapped
   disparity table  1      disparities of views 0 to 3       addressed by depth value
   luma banks       8      8 luma samples                    128 tiles of 16x8 (32 sets of 4 ways)
   chroma banks     4      4 Cb and Cr pairs                 128 tiles of 8x4 Cb and Cr
   ===============  =====  ================================  =========================================

Every unit drives its bank's enable, write, address and write data from flops,
so the collar multiplexer is the only logic before a macro pin. The collar
returns the read data one cycle after the address edge. Read data is never used
in the cycle of a write to the same bank.

Table 9 gives the macro index, which orders the memory test, the bits of
MBIST_FAIL_MAP and the macro field of MBIST_FIRST_FAIL. Each collar instance
contains ``u_sram`` (``bvsp_sram``), which contains ``u_macro``.

.. table:: Table 9  Macro index and instances

   ========  ===============  ======================================
   index     macro            collar instance in ``bvsp``
   ========  ===============  ======================================
   0 to 3    depth banks      ``u_depth_collar_0`` to ``_3``
   4         disparity table  ``u_table_collar``
   5 to 12   luma banks       ``u_luma_collar_0`` to ``_7``
   13 to 16  chroma banks     ``u_chroma_collar_0`` to ``_3``
   ========  ===============  ======================================

The simulation model of the macro in the kit ORs each write into the old word.
The project's simulations use a model of its own with ordinary writes.

4.1 Pictures in system memory
-----------------------------

Reference pictures are tiled in system memory as the decoder writes them.
``TPR = ceil(W / 16)`` is the number of tiles in a tile row (1 to 256), and tile
``(tx, ty)`` covers luma columns 16tx to 16tx+15 and rows 8ty to 8ty+7. Table 10
gives the addresses of view v.

.. table:: Table 10  Tile addresses

   ======  ==========================================  ===================================================
   plane   tile address                                inside the tile
   ======  ==========================================  ===================================================
   luma    ``LUMA_BASE[v] + (ty * TPR + tx) * 128``    row r (0 to 7) at +16r, sample x at byte ``x & 15``
   depth   ``DEPTH_BASE[v] + (ty * TPR + tx) * 128``   as luma
   chroma  ``CHROMA_BASE[v] + (ty * TPR + tx) * 64``   chroma row r (0 to 3) at +16r, chroma x = 8tx + n
                                                       with Cb at byte 2n and Cr at byte 2n+1
   ======  ==========================================  ===================================================

Luma and depth bases are 128-byte aligned and chroma bases 64-byte aligned. AXI
data is little-endian, so byte n of a 16-byte beat is ``m_axi_rdata[8n+7:8n]``,
and one tile row is one beat.

5 Caches and fills
==================

5.1 Depth cache
---------------

The depth cache holds 64 lines of one depth tile each, direct mapped. Table 11
gives its indexing.

.. table:: Table 11  Depth cache

   ==============  ===============================================================
   item            value
   ==============  ===============================================================
   line index      ``{ty[2:0], tx[2:0]}``
   tag             ``{view, ty[8:3], tx[7:3]}`` and a valid bit
   word            8 samples, ``x[2:0]`` inside
   bank            ``{y[0], x[3]}`` (0 to 3)
   bank address    ``{ty[2:0], tx[2:0], y[2:1]}``
   fill beat r     low 8 bytes to bank ``{r[0], 0}`` and high 8 bytes to bank
                   ``{r[0], 1}``, at address ``{index, r[2:1]}``
   ==============  ===============================================================

An unaligned 8x8 depth block touches up to four tiles, which always map to
different lines. The intake probes the tiles of the next region while the
current region is in the chain, so their fills start early, and it issues a
region only when all its tiles are present. A line that the chain is reading is
never refilled, and fill beats are written only in cycles in which the chain
does not read their banks.

5.2 Texture cache
-----------------

A texture line is one luma tile and its chroma tile under one tag. Table 12
gives the indexing.

.. table:: Table 12  Texture cache

   ===================  ===================================================================
   item                 value
   ===================  ===================================================================
   set                  ``{ty[1:0], tx[2:0]}``, 32 sets of 4 ways
   tag                  ``{view, ty[8:2], tx[7:3]}`` and a valid bit
   replacement          the lowest way that is neither valid nor pinned, else the pseudo-LRU
                        way of those that no queued request pins (3 bits a set, all 0 after
                        reset, invalidate and the memory test)
   luma bank            ``{y[0], x[4], x[3]}`` (0 to 7)
   luma bank address    ``{ty[1:0], tx[2:1], way[1:0], y[2:1]}``
   chroma word          4 Cb and Cr pairs (8 bytes) at chroma ``xc[1:0]``
   chroma bank          ``{tx[0], xc[2]}`` (0 to 3)
   chroma bank address  ``{ty[1:0], tx[2:1], way[1:0], chroma_row[1:0]}``
   ===================  ===================================================================

The pseudo-LRU bits of a set are b0, which points to the pair of ways to
replace next (0 for ways 0 and 1), b1 within ways 0 and 1, and b2 within ways
2 and 3. Each probe that hits or allocates way w points them away from w. A
miss that finds every unpinned way valid replaces the way that they point to.
Where both ways of that pair are pinned it takes the other pair, and where
that way is pinned it takes the other way of the pair. A tile whose fill failed
keeps its way pinned until the requests that waited for it have read it, so a
request that probes the tile before then allocates it in another way and
replaces a valid line of the set.

The tiles of a list are those of the first and last samples of its window
clamped into the picture, luma columns ``clampX(xRef - 3)`` and
``clampX(xRef + wS + 3)``. They are one tile or two adjacent tiles, and two
adjacent tiles are always in different sets. A window inside one tile needs
that tile alone. That happens wherever the window fits into one tile, which
includes clamped windows at the picture edges and every request in a picture
16 samples wide. The tiles of the two lists may share a set. A tile is
never held in two ways, so a request whose lists name one tile uses one line
for both. Fill beats (one tile row of 16 bytes, two words in two banks) are
written only in cycles without a read slot (section 3.2).

5.3 Fills
---------

Every fill is an INCR burst of 16-byte beats for one tile. Depth fills use
ARID 0, luma fills ARID 1 and chroma fills ARID 2, in bursts of 8, 8 and 4 beats,
with the limits on outstanding bursts given in the interface specification,
table 5.

The AXI master arbitrates the three fill ports round robin. It keeps, for each
ID, a FIFO of the lines of its outstanding bursts, routes each R beat by RID to
its requester with the line at the head of that ID's FIFO, counts the beat
index, and pops the line on RLAST. Beats of different IDs may interleave. The
master sustains one beat per cycle while the requester is ready, and drives
``m_axi_rready`` from a flop behind a two-entry skid buffer. Table 13 gives a
fill port, named ``depth_``, ``luma_`` or ``chroma_`` before each signal.

.. table:: Table 13  Fill port between a cache and the AXI master

   ===================================  =========  ===========================================
   signal                               direction  meaning
   ===================================  =========  ===========================================
   ``fill_valid``, ``fill_ready``       out, in    request handshake
   ``fill_addr[31:0]``                  out        tile address, aligned
   ``fill_tag[6:0]``                    out        line (depth index, or texture set and way)
   ``beat_valid``, ``beat_ready``       in, out    beat handshake, ready low while banks
                                                   are busy
   ``beat_data[127:0]``                 in         one tile row
   ``beat_tag[6:0]``                    in         line of the fill of this beat
   ``beat_index[2:0]``                  in         beat number in its burst (tile row)
   ``beat_last``                        in         last beat of the burst, from RLAST
   ``beat_error``                       in         RRESP of this beat is not OKAY
   ===================================  =========  ===========================================

A beat with an error response marks its fill as failed. The fill still runs to
its RLAST, so the tag FIFO of its ID stays in step, and the line is left invalid
once the requests that waited for it have used it. The outcome at the ports is
given in the interface specification, section 9.7.

5.4 Protocol models
-------------------

The fill and lookup rules are model-checked in Murphi. The message model covers
the fill bursts between the three requesters and the AXI master, with
interleaved IDs and error beats. It cuts the bursts to 2, 3 and 2 beats and
gives each requester two lines, so two bursts of one ID can be outstanding.
The pipeline model covers the texture probe and lookup cycle by cycle, with
its pending and pinned lines. It lets one set of two ways stand for the sets of
one tile column parity and a queue of three requests. Together they check that
no tile is in two ways, that a request reads its own tile, that beats reach
their own line in order and a fill ends only at its last beat, that no pinned
line is evicted, that list 1 follows its list 0 partner, and that no state
deadlocks.

.. note::

   Results of the protocol models. The states explored, run times, the
   counterexamples found with the test that each became, and the decisions
   taken while writing the models are entered here from the model runs. No
   result is stated until those runs are recorded.

6 Clocks and resets
===================

The clock ``clk`` enters at the middle of the south edge and drives every flop,
clock gate and macro. Its insertion delay is at most 350 ps and its skew at
most 80 ps, macro clock pins and collar flops included, at every corner in
every mode. Each macro clock pin sits on the same leaf as its collar flops.
Clock gates (``ICGx*`` cells behind ``bvsp_clock_gate``) gate each pipeline
stage group and every rarely written register bank (tags, configuration,
bypass registers). The 65 flops of the texture-cache statistics are the one
exception and run on the ungated clock (section 14.2). The test enable of
the gates is ``scan_enable``. The synchronized reset
is ORed into the enable of every gate whose flops have a reset, so the reset
reaches them even while their own enable is low.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``bvsp_reset``, which ``test_mode`` bypasses. These two flops
are the only ones with an asynchronous clear. Every other flop that needs a
reset has a synchronous active-high ``reset``, because no ASAP7 scan flop has an
asynchronous reset. Seven handshake and status outputs (``cmd_ready``,
``pred_valid``, ``m_axi_arvalid``, ``m_axi_rready``, ``reg_ack``, ``mbist_done``,
``mbist_fail``) are ANDed with both ``rst_n`` and the synchronizer output, so
they fall with ``rst_n`` even with the clock stopped, and no port accepts a
transfer while the logic behind it is in reset. Each AND is an instantiated
kit cell (``AND2x2_ASAP7_75t_R``), to keep synthesis from folding ``rst_n``
into the synchronous reset logic. ``rst_n`` reaches the gates directly because
the timer does not time the clear-to-output arc of the synchronizer flops.

While the clock runs, the SoC asserts ``rst_n`` from a flop on ``clk``, and the
assertion is timed through the AND gates like any input (section 12.6), so the
seven outputs change within their port budgets and never inside a neighbour's
setup window. The asynchronous action serves the case of a stopped clock.

The register master abandons its access on ``rst_n``. The minimum reset length,
and the behaviour of every interface during and after a reset and for a reset
of one side alone, are given in the interface specification, section 10.

The register port is asynchronous. ``reg_req`` passes a two-flop synchronizer
and is acted on by level. Direction, address and data are held by the SoC
while ``reg_req`` is high and are sampled only after the synchronized request
is seen. ``reg_ack`` and ``reg_rdata`` are driven from flops.

7 Registers
===========

Reads are served at once. Every write waits until the unit is idle and no
memory test runs, with ``cmd_ready`` held low while it waits, and is then
performed and acknowledged. Idle means that no accepted command is unfinished,
no fill is outstanding and the output buffer is empty. Configuration and table
writes therefore take effect between commands, and a write during the memory
test stays pending and unacknowledged until the test is done. A write to
PICTURE_SIZE or to any base register also invalidates both caches, and
software writes CONTROL.INVALIDATE before the first command of each new
picture, because a buffer can be reused at the same address. TEXTURE_PROBES
and TEXTURE_MISSES are read at once like every register, and a CONTROL write
with CLEAR_STATISTICS clears them (section 14). The register map is given in
the interface specification, section 6.

8 Modes
=======

Table 14 gives the three modes. Each has its own SDC, and all three are signed
off.

.. table:: Table 14  Modes

   =========  =======  =================  =============  ============  ==================================
   mode       clock    ``scan_enable``    ``test_mode``  memory test   timed
   =========  =======  =================  =============  ============  ==================================
   ``func``   1.0 GHz  0                  0              idle          functional paths, SRAM paths
                                                                       without exceptions
   ``mbist``  1.0 GHz  0                  0              running       controller, collars, macro pins
   ``shift``  100 MHz  free               1              idle          scan shift and capture
   =========  =======  =================  =============  ============  ==================================

The shift mode holds ``test_mode`` at 1 and leaves ``scan_enable`` free, so the
shift paths and the capture paths (from the collar bypass registers too) are
both timed for setup and hold at 100 MHz. The ``func`` and ``mbist`` modes hold
the same pins, so each of them times both the functional and the memory test
paths, and the memory test is a mode of its own to be signed off by name. They
also time the scan shift hops (scan flop SI pins) at 1.0 GHz, because the SI
checks of ``SDFHx*`` carry no condition on the scan enable. Chains stitched by
location keep those hops short.

9 Test
======

9.1 Memory test
---------------

The memory test runs March C- on all 17 macros in parallel at 1.0 GHz. The
elements are ``{w0}``, ``up{r0, w1}``, ``up{r1, w0}``, ``down{r0, w1}``,
``down{r1, w0}`` and ``{r0}``, first with a solid data background and then with
a checkerboard, in which even and odd bits of a word differ and swap between
adjacent addresses.

A start comes from ``mbist_start`` (a pulse or a level, synchronous to ``clk``)
or from a write of CONTROL.MBIST_START. A level that stays high starts one test
only, because the pin is taken on its rising level. The start is latched and
raises the command hold at once. The controller waits until the accepted
commands have finished and the unit is idle, then invalidates both caches
(valid bits and pseudo-LRU state), marks the disparity table as not loaded, and
runs. At the end it raises ``mbist_done``, held until the next start or reset,
with ``mbist_fail`` set if any collar failed. Registers give a fail bit per
macro and the first failing macro and address. When several macros fail on one
read, the lowest macro index is reported.

The controller sits in the south service area and broadcasts operation,
address and background through two pipeline stages to the collars. Each collar
holds the test multiplexers at its macro's pins, compares the read word and
keeps a sticky fail flag. While the test runs, each collar selects the test
side and the functional side is idle. Hold delay at the macro inputs is placed
ahead of the test multiplexers, on the unit flops on the functional side and
on the collar register outputs on the test side, and never between a
multiplexer and the pin, so the setup paths through the multiplexer keep their
length.

9.2 Scan
--------

Scan uses eight chains of mux-D scan flops (``SDFHx*``), swapped in and
stitched by location on the placed database by the project's OpenDB scripts,
with chain lengths within 5% of each other. No chain ends on the first stage of
a synchronizer. The two flops of the reset synchronizer have an asynchronous
clear and stay out of the chains. ``test_mode`` bypasses them, so the tester's
``rst_n`` reaches the synchronous resets directly.

Each collar has a 64-bit bypass register that captures, while ``test_mode`` is
1, the XOR fold ``wdata ^ {54'b0, ce, we, addr[7:0]}`` of its macro's
functional inputs. With ``test_mode`` at 1 the register replaces the macro read
data towards the functional consumer. The logic around every macro is
therefore observable and controllable in scan.

10 Floorplan and clocking
=========================

The outline is a 2:1 rectangle with its long side east-west, fixed at RTL
freeze from a starting utilization of 53%. The core area is

``core area = (synthesized cell area + 17 x 702.2 um2) / 0.53``.

At ``LUMA_LANES`` = 8 the synthesized cell area of 9,563.2 um2 and the
11,938.1 um2 of the macros give 40,568 um2. The core height is the row count nearest the 2:1 height that
keeps the read-data pins of both macro rows on M4 tracks, and the width then
restores the area. Table 15 gives the outline, which ``flow/config.mk`` holds
fixed from RTL freeze on.

.. table:: Table 15  Outline

   ==========================  ==================================
   item                        value
   ==========================  ==================================
   core                        286.740 um x 141.480 um (524 rows)
   core origin in the die      1.08 um, 1.08 um
   die                         288.900 um x 143.640 um (41,497 um2)
   width to height             2.0267
   utilization, synthesized    53.0%
   ==========================  ==================================

The macros stand in two rows flush with the north and south core edges, as
face-to-face pairs in R0 and MY (north) and MX and R180 (south), so the read
data pins face the middle band and each pair shares one 14 um pin channel that
holds both collars. Table 16 gives their order from west to east.

.. table:: Table 16  Macro rows

   =====  =================================================================================
   row    macros from west to east
   =====  =================================================================================
   north  depth 0, depth 1, table, gap for the AXI master, luma 0 to 3, chroma 0 and 1
   south  depth 2, depth 3, luma 4, luma 5, service gap centred on the edge (clock entry,
          reset, registers, memory test), luma 6, luma 7, chroma 2, chroma 3
   =====  =================================================================================

A pair with its channel is 2 x 16.72 + 14 = 47.4 um wide. The south row leaves
a service gap from x = 96.0 um to 192.9 um around the edge middle at 144.5 um,
and no macro lies under the clock entry. The north row leaves the AXI gap from
x = 79.3 um to 145.4 um. The middle band is 141.5 - 2 x 42.0 = 57.5 um tall.
It holds the intake and depth path in the west, the texture address unit
beside the table, the tags in the centre, and the aligners, filters and output
buffer in the east, beside the texture banks and the east edge.

Commands enter on the west edge, AXI4 sits on the north edge, the prediction
output leaves on the east edge, and the clock, reset, register port and test
pins sit on the south edge. Table 17 gives the signal pins of each edge.

.. table:: Table 17  Pins per edge

   =====  ====  ===========  =======================================
   edge   pins  edge length  ports
   =====  ====  ===========  =======================================
   west   66    141 um       ``cmd_*``
   north  184   287 um       ``m_axi_*``
   east   195   141 um       ``pred_*``
   south  102   287 um       clock, reset, register and test ports
   =====  ====  ===========  =======================================

Signals use M1 to M7. The clock tree is built from the single entry point to
every flop, clock gate, collar and macro clock pin, within the insertion and
skew limits of section 6, in these steps:

1. The 17 macro clock pins are taken off the clock net, so that the tree
   builder does not give the macros a tree of their own.
2. Each clock gate of more than 24 registers, or of more than 4 registers
   spread over more than 50 um of half perimeter, is cloned once for each
   further group of its registers, split by location in halves until a group
   holds at most 24 registers within 50 um of half perimeter, or at most 4.
   Each clone stands at the middle of its group and shares the gate's clock,
   enable and test enable. The logic is unchanged; every gated branch becomes
   small, and one buffer drives its registers within the clock slew limit.
3. The tree builder makes the tree from the south-edge entry with SLVT
   buffers (BUFx8 to BUFx16f, BUFx24 at the root of each net), in clusters of
   16 sinks within 40 um, with the test pins released so that the collar
   bypass registers count as sinks. A BUFx12f beside the clock pin drives the
   wire to the root.
4. Each macro clock pin joins the leaf of its collar's memory-test clock gate
   through a BUFx12f beside the pin.
5. The builder's own delay buffers are removed, and so are the leaf buffers
   of each gated branch of at most 24 sinks within a box of 50 um half
   perimeter, which its root buffer drives alone. Late gated branches then get an SLVT ICGx2 (a gate that legalization
   would move more than 10 um keeps its size and place), the latest gates are
   fed straight from a trunk buffer, at most four a trunk net, and early
   branches, ungated leaves and macro clock buffers are delayed by chains of
   buffers toward 305 ps at SS, measured on the late arrival with its derate,
   the figure that the insertion limit is judged on.
6. A clock gate's CLK pin loads its leaf about 4.7 times as much as a
   flop's, so a leaf whose gates read over 50 ps of slew at SS on the
   estimate is cut in halves by location, the second half on a copy of the
   leaf buffer beside it, until no gate reads more. A late gate more than
   80 um from the trunk buffer is not fed from the trunk. A gate's CLK pin is
   held to the 60 ps clock slew limit at TT like a register's.
7. The double spacing that the builder gives each tree's root net stays on
   the trunk and is taken off every net that reaches a register, latch or
   macro clock pin, since each cloned gate's net is a root of its own.
8. The scan chains are reordered by clock leaf (section 9.2).
9. Setup and slew are repaired at the slow corner, then hold at the fast
   corner and at the slow one, each with the mode's test pins held and in
   modes ``func`` and ``shift``, in sessions of one corner each, because with
   both corners in one session the fast corner's hold was judged too
   optimistically. Hold keeps a margin of 10 ps. In ``shift`` hold repair
   releases test_mode, because held at 1 it holds the collar bypass gates'
   enables at 1, where the flow's timer passes no clock edge. Nets are split
   to at most 32 loads, because the long scan-enable nets read 1.7 times the
   estimated wire resistance after extraction. A net whose loads stand in a
   column less than 1 um wide, such as a collar's test multiplexer inputs, is
   cut into groups of 32 behind their own buffers first, because the
   resizer divides only nets spread in both directions. For the slew, capacitance
   and fanout repair the test pins' case analysis is released, because the
   repair leaves a net held constant alone, and the scan-enable nets are
   held constant in every mode but ``shift``.

Routing follows in these steps:

1. Global routing keeps 65% of the M2 tracks, 50% of M3 and 25% of M4 back
   from its own use, and 15% on M5 to M7, because M2 and M3 carry the cell
   pins and M4 the macro pin escapes, and the detailed router met most of its
   conflicts there. Setup, slew and hold are repaired once more on its
   estimate at the slow corner, then hold at the fast corner, and in
   ``shift`` hold at the fast corner and hold and setup at the slow one, each
   in a session that routes again. Hold keeps 10 ps at the slow corner and
   14 ps at the fast one, because on run r009 the endpoints that ended under
   8 ps after routing had read 5.8 ps more on the estimate on average. A scan
   input joined to the register before it in the chain has no logic that the
   swaps of step 4 could slow, and on run r013's database those launched from
   another clock leaf or through a buffer read up to 15.3 ps less hold at FF
   after routing than on the estimate (those launched from the same leaf
   9.4 ps at most, and none ended under 8 ps). So each fast-corner session
   first gives every such scan input under 24 ps a BUFx2 ahead of its pin,
   placed at its register, and then repairs hold as above.
2. Detailed routing runs alone at a fixed 12 threads, because it needs about
   30 GB and its result depends on the thread count.
3. The routed database is extracted with the kit's one set of rules, which
   serves every corner, in a session that writes only the parasitics.
4. The remaining misses are repaired on the extracted timing by swapping
   threshold-voltage flavours only, which moves no cell and changes no wire:
   cells on paths under 8 ps of hold at the fast corner, the launching
   registers among them, are slowed where the slow corner's setup allows,
   cells on setup misses and drivers of nets over the slew limit, registers
   among them, are sped up. A pin of the slew report that the step can't
   find stops it. First, each cell that drives the clock of a register or
   clock gate arriving later than 345 ps at the slow corner takes the
   fastest flavour of its layout, so that the insertion delay keeps 5 ps
   under its 350 ps bound; in run r015 one RVT clock gate held five
   configuration registers at 350.3 ps.
5. The endpoints still under 8 ps of hold at the fast corner in ``func`` or
   ``shift`` are listed. With ``ECO_HOLD_BUFFERS`` = 1 each gets a BUFx2
   ahead of its pin where the slow corner's setup slack is at least 60 ps,
   the changed nets get new guides from an incremental global route and the
   detailed router makes its passes over the whole die again. That router
   did not converge in run r013 (2,291 spacing violations on M1 and M2 after
   two passes for five buffers, then DRT-1231), so the setting is 0 and the
   routed database stands; the scan inputs of step 1 get their margin before
   routing instead. The 8 ps keep 6 ps for the SoC's flat timing, which reads
   hold inside a block 4 to 6 ps worse than the block alone, and 2 ps for the
   difference between the flow's timer and sign-off; the hold-margin check of
   ``make signoff`` requires the 6 ps of sign-off's own figures.
6. Fill cells of each threshold flavor close the rows, and the database and
   DEF are written before any other extraction.

11 Power grid
=============

The power grid has M1 and M2 rails, M5 straps over macros and cells that reach
the macros' M4 supply pins, M6 straps, sparse vertical M7 straps that join M6 to
M8, and an M8 and M9 mesh that is denser over the macro rows. M6 and M8 are
both horizontal, so without the M7 straps an M8 strap that does not lie over an
M6 strap of its net would reach only M9. The M7 straps are charged against the
signal tracks. The M9 straps are the block's supply pins.

Each macro also has M7 straps of its own every 4.2 um, joined to M6 and M8,
because the sparse M7 of the core grid left up to 20 um of M6 between a
corner macro's supply and the mesh. M8 straps are 2 um wide every 6 um over
the macro rows and every 25 um over the middle band. Under each column of
bump pads, 25 um apart, VDD at the west edge and VSS at the east edge, stand
three M9 straps of 2 um, 5 um apart, since the deck allows M9 no wider than
2 um (M9.W.5). With one 8 um strap a column instead, run r006 read 0.99% of
drop on VDD and 1.06% on VSS with the assumed bump map of the integration
notes (against 4.42% and 6.45% on r004's grid), and broke the width rule. With
the three straps, run r007 read 0.98% on VDD and 1.10% on VSS (estimates) and
met the rule.

The static IR-drop limit is 3% of the supply per rail. It is this block's own
share, since the drops of the block and the SoC add. It is analysed with the
sources on the M9 strap segments under the SoC's bump pads, whose pitch and size
are SoC inputs given in the integration notes, not at every strap. Each macro is
taken to draw 3 mW (an estimate, because the macro models carry no power), so
the macros draw 51 mW, about 1.3 W/mm2 over the core and about 2.1 W/mm2 over
the two macro rows (2 x 42 um x 287 um).

12 Budgets
==========

12.1 Cells and area
-------------------

Table 18 gives the synthesized cells of each part at both lane counts, beside
the plan's estimate at 16 lanes. The parts were counted in a second synthesis
of commit bf1ecf9 with the flow's libraries, settings and commands, in which
every unit keeps its module boundary (``read_slang --keep-hierarchy`` and the
``keep_hierarchy`` attribute on each unit, with the wrappers flattened into
their units), read with ``stat -top bvsp``. ``make unit-counts`` repeats it
(``flow/synth_units.tcl``, ``scripts/unit_counts.py``). Optimization does not cross the
unit boundaries there, so that synthesis counts 9% (16 lanes) and 8% (8 lanes)
more cells than the flow's flat synthesis, whose totals are given in the last
rows. The shares are those of the hierarchical count. Hold buffers are added
after synthesis and are not counted.

.. table:: Table 18  Cells by part

   ================================================  ===========  ===============  ===============
   part                                              plan, 16     16 lanes         8 lanes
   ================================================  ===========  ===============  ===============
   luma and chroma lanes                             10,000       23,696 (27%)     11,848 (16%)
   aligner, averaging, output buffer                 6,000        17,255 (20%)     13,222 (18%)
   texture tags, probe, queue, lookup and fills      11,000       20,350 (23%)     20,412 (28%)
   depth tags, depth path, table, texture address    5,000        10,329 (12%)     10,286 (14%)
   memory test, collars, scan bypass                 8,000        7,876 (9%)       7,876 (11%)
   registers, AXI master, intake, top level          7,000        8,706 (10%)      8,608 (12%)
   sum of the parts, hierarchical synthesis          47,000       88,212           72,252
   synthesized total, flow                           47,000       80,674           67,050
   synthesized cell area, flow                                    11,275 um2       9,563 um2
   hold buffers at macro inputs and on shift paths   up to 8,000
   ================================================  ===========  ===============  ===============

Eight lanes save 13,624 cells in the flow's count. The lanes halve (11,848
cells), the aligner and the averaging stage lose 4,033 cells between them, and
the output buffer gains its 96-bit assembly register. The texture cache gains a
bit of slot count and the row select of its bank enables, and the other parts
differ only by the synthesis' own variation, by up to 80 cells.

The count at 8 lanes is the nearer of the two to the 50,000-cell estimate, so
``LUMA_LANES`` is 8. It is still 34% over the estimate, and the planned size is
corrected to about 67,000 synthesized cells at 8 lanes. Against the plan at 8
lanes (42,000 cells, with 5,000 in the lanes), four parts carry the difference.
The texture cache (9,400 more) holds its 128 tags, the valid, pending and pinned
state of every line, the 16-entry request queue and the read preparation in
flops, about 5,000 of them. The aligner, averaging and output buffer (7,200
more) are led by the output buffer, whose 16 beats of 192 bits are 3,072 flops
with a 16-way read multiplexer, about 6,500 cells alone. The lanes (6,800 more)
take 1,040 cells a luma lane and 880 a chroma lane, with 67 and 61 flops of
pipeline and carry-save trees of 16 and 11 operands, against about 420 a lane in
the plan. The depth path (5,300 more) holds its 64 tags in flops (1,323 flops in
the depth cache) beside the split logic. Hold buffers add about 3,000 cells
(3,042 in run r003 at 16 lanes), and the sign-off cell limit is 100,000.

12.2 Throughput
---------------

On hits a region takes one read slot for each row group, list and sub-block
(section 3.2), and the slots of successive regions follow back to back while
the output buffer holds credits. A fully bi-predicted region therefore takes 8
cycles when split 8x4 and 16 when split 4x8 at 16 lanes, and 16 and 32 at 8
lanes. Uni-prediction halves these figures. Two dependent 4K views
(3840 x 2160, 480 x 270 = 129,600 regions a picture) at 90 frames/s need
2 x 129,600 x 90 = 23.33 M bi-predicted regions/s. Table 19 sets this against
the worst split.

.. table:: Table 19  Throughput on hits, all regions 4x8 and bi-predicted

   ==============  ===========  ===============  ===========  ======
   ``LUMA_LANES``  cycles each  regions/s        share used   margin
   ==============  ===========  ===============  ===========  ======
   16              16           62.5 M           37%          2.68
   8               32           31.25 M          75%          1.34
   ==============  ===========  ===============  ===========  ======

Split 8x4, the rates are 125 M regions/s at 16 lanes and 62.5 M at 8. The
bench reports ``bipred_regions_per_us`` on hits from the workload run, with
a lower limit of 23.33. It also reports the rate with misses at memory latencies
of 100 and 200 cycles.

12.3 Table read cycle
---------------------

Table 20 gives the path from the table's read data to the request queue flops
at SS. The macro figures rest on the typical-only SRAM model and are estimates.

.. table:: Table 20  Table read cycle at SS

   ====================================================  ========
   item                                                  ps
   ====================================================  ========
   table clock to data (estimate)                        240
   collar bypass multiplexer                             50
   list select                                           90
   16-bit add                                            250
   setup                                                 30
   setup uncertainty                                     30
   on-chip variation (5% on cells, 10% on the macro)     45
   total                                                 735
   left for wire and skew                                265
   left for wire at the 80 ps skew limit                 185
   ====================================================  ========

Clamping and tile keys are kept out of this cycle (section 3.1). A texture bank
read to the aligner register is about 670 ps with skew (estimate).

The other cycle of the chain that carries read data runs from the last depth
read to the table address register (edges 1 to 2 of table 5). It holds the
depth clock to data (240 ps, estimate), the collar multiplexer (50 ps), the
one-hot select of the two row y0+3 bytes (about 100 ps), their compares with
the registered top maximum (about 200 ps), the three-way pick (50 ps) and
setup, uncertainty and variation (105 ps), about 745 ps before wire, all
estimates. Both
cycles are register to register and meet setup at SS in the sign-off of run
r009 at 16 lanes. Neither depends on ``LUMA_LANES``.

12.4 Hold at the macro inputs
-----------------------------

A macro input needs 50 ps of hold (estimate, from the typical-only model) plus
10 ps of uncertainty at the fast corner, against about 55 ps of clock to Q and
multiplexer. Each input is thus short by about 5 ps at zero skew and by up to
85 ps at the full skew between a unit flop and a macro clock pin, which takes
one to five hold buffers. The 17 macros have 17 x (8 + 64 + 2) = 1,258 inputs,
so up to about 6,300 buffers are needed there, and the cell budget allows
8,000 with the shift paths. The buffers go ahead of the test multiplexers
(section 9.1). Placed between a multiplexer and a pin they would add up to
200 ps to the address paths.

12.5 Memory test time
---------------------

March C- takes 10 operations an address, so two backgrounds over 256 addresses
take 2 x 10 x 256 = 5,120 cycles. The start, the broadcast pipeline and the
final compare add a few tens of cycles with the unit idle, against the limit of
20,000 cycles. A start during traffic first waits for the accepted commands to
finish. The bench reports ``mbist_cycles``, with an upper limit of 19,999.

12.6 Ports
----------

Table 21 gives the port budgets, which hold in every mode and count from the
mean clock arrival at the registers, because the neighbours are built to the
same insertion delay. The minimum delay of every port is 0. The time left
inside the block is ``1,000 - 30 - budget`` ps, after the setup uncertainty.

.. table:: Table 21  Port budgets at 1.0 GHz

   ===============================  ===========  ==========
   ports                            outside, ps  inside, ps
   ===============================  ===========  ==========
   commands (``cmd_*``)             350          620
   prediction output (``pred_*``)   400          570
   AXI4 (``m_axi_*``)               550          420
   test pins                        500          470
   ===============================  ===========  ==========

The reset's assertion passes through the AND gates of the seven handshake and
status outputs and must land within the receiving neighbour's budget, so the
path from the SoC's reset flop to an output fits in one period together with
that output's budget. The AXI4 outputs are the tightest case, with
1,000 - 30 - 550 = 420 ps for the SoC and the block together. Of this, 150 ps
are the SoC's (clock to output of its flop and the wire to the pin, an input
delay on ``rst_n``) and 270 ps the block's, which covers about 140 um from the
south edge to the north edge, the AND gate and the output buffer. The other
outputs leave the block 470 ps (commands), 420 ps (prediction) and 320 ps
(test pins).

The register port is asynchronous. Its inputs reach their first flops, and the
flops of ``reg_ack`` and ``reg_rdata`` reach their pins, within 1 ns. Timing
uses 30 ps setup and 10 ps hold uncertainty, a derate of 0.95 early and 1.05
late on cells and nets, and 0.90 and 1.10 on the macros, which have a typical
view only. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every port
carries 10 fF. No functional SRAM path has an exception, and there is no
multicycle path. SLVT cells are at most 25% of all cells.

13 Measured figures
===================

Table 22 gives the figures of run r017 (in runs/), release 1.0: ``make
signoff`` from a clean checkout of commit 1b74b70 with an empty build folder.
The figures of release 1.1 come from the ECO's own run (section 14.3).
The synthesized rows come from the flow's synthesis at 8 lanes, with the count at
16 lanes beside them. Synthesized cell counts come from Yosys on the SS
libraries, before scan and hold repair. Clock figures are the project's own
check on the extracted database. Figures that rest on the typical-only macro
model are estimates.

.. table:: Table 22  Measured figures

   =======================================  ==========================================
   figure                                   value
   =======================================  ==========================================
   synthesized cells, all                   67,050 (62,206 without buffers), 80,674 at 16 lanes
   synthesized flops, clock gates           14,679 and 374, 15,786 and 397 at 16 lanes
   synthesized cell area                    9,563 um2 (11,275 um2 at 16 lanes), plus 11,696 um2 of macros (Liberty)
   ``LUMA_LANES``                           8 (16 builds and passes the bench)
   outline at 53% (width x height)          286.740 um x 141.480 um core, frozen at 8 lanes
   scan chains                              8 chains of 1,834 and 1,835 flops
   hold buffers added                       5,805 (4,508 by the repairs, 1,297 on scan inputs)
   placed standard cells, final             75,953, SLVT 11.72%
   clock insertion at SS, FF, TT            326.5, 221.3 and 256.8 ps
   clock skew at SS, FF, TT                 56.1, 41.4 and 46.4 ps
   clock gate CLK slew at TT                50.2 ps
   setup at SS, hold at FF (sign-off)       +15.4 ps, +6.9 ps
   =======================================  ==========================================

The synthesized count is 67,050 cells at 8 lanes and 80,674 at 16, 34% and 61%
over the 50,000-cell estimate. The 16-lane count was 80,728 before the 8-lane
datapath was added (commit 7f304fb, the same flow), with the same 15,786 flops
and 397 clock gates, so the change leaves the 16-lane design as it was but for
the synthesis' own variation. Eight lanes come nearer, so ``LUMA_LANES`` is 8
in the flow configuration and in the RTL default, and section 12.1 gives the
corrected planned size and the parts that carry the difference. The
workload run measures 45.45 bi-predicted regions a microsecond on hits at 8
lanes and 90.91 at 16, against the limit of 23.33 (bench of commit bf1ecf9).

The outline of table 15 is derived again from the cell area at 8 lanes and
frozen with the choice. The limits of the specification now set the die area
at most at that frozen outline, 41,498 um2 (288.900 um x 143.640 um of die);
they first set it at the 16-lane outline (296.028 um x 147.960 um of core,
44,764 um2 of die).

Hold at FF is +6.9 ps in every mode, above the 6 ps that the block keeps for
the SoC's flat timing (section 10, routing step 5). The scan inputs buffered
at global routing (routing step 1) end above 8 ps; the two endpoints under
8 ps are macro inputs at +6.9 and +7.8 ps, whose paths are of the slowest
flavour but for their launching registers, which setup keeps as they are.
Run r015 read 350.3 ps of insertion at SS behind one RVT clock gate; the
clock swap of routing step 4 brings it to 326.5 ps in runs r016 and r017.

14 Texture-cache statistics
===========================

Release 1.1 counts the work of the texture cache, so that the SoC can size the
memory bandwidth of its two decoder pipelines for each picture. TEXTURE_PROBES
counts the tiles that the cache looks up, and TEXTURE_MISSES the lookups that
allocate a line and issue its fill. Firmware clears both with
CONTROL.CLEAR_STATISTICS and reads them through the register port. The
registers, the counting rules and their meeting with other requests are given
in the interface specification, sections 6 and 9.10.

14.1 Counters
-------------

``bvsp_texture_statistics`` is instantiated in ``bvsp_texture_cache`` as
``u_statistics`` and holds two 32-bit saturating counters. Its events are the
commit signals of the probe stage for each tile column parity p (0 even, 1
odd): ``touch[p]`` (``probe_go`` and ``probe_need[p]``) counts a probe and
``allocate[p]`` (``probe_go`` and ``lookup_miss[p]``) a miss. A list that
waits for a free way or for fill room is looked up again without ``probe_go``,
so it is counted once. A counter adds 0, 1 or 2 in a cycle and stops at
0xFFFFFFFF. A clear sets it to 0 and adds the events of the same cycle.
The next count is chosen by the events among three values formed from the
count and the clear alone (the base, the base plus one and the base plus two,
each saturated), since the events come late in the cycle from the tag compare:
written as one 33-bit add behind the events, the counters missed setup at SS
by 301 ps on the ECO's global-route estimates before repair. Both forms were
proved equal by Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``),
and sign-off proves the netlist against the RTL.

``bvsp_registers`` registers the clear as a pulse, ``clear_statistics``, set
on the edge at which a CONTROL write with bit 2 is performed, in the same
block as ``mbist_start``, so the counters clear on the next edge. Its read
multiplexer takes the counts at 0x060 and 0x064 into ``reg_rdata``, which is
loaded in one edge like every other register. The top ``bvsp`` connects the
two modules. Table 23 gives the ports that the change adds.

.. table:: Table 23  Ports added in release 1.1

   ===========================  ====================  =====  =====  ==================================
   module                       port                  dir    width  function
   ===========================  ====================  =====  =====  ==================================
   ``bvsp_texture_statistics``  ``clk``               in     1      core clock, not gated
   ``bvsp_texture_statistics``  ``reset``             in     1      synchronous reset of the unit
   ``bvsp_texture_statistics``  ``clear``             in     1      clears both counts
   ``bvsp_texture_statistics``  ``probe``             in     2      tiles probed, by parity
   ``bvsp_texture_statistics``  ``miss``              in     2      tiles allocated, by parity
   ``bvsp_texture_statistics``  ``probes``            out    32     TEXTURE_PROBES
   ``bvsp_texture_statistics``  ``misses``            out    32     TEXTURE_MISSES
   ``bvsp_texture_cache``       ``clear_statistics``  in     1      from ``bvsp_registers``
   ``bvsp_texture_cache``       ``texture_probes``    out    32     TEXTURE_PROBES
   ``bvsp_texture_cache``       ``texture_misses``    out    32     TEXTURE_MISSES
   ``bvsp_registers``           ``texture_probes``    in     32     read at 0x060
   ``bvsp_registers``           ``texture_misses``    in     32     read at 0x064
   ``bvsp_registers``           ``clear_statistics``  out    1      registered clear pulse
   ===========================  ====================  =====  =====  ==================================

The change adds 65 flops: the 64 count bits and the clear pulse. Their cells
and the block's new totals come from the ECO's run and are entered here from
its record.

14.2 Clock, reset and scan
--------------------------

The 65 flops run on the core clock with no clock gate. A count bit reloads
its own value through a multiplexer at its D input while no event and no clear
come. Every other rarely written register bank of the unit is gated (section
6), and these flops are the exception for two reasons. The ECO keeps the clock
tree of release 1.0 frozen (section 14.3), and a gate would be a new cell in
it. The power that a gate could save is small. At TT an ``SDFHx1`` clock pin
takes about 0.8 fJ a cycle (0.48 fF of pin capacitance and about 0.55 fJ of
internal energy in the TT Liberty), so the 65 flops draw about 0.05 mW at
1.0 GHz without their leaf wires (estimate). They add about 0.4% to the 14,679
flops of release 1.0.

The counters are reset by the unit's synchronous reset. In scan they are scan
flops in the eight chains, so their counts after scan are arbitrary until a
reset or a clear.

14.3 ECO on release 1.0
-----------------------

The change is made as an ECO on the routed database of release 1.0 (tag v1.0,
commit 1b74b70, run r017). Its floorplan, placement, clock tree and pin
positions stay, and decoder assembly keeps its abstract. The requirements ask
that the frozen design's RTL and scripts stay as they are, so that make
rebuilds its database. The RTL, the testbench, the reference model, the case
generator, ``design.json``, ``flow/`` and ``constraints/`` therefore stay as
release 1.0 and build the start of the ECO. The change lives in three patches,
``eco/rtl.patch`` (RTL and ``design.json``), ``eco/model.patch`` (reference
model and case generator) and ``eco/bench.patch`` (testbench).
``make eco-source`` copies the sources to ``build/eco/src``, applies the
patches in name order and runs the patched case generator there. It fails
unless every case file that the generator writes is the one committed in
``tests/cases``, where the new case files are kept because the testbench runs
from the project's root. It then writes the design description that the
sign-off configuration of release 1.1 names. Table 24 gives the steps on the
database.

.. table:: Table 24  ECO steps

   ==============  ==========================================================================
   step            work
   ==============  ==========================================================================
   start           ``make`` builds release 1.0's final database from the frozen sources, and
                   its md5 must equal that of run r017
   resynthesis     ``flow/synth.tcl`` on the patched copy gives the netlist against which
                   equivalence is proved. The new registers are those of this netlist that
                   the start lacks, and their committed list names them in every later step
   new registers   fan-in cones copied from the resynthesis, cut at registers and ports. A
                   cut register must have the same name in the start, the state machines must
                   be coded alike in both syntheses, and a cone that reaches an unnamed
                   register fails the step. The reset multiplexer of ``bvsp_reset`` is copied
                   with the cones, so ``rst_n`` reaches the new flops in ``shift`` on its own
                   path, which the hold step times and buffers. Each start net or port that
                   the new logic reads does so through one new ``BUFx2`` at its driver, so
                   the start net gains one pin there and no wire to the new cells
   read data       the D input of each ``reg_rdata`` bit becomes its old D ORed with the
                   selected count bit, loaded in the DECODE state, which is decoded from its
                   one-hot state bit alone (``eco/read_data_patch.sv``, synthesized by Yosys
                   with the flow's libraries and ABC script)
   placement       fill removed, new cells started at the mean position of the cells they
                   connect to, spread by the global placer in incremental mode (density 0.7)
                   and legalized one site from their neighbours, with every start cell
                   locked, and no start cell or macro moved. The new flops are ``SDFHx1``
                   scan flops
   clock           each new flop joins the nearest ungated clock leaf that clocks no macro
                   and no collar flop, two new flops a leaf at most, and moves to within
                   15 um of the middle of that leaf's sinks; the clock check holds
                   insertion, skew and clock-gate slew to their limits
   scan            8 or 9 new flops a chain, the shortest chains first, each spliced between
                   two adjacent chain flops near it, preferably on its own clock leaf. The new
                   flop takes the net that fed the second flop's scan input, buffer
                   included, and feeds that input itself. Each of its scan connections passes
                   one new ``BUFx4f`` at its driver: the scan input at the driver of that
                   net, the scan output at the new flop, the scan enable at the enable's
                   driver, so that no start net carries a wire to a new flop (driven straight,
                   run r019 read up to 725.5 ps of slew at SS on the new flops' scan pins and
                   447 ps on start flops that share their enable). The chain map is written
                   again
   setup           slew, capacitance and setup at SS repaired on the new cells and the
                   nets between them alone (every start cell and every other net held),
                   with a margin of 40 ps on global-route estimates, since the copied cones
                   keep the cells that synthesis mapped them to
   hold before     endpoints of the change (on a new cell or a changed or new net) under
   routing         14 ps of hold at FF in ``func`` or ``shift``, the release flow's margin at
                   global routing, and start endpoints under 12 ps, each get a chain of
                   ``BUFx2`` cells up to 14 ps, as many as setup at SS allows with 15 ps
                   left; a macro input gets its buffers at the input of the collar's test
                   multiplexer on its hold path, ahead of the multiplexer as section 12.4
                   plans. Start scan inputs launched from another clock leaf or through a
                   buffer and under 24 ps (``SCAN_HOLD_MARGIN_PS``) get one ``BUFx2``, as
                   the release flow's global-route stage gives them. They are timed on global-route estimates for the changed and new
                   nets and on the start's routed parasitics for every other net
                   (``eco/global_route.tcl``, ``eco/spef_keep.py``), since estimates of the
                   whole clock tree put macro clock pins 25 ps late. Start endpoints are
                   buffered here because routing every wire again moved them by up to
                   3.9 ps (run r019) and a buffer after routing costs the router another
                   pass over the block
   routing         every signal wire taken off and the block routed again with release
                   1.0's settings from global routing on (``eco/global_route.tcl``,
                   ``flow/detail_route.tcl``), with every cell in its place. Routing only
                   the changed nets between the held wires of the start left 25 violations
                   on M2 at the new cells' pins that the router could not clear, and the
                   router's own incremental mode went over the whole block from its first
                   pass (run r018). The clock tree's cells and sinks stay, and so do the
                   wires of its own nets (driven by the clock port or a tree buffer) that
                   carry no non-default rule and that the patch stage did not change:
                   routed again, one leaf gave seven clock gates up to 61.7 ps of CLK
                   slew at TT against 60 (run r020). The outputs of the clock gates, the
                   root and trunk nets with their non-default rule (kept, they stood
                   against the supply rails in the router's eyes, run r021) and the
                   leaves that took a new flop are routed again with the signals; the
                   frozen check counts the nets rerouted
   hold            after routing, the release flow's two rounds of threshold-voltage swaps
                   in place (``flow/eco.tcl``), and a third whose lists keep the escaped
                   names of bus-bit registers (``eco/brace_names.py``; the flow's own lists
                   lose the backslashes when read, so those registers were never slowed);
                   the endpoints still under 8 ps at FF are listed, not buffered, since the release flow's buffer step routes the
                   whole block again and did not converge (release 1.0, and on run r019's
                   database). Target: every endpoint at least 8 ps at FF in ``func`` and
                   ``shift``, at least 6 ps in any case
   views           fill, GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode,
                   chain map and memory-test map
   sign-off        own configuration with the same limits. The frozen check starts from
                   release 1.0's final database and keeps ports, pins, pin order, outline,
                   placement and clock tree, with the new flops and any removed fill cell
                   that the placement check counts listed as exceptions with their reason
   ==============  ==========================================================================

The cells added, the chain lengths and the timing, clock and hold figures of
release 1.1 come from the ECO's run and are entered here from its record.

14.4 Expected counts
--------------------

The reference model gives the probes of every case exactly and bounds its
misses (``eco/model.patch``). ``list_tiles`` forms the tiles of one list as
the probe stage does. The left column is that of ``xRef - 3`` and the right
column that of ``xRef + wS + 3``, each clamped on its own into the picture
(column 0 left of it, the last tile column right of it). Columns of equal
parity give their one tile, and columns of opposite parity both tiles. A row
below the picture gives none. ``texture_probes`` takes the regions in raster
order, sub-block 0 before 1 and list 0 before list 1, which is the order in
which the lists commit whatever the timing, so TEXTURE_PROBES is exact.

``TextureStatistics`` follows each of the 32 sets. It keeps every content of
up to four lines that the set can reach, with the fewest and the most misses
on the way. A probe of a line in the content hits. Otherwise it misses, and
the line takes an invalid way while there is one (without error beats an
invalid way is never pinned), or else replaces any line but one that an
earlier list of the same sub-block named, which that sub-block's queue entry
pins. The real victim, chosen by the pins and the pseudo-LRU bits, is one of
these choices, so TEXTURE_MISSES lies between the sums of the fewest and of
the most misses over the sets. Where no set receives more than four lines, one
content remains and the bounds are equal. Error beats are not modelled.

The patched generator writes ``tests/cases/NAME_statistics.hex`` for the
cases of table 25, with three words of eight hex digits after its comment
lines: TEXTURE_PROBES, the least TEXTURE_MISSES and the most, counted from a
clear at the first command of the case to the end of its last.

.. table:: Table 25  Cases with expected counts

   ============================  ==================================================================
   case                          cache at the first command
   ============================  ==================================================================
   ``workload``                  empty, after an invalidate. Every tile then stays resident, so a
                                 further pass gives the same probes and no miss
   ``random1_a``, ``random2_a``  empty, after start-up
   ``random1_b``, ``random2_b``  empty, after the PICTURE_SIZE write of scene b
   ``edges_a``                   empty, after start-up
   ``overrun``                   the lines that ``edges_a`` leaves, as the testbench runs it next
   ``edges_b``                   empty, after the PICTURE_SIZE write of scene b
   ``resident``                  empty, after start-up. Every line misses once (128 misses), and
                                 a further pass gives no miss
   ============================  ==================================================================

The bounds hold for runs without error beats. In every run TEXTURE_PROBES
must equal the model's count, and with the unit idle TEXTURE_MISSES must equal
the luma fills issued since the clear and lie between the number of different
tiles probed and TEXTURE_PROBES. Saturation and the upper count bits cannot be
reached in a top-level run (2^32 probes take over two seconds of simulated
time), so they are checked on ``bvsp_texture_statistics`` alone, with counts
preloaded near 0xFFFFFFFF. The model's self-test (``python3
model/bvsp_model.py`` in the patched copy) checks list tiles at both picture
edges and at tile boundaries, and the bounds of a set that takes a fifth line,
against values worked out by hand.
