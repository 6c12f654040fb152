# Malachite-DPB

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of an
H.264 High 4:2:2 decoder pipe. It keeps the slot table and tiled address map
of 16 reference frames in LPDDR5, caches reference tiles for motion
compensation, holds the intra and deblocking neighbor lines of one macroblock
row, and writes reconstructed macroblocks back over AXI4. One block serves
DCI 4K at 120 frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is one flat
hard block in ASAP7 with a 1.0 GHz pixel clock and an 800 MHz memory clock,
ten SRAM macros and 128,800 cells after routing (layout R10 of release 1.5).

![Floorplan of layout R10: the macro row of the reference cache, intra and deblock line macros, the write-back register files in the south band, cells coloured by the clock of the registers they feed, the pclk trunk with its four taps, the mclk trunk, the PLL keep-out and the pin edges](doc/images/dpb_r10.png)

`scripts/floorplan_picture.py` draws the picture from the routed DEF of R10
(`PLATFORM_DIR=... DEF=build/r10/final.def IMAGE=doc/images/dpb_r10.png`
with KLayout's Python). [doc/images/dpb_floorplan.png](doc/images/dpb_floorplan.png)
shows R7 of release 1.0, [doc/images/dpb_eco2.png](doc/images/dpb_eco2.png)
the ECO of 1.2, [doc/images/dpb_r8.png](doc/images/dpb_r8.png) R8 of 1.3,
and [doc/images/dpb_r9.png](doc/images/dpb_r9.png) R9 of 1.4.

## Releases

| Release | Commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | 42034d0 (RTL 78ea456) | R7 | signed off: SIGNOFF PASS in the release run |
| 1.1 | bf47044 | E1, a metal-only ECO on R7 | signed off: SIGNOFF PASS in the release run |
| 1.2 | 2886e4f | E2, a functional ECO on E1 | signed off: SIGNOFF PASS in the release run |
| 1.3 | f6b50d4 | R8, a new layout run of the repaired RTL (`make r8`) | signed off: SIGNOFF PASS in the release run |
| 1.4 | 88ff0b1 | R9, a new layout run of the RTL of 1.3 with the tile counts kept in range (`make r9`) | signed off: SIGNOFF PASS in the release run |
| 1.5 | c561a16 | R10, a new layout run of the RTL of 1.4 with the stale flag of waiting requests (`make r10`) | signed off: SIGNOFF PASS in the release run |

The RTL checks of the sign-off of 1.0, 1.1 and 1.2 waived the burst
scheduler's `addr`, `depend`, `hit` and `update_` registers and the AXI
master's `axi_araddr` and `axi_awaddr` (`[[retimed]]`, "Constant address
bits"). Its reason is false: address bits 39:34 are not constant. Without
the waiver, 562 registers of R7 differ from the RTL, because the check read
the scheduler's unpacked `addr` array as a memory whose bits it numbered
from 0. Sign-off of those releases therefore does not prove their DRAM
address path and read-after-write order equal to the RTL. Release 1.3 packs
the array, and its configuration has no such entry.

Release 1.1 changed the DRAM bank XOR under the `ID` of 1.0 (0x44504201).
Release 1.2 changed the bank XOR again, raised the version byte of `ID` to
0x02 and let cached reference responses go on while an `mclk` reset
restarts the block. Release 1.3 keeps the map and `ID` of 1.2 and repairs
six faults of its RTL: ready and valid outputs high at the first edge after
a reset pin falls, tile writes overtaking fills of requests accepted before
their macroblock, positions past 16383 wrapping, whole lookup groups retried
after a slot update, in-flight fills whose lines were reused after an
invalidation, and a `pclk` reset late in the table copy leaving the table
empty. The repair was too wide for an ECO, so R8 is a new run of the flow
of R7 on the patched RTL, with the same floorplan; its pins keep their edges
and groups but not their positions. See
[doc/release_notes.rst](doc/release_notes.rst) and
[runs/r8_repair.rst](runs/r8_repair.rst).

Release 1.4 keeps the map, `ID` and features of 1.3 and mends one cause
with two faces: the 8-bit tile counts that order tile writes and fills went
out of range once 128 or more tiles were taken while a reference request
waited for its lookup (for example behind responses that `ref_rsp_ready`
holds back). The request's fill was then never issued and every later
request stopped behind it, or a new picture in its slot reached it. Every
stored count is now held at most 64 behind the count of published tiles,
so the order holds however long a request waits. R9 is a new run of the
flow of R7 on the patched RTL, with the same floorplan, and with one stage
more that routes again the eight nets that detailed routing left with
shorts. See [runs/r9_repair.rst](runs/r9_repair.rst).

Release 1.5 keeps the map, `ID` and features of 1.4 and mends the cache's
use of the 4-bit slot generation. A request that waited for its lookup
while its slot was committed 16 times (or 32, or changed 16 times by
commits and new pictures) carried the slot's current generation again, so
its fill of the old frame was kept in the cache and a later request for the
same block returned the old planes. Each waiting request now carries a
stale flag, set when its slot changes, which joins the tag: a stale request
never hits a current line, and the lines that it allocates serve it alone
and are never kept. R10 is a new run of the flow of R7 on the patched RTL,
with the same floorplan; detailed routing left no violation, so it needs no
routing repair. See [runs/r10_stale_flag.rst](runs/r10_stale_flag.rst).

The RTL, constraints and scripts of every release stay on main, outside CI
except where the table under "Using the repository" says. `make gds` builds
R7, `make eco1` E1 on R7, `make eco2` E2 on E1, `make r8` R8, `make r9`
R9 and `make r10` R10. In a clean checkout of c561a16, `make eco2` rebuilt
R7, E1 and E2, `make r8` rebuilt R8 and `make r9` rebuilt R9, each with a
DEF equal byte for byte to that of the released layout (MD5 cfd9719e,
36a2fd83, 4203e43b, dc08f8d5 and c234dd38). Their scripts and patches run
at that commit and at later ones that leave them as they are.

## Targets and results of release 1.5

Figures come from `make signoff-r10 SIGNOFF_ARGS="--record -j 8"` in a
clean checkout of 68dbcdb with an empty build folder, which rebuilt R10
(DEF MD5 53c6027c, equal byte for byte to the earlier build) and ran the
sign-off and every project script in 1 hour 35 minutes. It ended SIGNOFF
PASS with 28 checks passed, every project script passed, and its figures
are the `dpb_r10` rows of [runs/signoff.csv](runs/signoff.csv), committed
as c561a16. The release run on c561a16, `signoff run signoff/dpb_r10.toml
--release` on R10 in the same checkout, gave SIGNOFF PASS with 29 checks
passed in 71 minutes, and its record check found all 23 figures equal to
the rows. The commits after c561a16 change documents only. No target or
goal of release 1.4 was relaxed. Against R9, setup slack fell from +30.1 to
+22.6 ps and hold slack from +14.8 to +11.9 ps (both on port paths that the
mend does not touch), `pclk` skew at SS rose from 55.4 to 60.0 ps, the
latest `pclk` insertion from 354.9 to 377.2 ps and the SLVT share from
3.70% to 3.98%, each within its limit.

| Target | Limit | Measured on R10 |
|---|---|---|
| Setup, `func`, `shift`, `capture` at SS, TT, FF | met | met in 57 of 57 items; worst +22.6 ps (`dbk_wr_valid` to `u_line_stores.u_dbk_store.u_order.token[3]`, `func` at SS) |
| Hold, every mode and corner | met | met; worst +11.9 ps (`rec_mb_x[1]` to `u_wb_pack.u_beat.out_data[161]`, `func` at FF) |
| Slew, load, port buffers | Liberty and SDC limits | met, 19 of 19 items |
| Insertion delay | at most 420 ps | `pclk` 317.3 to 377.2 ps, `mclk` 263.1 to 304.0 ps at SS; at most 259.1 and 198.1 ps at FF |
| Skew within `pclk` and `mclk` | at most 80 ps | `pclk` 60.0 ps, `mclk` 40.9 ps at SS; 45.7 and 22.9 ps at FF |
| `scan_en` at the SE pins | the plan's windows | met; binding window `pclk` fall, 1,685.2 of 1,978 ps |
| Outline, keep-out, pin edges | 72,600 um2, the plan's edges | die 340.74 x 213.03 um, 77 of 77 in the floorplan check |
| Static IR drop | at most 3% per rail | VDD 2.00%, VSS 2.13% |
| DRC, LVS, equivalence, RTL | pass | DRC 3 of 3, LVS 7 of 7, equivalence 6 of 6, RTL 7 of 7 with no waiver (7 of 78,558 points by random cycles) |
| SLVT share | at most 35% | 3.98% (5,122 of 128,759 cells) |
| Scan chains | at most 1,400 flops, one domain each | 24 chains, 1,114 flops the longest, 220 of 220 items |
| Scan shift, OCC and four-state reset simulations | pass | all 24 chains flush; OCC on the RTL, the netlist and with SDF at SS and FF; reset check on the patched RTL |
| Bench and gate-level runs | all pass | 18 of 18 items; gate-level 24 of 24 |
| Coverage | 90% of lines and branches | 99.7% and 99.8% |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 85% (17 of 20); 5 survivors, listed under Open |
| Cycles a macroblock, `hit_cycles` | at most 240 on cache hits, at most 8; the sign-off limits hold the workload's `mb_cycles` to 240 | `mb_cycles` 225 in the workload (pan of 14 new lines a macroblock, reads answered after 8 to 16 `mclk` cycles), `hit_cycles` 8 |
| Row opens, workload and grouping case | at most 37.5% and 18.75% | 22% and 14% |
| Line-block changes in one bank group, writes and fills | the map's rule for each pair, in every run | met; workload shares 1% (2 of 384) and 3% (39 of 1,148), within the goals of 1% and 33% |
| Power, workload at TT | recorded | 119.0 mW |
| Constraint audits | pass | `sdc` 35 of 35, `exceptions` 3 of 3, `constrained` 26 of 26, `clocks` 27 of 27 |

## Closed

- Releases 1.0, 1.1 and 1.2, signed off, with their flows kept on main.
  Their RTL checks waived the scheduler and AXI address registers, as said
  above.
- Release 1.3: the six faults of 1.2, each with a test that fails on the
  RTL of 1.2 and passes on the repair, laid out as R8, and the RTL check
  without the address waiver ([runs/r8_repair.rst](runs/r8_repair.rst)).
  The release run at f6b50d4 gave SIGNOFF PASS with 29 checks passed,
  and `make eco2` at that commit still rebuilt R7, E1 and E2 byte for
  byte.
- Release 1.4: the tile counts of waiting requests kept in range, with
  `long_wait_fill` and `long_wait_picture`, which fail on the RTL of 1.3
  and pass on 1.4, laid out as R9 with a routing repair stage
  ([runs/r9_repair.rst](runs/r9_repair.rst)). The release run at 88ff0b1 gave SIGNOFF PASS with 29 checks passed,
  and `make eco2` and `make r8` at that commit still rebuilt R7, E1, E2
  and R8 byte for byte.
- Release 1.5: the stale flag of requests that wait through changes of
  their slot, with `generation_wrap_wait`, which fails on the RTL of 1.4
  at 16 and 32 commits and passes on 1.5, laid out as R10
  ([runs/r10_stale_flag.rst](runs/r10_stale_flag.rst)). The release run at c561a16 gave SIGNOFF PASS with 29 checks passed, and `make eco2`, `make r8` and `make r9` at that commit still rebuilt R7, E1, E2, R8 and R9 byte for byte.
- Release 1.2: the bank map of the block's own burst order, the `ID`
  version and the response fix as a functional ECO on E1 (`make eco2`),
  with nine cells added and every other cell in its place
  ([runs/eco2_bank_map.rst](runs/eco2_bank_map.rst)).
- The `reset_mclk` wake failure at seeds 3 and 12, caused by `ref_align`
  and fixed in 1.2 ([runs/reset_mclk_wake.rst](runs/reset_mclk_wake.rst)).
- The grouping case with a slow write channel, traced to the scheduler's
  age rule, with the bound corrected in the specification
  ([runs/grouping_write_ready.rst](runs/grouping_write_ready.rst)).
- A seed regression (`make regress`). On 1.2, 240 of 240 simulations pass
  in the sign-off simulator and in the team's simulator, after a race of
  the bench in the `regs` run was mended
  ([runs/seed_regression.rst](runs/seed_regression.rst)).
- The project's own equivalence proof of E2 (`make eco2-equiv`) passes in
  three minutes with a guide that keeps the four registers of the 1.1 map
  that E2 still holds. On a wrong netlist it fails with no answer, not
  with a trace.
- Hand-off views of each release. E2's abstract equals 1.0's byte for
  byte, and its timing models agree with flat timing within 1.75 ps per port
  group ([runs/handoff_views.rst](runs/handoff_views.rst)). R8's abstract
  matches its routed layout. `make handoff-r9` passes: R9's abstract
  matches its routed layout, and its timing models agree with flat timing
  within 1.3 ps in each of the 64 port group comparisons (at single ports
  the models read up to 20.6 ps less slack). R10's abstract matches its
  routed layout; its timing models are listed under Open.

## Open

- The timing models of R8 (release 1.3) fail the project's check against
  flat timing in 9 of 64 port groups (`make handoff-r8`): they read up to 15.6 ps less
  slack than flat timing in sta (AXI input hold at SS) and never more than
  0.8 ps more. The layout tool's timer, which writes them, shortens the
  delay of a cell whose inputs on one net switch together, such as a mux
  cell with the port's net on two pins, and sta does not. The same effect
  gave the port differences of up to 19.6 ps on R7
  ([runs/r8_repair.rst](runs/r8_repair.rst)).
- The timing models of R10 (release 1.5) fail the same check in 2 of 64
  port groups (`make handoff-r10`): AXI input hold at FF in `func` and
  `capture`, where the models read 3.95 and 5.24 ps less slack than flat
  timing. At 258 `axi_rdata` ports the models read up to 10.0 ps less hold
  slack, by the same effect (the input buffer of `axi_rdata[107]` drives
  pins A2 and C1 of one OA222 cell). R9's models showed the same port
  differences, but there `axi_bid[3]`, equal in both, set the group's
  worst. No group reads more than 0.3 ps more slack in the models than in
  flat timing, and no single port more than 3.5 ps (`ref_req_ready`)
  ([runs/r10_stale_flag.rst](runs/r10_stale_flag.rst)).
- The seed regression of 1.5 (`make regress TREE=build/r10/src/design.json`)
  passes 238 of 240 simulations, as those of 1.3 and 1.4 did: at seeds 4 and
  18 the `reset_edge` stimulus (in the `reset_apb` run) never resets `mclk`
  while `axi_awvalid` offers a transfer, and the run fails its own stimulus
  check. Sign-off's seed passes.
- Weaknesses of the 1.3 repair: `rec_ready` can fall while a request of
  the tile's slot waits for its lookup behind `ref_rsp_ready` (stated in
  the interface); after a slot write every older request holds tile writes
  of any slot until it is looked up, which no run measures; the owner-test
  part of the invalidation fix and a case without a flush are not shown
  failing on 1.2; `apb_regs` can drop a real AXI error inside its settle
  window after an `mclk` reset.
