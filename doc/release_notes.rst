Malachite-DPB release notes
===========================

Release 1.5
-----------

Release 1.5 is the block at commit c561a16, layout R10. It keeps the DRAM
map, the ``ID`` and the features of 1.4 and mends one place where the RTL
of 1.4 breaks "Malachite-DPB interface". Cache tags and fills carry the
4-bit generation of the request's slot, taken when the request is accepted,
and a slot write or a new picture in the slot advances it. A request that
waited for its lookup, for example while ``ref_rsp_ready`` stayed low,
through 16 changes of its slot (or 32, or any multiple) carried the slot's
current generation again. Its fill of the old frame was then kept in the
cache, and a request accepted after the changes returned the old planes.

Every request that waits for its lookup now carries a stale flag, set when
its slot changes, which joins the tag beside the generation. A stale
request never hits a line of the current frame, the lines that its misses
allocate serve only that request and are never kept, and the fill's stale
mark comes from the flag rather than from comparing generations. For fewer
than 16 changes the block behaves as 1.4 did, except that two requests
whose slot changed while they waited no longer share a fill.
``eco/rtl5.patch`` and ``eco/bench5.patch`` apply to a copy on top of the
patches of 1.1 to 1.4, and ``make r10`` builds R10 from it, by the flow of
R7 with the same floorplan. Detailed routing of R10 left no violation, so
R10 has no routing repair stage. The test ``generation_wrap_wait`` fails on
the RTL of 1.4 and passes on 1.5 ("Run R10: stale flag for requests that
wait through slot changes" under runs/).

Sign-off
~~~~~~~~

``make signoff-r10 SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of
68dbcdb with an empty build folder rebuilt R10 equal byte for byte to its
earlier build and gave SIGNOFF PASS with 28 checks passed and none failing.
Every project script in it passed: the clock report at SS and FF, the scan
enable report, the floorplan check, the scan chain check, the SLVT check,
the scan shift simulation, the OCC simulations of the RTL, the netlist and
the SDF at SS and FF, and the four-state reset check. Its figures are the
``dpb_r10`` rows of ``runs/signoff.csv``, committed as c561a16.

The release run, ``signoff run signoff/dpb_r10.toml --release`` on R10 in
the same checkout brought to c561a16, gave SIGNOFF PASS with 29 checks
passed and none failing, in 71 minutes on eight jobs. The record check
found each of the 23 figures equal to its row. Nothing is pending. Release
1.5 is signed off. In a clean checkout of c561a16, ``make eco2``, ``make
r8`` and ``make r9`` rebuilt R7, E1, E2, R8 and R9 with DEFs equal byte for
byte to the released layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R10)
     - Release 1.4 (R9)
   * - Worst setup, every mode and corner
     - +22.6 ps
     - +30.1 ps
   * - Worst hold, every mode and corner
     - +11.9 ps
     - +14.8 ps
   * - Clock skew at SS, ``pclk`` and ``mclk``
     - 60.0 ps, 40.9 ps
     - 55.4 ps, 39.3 ps
   * - Static IR drop
     - 2.00% (VDD), 2.13% (VSS)
     - 2.00% (VDD), 2.13% (VSS)
   * - Cells after routing, SLVT share
     - 128,759, 3.98%
     - 128,786, 3.70%
   * - RTL check
     - 7 of 7, no waiver
     - 7 of 7, no waiver
   * - Mutants caught, all and control
     - 93.3%, 85.0% (5 survivors)
     - 96.7%, 80.0% (5 survivors)
   * - Coverage, lines and branches
     - 99.7%, 99.8%
     - 99.7%, 99.8%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 225, 8
     - 225, 8
   * - Row opens, workload and grouping case
     - 22%, 14%
     - 22%, 14%
   * - Line-block changes that stay in one bank group, writes and fills
     - 1%, 3%
     - 1%, 3%

Every figure is within its limit, and no target or goal of 1.4 was
relaxed. Setup and hold slack, ``pclk`` skew and the SLVT share moved with
the new layout; the worst setup and hold paths start at input ports and
run through no logic that the mend changed.

Seed regression
~~~~~~~~~~~~~~~

