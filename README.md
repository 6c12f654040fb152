# Malachite-DPB

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of an
H.264 High 4:2:2 decoder pipe. It keeps the slot table and tiled address map
of 16 reference frames in LPDDR5, caches reference tiles for motion
compensation, holds the intra and deblocking neighbor lines of one macroblock
row, and writes reconstructed macroblocks back over AXI4. One block serves
DCI 4K at 120 frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is one flat
hard block in ASAP7 with a 1.0 GHz pixel clock and an 800 MHz memory clock,
ten SRAM macros and about 113,000 placed cells.

![Placed floorplan: the macro row with the two cache macros, the intra macro and the four deblock macros, the south band with the write-back register files and the 256x64 intra macro, and the SE keep-out](doc/images/dpb_placed.png)

The block is **not signed off**. The RTL, the bench and the flow through
placement are complete; clock trees, routing and the sign-off run are the
open work (see "Open" below).

## Targets and results

Figures come from the runs and commits named. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS after placement, pclk | WNS within 5% (-50 ps) | +99.7 ps | P3, 5804419 |
| Setup at SS after placement, mclk | WNS within 5% (-62 ps) | +192.7 ps | P3, 5804419 |
| Setup and hold in all modes at SS and FF, routed | closed | not run | |
| Insertion delay, PLL pin to sinks | at most 420 ps | pclk 284 to 352 ps, mclk 238 to 288 ps (trial tree, estimate) | P3, 5804419 |
| Skew within pclk and mclk | at most 80 ps | pclk 68 ps, mclk 50 ps (trial tree, estimate) | P3, 5804419 |
| Outline | 1.6:1, 53% at the floorplan | die 340.31 x 212.49 um, 53.0% | P3, 5804419 |
| Layers | M1 to M7 | grid and pins to M7; not routed | P3 |
| Static IR drop | at most 3% per rail | not run | |
| SLVT share | at most 35% of cells | 4.9% after placement | P3, 5804419 |
| Scan chains | at most 1,400 flops, one domain each | 24 chains; 1,090 flops the longest in a trial stitch | trial stitch at 64f788e |
| Cells at synthesis | sign-off ceiling 96,000 x 1.5 | 103,326 | P3, 5804419 |
| Throughput, `mb_cycles` | at most 240 | 229 | bench workload, 5804419 |
| Hit latency, `hit_cycles` | at most 8 | 8 | every bench run, 5804419 |
| Bench | all runs pass | 12 of 12 | sign-off bench check, 5804419 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | sign-off coverage check, 1d289db |
| Mutants | sign-off bars | passed, 9 survivors noted | sign-off mutants check, 1d289db |
| OCC simulation | two pulses per capture, none in shift | passes on RTL | scripts/occ_sim.sh, 6cc08c6 |
| Protocol models | no error, no deadlock | both pass | make model, e05dc66 |

## Closed

- RTL of every unit and the ten macros at full size, with the reference model
  and a self-checking bench of twelve runs.
- Constraints of the modes `func`, `shift` and `capture`, synthesis, the
  designed floorplan and placement with setup met at SS in every clock.
- Equivalence of the placed netlist with the RTL (with `scan_en` held at 0).

## Open

- Clock trees, routing, GDS and the full sign-off run in every mode. Until
  they run, `signoff/pending` lists the checks that need a routed database.
- Insertion and skew are trial-tree estimates; the own script that measures
  them on the built tree is not written yet.
- A tile being written again after an `mclk` reset is dropped by a later
  `pclk` reset before it is issued (found by the message model); the
  interface specifies that it completes.
- The cell count is more than twice the plan's 48,000; the plan was corrected
  to the measured size (see [runs/trial_netlist.rst](runs/trial_netlist.rst)).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants, then synthesis through placement, equivalence, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages; each is redone only when the content of its inputs changes |
| `make equiv`, `make early`, `make check` | equivalence, early sign-off and the floorplan check of the placed design |
| `make model` | the Murphi models of the protocol (outside CI) |
| `scripts/occ_sim.sh`, `tools/xcheck.sh` | the OCC simulation and the four-state reset check |

Make `build/` a link to a folder of your own (for example under
`/var/cache`) before the first run.

The flow needs these tools: the machine's `signoff` command (the sign-off
itself; only SIGNOFF PASS is signed off), the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and GDS, Verilator and Icarus Verilog, and
Rumur for the protocol models.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst); the review table is in
[doc/design_review.rst](doc/design_review.rst).