- Weaknesses of the 1.4 tests: they try 16 to 240 tiles in steps of 16,
  never 241 to 255 or more than 255; RA waits only behind a full request
  table, never behind a busy miss entry; no run combines a long wait with
  a slot write, so the floor of the slot write's count in `write_order` is
  not exercised; a fill already due that waits for room in the scheduler
  window keeps its count unchanged, which no run shows staying in range.
- Weaknesses of the 1.5 test: `generation_wrap_wait` tries one request
  shape, update counts near 16 and 32 and at most two new pictures a trial
  (none in place of every commit), with no reset, flush or
  `ref_rsp_ready` toggling during the commits; the plane contents are the
  same at every seed; it relies on the full request table to keep R0
  waiting for its lookup and does not observe it; only row 0 is named by
  planes, the other rows are checked by the model alone. Two requests
  whose slot changed while they waited no longer share a fill, which no
  run measures.
- Mutant survivors (5 of the 30 drawn in the record run of R10): the
  scheduler's `issued[1]` and `stage_keep`, two of the request table's
  clearing of a waiting bit, which survived on earlier layouts as well, and
  the increment of the slot generation in `tag_array` (`+ 1` made `+ 0`).
  The stale flag now decides everything that the generation decided, so
  with the generation held constant every tag compare and stale mark gives
  the same result (argued in [runs/r10_stale_flag.rst](runs/r10_stale_flag.rst),
  not proved by a tool), and no bench run can tell the two apart. The
  generation stays in the tag as the plan gives it.