``make regress TREE=build/r10/src/design.json`` ran the 12 runs of the
bench of 1.5 on seeds 1 to 20: 238 of 240 simulations pass, and
``slot_reprogram``, which holds ``generation_wrap_wait``, passes at all 20.
``reset_apb`` fails at seeds 4 and 18 on the bench's own stimulus check of
``reset_edge``, as on 1.3 and 1.4. The miss is listed below.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-r10`` builds the same views as 1.0 from R10, in
``build/r10/handoff``. The abstract matches R10's routed layout; it differs
from that of 1.4, since R10's pins moved, so the chip's floorplan must take
it. The check of the timing models against flat timing fails in 2 of 64
port group comparisons, AXI input hold at FF in ``func`` and ``capture``,
where the models read 3.95 and 5.24 ps less slack than flat timing. The
models are pessimistic there, by the effect that failed the same check on
R8.

Known limitations
~~~~~~~~~~~~~~~~~

- The timing models of R10 fail their check in 2 of 64 groups, as above.
- ``generation_wrap_wait`` tries one request shape, update counts near 16
  and 32, and at most two new pictures a trial, never in place of every
  commit. No reset, flush or change of ``ref_rsp_ready`` comes during the
  commits, the planes' samples are the same at every seed, and the test
  relies on the full request table to keep R0 waiting for its lookup
  without observing it.
- Two requests whose slot changed while they waited no longer share a
  fill. No run measures what that costs.
- Mutant survivors: 5 of the 30 drawn in the record run. Four are at
  sites that survived on earlier layouts (the scheduler's ``issued[1]``
  and ``stage_keep``, two of the request table's clearing of a waiting
  bit). The fifth holds the slot generation constant, which the stale flag
  makes invisible at the ports, by reasoning that no tool has checked.
- The stimulus of ``reset_edge`` does not reach an ``mclk`` reset with
  ``axi_awvalid`` high at every seed (seeds 4 and 18 of 20 miss it and the
  run fails).
- The limitations of 1.4 remain (see below), except the mutant survivor
  list, which the above replaces.

Release 1.4
-----------

Release 1.4 is the block at commit 88ff0b1, layout R9. It keeps the DRAM
map, the ``ID`` and the features of 1.3 and mends one place where the RTL
of 1.3 breaks "Malachite-DPB interface". Tile writes and fills were ordered
by the 8-bit count of tiles taken when a reference request was accepted,
compared over half its range. A request that waited for its lookup while
128 or more tiles were taken, for example behind responses that
``ref_rsp_ready`` held back while macroblocks of other slots went on, broke
that order in two ways:

- With 128 to 255 tiles its fill was never issued, and every later request
  stopped behind it.
- A new picture written in its slot meanwhile was written to DRAM before
  the request was looked up, and the request returned it.

Every stored count (requests waiting for their lookup, miss entries, the
count of the last slot write) is now held at most 64 behind the count of
tiles published to the write-back. Every later comparison is against a
count at or past that one, so the order holds however long a request
waits. ``eco/rtl4.patch`` and ``eco/bench4.patch`` apply to a copy on top of
the patches of 1.1 to 1.3, and ``make r9`` builds R9 from it, by the flow of
R7 with the same floorplan. Detailed routing of R9 left shorts at eight
pins of a write-back register file, so R9 has one stage more than R8 that
routes those nets again. The two tests ``long_wait_fill`` and
``long_wait_picture`` fail on the RTL of 1.3 and pass on 1.4 ("Run R9: tile
counts of waiting requests kept in range" under runs/).

Sign-off
~~~~~~~~

``make signoff-r9 SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of
5e57fc0 with an empty build folder rebuilt R9 equal byte for byte to its
earlier build and gave SIGNOFF PASS with 28 checks passed and none failing.
Every project script in it passed: the clock report at SS and FF, the scan
enable report, the floorplan check, the scan chain check, the SLVT check,
the scan shift simulation, the OCC simulations of the RTL, the netlist and
the SDF at SS and FF, and the four-state reset check. Its figures are the
``dpb_r9`` rows of ``runs/signoff.csv``, committed as 88ff0b1. The commit
between adds a bench case aimed at a mutant that the run left alive, and
its run record; it changes neither the RTL, the constraints nor the layout
scripts. A later commit (072c0be) changes the case so that it catches the
mutant.

The release run, ``signoff run signoff/dpb_r9.toml --release`` on R9 in
the same checkout brought to 88ff0b1, gave SIGNOFF PASS with 29 checks
passed and none failing, in 61 minutes on eight jobs. The record check
found each of the 23 figures equal to its row. Nothing is pending. Release
1.4 is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R9)
     - Release 1.3 (R8)
   * - Worst setup, every mode and corner
     - +30.1 ps
     - +35.4 ps
   * - Worst hold, every mode and corner
     - +14.8 ps
     - +15.2 ps
   * - Clock skew at SS, ``pclk`` and ``mclk``
     - 55.4 ps, 39.3 ps
     - 52.0 ps, 40.2 ps
   * - Static IR drop
     - 2.00% (VDD), 2.13% (VSS)
     - 2.20% (VDD), 2.13% (VSS)
   * - Cells after routing, SLVT share
     - 128,786, 3.70%
     - 128,005, 3.01%
   * - RTL check
     - 7 of 7, no waiver
     - 7 of 7, no waiver
   * - Mutants caught, all and control
     - 96.7%, 80.0% (5 survivors)
     - 96.7%, 80.0% (5 survivors)
   * - Coverage, lines and branches
     - 99.7%, 99.8%
     - 99.7%, 99.8%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 225, 8
     - 225, 8
   * - Row opens, workload and grouping case
     - 22%, 14%
     - 22%, 14%
   * - Line-block changes that stay in one bank group, writes and fills
     - 1%, 3%
     - 1%, 3%

