Malachite-DPB specification
===========================

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of one
decode pipe of an H.264 High 4:2:2 decoder. It keeps the table of 16 reference
frames that live in LPDDR5, caches reference tiles for motion compensation,
holds the neighbor lines that intra prediction and deblocking need for one
macroblock row, and writes reconstructed macroblocks back to memory over
AXI4. One block serves DCI 4K (4096x2160, 256 x 135 macroblocks) at 120
frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is built in ASAP7 as one flat
hard block with a 1.0 GHz pixel clock (``pclk``) and an 800 MHz memory clock
(``mclk``).

The frame formats and macroblock sizes follow "Methodology and optimizing of
multiple frame format buffering within FPGA H.264/AVC decoder with FRExt",
sections 2.1.1 and 2.2.2 (sub-sampling and the FRExt High 4:2:2 and 10-bit
formats) and section 2.3.3 (macroblock sizes). The largest macroblock the
block handles is 16x16 at 4:2:2 and 10 bits, 5,120 bits (section 2.3.3,
Table 2.6). The neighbor and row stores follow sections 2.3.2 and 3.1.1 of
the same work, which show that intra prediction and deblocking need the
already decoded neighbors of the current macroblock, which a buffer of one
macroblock row holds.

What you see at the ports and registers, the DRAM picture layout and the
register map are specified in "Malachite-DPB interface" (sections "Picture
storage in DRAM" and "APB register port"). This page does not repeat them.
Measured figures name the run or commit that produced them. The layout runs
P1 to P3 are listed in "Runs" and described in "Trial netlist: runs P1 to
P3". Figures called planned are estimates that no run has measured yet.

Units
-----

The block has a pixel side on ``pclk``, a memory side on ``mclk``, and a
control side on ``apb_clk``. The reference path runs from the north
``ref_req_`` port through the tag array and the two cache macros to the
north ``ref_rsp_`` port. The write-back path runs from ``rec_`` through
``wb_pack`` and the write-back FIFO to the AXI write channels. Fills run from
``miss_ctrl`` across to the scheduler and come back through ``fill_fifo``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Unit
     - Domain
     - Function
     - Pipeline and state
   * - ``ref_front``
     - pclk
     - Takes a request (slot, plane, x, y, width, height, id), clamps line
       rows and line columns to the picture, splits the block into cache
       lines and passes the border offsets to ``ref_align``.
     - One stage after the port register.
   * - ``tag_array``
     - pclk
     - 16 sets x 4 ways, four line lookups a cycle, pseudo-LRU. A tag holds
       the line address, the slot generation and the stale flag.
     - Compare and way select in one cycle. 64 tags in flops.
   * - ``miss_ctrl``
     - pclk
     - Four miss status registers (``MISS_ENTRIES``). Sends line fill
       requests with ``tile_seq`` through ``fill_req_fifo``, writes returned
       lines into the data macros, invalidates a slot's lines on a slot update
       or a new picture in the slot.
     - Fill writes take the data macros' idle cycles.
   * - ``cache_data``
     - pclk
     - Two 256x256 macros. Word ``r`` of line column ``x`` is in macro
       ``(r + x) mod 2``. A word holds one line row at 10 bits and two at 8
       bits.
     - Address on the falling edge, read at the next rising edge, capture
       one cycle later.
   * - ``ref_align``
     - pclk
     - Turns the 512-bit read into 16 lanes aligned to the block's x offset,
       replicates the border sample, zeroes unused lanes.
     - Two stages, a third fits the hit budget.
   * - ``intra_store``
     - pclk
     - Unfiltered bottom row per macroblock column, 320 bits, one word per
       column across ``u_intra_hi`` and ``u_intra_lo``.
     - One write per macroblock, one read per ``ngb_`` request, with a
       bypass for a read and write of one column at one edge.
   * - ``dbk_store``
     - pclk
     - Four luma rows and two rows of each chroma per column, 960 bits as
       four 240-bit beats, beat ``k`` in macro ``u_dbk<k>``.
     - Four writes and four reads per macroblock, one per macro.
   * - ``wb_pack``
     - pclk
     - Gathers pixel beats into 64-byte tiles, forms each tile's address
       with the slot entry taken at the macroblock's first beat, counts
       ``tile_seq``, merges the two intra beats into one 320-bit write.
     - Holds four rows of one tile row group.
   * - ``wb_fifo``
     - pclk / mclk
     - Two-clock FIFO of two 128x64 register files side by side (128 words of
       128 bits, 32 tiles), Gray pointers. An entry is freed only after its B
       response.
     - Written on pclk, read by entry index on mclk.
   * - ``fill_req_fifo``
     - pclk / mclk
     - Fill requests (line address, ``tile_seq``) to the memory side.
     - Flop FIFO, Gray pointers.
   * - ``fill_fifo``
     - mclk / pclk
     - AXI read data of one whole line back to the pixel side.
     - Flop FIFO of 8 x 256 bits with tags, Gray pointers.
   * - ``burst_sched``
     - mclk
     - Window of ``WINDOW_ENTRIES`` bursts (12, the smallest allowed value,
       since commit 5804419).
       Groups reads and writes by bank and row, keeps the order hazards,
       admits a fill only after the tiles written before its miss. A write
       entry holds its FIFO entry index.
     - Entries age. A read waits for the B of every older write to its line.
   * - ``axi_master``
     - mclk
     - AR/R and AW/W/B channel registers next to the pins. One ARID (0) for
       every fill, the window entry index as AWID.
     - Registered on both sides of every channel.
   * - ``apb_regs``
     - apb_clk
     - APB slave, slot table master copy, control, status, error counters,
       interrupt. Sends a committed slot to ``pclk`` as one update.
     - No wait states except the ``SLOT_FORMAT`` rule of the interface page.
   * - ``slot_table``
     - pclk
     - The pixel side's copy of all 16 slots, and the pulses
       ``slot_update_valid`` and ``flush_valid``.
     - Loaded in full after a ``pclk`` reset.
   * - ``reset_bridge``
     - pclk / mclk
     - Restart handshake between the fast domains (see below).
     - Two small state machines.
   * - ``occ`` (x2)
     - pclk, mclk
     - On-chip clock controller of each PLL clock.
     - A few flops and a latch-based gate, out of the scan chains.

Synchronizers, reset synchronizers, clock gates, clock muxes and every macro
are used only through the ``rtl/dpb_*`` wrappers, and each module is in a
file of its own.

Reference path
~~~~~~~~~~~~~~

The cache is 4-way with 64 lines of 256 bytes, and a line is one line block of
the DRAM layout (16 samples wide in every plane and format). A 16-sample row
of a request straddles at most two horizontally adjacent lines, and because
word ``r`` of line column ``x`` sits in macro ``(r + x) mod 2`` the two words
always come from different macros in the same cycle. The planned hit
pipeline, counted from the edge ``n`` that accepts the request, is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - n
     - Port register (request accepted)
   * - n + 1
     - ``ref_front`` clamp and split
   * - n + 2
     - Tag compare and way select. The wrapper registers the macro address on
       the following falling edge.
   * - n + 3
     - Macro read
   * - n + 4
     - Read capture
   * - n + 5, n + 6
     - ``ref_align`` stages
   * - n + 7
     - Output register, ``ref_rsp_valid`` high

This count gives 7 cycles. The RTL measures 8 (``hit_cycles`` 8 in every
bench run with hits), which is the architecture's limit, so no stage can be
added to the hit path. A request that finds older responses pending is
queued behind them, and the bench reports that wait apart from
``hit_cycles`` as ``queue_cycles`` (131 cycles on average in the sign-off
bench check of commit 5804419).

Fills and their order
~~~~~~~~~~~~~~~~~~~~~

A miss reserves a miss status register and sends one fill request for the
line. The memory side issues it as one 8-beat INCR burst, and since every
fill uses ARID 0, read data returns as whole lines in request order and two
fills never interleave. ``miss_ctrl`` gathers a whole line in ``fill_fifo``
and rearranges its four tiles into words, because the macros have no write
mask. A fill writes four words into each macro.

A fill must never read a line before the writes that the decoder made to it
earlier. Each fill carries ``fill_req_seq``, the value of ``tile_seq`` when
the miss was detected, and ``burst_sched`` admits it only after every tile
with a lower number (modulo 256) has entered its window. The window then
holds the read until every older write to that line block has its B
response. The compare is modulo 256 and relies on the two counters staying
less than 128 apart. At most 32 tiles wait in ``wb_fifo`` ahead of the window
and a few more in ``wb_pack``, and the scheduler admits fill requests in age
order, so the gap stays far below that.

Lines of a slot that is being written must not hit. When the first beat of a
macroblock is accepted whose ``rec_slot`` differs from the previous
macroblock's (and for the first macroblock after a ``pclk`` reset),
``wb_pack`` pulses ``wb_slot_start_valid``, and ``miss_ctrl`` invalidates
every line of that slot and bumps its generation, as it does for a slot
update from APB. The slot entry used to form the tile addresses is taken at
that first beat, so a slot update during the macroblock does not split it
over two frames.

Each slot has a 4-bit generation (``GEN_BITS``) that is part of every tag and
every fill. A fill whose generation is stale still serves the requests that
wait on it but is not installed, so no request is left waiting after a slot
update, a new picture or ``CTRL.FLUSH``.

The generation comes round again after 16 changes of a slot, and a request
can wait through any number of them. Each request waiting for its lookup
therefore carries a stale flag, which ``ref_front`` sets when the request's
slot changes and which joins the tag next to the generation. A stale
request never hits a line of the current frame, and its misses allocate
lines that no other request can hit. Its fills are never installed, and
``tag_array`` closes its pending lines when the next request starts its
lookups. ``miss_ctrl`` takes the flag, and a change of the slot in the
lookup cycle, as the fill's stale mark, in place of comparing generations.

Write-back path
~~~~~~~~~~~~~~~

``wb_pack`` turns pixel beats into tiles. At 8 bits one beat is one tile
row, so four beats make one tile. At 10 bits one beat spans two tiles, so
four beats make two. ``tile_seq`` counts tiles whose last byte has been
accepted, and tiles enter ``wb_fifo`` in that order. The scheduler may issue
them in another order, so each write entry holds its FIFO index and W data is
read by that index. An entry is freed when its B response has arrived and
every earlier entry has been freed, at most one entry per ``mclk`` cycle,
so an ``mclk`` restart writes again every tile not yet freed, whether or not
its B has arrived.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Clock
     - Role
     - Accesses per macroblock (4:2:2, 10 bits)
   * - ``u_cache_data0``, ``u_cache_data1``
     - fakeram7_256x256
     - 33.25 x 84.0
     - pclk
     - Reference lines, 64 lines of 8 words
     - 176 reads and up to 56 fill writes each
   * - ``u_intra_hi``
     - fakeram7_256x256
     - 33.25 x 84.0
     - pclk
     - Intra row bits 255:0, one word per column
     - 1 write, 1 read
   * - ``u_intra_lo``
     - fakeram_256x64
     - 16.72 x 42.0
     - pclk
     - Intra row bits 319:256
     - 1 write, 1 read
   * - ``u_dbk0`` to ``u_dbk3``
     - fakeram7_256x256
     - 33.25 x 84.0
     - pclk
     - Deblock beat ``k`` of every column
     - 1 write, 1 read each
   * - ``u_wb_fifo0``, ``u_wb_fifo1``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - write pclk, read mclk
     - Write-back FIFO, 64 bits of each 128-bit word
     - 64 writes, 64 reads each

The macros add up to 7 x 2,793 + 702 + 2 x 281 = 20,815 um2. The kit's
Liberty for them is typical only, so sign-off derates them by 10% and every
figure that rests on them is an estimate. The project writes its own model of
the register file because the kit's model has the wrong ports. The wrappers
register every macro input on the falling edge, which leaves half a cycle to
the macro's rising edge and covers its 50 ps hold without delay cells.

Throughput
----------

The worst case is 4:2:2 at 10 bits, in 240 ``pclk`` cycles per macroblock
(34,560 macroblocks x 120 frames/s x 240 cycles = 0.995 GHz). Eight
bi-predicted 8x8 references are fetched per macroblock. Each luma reference
is 13 rows of 13 samples and each chroma reference 9 rows of 10 interleaved
samples.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use per macroblock
     - Of 240 cycles
   * - ``ref_rsp_`` beats
     - 8 x 13 + 8 x 9 = 176
     - 73%
   * - ``rec_`` beats
     - 16 luma + 16 chroma + 2 intra = 34
     - 14%
   * - Each cache macro, hits only
     - 176 reads (one word from each macro per beat)
     - 73%
   * - Each cache macro, pan
     - 176 reads + 56 fill writes = 232
     - 97%
   * - ``wb_fifo`` write port
     - 16 tiles x 4 words = 64
     - 27%
   * - AXI R channel, pan (192 ``mclk`` cycles)
     - 14 lines x 8 beats = 112
     - 58%
   * - AXI W channel (192 ``mclk`` cycles)
     - 16 tiles x 2 beats = 32
     - 17%

In the pan that the workload contains, both vectors of every macroblock move
by one line column per macroblock. Each direction then needs four new luma
lines (21 rows over 8-row line blocks) and three new chroma lines (17 rows),
so 14 lines and 112 fill writes per macroblock. Because of the ``(r + x) mod
2`` placement these split evenly, 56 into each macro, which leaves 8 idle
cycles per macroblock in each macro. The bound of 240 cycles is on cache
hits. The workload run, with this pan and reads answered 8 to 16 ``mclk``
cycles after their AR, measures 229 cycles a macroblock (``mb_cycles``, RTL
of commit 5804419, 12 window entries), and 228 with 16 entries. That figure
belongs to the workload and its read latency. The sign-off limits also hold
the workload's mean to 240 cycles, which the bound on cache hits does not
ask. A pan at 8 bits needs fewer reads,
since one word holds two rows.

The write-back FIFO holds 32 tiles, two macroblocks at 4:2:2 and 10 bits, so
it covers about 480 ns from a tile's acceptance to its B response before
``rec_ready`` falls. The ``backpressure`` run passes on the RTL of commit
5804419.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
     - Setup uncertainty
   * - ``pclk``
     - 1.0 ns
     - PLL A, pin on the south edge next to the keep-out
     - OCC_P, then every pixel-side register, the seven 256x256, the 256x64
       and the write ports of the register files
     - 30 ps
   * - ``mclk``
     - 1.25 ns
     - PLL B, pin on the south edge next to the keep-out
     - OCC_M, then ``burst_sched``, ``axi_master``, the write side of
       ``fill_fifo`` and the read ports of the register files
     - 40 ps
   * - ``apb_clk``
     - 5.0 ns
     - West edge
     - Test clock mux, then ``apb_regs``
     - 150 ps
   * - ``scan_clk``
     - 10.0 ns
     - West edge
     - Both OCCs and the APB test clock mux
     - 300 ps

Hold uncertainty is 10 ps on every clock. The four clocks are asynchronous.
Every crossing goes through ``dpb_sync`` as a Gray pointer or a level
handshake, or is a data bus held stable while a synchronized flag says it is
valid. The constraints bound each crossing with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, at 0.8 ns for
multi-bit Gray and handshake crossings launched on ``pclk`` and 1.0 ns for
the others. The 0.8 ns keeps two bits of one pointer within one 1.0 ns source
period even with 80 ps of launch skew and 80 ps of capture skew added.
Clock groups are not used, because they would remove the bound.

Each domain has its own active-low reset. It is asserted asynchronously and
released by ``dpb_reset_sync`` on the second edge of its own clock. All other
registers reset synchronously from that output, because ASAP7 has no scan
flop with an asynchronous reset. In both test modes the synchronizers are
bypassed and the tester drives the resets directly.

Restart handshake
~~~~~~~~~~~~~~~~~

A reset of either fast domain makes both restart together, through two small
state machines in ``reset_bridge`` that exchange ``p_req`` and ``m_ack``
through synchronizers. The ``pclk`` side also sees the raw ``mclk_rst_n``
pin through a ``dpb_reset_sync`` clocked by ``pclk``, which asserts at once.

.. list-table:: ``pclk`` side
   :header-rows: 1

   * - State
     - Outputs
     - Next
   * - RESTART (reset state)
     - ``p_req`` = 1, ``p_run`` = 0
     - RELEASE when the synchronized ``m_ack`` is 1
   * - RELEASE
     - ``p_req`` = 0, ``p_run`` = 0
     - RUN when the synchronized ``m_ack`` is 0
   * - RUN
     - ``p_run`` = 1
     - RESTART when the ``mclk`` reset is seen in ``pclk``

``p_mclk_lost`` is 1 while RESTART and RELEASE were entered from RUN because
of an ``mclk`` reset, and 0 after a ``pclk`` reset.

.. list-table:: ``mclk`` side
   :header-rows: 1

   * - State
     - Outputs
     - Next
   * - WAIT (reset state)
     - ``m_hold`` = 1
     - ACK when the synchronized ``p_req`` is 1
   * - RUN
     - ``m_run`` = 1
     - DRAIN when the synchronized ``p_req`` is 1
   * - DRAIN
     - ``m_drain`` = 1
     - ACK when ``m_drain_done`` is 1
   * - ACK
     - ``m_ack`` = 1, ``m_hold`` = 1, ``m_load`` pulse on leaving
     - RUN when the synchronized ``p_req`` is 0

In DRAIN the memory side drops fills and tile writes that have not been
issued on AR or AW, discards the R beats of issued fills, and completes
issued writes until their B. ``m_drain_done`` means that no issued fill waits
for R and no issued write waits for B. On leaving ACK for RUN, ``m_load`` loads the
``mclk`` side's free and issue pointers of ``wb_fifo`` from the synchronized
``pclk`` copy, which is stable then. Until the reloaded free pointer has come
back to the ``pclk`` side, ``wb_fifo`` counts its free space from the frozen
copy.

While ``p_run`` is 0, every ``pclk`` ready at the ports stays low and no
fill or tile is pushed into a crossing. After a ``pclk`` reset every valid is
low as well. In a restart caused by an ``mclk`` reset, a response beat that is
already offered stays valid until it is taken, as the handshake of every port
requires, and responses that need no fill go on. While ``p_mclk_lost`` is 1,
``miss_ctrl`` keeps its miss entries and marks every fill that is not
installed as not issued, so it is sent again in RUN, and the ``pclk`` side of
``wb_fifo`` keeps its write pointer and freezes its copy of the free pointer
rather than follow the ``mclk`` pointer, which went to 0.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside the block
     - At the ports
   * - ``pclk_rst_n``
     - Invalidates every cached line and empties the miss entries, the
       request and response pipelines, ``wb_pack`` and the ``pclk`` side of
       every crossing. The
       memory side drains (issued fills complete on AXI and their data is
       dropped, issued writes complete from the FIFO, other unissued work is
       dropped). Tiles that are being written again after an ``mclk`` reset
       must complete as well, because an older write to the same tile may
       already have been acknowledged. The slot table is copied again
       from ``apb_regs`` once the APB domain is out of reset.
     - ``pclk`` readys and valids stay low until the drain has ended and the
       slot table is loaded. AXI never sees a burst cut short.
   * - ``mclk_rst_n``
     - Empties the window and the AXI channel registers and puts the memory
       side in WAIT. The ``pclk`` side keeps its miss entries and its
       unfreed tiles and issues both again after the handshake.
     - Allowed only together with the NoC port's reset. No accepted request
       or macroblock is lost. ``pclk`` ports only see backpressure.
   * - ``apb_rst_n``
     - Returns every register to its reset value and clears ``apb_irq``.
       The ``pclk`` slot table keeps its entries until a slot write arrives.
     - Reference traffic goes on unchanged.

No port accepts a transfer while the logic behind it is in reset or draining,
and a transfer offered at the first rising edge after its ready rises is
accepted normally. The bench covers each reset alone in mid-traffic and an
access in the first cycle after it (``reset_pclk``, ``reset_mclk``,
``reset_apb``).

Test and scan
-------------

The block has three modes: ``func`` (``test_mode`` 0), ``shift``
(``test_mode`` 1, ``scan_en`` 1) and ``capture`` (``test_mode`` 1, ``scan_en``
0). Each OCC contains a pulse gate on its PLL clock and a latch-based clock
gate on ``scan_clk`` whose latch follows ``scan_en`` while ``scan_clk`` is
low. The PLL gate's enable is a falling-edge flop, so it too changes only
while its clock is low. The two gated clocks are joined by an OR. In ``shift``
the OCC passes ``scan_clk``. When ``scan_en`` falls, the ``scan_clk`` gate
closes before the next rising edge, and the PLL side then passes exactly two
pulses (launch and capture) at its own period. When ``scan_en`` rises again,
the gate opens in time for the next rising edge, so the first shift pulse is
not lost. The APB domain takes ``scan_clk`` through a static mux in both test
modes and captures slowly.

The OCC flops are reset asynchronously, so in ``func`` the PLL path is open
after reset even with ``scan_clk`` stopped. They take their domain's reset pin
only while ``test_mode`` is 0, so in the test modes the reset pins are
ordinary inputs that reach the synchronous resets through the bypassed
synchronizers. The sequencing rules for the tester are in "Malachite-DPB OCC
programming".

Every switch of a domain's clock source must be free of runts at the
register clock pins. A high or low phase there is a runt if it is shorter
than half the period of the fastest clock that the pin can take, less 50 ps
for the duty-cycle distortion of the tree. This gives 450 ps on ``pclk``,
575 ps on ``mclk`` and 2,450 ps in the APB domain, and 4,950 ps between
``scan_clk`` edges in steady shift. The bound is set at the half period, not
at the flops' minimum pulse width, because the falling-edge macro input
registers sit on half-cycle paths, and a shorter phase would break a path
that sign-off timed over the half period. It lies far above the largest minimum
pulse width of the kit's scan flops in this design, 97 ps at SS (SDFHx3,
high phase) for the clock slews of layout R6, which stay below 40 ps at
every flop. The 50 ps covers the distortion measured on the routed tree of
layout R6 with extracted delays, at most 32 ps at SS and 16 ps at FF. The
OCCs have no exception to the bound. The APB mux is static and ``apb_clk``
runs freely, so a change of ``test_mode`` can cut one ``apb_clk`` phase
short. This is allowed, because the APB domain's state is undefined until
the first load after entry, and the block is reset after exit.

