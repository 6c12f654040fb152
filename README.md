# Malachite-DPB

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of an
H.264 High 4:2:2 decoder pipe. It keeps the slot table and tiled address map
of 16 reference frames in LPDDR5, caches reference tiles for motion
compensation, holds the intra and deblocking neighbor lines of one macroblock
row, and writes reconstructed macroblocks back over AXI4. One block serves
DCI 4K at 120 frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is one flat
hard block in ASAP7 with a 1.0 GHz pixel clock and an 800 MHz memory clock,
ten SRAM macros and 125,000 cells after routing.

![Floorplan of the block: the macro row of the reference cache, intra and deblock line macros, the write-back register files in the south band, cells coloured by the clock of the registers they feed, the pclk trunk with its four taps, the mclk trunk, the PLL keep-out and the pin edges](doc/images/dpb_floorplan.png)

`scripts/floorplan_picture.py` draws the picture from the routed DEF, and
[doc/images/dpb_eco2.png](doc/images/dpb_eco2.png) shows the ECO of 1.2.

## Releases

| Release | Commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | 42034d0 (RTL 78ea456) | R7 | signed off: SIGNOFF PASS in the release run |
| 1.1 | bf47044 | E1, a metal-only ECO on R7 | signed off: SIGNOFF PASS in the release run |
| 1.2 | 2886e4f | E2, a functional ECO on E1 | signed off: SIGNOFF PASS in the release run |
| 1.3 | not yet released (sources at 3660306) | R8, a new layout run of the repaired RTL (`make r8`) | not signed off: the full sign-off of R8 has not been run |

Release 1.1 changed the DRAM bank XOR. Its new layout kept the `ID` of 1.0
(0x44504201), so software cannot tell 1.1 from 1.0 by `ID`. Release 1.2
changes the bank XOR again, so that the bank group changes at every step of
the block's own burst order, raises the version byte of `ID` to 0x02, and
lets reference responses from the cache go on while an `mclk` reset restarts
the block. The RTL, constraints and scripts of every release stay on main.
In a clean checkout of 9d25110, `make signoff-eco2` rebuilt R7 and E1
equal byte for byte to the released layouts, and E2 equal to its earlier
builds. See [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results of release 1.2

Figures come from `make signoff-eco2 SIGNOFF_ARGS="--record -j 8"` in a
clean checkout of 9d25110 with an empty build folder, which rebuilt R7, E1
and E2 and ran the sign-off and every project script in 3 hours. It ended
SIGNOFF PASS with 29 checks passed, every project script passed, and its
figures are the `dpb_eco2` rows of [runs/signoff.csv](runs/signoff.csv),
committed as 2886e4f. The release run on that commit,
`signoff run signoff/dpb_eco2.toml --release`, gave SIGNOFF PASS with 30
checks passed, and its record check found all 23 figures equal to the rows.
[runs/eco2_bank_map.rst](runs/eco2_bank_map.rst) has both runs.

| Target | Limit | Measured on E2 |
|---|---|---|
| Setup, `func`, `shift`, `capture` at SS, TT, FF | met | met in 57 of 57 items; worst +40.6 ps |
| Hold, every mode and corner | met | met; worst +12.4 ps |
| Slew, load, port buffers | Liberty and SDC limits | met, 19 of 19 items |
| Insertion delay | at most 420 ps | `pclk` 296.3 to 351.6 ps, `mclk` 257.8 to 291.2 ps at SS; at most 240.1 and 189.7 ps at FF |
| Skew within `pclk` and `mclk` | at most 80 ps | `pclk` 55.3 ps, `mclk` 33.5 ps at SS; 44.4 and 16.9 ps at FF |
| `scan_en` at the SE pins | the plan's windows | met; binding window `pclk` fall, 1,765.1 of 1,978 ps |
| Outline, keep-out, pin edges | 72,600 um2, the plan's edges | die 340.74 x 213.03 um, 77 of 77 in the floorplan check |
| Frozen against E1 | ports, pins, order, outline, placement, tree | 7 of 7 items, the removed gate and the two new registers excepted |
| ECO size | the configuration's goals | 9 cells added, 1 removed, 0 resized or moved, 70 nets rerouted; 10 of 10 goals |
| Static IR drop | at most 3% per rail | VSS 2.13%, VDD 2.01% |
| DRC, LVS, equivalence, RTL | pass | DRC 3 of 3, LVS 7 of 7, equivalence 6 of 6, RTL 7 of 7 (20 of 77,388 points by random cycles) |
| SLVT share | at most 35% | 3.66% (4,584 of 125,252 cells) |
| Scan chains | at most 1,400 flops, one domain each | 24 chains, 1,091 flops the longest, 220 of 220 items |
| Scan shift, OCC and four-state reset simulations | pass | all 24 chains flush; OCC on the RTL, the netlist and with SDF at SS and FF; reset check on the patched RTL |
| Bench and gate-level runs | all pass | 18 of 18 items; gate-level 24 of 24 |
| Coverage | 90% of lines and branches | 99.7% and 99.7% |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30) and 80% (16 of 20); 5 survivors, listed under Open |
| Cycles a macroblock, `hit_cycles` | at most 240 on cache hits, at most 8; the sign-off limits hold the workload's `mb_cycles` to 240 | `mb_cycles` 229 in the workload (pan of 14 new lines a macroblock, reads answered after 8 to 16 `mclk` cycles), `hit_cycles` 8 |
| Row opens, workload and grouping case | at most 37.5% and 18.75% | 22% and 14% |
| Line-block changes in one bank group, writes and fills | the map's rule for each pair, in every run | met; workload shares 1% (4 of 385) and 3% (38 of 1,168), within the 1.2 ECO's goals of 1% and 33%; 76% and 62% in 1.1 |
| Power, workload at TT | recorded | 118.8 mW |
| Constraint audits | pass | `sdc` 35 of 35, `exceptions` 3 of 3, `constrained` 26 of 26, `clocks` 27 of 27 |

