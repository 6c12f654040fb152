Malachite-DPB interface
=======================

This page specifies what you see at the ports and registers of ``dpb``. It is
complete enough to verify the block from, and the reference model in
``model/`` follows it. Sizes and timing budgets are derived in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pclk``
     - in
     - Pixel clock, 1.0 GHz. Every north-edge port is sampled on its rising edge.
   * - ``mclk``
     - in
     - Memory clock, 800 MHz. Every ``axi_`` port is sampled on its rising edge.
   * - ``apb_clk``
     - in
     - Control clock, 200 MHz, for the ``apb_`` ports.
   * - ``scan_clk``
     - in
     - Test clock, 100 MHz. Used only when ``test_mode`` is 1.
   * - ``pclk_rst_n``, ``mclk_rst_n``, ``apb_rst_n``
     - in
     - Resets of the three domains, active low. Each can be asserted at any
       time, asynchronously, and is released inside the block on its own
       clock after two edges.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls. Both are 0 in functional operation. See the OCC
       programming note.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan chain heads and tails. In functional operation ``scan_out``
       follows the last flop of its chain and carries no meaning.

The four clocks are asynchronous to each other. There is no ordering
between domains beyond what is stated on this page.

Picture storage in DRAM
-----------------------

Each slot describes one frame of two planes: luma, and chroma with Cb and Cr
interleaved (Cb at even sample positions, Cr at odd ones). A chroma row has
the same number of samples as a luma row, and the chroma plane has half the
luma rows at 4:2:0 and all of them at 4:2:2. A sample takes one byte at 8 bits
and a 16-bit little-endian container at 10 bits, with the value in bits 9:0
and zero above.

A plane is stored as line blocks of 256 contiguous bytes. A line block is 16
samples wide in every plane and format, and 16 rows tall at 8 bits or 8 rows
tall at 10 bits. It holds four tiles of 64 bytes, and each tile holds four
rows of 16 bytes:

.. list-table::
   :header-rows: 1

   * - Format
     - Tile ``t`` (bytes ``64t`` to ``64t+63``)
     - Byte of sample column ``c``, row ``r`` within the line block
   * - 8 bits
     - rows ``4t`` to ``4t+3``, all 16 columns
     - ``16r + c``
   * - 10 bits
     - rows ``4(t/2)`` to ``4(t/2)+3``, columns ``8(t mod 2)`` to ``8(t mod 2)+7``
     - ``64(2(r/4) + c/8) + 16(r mod 4) + 2(c mod 8)``

Line block column ``lc`` covers sample columns ``16 lc`` to ``16 lc + 15``,
which is macroblock column ``lc`` in both planes. Line block row ``lr``
covers rows ``16 lr`` to ``16 lr + 15`` at 8 bits and ``8 lr`` to ``8 lr + 7``
at 10 bits. The byte address of line block (``lr``, ``lc``) of a plane whose
base register is ``B`` is

``A = (B + lr * PITCH) * 16384 + lc * 256``

with address bits 13:10 then XORed with a value that depends on the release.
Bits 13:12 select the DRAM bank group and bits 11:10 the bank inside the
group:

.. list-table:: Bank bits of line block (``lr``, ``lc``)
   :header-rows: 1

   * - Release
     - XOR on bits 13:10
     - Bits 13:12, bank group
     - Bits 11:10, bank in the group
   * - 1.0
     - ``{lr[1:0], lc[1:0]}``
     - ``lc[5:4] ^ lr[1:0]``
     - ``lc[3:2] ^ lc[1:0]``
   * - 1.1
     - ``{lc[1:0], lr[1:0]}``
     - ``lc[5:4] ^ lc[1:0]``
     - ``lc[3:2] ^ lr[1:0]``
   * - 1.2
     - ``{lc[0] ^ lr[0], P, 0, 0}``
     - ``{lc[5] ^ lc[0] ^ lr[0], lc[4] ^ P}``
     - ``lc[3:2]``

``P`` is the plane: 0 for luma and 1 for chroma. Release 1.0 is the first
signed-off design. Releases 1.1 and 1.2 are ECOs that change this XOR, and
1.2 also the version byte of ``ID``, which tells software the layout of the
part. Release 1.1 reads the same ``ID`` as 1.0. In each release, write-back
and cache fills use the one map, so the 4:2:0 chroma rows of two macroblock
rows that share a line block at 8 bits go to the same line block.
``PITCH * 64`` must be at least ``WIDTH_MBS``.

The map of each plane stays one to one in every release. The XOR changes
only bits 13:10, and its value follows from bits that it leaves alone.
``lc[1:0]`` is held in bits 9:8, and bits 39:14 hold ``B + lr * PITCH +
lc[7:6]``, where ``lc[7:6]`` is less than ``PITCH``, so ``lr`` is their
quotient by ``PITCH`` after ``B`` is taken off. ``P`` is fixed within a plane,
and two planes whose 16 KB units do not overlap still do not overlap, since
bits 39:14 are unchanged.