Scan is full. The flow swaps every flop for an SDFH or SDFL scan flop and
stitches chains by location within each domain. The OCC flops and the reset
synchronizers stay out of the chains. Falling-edge flops (the macro input
registers in the wrappers) are stitched at the head of their chain, ahead of
every rising-edge flop, so every chain ends in a rising-edge flop. ``scan_en``
is timed against the falling edge of ``scan_clk``.

.. list-table:: Flops and chains (synthesis of run P3, 12 window entries)
   :header-rows: 1

   * - Domain
     - Flops
     - Of these on the falling edge
     - Fewest chains
     - Chains
     - Scan ports
     - Flops per chain
   * - ``pclk``
     - 17,445
     - 2,080
     - 13
     - 16
     - 0 to 15
     - about 1,090
   * - ``mclk``
     - 5,634
     - 16
     - 5
     - 6
     - 16 to 21
     - about 940
   * - ``apb_clk``
     - 1,534
     - 0
     - 2
     - 2
     - 22, 23
     - about 764
   * - Total
     - 24,611
     - 2,096
     - 20
     - 24
     -
     -

The first synthesis (runs P1 and P2, 16 window entries) counted 25,051
flops, of which 6,058 rising and 16 falling on ``mclk``. The other domains
are the same as above. Without mixing domains, 1,400 flops a chain needs at
least 13 ``pclk``, 5 ``mclk`` and 2 ``apb_clk`` chains, so ``SCAN_CHAINS`` is
24 (commit 30d943e) and the ports are ``scan_in[23:0]`` and
``scan_out[23:0]``. The stitch gives each domain its fewest chains and then
each of the four spare chains to the domain whose chains are longest, which
gives 16, 6 and 2. A chain count below the fewest stops the flow.

