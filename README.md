# Malachite-DPB

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of an
H.264 High 4:2:2 decoder pipe. It keeps the slot table and tiled address map
of 16 reference frames in LPDDR5, caches reference tiles for motion
compensation, holds the intra and deblocking neighbor lines of one macroblock
row, and writes reconstructed macroblocks back over AXI4. One block serves
DCI 4K at 120 frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is one flat
hard block in ASAP7 with a 1.0 GHz pixel clock and an 800 MHz memory clock,
ten SRAM macros and about 123,000 cells after routing.

![Routed layout (run R1): the macro row with the two cache macros, the intra macro and the four deblock macros across the middle, the write-back register files and the 256x64 intra macro in the south band, and the SE keep-out](doc/images/dpb_routed.png)

The block is **not signed off**. The RTL, the bench and the flow through
routing and GDS are complete, and setup and hold are met in functional mode
after routing. The full sign-off run has not yet finished once; its open
items are listed below.

## Targets and results

Figures come from the runs and commits named. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS after placement, pclk / mclk | WNS within 5% (-50 / -62 ps) | +22.7 / +210.5 ps with chains | P4, 309ab3c |
| Setup and hold, func, routed and extracted, SS | closed | pclk +18.3 / +28.3 ps, mclk +92.6 / +39.9 ps | R1, 309ab3c |
| Setup and hold, func, routed and extracted, FF | closed | pclk +239.3 / +3.3 ps, mclk +322.5 / +10.3 ps | R1, 309ab3c |
| Setup and hold, shift and capture | closed | setup met; shift hold -59.9 ps at FF on 1,705 endpoints | second sign-off run on R1, 246a706 |
| Slew, ports | Liberty and SDC limits, a buffer at each port | 20 pins over 0.32 ns at SS; 232 unbuffered input ports | second sign-off run on R1, 246a706 |
| Insertion delay, PLL pin to sinks | at most 420 ps | pclk 303.5 to 380.1 ps, mclk 230.8 to 291.7 ps at SS | R1, scripts/clock_report.tcl |
| Skew within pclk and mclk | at most 80 ps | pclk 76.6 ps, mclk 60.8 ps at SS; 53.9 and 40.5 ps at FF | R1, scripts/clock_report.tcl |
| Outline | 1.6:1, 53% at the floorplan | die 340.69 x 212.76 um, 53.0% | P4, 309ab3c |
| Layers | M1 to M7 | no wire above M7, supply pins on M7 | R1 |
| Router violations | none | 0 | R1 |
| Static IR drop | at most 3% per rail | not run | |
| DRC | no class beyond a stock block's | open: GCUT.AUX.1, M4.W.5, M5.W.5, M2.A.1, V1.M2.EN.2 in 19 of 154 windows | first sign-off run on R1 |
| LVS, equivalence | pass | pass | first sign-off run on R1 |
| SLVT share | at most 35% of cells | 2.2% | R1, scripts/check_slvt.py |
| Scan chains | at most 1,400 flops, one domain each | 24 chains, 1,090 flops the longest; all flushed by the shift simulation | R1, 309ab3c |
| Cells at synthesis | sign-off ceiling 96,000 x 1.5 | 105,433 | R1, 309ab3c |
| Throughput, `mb_cycles` | at most 240 | 229 | bench workload, 643a230 |
| Hit latency, `hit_cycles` | at most 8 | 8 | every bench run, 643a230 |
| Bench | all runs pass | 12 of 12 | sign-off bench check, 643a230 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | sign-off coverage check, 309ab3c |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 75%; 8 survivors listed under Open | sign-off mutants check, 309ab3c |
| OCC simulation | two pulses per capture, none in shift | passes on RTL; not yet run on the netlist | scripts/occ_sim.sh, 309ab3c |
| Four-state reset check | no unknown control output | passes | tools/xcheck.sh, 309ab3c |
| Protocol models | no error, no deadlock | both pass | make model, e05dc66 |

## Closed

- RTL of every unit and the ten macros at full size, with the reference model
  and a self-checking bench of twelve runs.
- Constraints of the modes `func`, `shift` and `capture`, synthesis, the
  designed floorplan, placement, scan stitching, clock trees, routing and
  GDS, with setup and hold met in functional mode at SS and FF.
- Equivalence of the placed and of the routed netlist with the RTL (with
  `scan_en` held at 0), and LVS of the GDS.

## Open

- The full sign-off run (`make signoff`) has not finished once; its first
  run was stopped before DRC completed. Its findings are in
  [runs/first_routed_pass.rst](runs/first_routed_pass.rst), and the items
  still failing stand in [signoff/pending](signoff/pending): 700 paths from
  the raw `mclk_rst_n` pin where synthesis merged a reset synchronizer's
  bypass mux into the logic behind it, shift-mode hold, slew on 20 pins,
  unbuffered input ports, and DRC and router re-check markers not yet
  analysed.
- The clock trunk ends in one tap a clock instead of the planned four to
  eight, because the tap trees could not be balanced in the first trial.
- Mutant survivors of the run at 309ab3c without a test: the scheduler's
  age ordering of one entry (no bench traffic makes the age decide a grant),
  the scheduler's staging register held (`stage_keep` stuck at 1), and the
  wake-up of two other request-table entries by a completed fill; and four
  that act only in test mode (OCC and APB clock mux), covered by the OCC
  simulation instead.
- The write-back FIFO may accept into a rewrite entry in the first cycles
  after an mclk restart if it held exactly 32 tiles (found by reasoning).
- The cell count is more than twice the plan's 48,000; the plan was corrected
  to the measured size (see [runs/trial_netlist.rst](runs/trial_netlist.rst)).
- RTL freeze is not declared.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants, then synthesis through placement, equivalence, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages; each is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off run and the project's own checks (over an hour; run it alone) |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC in `build/dpb/handoff/` |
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