- The intra and deblock responses still pause while an `mclk` reset
  restarts the block, although they need no fill. No bench run measures
  them across a restart.
- The grouping case's row-open bound holds only while every ten tile writes
  of a row issue within 63 `mclk` cycles, since the scheduler's age rule
  then breaks the runs. A change of the age rule is left to the next
  base-layer release. The workload's bound of 37.5% was derived without the
  age rule as well, and the workload was not run with a slow memory.
- The bench does not model `tCCD_L`, so the bandwidth that the 1.2 map
  gains is not measured. Its address check decodes each burst with its own
  copy of the map, which catches a wrong map only through the data checks.
- The `pclk` and `mclk` trunks carry a rule of double width and spacing
  that the router does not draw. The four `pclk` taps are balanced at SS
  only, and the scan enable report runs at SS only.
- The static APB clock mux can cut an `apb_clk` phase short when
  `test_mode` changes, which the specification allows.
- The abstract obstructs the whole outline.
- DRC of the whole die was judged for every rule on M2 to M7 on R6; the
  front-end, V0, M1, V1 and V2 rules only in the sign-off windows.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants of 1.5's patched copy, and of lock, design and bench of 1.2's, beside synthesis, placement, equivalence, the early sign-off and the floorplan check of R10; then synthesis and placement of 1.0's RTL |