A trial stitch at 16 window entries gave 16 ``pclk`` chains of 1,089 or
1,090 flops, 6 ``mclk`` chains of 1,010 or 1,011 and 2 ``apb_clk`` chains of
764, and the scan shift simulation flushed all 24 at their exact lengths.
The OCC flops and the reset synchronizers are not counted in the chains. At
12 entries only the ``mclk`` chains shorten. The ``pclk`` domain can grow by
28% before a chain passes 1,400 flops.

The falling-edge count is 7 x 266 flops of the 256x256 wrappers, 74 of the
256x64 and 144 of the register files' write sides on ``pclk``, and 16 of
their read sides on ``mclk``. The chains are cut along a space-filling path
through each domain, and each chain starts with the falling-edge flops of its
own part of the path, so their number differs from chain to chain.

Scan enable timing
~~~~~~~~~~~~~~~~~~

Every sign-off mode holds ``scan_en`` constant, and the layout constraints
cut ``scan_clk`` from the PLL clocks, so no mode times ``scan_en`` to the SE
pins of the ``pclk`` and ``mclk`` scan flops. Two windows bound that path
instead. After ``scan_en`` falls, every SE pin must be at 0 before the launch
pulse of its domain's OCC. After ``scan_en`` rises, every SE pin must be at 1
before the next shift edge. Each bound is the latest arrival of the
transition at an SE pin, counted from the ``scan_en`` port at SS with the late
derate of 1.05.

