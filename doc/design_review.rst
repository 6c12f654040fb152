Malachite-DPB design review
===========================

The architecture was reviewed before any design work, and the specification
was reviewed again once it was written. Each review worked concrete cases
through the documents and kept only faults that it could show with a failing
case. Findings of the architecture review are numbered DR, those of the
specification review PR. Every finding is fixed in "Malachite-DPB
specification" or "Malachite-DPB interface". Faults found later by the
testbench, the models, the checks and the first layout runs are numbered IM,
with the run that found them.

The column "Covered by" names the bench run (``+test=NAME``), model,
simulation or flow run that covers the case, and the last column gives its
result. Bench results are those of the sign-off bench check on the RTL of
commit 5804419, model results those of ``make model``, and layout results
those of run P3 unless the row says otherwise. Later rows name their runs,
which are recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - A 13x13 luma reference at 10 bits and x offset 7, with a line stored
       as 2x2 tiles, needs two words of one macro for one row. An MB then
       takes 352 cycles. 4:2:0 8-bit chroma fails the same way.
     - high
     - A line block is 16 samples wide in every plane and format. A cache
       word holds one line row (two at 8 bits). The fill path gathers the
       whole line from one 8-beat burst and writes whole words.
     - ``workload``, ``fmt420_8``
     - pass, ``mb_cycles`` 229
   * - DR-2
     - MB column 0 with luma vector x = -20 fetches x = -22 to -10, which
       maps to line columns -2 and -1, outside the plane. x = 4100 fails at
       the right edge.
     - high
     - ``ref_front`` clamps line columns as well as rows and passes the
       border offsets to ``ref_align``, which replicates the border sample.
     - ``edges``
     - pass
   * - DR-3
     - A fill is issued, ``pclk`` is reset, a new miss reuses the fill slot,
       and the old R data is written as the new line. A flush of the FIFO
       loses the W data of an issued AW. After an ``mclk`` reset, accepted
       requests wait for lost fills forever.
     - high
     - Restart handshake. The memory side drains (R data of issued fills
       discarded, issued writes completed to B) before ``pclk`` runs again.
       After an ``mclk`` reset the pixel side issues its fills again.
     - ``reset_pclk``, ``reset_mclk``, ``axi_random``, ``dpb_messages``
     - pass, model without error
   * - DR-4
     - ``scan_en`` rises late after a ``scan_clk`` edge. A PLL-side
       synchronizer opens the ``scan_clk`` path while ``scan_clk`` is high,
       and every chain takes an extra shift. An enable flop on ``scan_clk``
       inside a chain would stop ``scan_clk`` during a load.
     - high
     - Each side of the clock switch is enabled on its own clock while that
       clock is low. The OCC flops are out of the chains and reset
       asynchronously. (The ``scan_clk`` side was changed again by PR-3.)
     - ``scripts/occ_sim.sh`` on RTL and netlist, ``scan_en`` at both ends
       of its budget
     - RTL: pass, 10 ``pclk`` and 10 ``mclk`` captures. The simulation
       fails on a falling-edge scan enable and on a one-pulse window.
       Netlist (``tools/occ_netlist_sim.sh``): pass on the synthesized,
       the placed and the routed netlist of R6
   * - DR-5
     - A request for slot 3 waits on a fill. Slot 3 is rewritten and the
       fill dropped, so the in-order response port stalls for good. A miss
       between invalidation and the arrival of the new base fetches the old
       frame and keeps it.
     - high
     - A slot write applies to requests accepted after it reaches ``pclk``.
       Each slot has a generation in every tag and fill. A stale fill
       serves the requests waiting on it and is not installed.
     - ``slot_reprogram``, ``dpb_cache_pipeline``
     - pass, model without error
   * - DR-6
     - A rising-edge flop followed by a falling-edge flop in one chain: the
       second takes the first one's new bit in the same cycle, so the chain
       is one stage short. ``scan_en`` falling before the falling edge makes
       every SDFL capture.
     - high
     - Falling-edge flops are stitched at the head of their chain.
       ``scan_en`` is timed against the falling edge of ``scan_clk``.
     - scan shift simulation through every chain,
       ``scripts/check_floorplan.py`` (chain order and domains)
     - simulation: all 24 chains flushed at their exact lengths, on a trial
       stitch at 16 window entries. Floorplan check: pass, but P3 has no
       chains, so their order is not judged
   * - DR-7
     - The OCC (69 ps in LVT), a 100 ps trunk and one tree of five or six
       levels over the whole core (about 260 ps) give about 430 ps of
       ``pclk`` insertion against 420 ps.
     - high
     - OCC budget 70 ps, a ``pclk`` trunk ending in four to eight taps with
       about three levels below each, SLVT clock cells, budgets of 390 ps
       and 300 ps, insertion measured from the first placed design.
     - own insertion script on the placed and routed design
     - pass on R6, routed and extracted: 286.2 to 342.0 ps at SS, 188.8 to
       231.3 ps at FF, four taps
   * - DR-8
     - An MB enters ``wb_fifo`` as 8 luma then 8 chroma tiles. The scheduler
       sends a chroma burst first, and the W data at the FIFO head (luma
       tile 0) is written at the chroma address.
     - medium
     - A write entry holds its FIFO index and W data is read by that index.
       Entries are freed in order.
     - ``axi_random``, ``backpressure``, ``hazards``, ``dpb_messages``
     - pass, model without error
   * - DR-9
     - A pan at 4:2:2 and 10 bits brings 14 new lines per MB. All 112 fill
       writes go to the macro of one column parity, which also serves 140
       reads: 252 cycles against 240.
     - medium
     - Word ``r`` of line column ``x`` is held in macro ``(r + x) mod 2``,
       so a fill writes four words into each macro. The workload contains
       such a pan.
     - ``workload`` (``mb_cycles``)
     - pass, 229 of 240 cycles
   * - DR-10
     - Responses leave in order, so a hit accepted one cycle after a 13-row
       hit waits 13 cycles, and one behind a miss waits far longer. Correct
       hardware fails an 8-cycle bound on every hit.
     - medium
     - ``hit_cycles`` counts only hits accepted with no older response
       pending. Queueing is reported apart.
     - every bench run with hits (``hit_cycles``), ``workload``
     - ``hit_cycles`` 8 in every run with hits, ``queue_cycles`` 131 on
       average
   * - DR-11
     - With the tree built below the trunk's taps, gated branches are not
       balanced and unlisted gated nets get no tree. 72 gates gave 84 ps of
       skew on this kit, and macro clock pins add to it.
     - medium
     - Gates at the leaves, every gated net listed, gated branches balanced
       by buffers before repair, a 40 ps target counting macro clock pins.
     - own skew script on the placed and routed design
     - pass on R6: ``pclk`` 55.7 ps, ``mclk`` 32.2 ps at SS; 42.5 and
       16.0 ps at FF
   * - DR-12
     - Two bits of one write pointer take 1.00 ns and 0.05 ns. With 80 ps of
       launch skew and 80 ps of skew at the synchronizers they arrive up to
       1.11 ns apart, more than one source period, although each path meets
       a 1.0 ns bound.
     - medium
     - Multi-bit Gray and handshake crossings launched on ``pclk`` are
       bounded at 0.8 ns, others at 1.0 ns.
     - placement timing report (crossing paths)
     - no failing path in P3 (TNS 0 on every clock). Sign-off crossings
       and slack checks: pass on R5
   * - DR-13
     - The macro row is 292.75 um wide in a core of about 295 um. With
       somewhat fewer cells than estimated the core becomes narrower than
       the row, and a halo at the back-to-back joints breaks the fit as
       well.
     - medium
     - Back-to-back macros abut with no halo. The row is checked against the
       outline at RTL freeze. The single macro's channel may shrink to 12 um
       if global routing shows no overflow there, and below that the
       floorplan is redesigned.
     - ``scripts/check_floorplan.py``, global routing overflow of the
       placement run
     - floorplan check: pass, 45.4 um to spare beside the row. Global
       routing: no overflow after rip-up in every routed run (R1 to R6)
   * - DR-14
     - The three-term map, bits 13:12 XORed with ``lc[1:0] ^ lr[1:0]``,
       keeps the group on the write-back's step from chroma ``lr`` = 2m+1
       at an even ``lc`` to luma ``lr`` = 2m at ``lc + 1``: 48 of 383 write
       pairs of the workload stay in one group.
     - medium
     - Release 1.2 has a rule for the step to the next macroblock, and its
       map (bit 13 with ``lc[0] ^ lr[0]``, bit 12 with the plane) keeps the
       group there only from one column in 32, listed by format in
       "Malachite-DPB interface", "Picture storage in DRAM".
     - every pair of every run of the 1.2 bench; ``test=workload``
     - 1.2 RTL: every next-macroblock step changes group except the two
       allowed ones from ``lc`` = 15, whose banks differ;
       ``write_group_stay_percent`` 1 (4 of 385, two of them a diagonal
       pair that the scheduler reordered)
   * - DR-15
     - At 8-bit 4:2:2 a macroblock's luma and chroma line blocks have the
       same ``lr`` and ``lc``, so a map without the plane puts them in one
       bank and another DRAM row.
     - medium
     - The plane enters the XOR on bit 12; the miss controller's address
       stages carry it in two new registers.
     - ``test=backpressure`` (8-bit 4:2:2 write-back), and the pairing of
       every tile write with the other plane's line blocks of its
       macroblock in every run
     - 1.2 RTL: 24 luma-to-chroma pairs at 8-bit 4:2:2, all changing
       group; no pair of one macroblock shares a group in any format. A
       copy with the 1.2 map less the plane fails both checks.
   * - DR-16
     - The workload draws each motion vector, so the fill stream and the
       fill figure move with the seed; 1.0's 32.7% lay under the rounding
       edge of its 33.
     - low
     - The per-pair rules are the target for every seed, the fill figure
       keeps a bound for the workload's own seed, and the seed regression
       reports its spread.
     - ``make regress`` on the 1.2 sources, seeds 1 to 20
     - every per-pair rule held on all 240 simulations;
       ``fill_group_stay_percent`` 3 to 4 over the seeds (1.0: 32 to 34,
       1.1: 61 to 63)
   * - DR-17
     - A third DRAM layout would ship under the ID of 1.0.
     - medium
     - The version byte of ``ID`` is 0x02 in release 1.2.
     - ``test=regs``
     - 1.2 RTL: ``ID`` reads 0x44504202; the 1.2 bench fails on the 1.1
       RTL with "ID reads 44504201"
   * - DR-18
     - Where the group stays, the bank inside it must differ; in 1.1
       bits 11:10 stay from ``lc`` 0 to 1, and in 1.0 the whole bank stays
       from ``lc`` = 7 (mod 16).
     - low
     - In 1.2 bits 11:10 are ``lc[3:2]``, and every step that keeps the
       group comes from ``lc`` = 15 (mod 16), where they go from 3 to 0.
     - every pair of every run of the 1.2 bench
     - 1.2 RTL: no pair keeps both group and bank
   * - PR-1
     - Bank bits XORed with the MB row: a 4:2:0 8-bit chroma line block
       holds the chroma of two MB rows, which got different XOR values, so
       one line block sat at two addresses. At 10 bits both line blocks of
       one MB row got the same XOR and opened one bank.
     - high
     - Address bits 13:10 are XORed with the low bits of the line-block row
       and column, in one address function that fills and writes share.
     - ``fmt420_8``, ``workload``
     - pass
   * - PR-2
     - With one read ID per window entry, the NoC may interleave the R
       beats of two fills. The fill path, which gathers whole lines, then
       hangs or mixes the beats of two lines into one.
     - high
     - Every fill uses one ARID, so lines return whole and in request
       order.
     - ``axi_random``, ``dpb_messages``
     - pass, model without error
   * - PR-3
     - The OCC's ``scan_clk`` side was enabled by a falling-edge flop. When
       ``scan_en`` fell, one more ``scan_clk`` pulse passed before capture,
       and when it rose, the first shift pulse was lost.
     - high
     - A latch-based clock gate on ``scan_clk`` whose latch follows
       ``scan_en`` while ``scan_clk`` is low.
     - ``scripts/occ_sim.sh``
     - pass on RTL, fails on a falling-edge scan enable
   * - PR-4
     - An ``mclk`` reset while tiles wait for B: entries freed once sent were
       gone, so accepted writes lost in the reset were never written.
     - high
     - A write-back entry is freed only after its B. After the restart the
       memory side reloads its pointers from the pixel side's frozen copy and
       writes every unfreed tile again.
     - ``reset_mclk``, ``dpb_messages``
     - pass, model without error
   * - PR-5
     - A fill for a line block is issued while a tile of it, accepted
       earlier, still sits in the write-back FIFO, out of the window's
       sight, so the fill reads old data. Lines of a slot cached before
       macroblocks are written into it keep hitting.
     - high
     - Each fill carries ``tile_seq`` from its miss, and the scheduler admits
       it only after every earlier tile has entered the window. A slot's
       lines are invalidated when macroblocks start to be written into it.
     - ``hazards``, ``slot_reprogram``, ``dpb_messages``,
       ``dpb_cache_pipeline``
     - pass, both models without error
   * - PR-6
     - Reconstructed pixels carried a macroblock position but no destination
       slot, so the write-back could neither form the frame's address nor
       tell which slot's lines to invalidate.
     - high
     - ``rec_slot`` on the port, equal on every beat of a macroblock. The
       slot entry is taken at the macroblock's first beat.
     - ``slot_reprogram``, ``workload``
     - pass
   * - IM-1
     - Placement timing of run P1: ``scan_clk`` reached the APB registers
       in ``func`` (``apb_clk`` WNS -1,683.6 ps). Synthesis had mapped the
       APB clock mux to an AND-OR with a consensus term of both clocks,
       which case analysis on ``test_mode`` does not cut.
     - high
     - The mux is built from kit cells, an inverter and an AO22, inside
       its wrapper (commit 5804419).
     - placement timing report
     - pass, ``apb_clk`` WNS +653.6 ps
   * - IM-2
     - Four-state reset check: ``axi_awid``, ``axi_wlast`` and
       ``dbk_rsp_last`` were unknown after reset.
     - medium
     - These registers are reset (commit 30d943e).
     - four-state reset check (``tools/xcheck.sh``)
     - pass, 0 unknown samples in 800
   * - IM-3
     - Bench run ``reset_apb``: an APB access completed while ``apb_rst_n``
       was asserted, and an access held across the reset returned zero
       after it.
     - high
     - ``pready`` resets low, and read data is taken again while an access
       phase waits (commit d493c56).
     - ``reset_apb``
     - pass
   * - IM-4
     - First synthesis: 25,051 flops (``pclk`` 17,445, ``mclk`` 6,074,
       ``apb_clk`` 1,534) need at least 20 chains of 1,400 flops without
       mixing domains. The planned 16 chains cannot hold them.
     - high
     - 24 chains (``SCAN_CHAINS`` 24, ``scan_in[23:0]``,
       ``scan_out[23:0]``, commit 30d943e). The stitch gives each spare
       chain to the domain whose chains are longest.
     - scan shift simulation, floorplan check
     - simulation: all 24 chains flushed, on a trial stitch at 16 window
       entries. On the routed R6: all 24 chains flushed, floorplan check 77
       of 77, scan chain check 220 of 220
   * - IM-5
     - Message model: an ``mclk`` reset after two writes to one tile had
       their B, then a ``pclk`` reset during the rewrite. The memory side
       drops unissued writes on a ``pclk`` reset, so memory can hold a
       tile older than an acknowledged write.
     - high
     - Tiles being written again after an ``mclk`` reset complete through a
       later ``pclk`` reset ("Malachite-DPB interface", section "Resets").
       The memory side issues them during the drain, and the drain ends
       only when they are acknowledged (commit a4de68a).
     - ``dpb_messages``; a directed test of the memory side
     - fixed. The directed test failed 16 of 50 checks on the previous RTL
       and passes now. The top-level bench does not reach the case, because
       its pclk reset comes before the rewrite starts
   * - IM-6
     - Crossings check on the routed netlist: 700 paths from the raw
       ``mclk_rst_n`` pin to ``mclk`` and APB flops in functional mode.
       Synthesis merged the test bypass mux of two reset synchronizers into
       the logic behind them, so case analysis on ``test_mode`` cannot cut
       the pin.
     - medium
     - The bypass mux is an inverter and an AO22 from the kit inside
       ``dpb_reset_sync``, as in the APB clock mux (795f3a9).
     - sign-off crossings check, run R3
     - pass, no reset path outside its entries
   * - IM-7
     - Reasoning about the write-back FIFO after an ``mclk`` restart: the
       pixel side returns to RUN about two cycles before the reloaded free
       pointer reaches it, so with exactly 32 tiles held a new tile could
       take an entry that waits to be written again.
     - medium
     - Count free space from the frozen copy until the synchronized pointer
       equals it, and keep the copy meanwhile.
     - ``reset_mclk`` (restarts with 32 tiles held at 16 pointer
       positions), which failed in round 5 before the fix and passes at
       78ea456
     - fixed
   * - IM-8
     - Sign-off hold in ``shift`` on run R1: -59.9 ps at FF on 1,705
       endpoints, crossings between clock domains that become ``scan_clk``
       paths when every register shifts. The flow read the functional SDC
       and never repaired them.
     - medium
     - The flow reads a layout SDC with ``test_mode`` and ``scan_en`` free,
       so one repair covers the three modes, and pads the scan inputs'
       hold by 30 ps (9403eb8, 1da1366).
     - sign-off slack check, runs R2 and R3
     - three chain heads at -9 ps on R3; met in every mode and corner in
       the full sign-off runs on R5 and R6
   * - IM-9
     - Bench phase of ``reset_mclk`` that holds 32 tiles without a write
       response through an ``mclk`` restart: a held tile was overwritten in
       round 5 (finding IM-7 confirmed).
     - high
     - As IM-7 (78ea456).
     - ``reset_mclk``
     - pass
   * - IM-10
     - After release 1.0: every sign-off mode holds ``scan_en`` constant,
       so its path to the SE pins of the ``pclk`` and ``mclk`` scan flops is
       timed nowhere, and a slow branch would let a flop capture its scan
       input at the launch pulse.
     - medium
     - Both windows are derived in "Malachite-DPB specification", section
       "Scan enable timing", and ``scripts/scan_en_report.tcl`` measures
       the latest arrival at every SE pin at SS in ``make signoff``, since
       no mode's constraints can carry the bound.
     - ``make scan-en`` on R7, ``make scan-en-eco1`` on E1; a copy of R7
       with one weak inverter fails by 173.3 ps
     - pass, ``pclk`` fall 212.9 ps of margin on R7 and E1
   * - IM-11
     - After release 1.0: in the workload the write-back FIFO already groups
       the tiles, so a scheduler that issues in arrival order also meets
       the row-open bound of 37.5% (28% measured for both).
     - medium
     - A case in the hazards run alternates the write-back between two rows
       of one bank, with a bound of 18.75% derived from the window
       (``tests/cases/grouped_rows.txt``).
     - ``hazards``; a scheduler changed to issue in arrival order opens 25%
       and fails
     - pass, 13% on the RTL of 1.0 and 1.1
   * - IM-12
     - Release 1.1 bench on the 1.1 RTL: with the columns of the 1.0 case,
       the 1.1 map puts the luma and chroma line blocks of a column in one
       bank and no other column of the window there, so every line block of
       the case opens a row (64 of 256) whatever the scheduler does.
     - low
     - The patch of release 1.1 gives the case columns that its map puts in
       bank 0, and the bench reads its cases from the folder that ``+cases``
       names.
     - ``hazards`` of the patched copy
     - pass, 13%
   * - IM-13
     - Release 1.1 workload: the 1.1 map puts every line block of a column
       in one bank group, and most changes of line block in the workload
       lie in one column (luma to chroma of a macroblock, line rows of one
       column among the fills). The share of changes that stay in one bank
       group rises from 1% to 76% for the tile writes and from 33% to 62%
       for the fills.
     - medium
     - None in release 1.1, whose map is the one asked for. Horizontal
       neighbours change group as intended (31 of 31 stayed in 1.0 and none
       in 1.1). Listed as open in the README.
     - ``workload``, ``write_group_stay_percent`` and
       ``fill_group_stay_percent``
     - open
   * - IM-14
     - The bench's address check decodes a burst with its own copy of the
       map. The bank XOR only moves a line block within a group of 64
       columns, so an address of the other release's map mostly decodes to
       a valid line block of another column.
     - low
     - None: the model's match of tile writes and the data checks catch a
       wrong map. The patched bench fails every run on the 1.0 RTL, ten of
       them first on the address check.
     - patched bench on the 1.0 RTL
     - open, weakness listed
   * - IM-15
     - ``reset_mclk`` at seeds 3 and 12: an ``mclk`` reset lands a few
       cycles after a request's last fill was installed, and its first beat
       comes 79 (75) ``pclk`` cycles after the fill, against 40.
       ``ref_align`` showed no new beat while the run flag was 0, although
       the specification lets responses that need no fill go on during an
       ``mclk`` restart.
     - medium
     - Release 1.2: ``ref_align`` shows new beats while the run flag or
       ``p_mclk_lost`` is 1 (one NAND2 in the ECO). The interface states the
       40-cycle wake bound with its count.
     - ``test=reset_mclk`` at seed 3 in the 1.2 bench; ``make regress``
     - 1.0 and 1.1: seeds 3 and 12 fail. 1.2: 20 of 20 seeds pass, worst
       wake 13 (``runs/reset_mclk_wake.rst``)
   * - IM-16
     - The grouping case with the memory ready 30% of the time opens 60 of
       256 rows against 18.75%. The bound's derivation left out the
       scheduler's age rule, which issues a passed-over line block after 63
       ``mclk`` cycles and breaks the runs once ten tile writes take longer.
     - low
     - The bound is corrected in the interface specification: it holds
       while every ten tile writes in a row take fewer than 63 ``mclk``
       cycles. The bench times the AW handshakes, requires the condition of
       the fast case and judges the slow case only inside it. An age rule
       counted in cycles in which the channel could take the burst keeps the
       grouping at every pace; it changes the specified rule and stays
       listed for the next base-layer release.
     - ``test=hazards`` (both cases); ``make regress``
     - 1.2: fast case 36 of 256, slow case 56 to 64 of 256 over seeds 1 to
       20, not judged (``runs/grouping_write_ready.rst``); open, fix
       listed
   * - IM-17
     - The intra neighbor and deblock responses (``store_response``) are
       held while an ``mclk`` reset restarts the block, in the same way as
       the reference responses were, although they never need a fill.
     - low
     - None in release 1.2. No bench run measures these responses across an
       ``mclk`` restart.
     - none
     - open, weakness listed
   * - IM-18
     - The ``regs`` run failed on every seed in the team's simulator and
       passed in the sign-off simulator. The bench forks the APB access of
       the test-mode reset check and pulses ``scan_clk`` in the same time
       step, and the order of the two is free.
     - low
     - Release 1.2's bench waits 1 ns after the fork. The bench of 1.0 keeps
       the race.
     - ``test=regs``; ``make regress`` in both simulators
     - 1.2: 240 of 240 simulations pass in both simulators
       (``runs/seed_regression.rst``)
   * - IM-19
     - A reset pin falls between two edges of its clock while transfers are
       offered. At the next edge ``rec_ready``, ``ngb_req_ready``,
       ``dbk_wr_ready``, ``dbk_rd_ready`` (``pclk``), ``axi_rready`` and
       ``axi_bready`` (``mclk``) and ``apb_pready`` (``apb_clk``) are still
       1, so the transfer is taken while the registers behind the port
       take their reset. The port registers were reset synchronously from
       the synchronizer's output.
     - high
     - Release 1.3: each of the 14 ready and valid outputs is the port
       register ANDed with its domain's synchronized reset, which falls
       with the pin.
     - ``test=reset_apb`` (its second test, ``reset_edge``)
     - 1.2: fails (readies high at ``pclk`` edge 1 with the pin low). 1.3:
       pass (``runs/r8_repair.rst``)
   * - IM-20
     - A request accepted before the first macroblock of a new picture in
       its slot returns that macroblock's samples when the memory performs
       a tile write before an older read of the same line block, or when
       the request reaches the tags after the macroblock's writes. Tile
       writes were ordered only after older writes, and a fill took its
       order from the tile count when its miss was found.
     - high
     - Release 1.3: a fill carries the tile count at its request's
       acceptance, and the new ``write_order`` unit holds a tile's
       publication to the write-back until every older request's lookup and
       fill of that line block is done.
     - ``test=hazards`` (its second test, ``write_after_fill``, memory in
       writes-first mode)
     - 1.2: fails (tile AW while the AR of its line block waits for R).
       1.3: pass
   * - IM-21
     - A request with x = 16369 and width 16, or y = 16377 and height 17,
       wraps its last column or row to the negative side and clamps it to
       column or row 0, and the count of line rows to fetch wraps.
     - medium
     - Release 1.3: position sums in ``ref_front`` are 16 bits wide.
     - ``test=edges`` (its second test, ``wide_position``)
     - 1.2: fails (fill of a line block that no request needs). 1.3: pass
   * - IM-22
     - A slot update commits slot A again while a request for A waits
       behind held responses. Its lookup group was retried whole until all
       four lookups hit in one pass, and lines whose stale fill had been
       written missed again, so one line block was fetched again and again
       and the request never completed.
     - high
     - Release 1.3: ``ref_front`` retries only the lookups that missed, so
       each line of the request is fetched at most once more after a slot
       update.
     - ``test=slot_reprogram`` (its second test, ``slot_rewrite``)
     - 1.2: fails (a line block fetched 3 times). 1.3: pass
   * - IM-23
     - ``CTRL.FLUSH`` while requests wait behind held responses: the
       invalidation cleared the pending state of lines whose fills were in
       flight, the victim choice gave such a line to a new line block, and
       the older fill's data landed in it. The owner test of an
       invalidation read the old tag of a line allocated in the same cycle.
     - high
     - Release 1.3: a line whose fill is in flight stays out of the victim
       choice through any invalidation, a fill installs a valid line only
       while its line is still pending, and the owner test takes the new
       tag in the allocation cycle.
     - ``test=collisions`` (its second test, ``flush_pending``)
     - 1.2: fails (reference data mismatch). 1.3: pass. The owner-test
       fix and a case without a flush are not shown failing on 1.2
   * - IM-24
     - A second ``pclk`` reset near the end of the slot table copy, or just
       after the readies rose: the pixel side took the copy's last
       transfer again after its reset, marked the table loaded with the
       other entries at their reset value, and raised its readies 11.6 ns
       after the release, against a copy of 555.6 ns.
     - high
     - Release 1.3: the slot table's acknowledge resets to 1, so nothing is
       taken until the request has been seen low, and the restart
       handshake ignores an acknowledge, or a low request, from before a
       ``pclk`` reset.
     - ``test=reset_pclk`` (its second test, ``reset_copy``)
     - 1.2: fails. 1.3: pass
   * - IM-25
     - The RTL check of sign-off waived the burst scheduler's ``addr``,
       ``depend``, ``hit`` and ``update_`` registers and the AXI address
       registers of 1.0 to 1.2 on the false reason that address bits 39:34
       are constant. Without the waiver, 562 registers differ on R7: the
       scheduler's unpacked ``addr`` array was read as a memory whose bits
       the check numbers from 0.
     - high
     - Release 1.3: the array is packed, and its configuration has no
       waiver.
     - sign-off RTL check
     - R7 without the waiver: fails, 562 registers. R8: passes, 7 of 7
       (``runs/r8_repair.rst``)

   * - IM-26
     - A reference request waits for its lookup, for example behind
       responses that ``ref_rsp_ready`` holds back, while 128 to 255 tiles
       of other slots are taken on ``rec_``. Its fill is never issued, and
       every later request stops behind it. Fills, waiting requests and miss
       entries carried the 8-bit tile count of the request's acceptance,
       compared over half its range, so after 128 tiles the scheduler read
       the fill's count as lying ahead of its own and never found it due.
     - high
     - Release 1.4: every stored tile count (requests waiting for their
       lookup, miss entries, the count of the last slot write) is held at
       most 64 behind the count of tiles published to the write-back, which
       every later comparison is at or past, so each distance stays inside
       half the range however long the request waits.
     - ``test=backpressure`` (its second test, ``long_wait_fill``)
     - 1.3: fails (no AR for RA's line blocks, 128 tiles taken behind it).
       1.4: pass (``runs/r9_repair.rst``)
   * - IM-27
     - With the same long wait, the first macroblock of a new picture in
       the request's slot is written and acknowledged before the request is
       looked up, and the request returns the new picture. ``write_order``
       read a request as newer than the tiles once 128 tiles had passed it.
     - high
     - Release 1.4, as IM-26.
     - ``test=hazards`` (its third test, ``long_wait_picture``)
     - 1.3: fails (reference data mismatch, the new picture's samples).
       1.4: pass (``runs/r9_repair.rst``)
   * - IM-28
     - A request waits for its lookup behind held responses while its slot
       is committed 16 times (or 32, or changed 16 times by commits and new
       pictures). The 4-bit slot generation has come round to the
       request's own, so its fill is not marked stale, the line of the old
       frame is installed, and a request accepted after the commits hits it
       and returns the old planes.
     - high
     - Release 1.5: each request waiting for its lookup carries a stale
       flag, set when its slot changes, which joins the tag. A stale
       request never hits a current line, and lines allocated by its misses
       match only its own lookups and are never installed.
     - ``test=slot_reprogram`` (its third test, ``generation_wrap_wait``)
     - 1.4: fails at 16 and 32 commits and at 14 commits with two
       pictures (the later request returns the old planes). 1.5: pass