## Closed

- Releases 1.0, 1.1 and 1.2, signed off, with their flows kept on main.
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
  group ([runs/handoff_views.rst](runs/handoff_views.rst)).

## Open

- Release 1.3 (`eco/rtl3.patch`, `eco/bench3.patch`, `make r8`,
  `signoff/dpb_r8.toml`) repairs six faults of 1.2: ready and valid
  outputs high at the first edge after a reset pin falls, tile writes
  overtaking fills of requests accepted before their macroblock, positions
  past 16383 wrapping, whole lookup groups retried after a slot update,
  in-flight fills whose lines were reused after an invalidation, and a
  `pclk` reset late in the table copy leaving the table empty. Each of the
  six tests fails alone on the RTL of 1.2 and passes on the repair (seed 1).
  On R8 (flow report: `pclk` setup +29.9 ps at SS, hold met) these sign-off
  checks passed with `--only`: lock, design, bench (18 of 18), coverage,
  mutants, size, structure, equivalence, crossings and RTL. The full
  sign-off, the release run and the hand-off views of R8 have not been run,
  so 1.3 is not signed off. R8's pins keep their edges and groups, but 1,918
  pin positions differ from R7's, so the pin tables of the integration guide
  are still those of R7.
- The RTL check of releases 1.0, 1.1 and 1.2 waived the burst scheduler's
  `addr`, `depend`, `hit` and `update_` registers and the AXI master's
  `axi_araddr` and `axi_awaddr` (`[[retimed]]`, "Constant address bits").
  Its reason is false: address bits 39:34 are not constant. The 562
  registers differed because the scheduler's unpacked `addr` array was read
  as a memory whose bits the check numbered from 0, so it paired netlist bit
  k with RTL bit k - 6. Sign-off of those releases therefore does not prove
  their DRAM address path and read-after-write order equal to the RTL. The
  configuration of 1.3 has no such entry, and its RTL check passes on R8.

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
- Mutant survivors (5 of those drawn at 9d25110): the scheduler's
  `issued[1]` and `stage_keep`, two mutants of the request table's clearing
  of a waiting bit, and `alloc_valid` in the load of `row_base1`. The same
  sites survived on R7 and E1.
- The `pclk` and `mclk` trunks carry a rule of double width and spacing
  that the router does not draw. The four `pclk` taps are balanced at SS
  only, and the scan enable report runs at SS only.
- The static APB clock mux can cut an `apb_clk` phase short when
  `test_mode` changes, which the specification allows.
- The timing models differ from flat timing by up to 19.6 ps at single
  ports, and the abstract obstructs the whole outline.
- DRC of the whole die was judged for every rule on M2 to M7; the
  front-end, V0, M1, V1 and V2 rules only in the sign-off windows.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants of 1.3's patched copy, and of lock, design and bench of 1.2's, beside synthesis, placement, equivalence, the early sign-off and the floorplan check of R8; then synthesis and placement of 1.0's RTL |
| `make gds` | the flow of 1.0 to R7 (`make synth`, `floorplan`, `place`, `cts`, `route`, `eco` for single stages) |
| `make eco1`, `make eco2` | the ECO of 1.1 on R7 in `build/eco1`, and of 1.2 on E1 in `build/eco2` |
| `make eco2-report`, `make eco2-equiv` | the ECO report of 1.2 (cells, nets, slack before and after), and the equivalence of E2's netlist with the patched RTL |
| `make signoff`, `make signoff-eco1`, `make signoff-eco2` | the full sign-off of a release with the project's own checks, about three hours each; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff`, `make handoff-eco1`, `make handoff-eco2` | the hand-off views of a release and their checks |
| `make regress` | every bench run on seeds 1 to 20 (`SEEDS=`), on the tree of 1.2 or another (`TREE=`) |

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