The fall is counted on the PLL clock of period T. Let E be the rising edge at
which the first stage of ``u_scan_en_sync`` takes the fall. The second stage
takes it at E + T and raises ``scan_en_fell``, the falling-edge flop sets
``pll_enable`` at E + 1.5T, and the pulse gate passes the launch pulse at
E + 2T. In the worst phase the fall reaches the first stage just after an
edge but inside its hold window, and the stage may still take it, so E can lie
up to that hold time before the fall arrives. The tester moves ``scan_en``
against ``scan_clk``, which bears no relation to the PLL, so its window only
fixes where the count starts.

The rise is counted on ``scan_clk``. You raise ``scan_en`` at most 2.5 ns
after a falling edge of ``scan_clk`` at the pin, and the next rising edge,
the first shift pulse, comes 5.0 ns after that falling edge at 100 MHz and a
50% duty cycle. With ``scan_clk`` stopped low, the next rising edge also comes
at least 2.5 ns after the rise ("Malachite-DPB OCC programming", section
"Capture").

.. list-table:: Bounds on the arrival of scan_en at an SE pin, SS (ps)
   :header-rows: 1

   * - Term
     - Fall, ``pclk``
     - Fall, ``mclk``
     - Rise, both domains
   * - Port change to the edge that samples SE
     - 2,000 (2T)
     - 2,500 (2T)
     - 2,500
   * - Hold window of the first synchronizer stage
     - -70
     - -70
     -
   * - Clock insertion to the scan flops, at least
     - +200
     - +200
     - +300
   * - SE setup of the scan flop
     - -122
     - -122
     - -101
   * - Setup uncertainty of the clock
     - -30
     - -40
     - -300
   * - Bound
     - 1,978
     - 2,468
     - 2,399