Adjacent line blocks of one plane fall in these banks:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ``lc`` to ``lc + 1``
     - Another bank of the same group, except from ``lc`` = 15 (mod 16),
       which changes the group, and from ``lc`` = 7 (mod 16), which stays in
       the same bank and DRAM row.
     - Another bank group, except from ``lc`` = 31 (mod 32), which changes
       the bank inside the group.
     - Another bank group.
   * - ``lr`` to ``lr + 1``
     - Another bank group.
     - Another bank of the same group.
     - Another bank group.

In release 1.1 the bank group is ``lc[5:4] ^ lc[1:0]``. A step from ``lc`` to
``lc + 1`` always changes ``lc[1:0]``, so it keeps the group only if
``lc[5:4]`` changes by the same XOR. ``lc[5:4]`` changes only where
``lc[3:0]`` is 15, and ``lc[1:0]`` then goes from 3 to 0, an XOR of 3.
``lc[5:4]`` changes by 3 only if the carry runs through bit 4 into bit 5,
which is ``lc`` = 31 (mod 32). A line-block row of ``W = WIDTH_MBS`` columns
therefore has exactly ``floor((W - 1) / 32)`` horizontal steps that stay in
one bank group in release 1.1 (7 of 255 at 4096 samples), and exactly
``floor((W - 1) / 16)`` that leave it in release 1.0. Because the group in
1.1 depends on ``lc`` alone, all line blocks of one column, in both planes
and every row, share one bank group.

Release 1.2 follows the order in which the block itself writes and fetches
line blocks. A macroblock is written as its luma line blocks from the top,
then its chroma line blocks from the top, and the next macroblock follows at
``lc + 1``. Its map meets these rules, each derived below:

.. list-table:: Bank group in release 1.2
   :header-rows: 1

   * - Step between consecutive line blocks
     - Bank group (bits 13:12)
   * - ``lc`` to ``lc + 1``, one plane and row
     - Changes always.
   * - ``lr`` to ``lr + 1``, one plane and column
     - Changes always.
   * - A macroblock's luma line block to its chroma line block
     - Changes, in every format.
   * - A macroblock's last line block to the next macroblock's first, in
       the write-back
     - Changes, except from the one column in 32 listed below.

Where the group stays, the bank inside it (bits 11:10, ``lc[3:2]``) differs.

A step from ``lc`` to ``lc + 1`` always changes ``lc[0]``, changes ``lc[4]``
exactly from ``lc`` = 15 (mod 16) and ``lc[5]`` exactly from ``lc`` = 31
(mod 32). Bit 13 therefore changes on every horizontal step but those from
31 (mod 32), and bit 12 changes on those. A vertical step leaves bits 13:10
of the sum as they are and changes ``lr[0]``, so bit 13 changes. The luma
and chroma line blocks of one macroblock have the same ``lc``, and only
``P`` changes bit 12 between them, so bit 12 changes in every format, also
at 8-bit 4:2:2, where the two have the same ``lr`` too.

The step to the next macroblock changes ``lc``, ``P`` (chroma to luma) and
``lr`` as the format gives. Bit 12 then stays exactly where ``lc[4]``
changes, from ``lc`` = 15 (mod 16), and bit 13 stays where ``lc[0]``,
``lc[5]`` and ``lr[0]`` change an even number of times. With ``m`` the
macroblock row:

.. list-table:: Steps to the next macroblock that keep the bank group
   :header-rows: 1

   * - Format
     - Last line block, first line block of the next
     - Group stays from
   * - 4:2:0, 8 bits
     - chroma ``(m/2, lc)``, luma ``(m, lc + 1)``
     - ``lc`` = 15 (mod 32) if ``m`` = 1 or 2 (mod 4); ``lc`` = 31 (mod 32)
       if ``m`` = 0 or 3 (mod 4)
   * - 4:2:2, 8 bits
     - chroma ``(m, lc)``, luma ``(m, lc + 1)``
     - ``lc`` = 31 (mod 32)
   * - 4:2:0, 10 bits
     - chroma ``(m, lc)``, luma ``(2m, lc + 1)``
     - ``lc`` = 15 (mod 32) if ``m`` is odd; ``lc`` = 31 (mod 32) if ``m``
       is even
   * - 4:2:2, 10 bits
     - chroma ``(2m + 1, lc)``, luma ``(2m, lc + 1)``
     - ``lc`` = 15 (mod 32)

In every format exactly one step in 32 of a macroblock row keeps the group,
and it comes from ``lc`` = 15 (mod 16), where ``lc[3:2]`` goes from 3 to 0,
so the bank inside the group changes. The workload (4:2:2 at 10 bits,
macroblock rows 0 and 1, 48 columns) has two such steps among its 383 line
block changes of the write-back.

Reference request and response (north, ``pclk``)
------------------------------------------------

A reference request asks for a block of up to 16 samples by 32 rows of one
plane of one slot. Requests are accepted when ``ref_req_valid`` and
``ref_req_ready`` are both high at a rising edge. The payload must stay
stable while valid is high and ready is low.