Every figure is within its limit, and no target or goal of 1.3 was
relaxed; setup and hold slack, ``pclk`` skew and the SLVT share moved with
the new layout.

Seed regression
~~~~~~~~~~~~~~~

``make regress TREE=build/r9/src/design.json`` ran the 12 runs of the bench
of 88ff0b1 on seeds 1 to 20: 238 of 240 simulations pass. ``reset_apb``
fails at seeds 4 and 18 on the bench's own stimulus check of
``reset_edge``, as on 1.3. The miss is listed below.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-r9`` builds the same views as 1.0 from R9, in
``build/r9/handoff``, and passes its checks. The abstract matches R9's
routed layout; it differs from that of 1.3, since R9's pins moved, so the
chip's floorplan must take it. The timing models agree with flat timing
within 1.3 ps in each of the 64 port group comparisons; at single ports
they read up to 20.6 ps less slack.

Known limitations
~~~~~~~~~~~~~~~~~

- The tests try 16 to 240 tiles in steps of 16, not 241 to 255 or past
  255. The waiting request always waits behind a full request table, never
  behind a busy miss entry, and no run combines a long wait with a slot
  write, so the floor of the slot write's count is not exercised.
- A fill that is already due and waits for room in the scheduler window
  keeps its count; tiles and fills alternate there, so the count moves at
  most a few tiles, but no run shows it.
- The stimulus of ``reset_edge`` does not reach an ``mclk`` reset with
  ``axi_awvalid`` high at every seed (seeds 4 and 18 of 20 miss it and the
  run fails).
- Mutant survivors: 4 of the 50 drawn, at the sites that survived on R7,
  E1, E2 and R8 (the scheduler's ``issued[1]`` and ``stage_keep``, the
  request table's clearing of a waiting bit, ``alloc_valid`` in the load
  of ``row_base1``). The release run at 88ff0b1 left a fifth, in the
  mend's count floor, which the bench of 072c0be catches; its mutants
  check gave 96.7% and 85%.
- The limitations of 1.3 remain (see below), except the failing timing
  model check of R8, which R9's models pass.

Release 1.3
-----------

Release 1.3 is the block at commit f6b50d4, layout R8. It keeps the DRAM
map, the ``ID`` and the features of 1.2 and repairs six places where the
RTL of 1.2 breaks "Malachite-DPB interface":

- Ready and valid outputs were still high at the first clock edge after a
  reset pin fell, so a transfer offered there was taken while the logic
  behind the port took its reset. Every ready and valid output is now the
  port register ANDed with its domain's synchronized reset, which falls
  with the pin.
- A tile write could overtake a fill of its line block for a request
  accepted before its macroblock: the memory may perform a write before an
  older read, and a request looked up after the macroblock had started was
  ordered after its tiles. A tile is now published to the write-back only
  when every older request of its slot has been looked up and every fill of
  its line block for such a request has returned.
- A column or row past 16383 wrapped to the negative side. Position sums
  are now 16 bits wide.
- After a slot update, a request's lookup group was retried whole, so lines
  were fetched again and again and the request could stall. Only missed
  lookups are retried now.