The setup and hold terms are the largest values in the SS tables of the
SDFH and SDFL cells (SE falling and rising) and of the synchronizer's
DFFHQNx1 (D falling), whatever the slews. For the fall, the insertion is the
earliest PLL edge at a scan flop less the latest at the first synchronizer
stage, with early and late derates. Both hang on the buffer at the PLL pin,
and layout R7 gives 259.5 ps on ``pclk`` and 222.7 ps on ``mclk``. For the
rise, it is the earliest ``scan_clk`` edge at a scan flop of the domain,
counted from the pin through the OCC's scan gate, 377.9 ps and 342.2 ps on
R7. Falling-edge flops see their first active edge half a period later in
both windows, so the bounds, which the rising-edge flops set, cover them.

Three terms are assumed rather than measured. The tester keeps the pin
window of "Malachite-DPB OCC programming", section "Pin timing". The path
from the port to the synchronizer counts as 0 ps, so the bound does not
depend on where the ``scan_en`` tree taps the OCCs (on R7 it takes 382 ps,
which stays as margin). The insertion is at least the floor in the table,
and the report below fails when a layout gives less.

No sign-off mode can carry these checks. With ``scan_en`` left free in
``capture``, every SE pin and the first synchronizer stage become crossings
from ``scan_clk`` under the 1.0 ns bound, which counts the 2.5 ns input
delay, so they all fail. A bound that fits the fall would be about 5 ns,
above the 1.0 ns that the limits allow any ``set_max_delay``, and it would
still count from ``scan_clk`` rather than from the PLL edge that the
synchronizer picks. With ``scan_en`` free in ``shift``, the rise becomes an
ordinary setup check, but the synchronizer input fails the same crossing
bound, and only a full false path, which the crossing check of sign-off
refuses, would clear it. ``scripts/scan_en_report.tcl`` therefore measures
both windows on the routed design with extracted parasitics, in ``make
signoff`` and in ``make scan-en``, and fails on a miss, on a missing arrival
and on an insertion below its floor. It changes nothing in the design.

Floorplan
---------

The core is sized so that the standard cells (with every flop counted at the
size of its scan flop) and the macros fill 53% of it. The figures below are
those of run P3 (RTL of commit 5804419).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Cell area
     - synthesized cells with scan flops, measured at the floorplan
     - 16,880 um2
   * - Macro area
     - table above
     - 20,815 um2
   * - Core area
     - (16,880 + 20,815) / 0.53
     - 71,123 um2
   * - Core
     - whole rows of 0.27 um and sites of 0.054 um, die at 1.6:1
     - 338.15 x 210.33 um
   * - Die
     - core plus 1.08 um (four row heights) on each side
     - 340.31 x 212.49 um (1.602:1)
   * - Keep-out
     - 40 x 40 um at the die's south-east corner, all layers
     - 1,600 um2, 2.2% of the core
   * - Utilization at the floorplan
     - (cells + macros) / core
     - 53.0%
   * - Utilization after placement
     - (17,739 + 20,815) / core, after repair
     - 54.2%

