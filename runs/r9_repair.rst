Run R9: tile counts of waiting requests kept in range
=====================================================

R9 lays out the RTL of release 1.3 with ``eco/rtl4.patch`` applied, by the
flow of R7 in its own folder (``make r9``), with one added stage that routes
again the nets that detailed routing left with violations.

Cause and mend
--------------

Release 1.3 orders tile writes and fills by the 8-bit count of tiles taken
when a reference request is accepted. The count rides with the request
through the skid, ``r1`` and lookup stages of ``ref_front``, into its miss
entry and with its fill to ``burst_sched``, and every comparison takes the
sign of an 8-bit difference. A request that waits for its lookup while 128
or more tiles are taken, for example behind responses that ``ref_rsp_ready``
holds back while macroblocks of other slots go on, reads as newer than the
tiles after it. With 128 to 255 tiles, the scheduler never finds its fill
due and every later fill waits behind it. ``write_order`` publishes a new
picture's tiles of the request's slot before the request is looked up, and
the request returns them.

The mend holds every stored count at most 64 behind the count of tiles
published to the write-back (``seq_floor`` in ``dpb_pkg``): the waiting
stages of ``ref_front``, the miss entries and the count of the last slot
write in ``write_order``. Every later comparison is against a count at or
past the published one, so raising an older count to that floor changes
no result. Tiles taken but not yet published are at most the 32 of the
write-back FIFO and the few in the packer's registers, so every difference
stays well inside half the range on both sides. Fills leave for ``mclk`` in ring order with counts that never fall,
and the scheduler's own count trails the published one by at most the 32
tiles of the FIFO, so its comparison stays inside half the range as well.

At seed 1 every run of the bench of 1.3 wrote the same log on the mend as
on 1.3, apart from file paths, and the workload gave ``mb_cycles`` 225 on
both.

Tests
-----

The bench of ``eco/bench4.patch`` adds two tests. Slots 5 and 6 hold 6 x 4
macroblock pictures, slot 7 is 16 x 2 macroblocks at 4:2:2 and 10 bits,
the memory answers after 2 ``mclk`` cycles, and eight held requests of
slot 6 fill the request table, so request RA of slot 5 waits for its
lookup while slot 7 is written. Each was run alone with Verilator at seeds
1 to 3; the seed moves none of the figures.

.. list-table::
   :header-rows: 1

   * - Test (after)
     - Trials
     - Release 1.3
     - Release 1.4
   * - ``long_wait_fill`` (``backpressure``)
     - 1, 2 and 8 to 15 macroblocks of slot 7 (16 to 240 tiles) behind RA
     - fails at 128 tiles: ``no AR for the line blocks of RA id 1b ...
       and 0 of 14 beats 453 pclk cycles after it reached the head of the
       response order, bound 452``
     - pass; RA's first AR 19 to 24 ``mclk`` cycles after ``ref_rsp_ready``
       rose, RA done 14 ``pclk`` cycles after reaching the head
   * - ``long_wait_picture`` (``hazards``)
     - 1, 2 and 8 to 13 macroblocks of slot 7, then a new picture of slot 5
       at RA's position, then 10 more of slot 7
     - fails from 128 tiles on, 6 errors: ``reference data mismatch, id
       1b slot 5 plane 0 x 3 y 21 4x1``; the trial reports the new
       picture's sample (00c4 where the old picture holds 003f)
     - pass; the new picture's writes held until RA's lookup, RA returns
       the old picture in every trial

The test stops at its first lost request, so on 1.3 the run shows only the
128-tile case failing. A copy of the test run one count at a time on 1.3
failed at every count from 8 to 15 macroblocks, and passed at 7 (112 tiles)
and at 16 and 17 (256 and 272 tiles, where the count wraps).

Not covered: counts between 241 and 255 tiles and past 255, a request that
waits behind a busy miss entry rather than a full request table, and a long
wait combined with a slot write, so no run exercises the floor of the slot
write's count in ``write_order``. A fill that is already due and waits for
room in the scheduler window is not held in range either; tiles and fills
alternate there, so its count moves at most two tiles, but no run shows it.

Routing repair
--------------

Detailed routing of R9 ended with 24 violations, all at eight ``rdata_out``
pins of the mirrored write-back register file ``u_wb_fifo1``::

  Violations left: 8 Lef58SpacingEndOfLine on M4, 8 Metal Spacing on M4, 8 Short on M4.
  violation type: Short
        srcs: net:_026873_ net:VDD
        bbox = (99.2160, 2.3040) - (99.2520, 2.3280) on Layer M4

Each of these pins lies within the height of one of the macro's M4 supply
rails, 24 nm from the rail's end. The router joined the pin by a via to M5
with an M4 patch on the macro's side, which reached the rail. R8 routed the
same pins clean. The first ECO round then stopped in extraction
(``Net _026873_ touches metal of another net``).

``flow/route_repair.tcl`` reads the router's report, takes the wires off the
eight signal nets, routes them again from new incremental guides and
writes ``5_route_repair.odb``, from which the ECO rounds of R9 start
(``ECO_START``). It ran in 30 s and left no violation. R7 and R8 keep their
stage keys.

Sign-off runs on R9
-------------------

Before the record run, ``signoff run signoff/dpb_r9.toml --only
slack,drc,lvs,ir,electrical,equiv,clocks`` on R9 passed slack (57 of 57),
electrical (19 of 19), equivalence (6 of 6), LVS (7 of 7) and IR (2 of 2).
It was stopped before DRC and the clock checks ended, to leave the memory
to the record run.