- An invalidation cleared the pending state of lines whose fills were in
  flight, so a late fill could land in a line reused for another line
  block. Such lines now stay out of the victim choice until their fill is
  installed, and the owner test takes the new tag.
- A ``pclk`` reset near the end of the slot table copy left the table with
  reset values. The slot table now takes no transfer until it has seen the
  request low after a reset, and the restart handshake ignores an
  acknowledge from before the reset.

The repair was too wide for an ECO on E2 (a new unit, tags carried through
the lookup pipeline, a wider position sum, gates at 14 ports), so R8 is a
new run of the flow of R7 on the patched RTL, with the same floorplan.
``eco/rtl3.patch`` and ``eco/bench3.patch`` apply to a copy on top of the
patches of 1.1 and 1.2, and ``make r8`` builds R8 from it. Each fault has a
test in the project's bench that fails on the RTL of 1.2 and passes on the
repair ("Run R8: the RTL repair of release 1.2" under runs/).

The RTL check of sign-off runs without the ``[[retimed]]`` entry that
1.0, 1.1 and 1.2 carried ("Constant address bits"). That entry waived the
burst scheduler's address, dependence, row-hit and update registers and the
AXI address registers on the false reason that address bits 39:34 are
constant. The registers differed because the check read the scheduler's
unpacked address array as a memory whose bits it numbered from 0. The array
is packed in 1.3, and the RTL check of R8 passes 7 of 7 items with no
waiver.

Sign-off
~~~~~~~~

``make signoff-r8 SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of
c8b500e with an empty build folder rebuilt R8 equal byte for byte to its
earlier build and gave SIGNOFF PASS with 28 checks passed and none
failing, in 50 minutes of sign-off on eight jobs. Every project script in
it passed: the clock report at SS and FF, the scan enable report, the
floorplan check, the scan chain check, the SLVT check, the scan shift
simulation, the OCC simulations of the RTL, the netlist and the SDF at SS
and FF, and the four-state reset check. Its figures are the ``dpb_r8`` rows
of ``runs/signoff.csv``, committed as f6b50d4. The commits in between change
the bench of 1.3 (a case that catches a mutant the run left alive), CI, one
make target and documents.

The release run, ``signoff run signoff/dpb_r8.toml --release`` on R8 in
the same checkout brought to f6b50d4, gave SIGNOFF PASS with 29 checks
passed and none failing, in 63 minutes on eight jobs. The record check
found each of the 23 figures equal to its row. Nothing is pending. Release
1.3 is signed off, and its RTL check waives no register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R8)
     - Release 1.2 (E2)
   * - Worst setup, every mode and corner
     - +35.4 ps
     - +40.6 ps
   * - Worst hold, every mode and corner
     - +15.2 ps
     - +12.4 ps
   * - Clock skew at SS, ``pclk`` and ``mclk``
     - 52.0 ps, 40.2 ps
     - 55.3 ps, 33.5 ps
   * - Static IR drop
     - 2.20% (VDD), 2.13% (VSS)
     - 2.01% (VDD), 2.13% (VSS)
   * - Cells after routing, SLVT share
     - 128,005, 3.01%
     - 125,252, 3.66%
   * - RTL check
     - 7 of 7, no waiver
     - 7 of 7, address registers waived
   * - Mutants caught, all and control
     - 96.7%, 80.0% (5 survivors)
     - 96.7%, 80.0%
   * - Coverage, lines and branches
     - 99.7%, 99.8%
     - 99.7%, 99.7%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 225, 8
     - 229, 8
   * - Row opens, workload and grouping case
     - 22%, 14%
     - 22%, 14%
   * - Line-block changes that stay in one bank group, writes and fills
     - 1%, 3%
     - 1%, 3%

Seed regression
~~~~~~~~~~~~~~~

``make regress TREE=build/r8/src/design.json`` on the bench of f6b50d4 ran
the 12 runs on seeds 1 to 20: 238 of 240 simulations pass. ``reset_apb``
fails at seeds 4 and 18 on the bench's own stimulus check: in its second
test (``reset_edge``) the five ``mclk`` reset rounds never fall while
``axi_awvalid`` offers a transfer, so that port's case is not reached at
those seeds. The design's outputs break no rule there. The miss is listed
below.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-r8`` builds the same views as 1.0 from R8, in
``build/r8/handoff``. The abstract matches R8's routed layout; it differs
from that of 1.2, since R8's pins moved, so the chip's floorplan must take
it. The timing models fail the project's check against flat timing in 9 of
64 port groups: they read up to 15.6 ps less slack (AXI input hold at SS),
and never more than 0.8 ps more. The timer that writes the models shortens
the delay of cells whose inputs on one net switch together, which flat
timing in sta does not ("Run R8: the RTL repair of release 1.2" under
runs/).