The 53% is taken over the whole core, keep-out included, and the floorplan
check uses the same definition. The outline follows the cell area, so it
moves with every synthesis until RTL freeze fixes it.

Size of the design
~~~~~~~~~~~~~~~~~~

The plan assumed about 48,000 placed cells, 15,000 flops and 8,000 um2 of
cells. The first synthesis of the complete RTL measured more than twice the
cells and 1.7 times the flops, and the planned size is corrected to the
measured one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - 16 window entries (P1, P2)
     - 12 window entries (P3)
   * - Cells at synthesis
     - about 48,000
     - 108,011
     - 103,326
   * - Flops
     - about 15,000
     - 25,051
     - 24,611
   * - Area at synthesis with macros
     -
     - 36,038 um2
     - 35,590 um2 (14,775 um2 of cells)
   * - Cell area with scan flops, at the floorplan
     - about 8,000 um2
     - 17,323 um2
     - 16,880 um2
   * - Placed cells
     - about 48,000
     - 118,750 (P2)
     - 113,533
   * - Placed cell area
     -
     - 18,195 um2 (P2)
     - 17,739 um2
   * - SLVT share of the placed cells
     - at most 35%
     - 11.8% (P2)
     - 4.9%

The largest parts are the request table and tags of the reference cache
(about 4,300 flops), the fill FIFO (about 2,100), the response queues of the
line stores (about 1,600), the falling-edge input registers of the macro
wrappers (2,096) and the tile registers of the write-back FIFO (about 1,600).
Every one of them serves the function. ``WINDOW_ENTRIES`` was therefore set
to 12, the smallest value that the architecture allows (commit 5804419),
and no logic was added or removed to reach a size. The workload still
measures 229 cycles a macroblock.

Bands
~~~~~

The core is split into three bands from north to south. The macro row is
centred in the core's height, with its south edge on a 2.16 um grid.

The north band (61.5 um) holds the north port registers, ``ref_front``,
``tag_array``, ``ref_align``, the store controllers and ``wb_pack``.

The macro row (84 um) holds the seven 256x256 macros. The macros stand in R0
or MY only, so that their M4 pins stay on horizontal tracks, and face each
other in pairs across channels of 15 um. Back-to-back macros abut with no
halo, and the west-most macro is flush with the core edge. The row runs
from 64.8 um to 148.8 um above the core's south edge, 25.9 um clear of the
keep-out.

The south band (64.8 um) holds the ``mclk`` domain west of the keep-out:
``axi_master`` along the south AXI pins, ``burst_sched`` and ``fill_fifo``
below the cache pair, and both OCCs at the keep-out's west side. Its macros
stand on the core's south edge: ``u_wb_fifo0`` and ``u_wb_fifo1`` side by
side from 81.50 to 98.22 um, below ``u_intra_hi``, and ``u_intra_lo`` from
163.00 to 179.72 um, below ``u_dbk1``. The band is the keep-out's 38.9 um
inside the core plus a 25.9 um strip above it, which carries the clock
trunks and the east-west routes past the keep-out.

.. list-table:: Macro row, west to east (x from the core's west edge)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - Pins face
   * - ``u_cache_data0``
     - MY
     - 0 to 33.25
     - east, cache channel
   * - channel
     -
     - 33.25 to 48.25
     -
   * - ``u_cache_data1``
     - R0
     - 48.25 to 81.50
     - west, cache channel
   * - ``u_intra_hi``
     - MY
     - 81.50 to 114.75
     - east
   * - channel
     -
     - 114.75 to 129.75
     -
   * - ``u_dbk0``
     - R0
     - 129.75 to 163.00
     - west
   * - ``u_dbk1``
     - MY
     - 163.00 to 196.25
     - east
   * - channel
     -
     - 196.25 to 211.25
     -
   * - ``u_dbk2``
     - R0
     - 211.25 to 244.50
     - west
   * - ``u_dbk3``
     - MY
     - 244.50 to 277.75
     - east
   * - channel of the single macro
     -
     - 277.75 to 292.75
     -

The row is 7 x 33.25 + 4 x 15 = 292.75 um wide against a core of 338.15 um,
which leaves 45.4 um east of the last channel. The row fits as long as the
core is at least 292.75 um wide, which at 53% and 1.6:1 means at least
7,450 um2 of cells. The measured 16,880 um2 is more than twice that, so the
fit no longer depends on the cell area. The floorplan stops if the single
macro's channel would fall under 12 um.

Pins
~~~~

.. list-table:: Pins as placed in run P3
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and spacing
   * - North
     - ``ref_``, ``ngb_``, ``rec_``, ``dbk_``, west to east
     - 1,449
     - M5, 0.23 um on average
   * - South, west of the keep-out
     - ``axi_``
     - 686
     - M5, 0.42 um on average
   * - West, north of the macro row
     - ``apb_`` (``apb_clk`` and ``apb_rst_n`` included), ``pclk_rst_n``
     - 137 on the west edge
     - M4
   * - West, south of the macro row
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``mclk_rst_n``,
       ``scan_in[23:0]``, ``scan_out[23:0]``
     -
     - M4
   * - South, within 10 um west of the keep-out
     - ``pclk``, ``mclk``
     - 2
     - M5

The AXI pins share the south edge west of the PLL pins. The pin placer
orders them by the cells that they connect to, so the channels overlap along
the edge, with read data mostly below the cache pair and write data near the
write-back FIFO. Each north group takes a share of the edge in proportion to
its pin count, so ``ref_`` lies above the cache pair, ``ngb_`` above
``u_intra_hi`` and ``dbk_`` above the deblock macros. The west edge is
blocked in its middle by the macro row. Signals cross the macro row through
the channels and over the macros on M5 to M7. Every north and AXI port is
registered next to its pin with no logic between.

Clock trees
-----------

Each PLL clock runs from its pin through a BUFx6f beside the pin, which
drives the OCC's pulse gate and registers, through the OCC into a buffered
trunk on M6 and M7. The trunk nets carry a rule of double width and double
spacing, which the router does not apply (every trunk segment of run R7 is
drawn at the default width), and the clock targets are met without it. The ``pclk`` trunk rises from
the south-east corner and ends in four taps: one in the south band, and three
columns of equal sink count over the macro row and the north band, fed from
a junction at the height of the north band along the east side of the macro
row. With about 17,440 sinks (flops and macro clock pins), each tap drives
4,160 to 4,950. The tree builder balances each tap alone, so delay buffers
ahead of the early taps bring their register spans within 8 ps of each
other at SS, timed on global routes. The ``mclk`` trunk runs along the south
band to one tap. Clock buffers and the OCC cells are SLVT.

Clock gates are placed at the leaves next to their registers, every gated net
is listed for the tree builder, and gated branches are balanced against free
ones by inserted buffers before timing repair. Macro clock pins are hung on
the register tree after clock tree synthesis, each with a buffer of its own
fed one leaf level up, so they are balanced with the flops.

.. list-table:: Insertion from the PLL pin to the sink
   :header-rows: 1

   * - Clock
     - OCC (planned)
     - Trunk (planned)
     - Taps and tree (planned)
     - Total (planned)
     - Trial tree, run P3
     - Routed, run R6, SS
     - Limit
   * - ``pclk``
     - 70 ps
     - 100 ps
     - 220 ps
     - 390 ps
     - 284 to 352 ps
     - 286.2 to 342.0 ps
     - 420 ps
   * - ``mclk``
     - 70 ps
     - 50 ps
     - 180 ps
     - 300 ps
     - 238 to 288 ps
     - 248.2 to 280.4 ps
     - 420 ps

The OCC's 70 ps covers its pulse gate and OR even in LVT (31.6 ps and
37.2 ps), so the SLVT cells add margin. The trial figures come from the
placer's trial tree with early and late derates, and are estimates. They
leave 68 ps on ``pclk`` and 132 ps on ``mclk`` under the limit. The same
trial tree shows 68 ps of skew on ``pclk`` and 50 ps on ``mclk``, above the
tree builder's target of 40 ps and below the 80 ps limit.