The full sign-off, ``make signoff-r9 SIGNOFF_ARGS="--record -j 8"``, ran in
a clean checkout of 5e57fc0 with an empty build folder (20:53 to 22:23).
Synthesis and the flow with the routing repair rebuilt R9 with a DEF (MD5
c234dd38) and netlist (016ab2a9) equal to the earlier build::

  SIGNOFF PASS dpb_r9: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        57 of 57 items passed, 1714 s
  PASS  rtl          7 of 7 items passed, 1411 s
  PASS  drc          3 of 3 items passed, 3784 s
  PASS  mutants      2 of 2 items passed, 3959 s

Every project script after it passed: clock report at SS and FF, scan
enable report, floorplan check (77 of 77), scan chain check (220 of 220),
SLVT check (3.70%), scan shift simulation, OCC simulations of the RTL, the
netlist and the SDF at SS and FF, and the four-state reset check.

Mutant survivor in the mend
---------------------------

The mutant check left five survivors: four of the older sites and one in
the mend::

  survivor 107 (control): dpb_pkg.sv:77: bit 0 of a constant inverted in 'behind[7:6] == 2'b01',
  in the logic of u_ref_cache.u_miss_ctrl.entry_seq

With it, a miss entry whose request's earlier tiles are all published has
its count lowered to 64 behind, so its fill is due before those tiles have
entered the scheduler window and can read DRAM ahead of their writes. The
bench adds ``fill_behind_window`` (after ``long_wait_picture`` in the
``hazards`` run): write responses take 200 to 240 ``mclk`` cycles, so the
12-entry window fills with writes and the last macroblock of a run of slot
1 waits in the write-back FIFO when both of its line blocks are requested.
On the mend it passes at seeds 1 to 3, adding about 5.5 us to ``hazards``.
With the mutant it fails at seeds 1 to 3::

  reference data mismatch, id 7b slot 1 plane 0 x 32 y 0 16x16: row 0: got 000a008500c7... expected 00e4002a00fc...

The release run at 88ff0b1 drew the same mutants and still left 107
alive. The check mutates one copy of the function, that of miss entry 1,
while the first version of the case had been tried against a copy that
mutated all four entries; its critical fill never took entry 1. The bench
of the next commit adds zero to three one-sample misses of slot 2 ahead
of each run and twelve trials in place of six, so that the requests move
round the miss ring. With the mutant on entry 1 alone, ``hazards`` then
fails at seeds 1 to 3 in trial 5 (one miss ahead)::

  reference data mismatch, id 8c slot 1 plane 0 x 176 y 80 16x16: row 0: got 003400ee... expected 00ae0008...

and on 1.4 it passes at seeds 1 to 3, with all twelve runs passing at seed
1. In a clean checkout of 072c0be, ``signoff run signoff/dpb_r9.toml
--only lock,design,bench,coverage,mutants`` passed all five (SIGNOFF
PARTIAL, 7 minutes of mutants)::

  pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  pass control : 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Mutant 107 is caught in ``hazards``; the four survivors left are the older
sites.

The case turns off the bench's head-wait bound while it runs, since that
bound counts fills and not the tile writes these requests must wait for;
the data check and the bench's hang limit still apply. It does not show
the mutant's slower effect, a lowered count drifting 128 behind while its
fill is open.

Seed regression
---------------

``make regress TREE=build/r9/src/design.json`` on the bench of 88ff0b1,
seeds 1 to 20, Verilator: 238 of 240 simulations pass, the ``hazards`` run
with its three new cases 20 of 20. ``reset_apb`` fails at seeds 4 and 18
on the bench's own stimulus check of ``reset_edge``, as on 1.3::

  reset_apb seed 4: stimulus: axi_awvalid never offered a transfer just before a reset fell

The workload's write and fill group stays were 1% and 3 to 4% over the
seeds. The same regression on the bench of 5e57fc0 gave the same result.

Hand-off views of R9
--------------------

``make handoff-r9 THREADS=4`` on R9 built the views and passed both
checks. The abstract matches the routed layout (1,449 north, 688 south and
137 west pins, the keep-out blocked on every layer). The timing model
check passed: every one of the 64 group comparisons lies within 1.3 ps of
flat timing (from -1.30 to +0.29 ps). At single ports the models read up
to 20.61 ps less slack than flat timing (``dbk_wr_data[114]``, input hold
at SS), the effect that failed R8's check at group level.

Released layouts rebuilt
------------------------

In a clean checkout of 88ff0b1 with an empty build folder, ``make eco2``
rebuilt R7, E1 and E2 and ``make r8`` rebuilt R8, with DEFs equal byte for
byte to the released ones (MD5 cfd9719e, 36a2fd83, 4203e43b and dc08f8d5).
The ECO rounds' new ``ECO_START`` setting leaves their stage keys as they
were.

Release run
-----------

``signoff run signoff/dpb_r9.toml -D build=build/r9 --release -j 8`` in the
record run's checkout brought to 88ff0b1 (``make r9`` found every stage up
to date after the patched copy was made again) ran from 22:31 to 23:32::

  PASS  mutants      2 of 2 items passed, 3660 s
    pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control : 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS dpb_r9: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivor 107 was left, as described above. CI (``.ci/run`` with 4 layout
threads) passed on 88ff0b1 in 1,516 s.