Known limitations
~~~~~~~~~~~~~~~~~

- The timing models of R8 fail the check against flat timing in 9 of 64
  port groups, on the pessimistic side (up to 15.6 ps of hold slack less).
- The stimulus of ``reset_edge`` does not reach an ``mclk`` reset with
  ``axi_awvalid`` high at every seed (seeds 4 and 18 of 20 miss it and the
  run fails).
- ``rec_ready`` can fall while a request of the tile's slot waits for its
  lookup behind ``ref_rsp_ready``, as the interface states. After a slot
  write, every older request holds tile writes of any slot until it is
  looked up; no run measures how long.
- The owner-test part of the invalidation fix, and a new destination
  without a flush, are not shown failing on 1.2.
- ``apb_regs`` can drop a real AXI error inside its settle window after an
  ``mclk`` reset. The 4-bit slot generation aliases after 16 updates of one
  slot while a request waits.
- Mutant survivors: 5 of the 50 drawn at f6b50d4, at the sites that
  survived on R7, E1 and E2 (the scheduler's ``issued[1]`` and
  ``stage_keep``, two of the request table's clearing of a waiting bit,
  ``alloc_valid`` in the load of ``row_base1``).
- The limitations of 1.2 remain: intra neighbor and deblock responses pause
  during an ``mclk`` restart, the grouping bound's condition on the age
  rule, no ``tCCD_L`` in the bench, the trunk rule that the router does not
  draw, the APB clock mux's short phase at a ``test_mode`` change, the
  timing models' port differences, the abstract's obstruction of the whole
  outline and the DRC judged in windows below M2.

Release 1.2
-----------

Release 1.2 is the block at commit 2886e4f, layout E2. It is a functional
ECO on layout E1 of release 1.1 that makes three changes you can see at the
ports and registers:

- The DRAM bank XOR follows the block's own burst order: bits 13:10 are
  XORed with ``{lc[0] ^ lr[0], P, 0, 0}``, where ``P`` is the plane. Every
  horizontal, vertical and luma-to-chroma step leaves the bank group, and
  the write-back's step to the next macroblock keeps it only from one column
  in 32, where the bank inside the group changes.
- The version byte of ``ID`` is 0x02, so software can tell the third DRAM
  layout from the part. Release 1.1 shipped its new layout under the ``ID``
  of 1.0 (0x44504201).
- Reference responses whose lines are cached go on while an ``mclk`` reset
  restarts the block, as the specification states. Releases 1.0 and 1.1
  held them until the restart had completed, which failed the bench's wake
  check at seeds 3 and 12 of ``reset_mclk``.

.. list-table:: Bank bits of line block (``lr``, ``lc``)
   :header-rows: 1

   * - Release
     - XOR on bits 13:10
     - Bank group, bits 13:12
     - Bank in the group, bits 11:10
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

E2 is E1 with nine cells added (two plane registers of the miss controller
with their enable logic, two gates for the ``ID`` bits, one gate for the
response valid and two buffers beside far drivers) and one removed, every
other cell in its place, and 70 nets routed again. The sources of 1.0 and
the patches and ECO script of 1.1 are unchanged. ``make gds`` and ``make
eco1`` rebuild R7 and E1 byte for byte, and ``make eco2`` builds E2 from E1,
with ``eco/rtl2.patch`` and ``eco/bench2.patch`` applied to a copy on top
of the 1.1 patches. "Release 1.2: bank map and ID ECO on layout E1" under
runs/ gives the edits and the slack before and after.

Sign-off
~~~~~~~~

``make signoff-eco2 SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of
9d25110 with an empty build folder rebuilt R7 and E1 equal byte for byte to
the released layouts, built E2 equal to its earlier builds, and gave
SIGNOFF PASS with 29 checks passed and none failing, in 2 hours 22 minutes
of sign-off on eight jobs. Every project script in it passed: the clock
report at SS and FF, the scan enable report, the floorplan check, the scan
chain check, the SLVT check, the scan shift simulation, the OCC simulations
of the RTL, the netlist and the SDF at SS and FF, and the four-state reset
check. Its figures are the ``dpb_eco2`` rows of ``runs/signoff.csv``,
committed as 2886e4f. The configuration gives every tool twice the default
time (``patience = 6``), since the timing audits of E2 take over an hour
each on the sign-off machine.