The tree builder's skew target is 40 ps, half the 80 ps limit, which leaves
40 ps for the macro clock pins hung on after the tree and for the difference
between the tree builder's estimate and the extracted parasitics. Skew is
counted over flops and macro clock pins alike. On the routed and extracted
run R6, ``scripts/clock_report.tcl`` measured 55.7 ps of skew on ``pclk`` and
32.2 ps on ``mclk`` at SS, and 42.5 and 16.0 ps at FF.

Power grid
----------

M1 and M2 follow the rows, M5 and M6 carry straps, and M7 carries the block's
supply pins. No wire of any kind goes above M7 or into the keep-out. The
static IR budget is 3% of the 0.63 V slow-corner supply, 18.9 mV on each
rail, counted from the M7 pins down to the cell rails. The chip's grid above
M7 has its own share of the chip's budget.

The load is 41 mW of macros (seven 256x256 at 5 mW, three other macros at
2 mW) and about 30 mW of cells (planned estimate: clock network about 6 mW,
flop clock power about 13 mW at about 1 fJ per edge, logic about 6 mW,
leakage at 100 C about 2 mW, rounded up). At 0.63 V this is 113 mA on each
rail. The densest spot is cell area at 70% local density, 30 mW / 8,000 um2
x 0.7 = 2.6 uW/um2, or 4.2 uA/um2. A 256x256 draws less, 5 mW over 2,793 um2,
or 2.8 uA/um2, through M4 stripes every 0.768 um that every M5 strap over it
taps.

Each level is treated as a line fed at both ends with a uniform load, so its
worst drop is J x pitch x r x span\ :sup:`2` / 8, using the layer and via
resistances that the flow uses for parasitic estimation. All pitches are
whole numbers of tracks and rows.

.. list-table:: Static drop at 4.2 uA/um2 (planned)
   :header-rows: 1

   * - Level
     - Structure
     - Span
     - Drop
   * - M1 and M2 rails
     - 0.018 um each, in parallel, every 0.54 um
     - 4.32 um between M5 straps
     - 0.15 mV
   * - Vias M2 to M5
     - one cut per level, one stack per crossing
     - 4.32 x 0.54 um per stack
     - 0.45 mV
   * - M5 straps
     - 0.12 um, pair every 4.32 um
     - 8.64 um between M6 straps
     - 0.65 mV
   * - Vias M5 to M6
     - four cuts
     - 4.32 x 8.64 um per array
     - 0.46 mV
   * - M6 straps
     - 0.288 um, pair every 8.64 um
     - 25.92 um between M7 pins
     - 3.99 mV
   * - Vias M6 to M7
     - eight cuts
     - 8.64 x 25.92 um per array
     - 0.96 mV
   * - Sum of the worst of every level
     -
     -
     - 6.7 mV (35% of 18.9 mV)

The M7 pins are 0.544 um wide, a VDD and VSS pair every 21.6 um, running the
full height except above the keep-out, where they stop at its north edge.
The table above is the planning estimate at the first pitches. The built
grid (M5 every 10.8 um, M6 every 10.8 um, M7 every 21.6 um, and M5 straps
every 2.16 um over the register files) measured 2.0% on VDD and 2.1% on VSS
in sign-off on layout R6, since the estimate leaves out the crowding of the
macro currents. The
straps take about 9% of the M5 and M6 tracks and the pins about 5% of M7. The
sum stays within the budget even if the cells draw 2.8 times the estimate, and
the workload run's activity replaces the estimate before sign-off. The
estimate was made for the planned 8,000 um2 and 15,000 flops. Run P3 has
2.2 times that cell area and 1.6 times the flops, so the load is larger but
its density is lower.