| `make r10` | release 1.5: the patched copy of the sources in `build/r10/src` (`make r10-src`) and the flow of R7 on it to R10 in `build/r10` (`make r10-place`, `r10-route`, `r10-check`, `r10-equiv` for placement, routing, its floorplan check and its equivalence) |
| `make r9` | release 1.4: the patched copy of the sources in `build/r9/src` (`make r9-src`) and the flow of R7 on it to R9 in `build/r9`, with the routing repair before the ECO rounds (`make r9-place`, `r9-check`, `r9-equiv` for placement, its floorplan check and its equivalence) |
| `make r8` | release 1.3: the patched copy of the sources in `build/r8/src` (`make r8-src`) and the flow of R7 on it to R8 in `build/r8` (`make r8-place`, `r8-check`, `r8-equiv` for placement, its floorplan check and its equivalence) |
| `make gds` | the flow of 1.0 to R7 (`make synth`, `floorplan`, `place`, `cts`, `route`, `eco` for single stages) |
| `make eco1`, `make eco2` | the ECO of 1.1 on R7 in `build/eco1`, and of 1.2 on E1 in `build/eco2` |
| `make eco2-report`, `make eco2-equiv` | the ECO report of 1.2 (cells, nets, slack before and after), and the equivalence of E2's netlist with the patched RTL |
| `make signoff-r10`, `make signoff-r9`, `make signoff-r8`, `make signoff`, `make signoff-eco1`, `make signoff-eco2` | the full sign-off of a release with the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff-r10`, `make handoff-r9`, `make handoff-r8`, `make handoff`, `make handoff-eco1`, `make handoff-eco2` | the hand-off views of a release and their checks |
| `make regress` | every bench run on seeds 1 to 20 (`SEEDS=`), on the tree of 1.2 or another (`TREE=`, for example `build/r10/src/design.json`) |

Make `build/` a link to a folder of your own (for example under
`/var/cache`) before the first run. Run one full sign-off at a time.

The project needs the machine's `signoff` command, which is the sign-off
itself (only SIGNOFF PASS is signed off), the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and sta, KLayout, Verilator,
Icarus Verilog and Rumur.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the chip team's guide in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/README.rst](runs/README.rst).