The release run, ``signoff run signoff/dpb_eco2.toml --release`` on E2 in
the same checkout brought to 2886e4f, gave SIGNOFF PASS with 30 checks
passed and none failing, in 1 hour 50 minutes on eight jobs. The record
check found each of the 23 figures equal to its row. Nothing is pending.
Release 1.2 is signed off. Its RTL check, like those of 1.0 and 1.1, waived the burst
scheduler's address, dependence, row-hit and update registers and the AXI
address registers, on the false reason that address bits 39:34 are
constant, so sign-off does not prove that address path and the
read-after-write order of these releases equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (E2)
     - Release 1.1 (E1)
   * - Worst setup, every mode and corner
     - +40.6 ps
     - +40.1 ps
   * - Worst hold, every mode and corner
     - +12.4 ps
     - +12.4 ps
   * - Static IR drop
     - 2.13% (VSS), 2.01% (VDD)
     - 2.13% (VSS), 2.01% (VDD)
   * - Frozen against the start layout, ECO size
     - 7 of 7 against E1; 9 cells added, 1 removed, 0 resized or moved, 70
       nets rerouted
     - 6 of 6 against R7; 0 cells changed, 13 nets rerouted
   * - Mutants caught, all and control
     - 96.7%, 80.0% (5 survivors)
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 229, 8
     - 229, 8
   * - Row opens, workload and grouping case
     - 22%, 14%
     - 25%, 13%
   * - Line-block changes that stay in one bank group, writes and fills
     - 1%, 3%
     - 76%, 62%

Bank groups in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the workload run, 1% of the write-back's changes of line block (4 of 385)
stay in one bank group, and 3% of the fills' (38 of 1,168), against 1% and
33% in 1.0 and 76% and 62% in 1.1. Two of the four write stays are the steps
to the next macroblock from column 15 that the map allows, and two are a
diagonal pair that the scheduler reordered, for which the map has no rule.
Over seeds 1 to 20 the fill figure lies between 3% and 4%. The bench checks
every pair of consecutive line blocks of every run against the rules, and
none breaks them.

Also in this release
~~~~~~~~~~~~~~~~~~~~

- The grouping case's row-open bound was derived without the scheduler's
  age rule. The interface specification now states it with its condition
  (every ten tile writes in a row under 63 ``mclk`` cycles), the case with
  the memory always ready must meet the condition, and the hazards run
  plays the case a second time with the memory ready 30% of the time, where
  the bound is not judged (56 to 64 of 256 rows over seeds 1 to 20).
- The interface specification states the wake bound of 40 ``pclk`` cycles
  from a fill to the first beat, with its count of 13.
- ``make eco2-equiv`` proves E2's netlist equal to the patched RTL. Its
  guide is synthesized from a copy of that RTL which keeps the four
  registers that only the 1.1 map read, since E2 still holds them.
- ``make regress`` runs every bench run on seeds 1 to 20 outside CI.
  Release 1.2 passes all 240 simulations, in the sign-off simulator and in
  the team's simulator.
- The bench of 1.2 waits 1 ns after it forks the APB access of the
  test-mode reset check. Its ``regs`` run had failed in the team's
  simulator, whose order of the forked access and the clock edge in one
  time step is the other that the language allows.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-eco2`` builds the same views as 1.0 from E2, in
``build/eco2/handoff``. Its abstract equals that of 1.0 byte for byte, and
its timing models agree with flat timing of the E2 netlist within 1.75 ps
in every port group ("Hand-off views from R6 and R7" under runs/).

Known limitations
~~~~~~~~~~~~~~~~~

- Intra neighbor and deblock responses still pause while an ``mclk`` reset
  restarts the block, although they need no fill.
- The grouping case's row-open bound holds only while every ten tile writes
  of a row issue within 63 ``mclk`` cycles. A change of the scheduler's age
  rule is left to the next base-layer release.
- The bench does not model ``tCCD_L``, so the bandwidth that the map gains
  is not measured.
- The bench of 1.0 keeps the race of its ``regs`` run in the team's
  simulator. The bench of 1.2 mends it.