Protocol models
---------------

The ordering between fills, tile writes, slot updates and restarts is the
block's main protocol, so it is model-checked in Murphi, at the level of
``miss_ctrl``, ``burst_sched``, ``wb_fifo`` and ``reset_bridge``. ``make
model`` runs both models outside CI.

``dpb_messages`` models the messages between the pixel side, the restart
handshake, the write-back FIFO, the scheduler window and AXI, at the smallest
size at which requests collide: two line blocks, up to three tile writes, one
slot update, two queued requests, two miss entries, a window of two entries,
a FIFO of two tiles and crossings two deep. Either fast domain can be reset
at any point until the model settles. A message that a state does not expect
(R or B with nothing issued, a fill line with no fill outstanding) is an
error. It checks that a fill is never older than a tile accepted before its
miss, that a response never carries another generation's data, that the
write pointer never falls behind the issue pointer, that memory ends with
the last accepted write of every line block, and that accepted work
completes once resets stop.

``dpb_cache_pipeline`` models the tag and fill pipeline cycle by cycle, with
the tag array, the miss entries and the generation table, and only the stalls
and bypasses stated here. It checks that a hit never returns a line of an old
generation and that a request waiting on a fill always completes.

``make model`` finds no error in either model. ``dpb_messages`` reaches
11,766,532 states in 103 s and ``dpb_cache_pipeline`` 140,308 states in 7 s.
The rules that the models decided, their counterexamples and what each model
leaves out are in "Protocol models". The restart handshake above follows
those rules (commit 2b4e581), and the RTL completes the rewritten tiles
through a later ``pclk`` reset from commit a4de68a on.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Covered by
     - Status
   * - Setup and hold
     - closed in ``func``, ``shift``, ``capture`` at SS and FF, 5% OCV
     - sign-off
     - met in every mode and corner on R7 (sign-off slack check, 57 of 57;
       worst setup +40.1 ps, worst hold +12.4 ps)
   * - Crossings
     - 0.8 ns for multi-bit Gray and handshake crossings launched on
       ``pclk``, 1.0 ns elsewhere
     - sign-off
     - met on R7 (sign-off crossings and slack checks)
   * - Trial netlist
     - placed WNS within 5% of the period at SS with scan and clock gates
     - placement timing report
     - met in P3: ``pclk`` +99.7 ps, ``mclk`` +192.7 ps, ``apb_clk``
       +653.6 ps, TNS 0 (ideal clocks)
   * - Insertion delay
     - at most 420 ps, PLL pin to every ``pclk`` and ``mclk`` sink
     - own script
     - R7: ``pclk`` 296.3 to 351.5 ps, ``mclk`` 257.8 to 291.2 ps at SS,
       the buffer at each PLL pin included
   * - Skew
     - at most 80 ps within ``pclk`` and within ``mclk``
     - own script
     - R7: 55.3 ps and 33.5 ps at SS, 44.4 ps and 16.9 ps at FF
   * - Utilization
     - 53% at the floorplan
     - floorplan check
     - 53.0% at the floorplan of R7, in the outline frozen at RTL freeze
       (floorplan check passes)
   * - Static IR drop
     - 3% per rail
     - sign-off
     - 2.13% (14.9 mV) on R7, with M5 straps over the
       register files, whose rails the core's straps cross at most once
       (4.69% on R5)
   * - SLVT
     - at most 35% of cells
     - own script
     - 3.66% of 125,244 cells on R7 (``scripts/check_slvt.py``)
   * - Scan
     - every chain at most 1,400 flops, one domain each
     - floorplan check, scan shift simulation
     - 24 chains, at most 1,089 flops on R7, one domain each (scan chain
       check)
   * - Cells
     - at synthesis at most 1.5 times the sign-off size setting of 96,000
       cells (twice the planned 48,000), so 144,000
     - sign-off and flow report
     - 104,581 at synthesis (78ea456), 103,781 without buffers and ties,
       and 125,244 after routing in R7, within 144,000
   * - Throughput
     - at most 240 cycles a macroblock on cache hits, ``hit_cycles`` at most
       8; the sign-off limits also hold the workload's ``mb_cycles`` to 240
     - bench
     - 229 and 8 (full sign-off run on R7)

.. list-table:: Verification results
   :header-rows: 1

   * - Check
     - Run on
     - Result
   * - Testbench, 12 runs (sign-off bench check)
     - RTL of commit 78ea456, testbench of e13102b
     - all pass
   * - Coverage (sign-off coverage check)
     - RTL
     - 99.7% of lines, 99.7% of branches
   * - Mutants (sign-off mutants check)
     - RTL, testbench of commit bcc8ef9 (full sign-off run on R7)
     - 96.7% of all and 85.0% of control mutants caught, 4 survivors, none
       of them in test mode since the ``regs`` run checks test mode at the
       ports. The survivors are listed with their reasons in the README.
   * - Four-state reset check
     - RTL of commit 30d943e
     - pass, 0 unknown control output samples in 800
   * - OCC simulation
     - RTL
     - pass, 10 ``pclk`` and 10 ``mclk`` captures, on the RTL and on the
       routed netlist of R6
   * - Scan shift simulation
     - trial stitch at 16 window entries
     - all 24 chains flushed at their exact lengths
   * - ``make model``
     - both models
     - no error
   * - Full sign-off run (``make signoff``)
     - layout R6
     - 27 checks pass; ``clocks`` fails on the OCC registers that hang on
       the clock ports, and ``record`` had no row of figures. See "Second
       routed pass" under runs/.
   * - Full sign-off run (``make signoff``), clean checkout of caff26e
     - layout R7
     - SIGNOFF PASS, 28 checks pass and none fails, and every project
       script passes. See "Third routed pass" under runs/.

The first synthesis gave a cell count far from 48,000, so ``WINDOW_ENTRIES``
went to 12 and the planned size was corrected to the measured one, as
described in "Size of the design". No logic was added or removed to reach a
size. The sign-off size setting stays at 96,000 cells, and the synthesized
design is within the bar that sign-off derives from it.