.. list-table:: ``ref_req_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - slot
     - Slot of the reference frame.
   * - 4
     - plane
     - 0 luma, 1 chroma (interleaved Cb and Cr).
   * - 19:5
     - x
     - Sample column of the block's left edge, two's complement. It may lie
       outside the picture.
   * - 34:20
     - y
     - Row of the block's top edge, two's complement. It may lie outside the
       picture.
   * - 38:35
     - width_m1
     - Width in samples, minus one (1 to 16).
   * - 43:39
     - height_m1
     - Height in rows, minus one (1 to 32).
   * - 51:44
     - id
     - Returned with every beat of the response.
   * - 63:52
     - reserved
     - Ignored.

Each request gets ``height_m1 + 1`` response beats, one row each, from top to
bottom, with ``ref_rsp_last`` on the final one. Responses leave in the order
of their requests and each beat is held until ``ref_rsp_ready`` is high.

.. list-table:: Response ports
   :header-rows: 1

   * - Port
     - Meaning
   * - ``ref_rsp_valid``, ``ref_rsp_ready``
     - Handshake of one beat.
   * - ``ref_rsp_data[255:0]``
     - Sixteen 16-bit lanes. Lane ``i`` of row ``j`` holds the sample at
       column ``x + i`` and row ``y + j`` for ``i <= width_m1``, and zero for
       the other lanes. 8-bit samples are zero-extended.
   * - ``ref_rsp_last``
     - High on the last row of a request.
   * - ``ref_rsp_id[7:0]``
     - The request's id.

A sample position outside the plane is replaced by the nearest sample of the
same component at the picture border. Rows are clamped to 0 and ``H - 1``,
where ``H`` is the plane's height in rows. Luma columns are clamped to 0 and
``W - 1``, where ``W = 16 * WIDTH_MBS``. In chroma, a column left of the
picture takes column 0 if it is even (Cb) and column 1 if it is odd (Cr), and
a column right of it takes ``W - 2`` or ``W - 1`` likewise. The positions
``x + i`` and ``y + j`` are formed without wrap-around, so a column or row
past 16383 takes the last column or row of the plane.

A request returns the frame that its slot held when the request was accepted:
the slot table entry as updated by every slot write that reached ``pclk``
before that edge, and every macroblock written into the slot whose last beat
was accepted on ``rec_`` before it. A macroblock whose first beat is accepted
after that edge does not change what the request returns, also where the
request fetches its lines from DRAM after the macroblock. A slot write or a
new picture in a slot never stalls or drops a request that was already
accepted. These rules hold however long a request waits, for example while
``ref_rsp_ready`` stays low and macroblocks of other slots go on being
accepted.

The block caches reference data. A request whose lines are all cached, and
that finds no older response pending (that is, every older request's last
beat has been taken at or before the edge that accepts it), shows its first
beat at most 8 ``pclk`` cycles after it was accepted: accepted at edge ``n``,
``ref_rsp_valid`` is high after edge ``n + 8`` at the latest. The bench reports the worst such
figure as ``hit_cycles``.

A request that needs fills from DRAM is woken when the last of them has been
written into the cache. If no older response is pending then, its first beat
shows at most 40 ``pclk`` cycles after the first ``pclk`` edge that follows
the last R beat of that fill. The count behind the bound is:

.. list-table::
   :header-rows: 1

   * - Step
     - ``pclk`` cycles
   * - Last beat into the fill FIFO on ``mclk``, Gray pointer through the
       two-flop synchronizer
     - up to 4
   * - Last half line into the two data macros, two words each, and its
       release
     - 3
   * - Miss entry retired, waiting request woken and its first row issued
     - 1
   * - Row read to the port: macro address register, macro read, capture,
       align, output register
     - 5
   * - Total
     - 13

The bound of 40 leaves a margin for a first half line that is still being
written when the second arrives. An ``mclk`` reset does not hold back a
response whose lines are in the cache: its beats go on while the block
restarts. A fill whose data was not yet in the cache is issued again after
the restart, and the bound counts from that fill. A request that waits
behind older responses has no latency bound beyond forward progress.

Reconstructed macroblocks (north, ``pclk``)
-------------------------------------------

Each macroblock arrives as a fixed sequence of beats: its pixel rows, then
two intra rows. The format comes from the destination slot's ``FORMAT``
register as it is when the macroblock's first beat is accepted, and stays
fixed for the whole macroblock.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``rec_valid``, ``rec_ready``
     - Handshake of one beat.
   * - ``rec_data[255:0]``
     - Sixteen 16-bit lanes. Bits 7:0 (8 bits) or 9:0 (10 bits) of each lane
       are stored and the rest is ignored.
   * - ``rec_slot[3:0]``
     - Destination slot. Must be equal on every beat of a macroblock.
   * - ``rec_mb_x[7:0]``, ``rec_mb_y[7:0]``
     - Macroblock column and row. Must be equal on every beat of a
       macroblock.
   * - ``rec_kind``
     - 0 on pixel beats, 1 on the two intra beats.
   * - ``rec_last``
     - High on the last beat of the macroblock (the second intra beat).

.. list-table:: Beat order
   :header-rows: 1

   * - Beats
     - 4:2:0
     - 4:2:2
   * - Luma rows 0 to 15
     - 0 to 15
     - 0 to 15
   * - Chroma rows (16 interleaved samples)
     - 16 to 23 (8 rows)
     - 16 to 31 (16 rows)
   * - Intra row, luma bottom row before deblocking
     - 24
     - 32
   * - Intra row, chroma bottom row before deblocking
     - 25
     - 33

