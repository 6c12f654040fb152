# Malachite-DPB

Malachite-DPB is the decoded-picture-buffer and reference-fetch block of an
H.264 High 4:2:2 decoder pipe. It keeps the slot table and tiled address map
of 16 reference frames in LPDDR5, caches reference tiles for motion
compensation, holds the intra and deblocking neighbor lines of one macroblock
row, and writes reconstructed macroblocks back over AXI4. One block serves
DCI 4K at 120 frames/s in 4:2:0 or 4:2:2 at 8 or 10 bits. It is one flat
hard block in ASAP7 with a 1.0 GHz pixel clock and an 800 MHz memory clock,
ten SRAM macros and 125,000 cells after routing.

![Routed layout (run R6): the macro row with the two cache macros, the intra macro and the four deblock macros across the middle, the write-back register files and the 256x64 intra macro in the south band, and the SE keep-out](doc/images/dpb_routed.png)

The block is **not signed off**. The full sign-off run (`make signoff` on
layout R6) ended in SIGNOFF FAIL with 27 checks passed and two failing:
`clocks`, where `pclk` and `mclk` each drive the four OCC registers straight
from the port with no tree between (listed in
[signoff/pending](signoff/pending)), and `record`, which had no row of
figures yet. Timing in every mode and corner, DRC, LVS, IR, equivalence, the
RTL check and the gate-level runs pass. The project's own scripts pass on
the same layout.

## Targets and results

Figures come from the runs and commits named. Runs are listed in
[runs/README.rst](runs/README.rst); R6 is the layout of commit f34ca67, and
the sign-off figures are those of the full `make signoff` run on it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, routed and extracted, SS | met | pclk +55.3 ps, mclk +139.7 ps, apb_clk +502.6 ps (flow report) | R6, f34ca67 |
| Hold, func, routed and extracted, FF | met | pclk +9.8 ps, mclk +18.1 ps, apb_clk +17.1 ps (flow report) | R6, f34ca67 |
| Setup and hold in func, shift and capture at SS, TT and FF | met | met, 57 of 57 items (every mode, clock and corner) | sign-off slack check, R6 |
| Slew, load and port buffers | Liberty and SDC limits, a buffer at each port | met, 19 of 19 items | sign-off electrical check, R6 |
| Insertion delay, PLL pin to sinks | at most 420 ps | pclk 286.2 to 342.0 ps, mclk 248.2 to 280.4 ps at SS | R6, scripts/clock_report.tcl |
| Skew within pclk and mclk | at most 80 ps | pclk 55.7 ps, mclk 32.2 ps at SS; 42.5 and 16.0 ps at FF | R6, scripts/clock_report.tcl |
| Clock trunk | four to eight pclk taps | four taps, one mclk tap | R6 |
| Outline | 1.6:1, 53% at the floorplan | die 340.74 x 213.03 um, core 338.58 x 210.87 um, 53.0% | R6, floorplan |
| Layers | M1 to M7 | no wire above M7, supply pins on M7 | R6, sign-off routing check |
| Static IR drop | at most 3% per rail | VDD 2.01% (14.1 mV), VSS 2.14% (14.9 mV) | sign-off IR check, R6 |
| DRC | no marker beyond a stock block's rules | 0 markers beyond stock rules in 154 windows | sign-off DRC check, R6 |
| LVS, equivalence, RTL | pass | pass (LVS 7 of 7, equivalence 6 of 6, RTL 7 of 7) | sign-off checks, R6 |
| SLVT share | at most 35% of cells | 4.1% | R6, scripts/check_slvt.py |
| Scan chains | at most 1,400 flops, one domain each | 24 chains, 1,090 flops the longest | R6, scripts/check_scan_chains.py |
| Cells at synthesis | sign-off size check | 104,591 (24,625 registers) | synthesis of 78ea456 |
| Throughput, `mb_cycles` | at most 240 | 229 | bench workload, e13102b |
| Hit latency, `hit_cycles` | at most 8 | 8 | every bench run, e13102b |
| Bench | all runs pass | 12 of 12 | sign-off bench check, e13102b |
| Gate-level runs | all runs pass on both netlists | 24 of 24 (12 runs, 4 start states, 2 netlists) | sign-off gatesim check, R6 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.7% branches | sign-off coverage check, 78ea456 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 80.0%; 8 survivors listed under Open | sign-off mutants check, 78ea456 |
| OCC simulation | two pulses per capture, none in shift | passes on RTL and on the routed netlist | scripts/occ_sim.sh, tools/occ_netlist_sim.sh, R6 |
| Scan shift simulation | every chain flushes | all 24 chains flushed | scripts/scan_sim.sh, R6 |
| Four-state reset check | no unknown control output | passes, 0 unknown samples in 800 | tools/xcheck.sh, R6 |
| Protocol models | no error, no deadlock | both pass | make model, e05dc66 |

## RTL freeze