- The limitations of 1.1 that the map does not touch remain: the mutant
  survivors, the trunk rule that the router does not draw, the APB clock
  mux's short phase at a ``test_mode`` change, the timing models' port
  differences, the abstract's obstruction of the whole outline and the DRC
  judged in windows below M2.

Release 1.1
-----------

Release 1.1 is the block at commit bf47044, layout E1. It is an ECO of
release 1.0 that changes only the XOR of the DRAM bank bits in the tiled
address map, so that the LPDDR5 bank group follows the line column. E1 is
layout R7 with 14 inputs of the map's eight XOR gates rewired and 13 nets
routed again: no cell was added, removed, resized or moved, and the fill
stayed. The sources of release 1.0 are unchanged on main. ``make gds``
rebuilds R7 and ``make eco1`` builds E1 from it, with the RTL, model, bench
and case changes applied as patches to a copy.

.. list-table:: Bank bits of line block (``lr``, ``lc``)
   :header-rows: 1

   * - Release
     - XOR on bits 13:10
     - Bank group, bits 13:12
     - Bank in the group, bits 11:10
   * - 1.0
     - ``{lr[1:0], lc[1:0]}``
     - ``lc[5:4] ^ lr[1:0]``
     - ``lc[3:2] ^ lc[1:0]``
   * - 1.1
     - ``{lc[1:0], lr[1:0]}``
     - ``lc[5:4] ^ lc[1:0]``
     - ``lc[3:2] ^ lr[1:0]``

In 1.1 horizontally adjacent line blocks lie in different bank groups except
at the step from a column ``lc`` = 31 (mod 32), and vertically adjacent ones
in different banks of one group. Write-back and fills use the one map, and
it stays one to one.

Sign-off
~~~~~~~~

``make signoff-eco1 SIGNOFF_ARGS=--record`` in a clean checkout of 0e68149,
which rebuilt R7 byte for byte and then E1, gave SIGNOFF PASS with 29 checks
passed and none failing, and every project script in it passed. Its figures
are the ``dpb_eco1`` rows of ``runs/signoff.csv``.

The release run, ``signoff run signoff/dpb_eco1.toml --release`` on E1 in
the same checkout brought to bf47044, gave SIGNOFF PASS with 30 checks passed
and none failing, in 2 hours 17 minutes on four jobs. The record check
compared 24 figures with the recorded run and found each within its bar.
Nothing is pending. Release 1.1 is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (E1)
     - Release 1.0 (R7)
   * - Worst setup, every mode and corner
     - +40.1 ps
     - +40.1 ps
   * - Worst hold, every mode and corner
     - +12.4 ps
     - +12.4 ps
   * - Static IR drop
     - 2.13% (VSS), 2.01% (VDD)
     - 2.13% (VSS), 2.01% (VDD)
   * - Frozen against R7, ECO size
     - 6 of 6; 0 cells changed, 13 nets rerouted
     - (not an ECO)
   * - Mutants caught, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 229, 8
     - 229, 8
   * - Row opens, workload and grouping case
     - 25%, 13%
     - 28%, 13%

Also in this release
~~~~~~~~~~~~~~~~~~~~

- The arrival of ``scan_en`` at the SE pins of the ``pclk`` and ``mclk``
  scan flops is bounded in "Malachite-DPB specification", section "Scan
  enable timing", and measured by ``scripts/scan_en_report.tcl`` in ``make
  signoff`` and ``make signoff-eco1``. R7 and E1 both pass, with 212.9 ps of
  margin at the binding window (``pclk``, fall to launch).
- The hazards run ends with a case whose write-back order alternates between
  two rows of one bank, with a row-open bound of 18.75% that the scheduler
  meets at 13% and a scheduler issuing in arrival order fails at 25%.
- The bench checks the address of every burst against its own copy of the
  map, and the workload run prints the share of line-block changes that stay
  in one bank group, for tile writes and fills.

Bank groups in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 31 changes between horizontally adjacent line blocks among the
workload's fills all stayed in one bank group in 1.0, and none does in 1.1.
Both workload figures rise, though: 76% of the write-back's changes of line
block stay in one group in 1.1 against 1% in 1.0, and 62% of the fills'
against 33%. Most changes in the workload lie in one column (the luma and
chroma line blocks of one macroblock, and line rows of one column among the
fills), and 1.1 puts a whole column in one bank group. Whether that costs
bandwidth depends on the controller's ``tCCD_L``, which the bench does not
model. "Release 1.1: bank map ECO on layout R7" under runs/ has the counts.