The pixel beats are written to the slot's frame in DRAM as whole tiles. The
first macroblock accepted for a slot other than the previous macroblock's
slot (and the first after a ``pclk`` reset) invalidates every cached line of
its slot. A slot is the destination from that macroblock until a macroblock
for another slot is accepted. A request accepted at the edge of that first
beat counts as a request for the destination. Reference requests for the destination slot are
not supported while macroblocks are written into it: their data is
unspecified, because lines cached then are not invalidated by later
macroblocks of the same picture. The two intra beats update the intra
neighbor store at column ``rec_mb_x``.

A write that has been accepted is never overtaken by a later reference fill
of the same line block: a fill requested after a macroblock's last beat was
accepted reads the new data. A tile write in turn waits for the requests
accepted before its macroblock. It is issued only when every such request
for the macroblock's slot has been looked up (for any slot, if a slot write
has reached ``pclk`` since that request was accepted), and every fill of its
line block for such a request has returned. Requests for other slots hold
no tile write, unless a slot write has reached ``pclk`` since they were
accepted, but tiles leave the write-back FIFO in the order they were
accepted, so a tile that waits also holds every tile accepted after it.
While such a request waits, for
example behind responses that ``ref_rsp_ready`` holds back, ``rec_ready``
falls once the write-back FIFO holds 32 tiles.