The RTL is frozen at commit 78ea456. Later RTL changes need a reason from a
report, a review or a failing test. The measured outline at the floorplan of
run R6 is a die of 340.74 x 213.03 um (72,588 um2) and a core of 338.58 x
210.87 um (71,397 um2), at 53.0% utilization by 17,027 um2 of cells with
scan and 20,815 um2 of macros. The macro row of seven 256x256 macros fits
across the core, as the floorplan check (`make check`) confirms on every
placed and routed layout (DR-13).

## Closed

- RTL of every unit and the ten macros at full size, with the reference model
  and a self-checking bench of twelve runs, 99.7% line coverage.
- Constraints of the modes `func`, `shift` and `capture`, and one layout SDC
  that closes all three.
- Synthesis, the designed floorplan, placement, scan stitching, the four-tap
  `pclk` trunk and the clock trees, routing and GDS, rebuilt from the
  committed files in about six minutes (`make gds`).
- Equivalence of the placed and the routed netlist with the RTL (with
  `scan_en` held at 0), LVS of the GDS, and the OCC simulation on the RTL and
  on the routed netlist.
- The write-back FIFO fault after an `mclk` restart with 32 tiles held
  (IM-7, IM-9): fixed and covered by `reset_mclk`.

## Open

- The `clocks` check of the full run on R6: `pclk` and `mclk` each drive
  the four OCC registers (`launch`, `shift_last` and the `scan_en`
  synchronizer) from the port with no tree between, in every mode. A buffer
  on each port net ahead of them is the fix; it has not been run.
- `runs/signoff.csv` holds only the synthesis cell count, written by a
  `--record` run of the size and design checks; the full run was not
  recorded, so its figures are not yet compared by the `record` check.
- Mutant survivors of the sign-off mutants check (86.7% of all, 80.0% of
  control mutants, above the bars of 85% and 70%):
  - the burst scheduler's age of entry 1 stuck at 0 and its staging
    register held (`stage_keep` stuck at 1). Neither changes anything that
    the specification fixes: the order of bursts to different line blocks
    is free, and the drain ends a few `mclk` cycles later, for which no
    bound is given. They stay survivors without a test.
  - the request table's clearing of the waiting bit of entry 7, line
    position 2, on a completed fill, and the miss controller's `row_base1`
    loaded on the inverse of `alloc_valid`. Both are equivalent at the
    ports: the waiting bit is read only by the wake-up, which also sets the
    ready bit beside it, and `row_base1` is read only in the cycle after an
    allocation, whose previous cycle never allocates and never changes
    `lookup_base`. Simulation of the mutated RTL with a shadow copy found no
    difference where either value is used, in any bench run; a formal proof
    of the first did not finish in 600 s.
  - four mutants that act only in test mode (the reset bypass, the APB clock
    mux select and two in the OCC). The bench runs in functional mode; the
    OCC simulation covers the OCC but is not run on mutants.
- The RTL check proves all but 19 of 77,382 compare points; those rest on
  the check's random runs (`u_ref_cache.u_miss_ctrl.row_offset` and others).
- The flow's own timing report counts one `scan_clk` hold miss of -4.7 ns,
  the clock-gating check of `test_mode` at the APB clock mux, which exists
  only in the layout SDC, where `test_mode` is free. Every sign-off mode
  holds `test_mode` constant.
- The four `pclk` taps are balanced at SS only; at FF their spans lie about
  11 ps apart, inside the measured 42.5 ps of skew.
- The OCC simulation of the netlist runs without cell delays, so clean
  switching is checked at the logic level only, and it does not check the
  APB clock mux.
- DRC is judged on 154 of the die's 770 windows, as the sign-off check
  draws them. The deck's raw output also holds GCUT.AUX.1, M4.W.5, M4.S.2
  and M2.A.1 markers outside the windows that the check counts, which were
  not analysed.
- CI takes about an hour, over the 20-minute aim; the early sign-off and
  the mutants check are most of it.
- The cell count is more than twice the plan's 48,000; the plan was
  corrected to the measured size (see
  [runs/trial_netlist.rst](runs/trial_netlist.rst)).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants, then synthesis through placement, equivalence, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow stages; each is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off run and the project's own checks (about two hours on this design; run it alone) |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC in `build/dpb/handoff/` |
| `make equiv`, `make early`, `make check` | equivalence, early sign-off and the floorplan check of the placed design |
| `make model` | the Murphi models of the protocol (outside CI) |
| `scripts/occ_sim.sh`, `tools/occ_netlist_sim.sh`, `tools/xcheck.sh` | the OCC simulation of the RTL and of a netlist, and the four-state reset check |

Make `build/` a link to a folder of your own (for example under
`/var/cache`) before the first run. `BUILD=DIR` builds and checks a layout in
another folder.

The design is flat, so there is no flat-timing script: the sign-off slack
check times the whole block.

The flow needs these tools: the machine's `signoff` command (the sign-off
itself; only SIGNOFF PASS is signed off), the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and GDS, Verilator and Icarus Verilog, and
Rumur for the protocol models.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst); the review table is in
[doc/design_review.rst](doc/design_review.rst).