Delivered views
~~~~~~~~~~~~~~~

``make handoff-eco1`` builds the same views as 1.0 from E1, in
``build/eco1/handoff``. Its abstract equals that of 1.0 byte for byte, and
its timing models agree with flat timing of the E1 netlist within 3 ps or
0.1% of the slack in every port group ("Hand-off views from R6 and R7" under
runs/).

Known limitations
~~~~~~~~~~~~~~~~~

- The share of line-block changes that stay in one bank group rises in the
  workload, as above. The bench does not model ``tCCD_L``.
- The bench's address check alone would not catch a map that moves line
  blocks within a group of 64 columns; the model's match of tile writes and
  the data checks do.
- The grouping case needs a fast write channel, checks writes only and
  cannot tell a broken direction rule from a working one.
- The scan enable report runs at SS only and bounds no earliest arrival.
- The limitations of release 1.0 below hold for 1.1 as well, except that the
  path from ``scan_en`` to the scan enable pins is now bounded.
- Nothing is listed as pending in sign-off.

Release 1.0
-----------

Release 1.0 is the block at commit 42034d0, with the RTL frozen at 78ea456
and layout R7. Later commits leave its RTL, constraints and layout scripts
as they are. They add release 1.1, the bench's new checks and case, and the
scan enable report, and ``make gds`` still rebuilds R7 from main.
``make gds`` rebuilds layout R7 from a clean checkout: the clean checkout of
caff26e, whose flow and sources equal those of 42034d0, gave a routed DEF
and netlist equal byte for byte to those of R7.

Sign-off
~~~~~~~~

The release run, ``signoff run signoff/dpb.toml --release`` in a clean
checkout of 42034d0 on layout R7, gave SIGNOFF PASS with 29 checks passed
and none failing, in 2 hours 22 minutes on four jobs. The record check
compared 21 figures with the run that wrote ``runs/signoff.csv`` and found
each within its bar. Nothing is pending. The full ``make signoff`` run on
the same layout, with the project's own scripts, also passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Worst setup, every mode and corner
     - +40.1 ps
   * - Worst hold, every mode and corner
     - +12.4 ps
   * - Static IR drop
     - 2.13% (VSS), 2.01% (VDD)
   * - Mutants caught, all and control
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.7%, 99.7%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 229, 8

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` builds, from the routed design, the GDS with the kit's
cells merged, the netlist, one SPEF (the kit has one extraction corner), the
abstract LEF, one SDC per mode and six Liberty models (``func``, ``shift``
and ``capture`` at SS and FF). The abstract is checked pin by pin against
the routed DEF, and each model against flat timing of the routed netlist
("Hand-off views from R6 and R7" under runs/). The views are built, not committed. The chip
team's guide is "Malachite-DPB integration", and the test team's note is
"Malachite-DPB OCC programming".

Known limitations
~~~~~~~~~~~~~~~~~

- Cells: 125,244 placed (103,781 logic cells at synthesis without buffers
  and ties), more than twice the first estimate of 48,000. The estimate was
  corrected to the measured size before the layout, and the sign-off size
  bar of 144,000 holds.
- Mutant survivors: 4 of the 50 drawn mutants survive the bench (96.7% of
  all, 85.0% of control mutants caught). Two are believed or shown
  equivalent, one only delays the drain after a ``pclk`` reset by a few
  ``mclk`` cycles, and one was shown equivalent at every use by simulation.
  The README lists them with their reasons.
- Estimates: paths through the ten macros rest on their typical-only
  Liberty views at SS and FF, so slack, the timing models' macro arcs and
  the OCC figures near the macros are estimates. The kit has no layout for
  its macros, so DRC and LVS take them as their LEF pins.
- The timing models agree with flat timing per port group within 3 ps or
  0.1% of the slack, but port by port by up to 19.6 ps, and they carry no
  maximum-delay bound (crossings, resets, the ports in ``shift``).
- The abstract obstructs M1 to M7 over the whole outline and the PLL
  keep-out on every layer, so the chip's floorplan must let the PLLs lie
  inside the block's outline.
- The path from ``scan_en`` to the scan enable pins of the PLL domains is
  timed in no mode. The scan enable report added later bounds it, and R7
  passes with 212.9 ps of margin.
- The clock trunks' rule of double width is not applied by the router.
- Nothing is listed as pending in sign-off.