Intra neighbor read (north, ``pclk``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``ngb_req_valid``, ``ngb_req_ready``, ``ngb_req_column[7:0]``
     - Read request for one macroblock column.
   * - ``ngb_rsp_valid``, ``ngb_rsp_ready``, ``ngb_rsp_data[319:0]``
     - One response beat per request, in request order. Bits 159:0 hold the
       16 luma samples of the intra row (sample ``i`` in bits ``10i + 9`` to
       ``10i``), bits 319:160 the 16 interleaved chroma samples in the same
       way. 8-bit samples are zero-extended to 10 bits.

A read returns the intra row of the last macroblock of that column whose
``rec_last`` beat was accepted at or before the edge that accepted the read.
When both are accepted at one edge, the read returns the new row. A column
that has not been written since ``pclk_rst_n`` was released returns
unspecified data.

Deblock line store (north, ``pclk``)
------------------------------------

The store keeps 960 bits for each of the 256 macroblock columns, as four
240-bit beats. The block does not interpret them.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``dbk_wr_valid``, ``dbk_wr_ready``, ``dbk_wr_column[7:0]``, ``dbk_wr_data[239:0]``, ``dbk_wr_last``
     - Write of one column as four beats, beat 0 first. ``dbk_wr_last`` is
       high on beat 3. The column must be equal on the four beats.
   * - ``dbk_rd_valid``, ``dbk_rd_ready``, ``dbk_rd_column[7:0]``
     - Read request for one column.
   * - ``dbk_rsp_valid``, ``dbk_rsp_ready``, ``dbk_rsp_data[239:0]``, ``dbk_rsp_last``
     - Four response beats per request, beat 0 first, ``dbk_rsp_last`` on
       beat 3. Responses leave in request order.

A read request is not accepted while a write is between its first and last
beat, so a read returns either all four old beats or all four new ones. A read
accepted at the edge that accepts a write's last beat, or later, returns the
new data. A read accepted at or before the edge of a write's first beat
returns the old data. A column that has not been written since ``pclk_rst_n`` was released
returns unspecified data.

AXI4 master (south, ``mclk``)
-----------------------------

The block is an AXI4 master with 40-bit addresses and 256-bit data. It
issues two kinds of burst, each a single INCR burst of full beats:

.. list-table::
   :header-rows: 1

   * - Burst
     - Length
     - ID
     - Purpose
   * - Line fill read
     - 8 beats (``arlen`` 7), 256 bytes
     - always 0
     - One line block for the reference cache.
   * - Tile write
     - 2 beats (``awlen`` 1), 64 bytes, all strobes set
     - index of the scheduler window entry
     - One tile of a reconstructed macroblock.

``axsize`` is 5 and ``axburst`` is INCR on every burst. Every fill uses one
read ID, so read data returns whole lines in request order with no
interleaving. Write responses may return in any order.

The ports are ``axi_awvalid``, ``axi_awready``, ``axi_awid[4:0]``,
``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
``axi_awburst[1:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``,
``axi_wstrb[31:0]``, ``axi_wlast``, ``axi_bvalid``, ``axi_bready``,
``axi_bid[4:0]``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_arid[4:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``,
``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rid[4:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]`` and
``axi_rlast``.

Ordering rules:

- A tile write to a line block is issued only after every fill of that line
  block for a reference request accepted before the tile's macroblock has
  received its last R beat, whether the fill was issued before the
  macroblock arrived or after it.
- A read of a line block is issued only after the AW of every tile write to
  that line block that was accepted earlier has been issued and its B
  response received. Reads and writes of different line blocks may leave in
  any order.
- Two writes to one tile leave in the order in which their macroblocks were
  accepted, and the second AW is issued only after the first B.
- W data follows AW order. The write-back FIFO holds each tile until its B
  response has arrived.
- A read response with ``rresp`` other than OKAY still returns its data to
  the waiting requests, but the line is not kept in the cache. It sets
  ``IRQ_STATUS.RD_ERR`` and counts in ``RD_ERR_COUNT``. A write response
  other than OKAY sets ``IRQ_STATUS.WR_ERR`` and counts in ``WR_ERR_COUNT``;
  the tile is not written again, unless an ``mclk`` reset writes it again as
  the Resets section gives (the tiles not yet freed 5 ``mclk`` cycles
  before ``mclk_rst_n`` fell; a tile is freed once it and every older tile
  have their B response, at most one tile per ``mclk`` cycle).

Burst scheduling
~~~~~~~~~~~~~~~~

The scheduler groups bursts by DRAM bank and row. For this purpose the DRAM
has 16 banks, selected by address bits 13:10 after the XOR of the picture
map, and a row of a bank holds the addresses that share bits 39:16. A burst
opens a row when the last burst to its bank, read or write, was in another
row.

The window holds 12 bursts (``WINDOW_ENTRIES``), and a write keeps its entry
until its B response. Of the bursts waiting in the current direction, the
scheduler issues one whose row is the last row it issued in that bank before
one in another row, and the oldest first among equals. It keeps one direction
for up to eight bursts and then turns. If the other direction has nothing to
issue, it takes the oldest waiting burst of the first direction, in whatever
row, and starts a new run with it. A burst that has waited 63 ``mclk``
cycles goes ahead of every other.

The four tiles of a line block share one bank and one row, and the
write-back FIFO presents a macroblock's tiles line block by line block.
Grouped by bank and row, a line block's tiles therefore open at most one
row, which is one open in every four tile writes. Fills leave in request
order, so they cannot be grouped, and they can come between two tiles of one
line block only where the scheduler turns from writes to reads. A run of
eight bursts in one direction is two line blocks of tiles, so at most one
line block in two is split, and each split costs at most one more
open. The bound is therefore three opens in every eight tile writes:

- In the sustained workload, at most 37.5% of the tile writes open a row.

The testbench counts the opens in its AXI memory, in the order in which the
bursts are accepted, and its workload run (``test=workload``) prints the
share as ``write_row_open_percent`` and fails above the bound. It also
prints ``read_row_open_percent`` for the fills, which follows the
reference pattern and has no bound.

The testbench also decodes the address of every AR and AW with its own copy
of the map, trying each slot entry that the block may still use, and fails a
burst that is not a line block (AR) or a tile of one (AW) inside the picture
of a programmed slot. Over the tile writes, and separately over the fills, it
takes each pair of consecutive bursts, in accepted order, whose line blocks
(bits 39:8) differ. The workload run prints the share of those pairs whose
bank group (bits 13:12) is equal, in percent rounded to the nearest integer,
as ``write_group_stay_percent`` and ``fill_group_stay_percent``. These shares
are figures of the workload and have no bound. The bound is the rule for each
pair: every run checks each such pair against the rule of its release, and
fails on a mismatch. A pair stays in one group exactly when both line blocks
give the same ``lc[5:4] ^ lr[1:0]`` in release 1.0, or the same
``lc[5:4] ^ lc[1:0]`` in release 1.1. The log of each run also counts the
pairs by kind (same column, horizontal neighbour, other).

.. list-table:: Workload run on the RTL, seed 1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``write_row_open_percent``
     - 28 (432 of 1,536)
     - 25 (387 of 1,536)
   * - ``read_row_open_percent``
     - 97 (1,131 of 1,169)
     - 98 (1,150 of 1,169)
   * - ``write_group_stay_percent``
     - 1 (2 of 383)
     - 76 (290 of 383)
   * - ``fill_group_stay_percent``
     - 33 (382 of 1,168)
     - 62 (725 of 1,168)

Release 1.0 gave the same row figures on the routed netlist of layout R6.

Both group figures rise in release 1.1, because most changes in the workload
are between line blocks of one column: from the luma to the chroma line
block of a macroblock, and between the two luma line blocks of a macroblock
at 10 bits. Release 1.1 keeps every such change in one bank group, and 1.0
kept none of them there. Of the changes between horizontal neighbours, which
the workload has only among the fills (31), all stayed in one group in 1.0
and none in 1.1.

.. list-table:: Changes of line block in the workload run, pairs that stay in one bank group
   :header-rows: 1

   * - Kind
     - Fills, 1.0
     - Fills, 1.1
     - Tile writes, 1.0
     - Tile writes, 1.1
   * - Same column
     - 178 of 715
     - 715 of 715
     - 0 of 288
     - 288 of 288
   * - Horizontal neighbour
     - 31 of 31
     - 0 of 31
     - none
     - none
   * - Other
     - 173 of 422
     - 10 of 422
     - 2 of 95
     - 2 of 95

In the workload the write-back order already keeps each line block together,
so a scheduler that issues in arrival order meets the 37.5% bound as well.
The grouping itself is checked by a case whose write-back order alternates
between two rows of one bank. The hazards run (``test=hazards``) ends with
it, reading the macroblocks from ``tests/cases/grouped_rows.txt``:

- 32 macroblocks at 8 bits and 4:2:2, all in macroblock row 0, at columns 0,
  5, 10, 15, 64, 69, 74, 79, 128, 133, 138, 143, 192, 197, 202 and 207 of
  slot 7 and then of slot 8.
- Both slots are 256 macroblocks wide, so ``PITCH`` is 4 and a line-block row
  of a plane fills exactly one DRAM row. These columns put line-block row 0
  in bank 0 in both planes.
- Release 1.1 moves these line blocks to other banks, so its case takes the
  columns 0, 17, 34, 51, 64, 81, 98, 115, 128, 145, 162, 179, 192, 209, 226
  and 243, which its map puts in bank 0 (``lc[5:4] = lc[1:0]`` and
  ``lc[3:2] = 0``). With the columns of release 1.0, every line block of the
  case opens a row under the 1.1 map whatever the scheduler does, since the
  luma and chroma line blocks of one column then share a bank and no other
  column of the window does.
- Under the 1.2 map the luma and chroma line blocks of one column never
  share a bank, so its case takes the columns 0, 16, 33 and 49, each plus 0,
  64, 128 and 192. Bank 0 then holds the luma line blocks of columns 0 and
  33 and the chroma line blocks of columns 16 and 49, and bank 4 the other
  four, so each of the two banks alternates between its luma and its chroma
  row in the write-back order.
- A macroblock writes one luma line block and then one chroma line block,
  four tiles each. The write-back order therefore goes four tiles to the luma
  row of bank 0, four to the chroma row, and back to the luma row with the
  next macroblock.
- The memory is always ready and answers each write after 2 ``mclk`` cycles.

The pixel port delivers a tile every 4.25 ``pclk`` cycles (34 beats for 8
tiles), and the write channel takes one about every five ``mclk`` cycles, so
the write-back FIFO backs up and the window stays full after the first few
macroblocks. About five of its 12 entries are held by writes that have been
issued and wait for their W data or their B response, so about seven tiles
wait to be chosen. A scheduler that issues in arrival order opens a row at
every line block, one open in four tile writes. A scheduler that groups by
bank and row issues the write-back order (L0, C0, L1, C1, and so on) in runs
of two line blocks of one row. Once it has opened the luma row, both luma
line blocks are hits and it issues them first, eight writes in all, and the
direction rule then ends the run. The next luma line block lies behind the
chroma line block that still waits, so the scheduler opens the chroma row
next, and that run again takes two line blocks. A scheduler that groups by
bank and row therefore opens one row in eight tile writes.

The grouping makes each chroma line block wait, and the age rule of the
scheduler limits that wait. The first tile of C2 enters the window as the
seventh waiting tile, behind the last two tiles of C1 and the four of L2, and
the four tiles of L3 are issued before it as well, so it waits for ten tile
writes. If ten tile writes in a row take 63 ``mclk`` cycles or more, C2
reaches the age limit, goes ahead of every other burst and cuts the luma run
short, and the tiles that follow it leave in about arrival order. The
grouping thus holds while every ten consecutive tile writes take fewer than
63 ``mclk`` cycles. The bound lies halfway between the two schedulers, at
three opens in 16 tile writes, and the line blocks written before the window
fills, which open one row each, stay within its margin:

- In the grouping case, while every ten consecutive tile writes take fewer
  than 63 ``mclk`` cycles, at most 18.75% of the tile writes open a row.

For a slower write channel this page gives no bound on the row opens of the
case. As the channel slows, the share approaches that of arrival order.

The hazards run counts the opens of this phase alone, prints the share as
``grouped_row_open_percent`` and fails above the bound. It also times the AW
handshakes of the phase and prints the longest time that ten tile writes in
a row took. The case with the memory always ready must meet the condition,
and fails if it does not. The run then plays the case a second time with the
memory ready 30% of the time (``tests/cases/grouped_rows_slow.txt``), which
lies outside the condition. It prints that case's share as
``grouped_slow_row_open_percent`` and judges the bound only if the condition
holds after all.

.. list-table:: Row opens in the grouping case (256 tile writes)
   :header-rows: 1

   * - Scheduler
     - Opens
     - Share
     - Source
   * - Arrival order
     - 64
     - 25%
     - derived, and measured with the scheduler changed to issue in
       arrival order (the run fails)
   * - Grouping with a full window
     - 32
     - 12.5%
     - derived
   * - Bound, while ten tile writes take fewer than 63 ``mclk`` cycles
     - 48
     - 18.75%
     -
   * - RTL, memory always ready (at most 50 cycles for ten writes)
     - 34 (1.0, 1.1), 36 (1.2)
     - 13%, 14%
     - measured, ``test=hazards``
   * - RTL 1.2, memory ready 30% of the time (106 cycles for ten writes
       at seed 1)
     - 56 to 64
     - 22% to 25%
     - measured, outside the condition, seeds 1 to 20

APB register port (west, ``apb_clk``)
-------------------------------------

The port is an APB slave with ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. Every access completes with ``pready``
in its first access cycle, except a ``SLOT_FORMAT`` write while
``STATUS.SLOT_BUSY`` is 1 (see below). An address that is not in the map
below answers with ``pslverr`` high, and a write to it changes nothing.
``apb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

AXI error responses reach the APB domain one at a time through a handshake,
3 ``apb_clk`` cycles each at the rated clocks. An error is counted, and sets
its ``IRQ_STATUS`` bit, within 4 ``apb_clk`` cycles of its response when no
earlier error is still being carried. After the last error response the
counts and ``IRQ_STATUS`` are final within 3n + 1 ``apb_clk`` cycles, where n
is the number of errors not yet counted at that response, that one included.
A write of 1 to an ``IRQ_STATUS`` bit in that time can be followed by the bit
being set again by errors already received.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44504202
     - Block identifier and version. The version byte (bits 7:0) is 0x02 in
       release 1.2 and 0x01 in releases 1.0 and 1.1.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``FLUSH``: write 1 to invalidate every cached line. Reads 1
       until the invalidation has reached ``pclk``, then 0. Fills in flight
       then still serve the requests that wait on them but are not kept.
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - Bit 0 ``SLOT_BUSY``: a slot write has not reached ``pclk`` yet.
       Bit 1 ``PCLK_READY``: ``pclk`` is out of reset and its slot table is
       loaded. Bit 2 ``MCLK_READY``: ``mclk`` is out of reset. Bits 1 and 2
       come through synchronizers. They follow the state within 3
       ``apb_clk`` cycles.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Bit 0 ``RD_ERR``, bit 1 ``WR_ERR``.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 and bit 1 enable the bits of ``IRQ_STATUS``.
   * - 0x014
     - ``RD_ERR_COUNT``
     - RO
     - 0
     - Fill bursts with an error in any beat, saturating at 0xFFFF in
       bits 15:0.
   * - 0x018
     - ``WR_ERR_COUNT``
     - RO
     - 0
     - Write responses with an error, saturating at 0xFFFF in bits 15:0.
   * - 0x100 + 16 s
     - ``SLOT_LUMA_BASE``
     - RW
     - 0
     - Bits 25:0: luma plane base, address bits 39:14.
   * - 0x104 + 16 s
     - ``SLOT_CHROMA_BASE``
     - RW
     - 0
     - Bits 25:0: chroma plane base, address bits 39:14.
   * - 0x108 + 16 s
     - ``SLOT_PITCH``
     - RW
     - 0
     - Bits 7:0: distance between line-block rows in units of 16 KB.
   * - 0x10C + 16 s
     - ``SLOT_FORMAT``
     - RW
     - 0
     - Bits 8:0 ``WIDTH_MBS`` (1 to 256), bits 23:16 ``HEIGHT_MBS`` (1 to
       255), bit 28 ``CHROMA422``, bit 29 ``BIT10``. A write of this register
       commits the whole slot.

Writes to ``SLOT_LUMA_BASE``, ``SLOT_CHROMA_BASE`` and ``SLOT_PITCH`` are
held in the APB domain. A write of ``SLOT_FORMAT`` sends the slot's four
registers to ``pclk`` as one update, and ``STATUS.SLOT_BUSY`` is 1 until it
has arrived. A second ``SLOT_FORMAT`` write while ``SLOT_BUSY`` is 1 waits:
its access phase ends only when the first update has arrived. The update and
its acknowledge each cross a two-stage synchronizer, and the channel returns
to idle before it carries the next update. With ``apb_clk`` at 200 MHz and
``pclk`` at 1.0 GHz, a ``SLOT_FORMAT`` write issued right after another
therefore waits at most 3 ``apb_clk`` cycles, and each further write of a
back-to-back series waits at most 5. Reserved bits read as 0.

When a slot update reaches ``pclk``, every cached line of that slot becomes
invalid for requests accepted from then on, and fills already in flight for
that slot still serve the requests that wait on them but are not kept. A
request accepted before the update completes with the entry it was accepted
with, and fetches each of its lines at most once more.

Resets
------

A reset of one domain alone affects only that domain's state, and never
leaves an AXI transaction half done.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - What the other domains see
   * - ``pclk_rst_n``
     - Empties the cache, the request and response pipelines, and the
       macroblock being received. Tile writes that are not yet issued on AW
       are dropped; those already issued complete, and so do the tiles that
       are being written again after an ``mclk`` reset, because an older
       write to the same tile may already have been acknowledged. The slot
       table is copied again from the APB registers after the reset ends.
       The copy takes the registers as they stand, base and pitch writes
       not yet committed included. A ``pclk`` reset that cuts a copy short,
       or comes at any time after the ready outputs rose, starts the copy
       again from slot 0.
     - Fills issued before the reset still complete on AXI and their data is
       discarded. All ``pclk`` ready outputs stay low until the slot table is
       loaded, the discarded fills have drained and the issued writes have
       their B responses.
   * - ``mclk_rst_n``
     - Must be asserted only together with the NoC port's reset. Empties the
       scheduler window and the AXI channels.
     - No accepted work is lost. Fills that were outstanding are issued
       again after the reset ends, and so is every tile that the write-back
       FIFO still holds. Entries are freed in order after their B response,
       and the restart starts from the ``pclk`` side's copy of the free
       pointer, which trails the memory side. So the tiles written again,
       with the same data, are the tiles not yet freed 5 ``mclk`` cycles
       before ``mclk_rst_n`` fell; a tile is freed once it and every older
       tile have their B response, at most one tile per ``mclk`` cycle. The
       ``pclk`` input ports see backpressure meanwhile, and reference
       responses whose lines are cached go on.
   * - ``apb_rst_n``
     - Returns every register to its reset value and clears ``apb_irq``.
     - The ``pclk`` slot table keeps its entries until a new slot write
       arrives.

The two fast resets can overlap. If ``pclk_rst_n`` and ``mclk_rst_n`` are low
at the same time, the tiles of accepted macroblocks that were still to be
written are dropped, those to be written again after the ``mclk`` reset
included, so the frame in DRAM can keep old tiles where those macroblocks
lay.

No port accepts a transfer while the logic behind it is in reset or flushing:
every ready and valid output of a domain is low from the assertion of its
reset until the domain can take the transfer. Each of these outputs goes low
as soon as its reset pin falls, without waiting for a clock edge, so no
transfer is taken at the first edge after the fall. They are
``ref_req_ready``, ``ref_rsp_valid``, ``rec_ready``, ``ngb_req_ready``,
``ngb_rsp_valid``, ``dbk_wr_ready``, ``dbk_rd_ready`` and ``dbk_rsp_valid``
for ``pclk_rst_n``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_rready`` and ``axi_bready`` for ``mclk_rst_n``, and ``apb_pready`` for
``apb_rst_n``. A transfer offered at the first rising edge after that is
accepted normally.

Test mode
---------

This section gives what you see at the ports in the test modes. The OCC
programming note gives the sequences. A block that is put into test mode
from functional operation, without a scan load, keeps its state, so the
effect of each clock edge can be seen at the ports.

.. list-table::
   :header-rows: 1

   * - Condition
     - What the ports show
   * - ``test_mode`` 1, ``scan_en`` 0, no fall of ``scan_en``, reset pins
       high
     - The ``pclk`` and ``mclk`` domains get no clock edge. Every output of
       the north ports and of AXI holds its value, whatever ``pclk`` and
       ``mclk`` do, and their inputs are not sampled.
   * - A fall of ``scan_en`` with ``test_mode`` 1
     - Each fast domain gets exactly two rising edges of its PLL clock and
       then none. Its outputs move as they would over two cycles of
       functional operation with the same inputs, and hold again.
   * - ``test_mode`` 1
     - The APB port is clocked by ``scan_clk`` alone. An access driven on
       ``apb_clk`` is not taken, and while ``scan_clk`` is stopped the APB
       outputs hold their values. Note that ``apb_pready`` can stay high
       from an idle cycle, so you must clock an access with ``scan_clk``.

Each OCC opens and closes its PLL path only on a falling edge of its PLL
clock. When ``test_mode`` rises, the domain gets no rising edge after the
first falling edge that follows the rise. When ``test_mode`` falls with
``scan_en`` 0, the first rising edge that reaches the domain is the one after
the first falling edge that follows the fall. A rising edge between the fall
of ``test_mode`` and that falling edge never reaches the domain. Change
``test_mode`` only while ``scan_clk`` and ``apb_clk`` are low, because the
APB clock switch is a static mux.

In test mode the reset synchronizers are bypassed, and each reset pin drives
the synchronous resets of its domain. While a reset pin is low, the ready and
valid outputs of its domain are low without a clock edge, and the domain's
registers reset at the first edge that it gets with the pin low. Every ready
and valid output of the north ports therefore stays low after a capture with
``pclk_rst_n`` low, and every AXI valid and ready output after a capture with
``mclk_rst_n`` low. A domain is out of
reset at the first edge after its pin rises, with no synchronizer delay. An
APB access whose setup edge is the first ``scan_clk`` edge after
``apb_rst_n`` rises therefore completes in its first access cycle. The OCCs
ignore the reset pins in test mode.

The ``regs`` run of the testbench checks the table, the opening of the PLL
paths when ``test_mode`` falls, and the resets, after its functional tests
and without a scan load. It records a held reference stream and pending
fills in functional operation, puts the same state into test mode, and
compares the ports after each capture with the functional record two edges
further on. The closing of the PLL paths when ``test_mode`` rises is not
checked there, because the held stream does not move at that point. Shift
is not simulated either, because scan flops exist only in the netlist.

Throughput
----------

At 4:2:2 and 10 bits, the block stores one macroblock, serves its intra row
and four deblock beats each way, and fetches its eight bi-predicted 8x8
references (13 by 13 luma samples and 10 by 9 interleaved chroma samples
each) within 240 ``pclk`` cycles on cache hits. The bound is on cache hits
alone. The workload run reports the mean cycles a macroblock as
``mb_cycles``, with the fills of its pan of 14 new lines a macroblock and reads
answered 8 to 16 ``mclk`` cycles after their AR. That figure belongs to the
workload and its read latency, and this page gives it no bound.
