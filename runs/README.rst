Runs
====

Every layout run that decided something is listed here, newest last. Slack
is setup slack at SS with 5% OCV and the specification's uncertainties,
from the flow's own report (``build/dpb/3_place_report.txt`` and its later
stages), not from sign-off unless the row says so. A dash means that the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS pclk / mclk / apb_clk (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - P1
     - 84a5200, ``WINDOW_ENTRIES`` 16
     - placement
     - -8.8 / +281.3 / -1,683.6
     - -2,862,176 (all clocks)
     - -
     - -
     - -
     - 18,281
     - 119,106
   * - P2
     - d493c56, ``WINDOW_ENTRIES`` 16
     - placement
     - +48.9 / +273.4 / -1,656.2
     - -2,795,484 (all clocks)
     - -
     - -
     - -
     - 18,195
     - 118,750
   * - P3
     - 5804419, ``WINDOW_ENTRIES`` 12
     - placement
     - +99.7 / +192.7 / +653.6
     - 0
     - -
     - -
     - -
     - 17,739
     - 113,533

   * - P4
     - 309ab3c, chains stitched
     - placement
     - +22.7 / +210.5 / +665.5
     - 0
     - -
     - -
     - -
     - 17,782
     - 115,348
   * - R1
     - 309ab3c
     - routed, extracted, func mode
     - SS +18.3 / +92.6 / +631.9; FF +239.3 / +322.5 / +737.5
     - 0
     - SS +28.3, FF +3.3 (pclk)
     - 0 after rip-up (10,719 at the first global route)
     - 0 (router)
     - 18,574
     - 123,367
   * - R2
     - 9403eb8 with fill in every Vt; layout SDC, port buffers
     - routed, extracted
     - SS +15.1 / +165.2 / +669.3; FF +247.0 / +360.2 / +735.6
     - 0
     - FF +16.5 (pclk), +12.7 (mclk)
     - 0
     - 0 (router); sign-off DRC 0 beyond stock
     - -
     - -
   * - R3
     - 2b9803f, write-back FIFO fix
     - routed, extracted
     - SS +53.6 / +149.4 / +641.5; FF +258.8 / +344.6 / +724.9
     - 0
     - FF +14.2 (pclk), +14.4 (mclk)
     - 0
     - 0 (router)
     - -
     - -
   * - R4
     - a10a17d, scan input hold pad
     - routed, extracted
     - SS +33.4 / +133.4 / +641.4; FF +246.5 / +349.7 / +724.9
     - 0
     - FF +16.1 (pclk), +12.2 (mclk)
     - 0
     - 0 (router)
     - -
     - -
   * - R5
     - fd3a493, four-tap pclk trunk
     - routed, extracted
     - SS +35.8 / +136.2 / +506.6; FF +229.3 / +337.2 / +660.6
     - 0
     - FF +13.8 (pclk), +18.2 (mclk)
     - 0
     - 0 (router)
     - -
     - 125,081
   * - R6
     - f34ca67, M5 straps over the register files
     - routed, extracted
     - SS +55.3 / +139.7 / +502.6; FF +247.3 / +339.5 / +656.6
     - 0
     - FF +9.8 (pclk), +18.1 (mclk)
     - 0
     - 0 (router)
     - -
     - 125,000
   * - R7
     - 7326336, buffer at each PLL pin, frozen outline, ECO stage; rebuilt
       from a clean checkout of caff26e with an equal DEF
     - routed, ECO, extracted
     - SS +27.3 / +133.0 / +501.8; FF +241.9 / +335.2 / +658.4
     - 0
     - FF +16.3 (pclk), +18.1 (mclk)
     - 0
     - 0 (router)
     - 19,012
     - 125,244
   * - E1
     - 78ea456 with ``eco/rtl.patch`` (bank map of release 1.1)
     - metal-only ECO on R7: 14 gate inputs rewired, 13 nets routed again,
       extracted
     - SS +27.3 / +133.1 / +501.8; FF +241.9 / +335.3 / +658.4
     - 0
     - FF +16.3 (pclk), +18.1 (mclk)
     - 0
     - 0 (router)
     - 19,012
     - 125,244
   * - E2a
     - da12685 (patched copy of 1.2)
     - functional ECO on E1: 7 cells added, 1 removed, extracted; its full
       sign-off failed the SS slew limit at two new-gate inputs and was
       stopped
     - SS +27.1 / +133.1 / +501.8; FF +241.8 / +335.3 / +658.4
     - 0
     - FF +16.3 (pclk), +18.1 (mclk)
     - 0
     - 0 (router)
     - -
     - -
   * - E2
     - 371de6a (patched copy of 1.2)
     - functional ECO on E1: 9 cells added (two with a buffer beside a far
       driver), 1 removed, 70 nets routed again, extracted
     - SS +27.2 / +133.1 / +501.8; FF +241.8 / +335.3 / +658.4
     - 0
     - FF +16.3 (pclk), +18.1 (mclk)
     - 0
     - 0 (router)
     - 19,014 (sign-off)
     - 125,252

   * - R8
     - 3660306 (patched copy of 1.3, the RTL repair of 1.2); rebuilt from
       a clean checkout of c8b500e with an equal DEF
     - new layout run with the flow of R7, routed, ECO, extracted
     - SS +29.9 / +119.2 / +642.5; FF +240.9 / +333.6 / +721.8 (flow's
       ECO report, func round)
     - 0
     - FF +14.7 (pclk), +16.3 (mclk)
     - 2 tracks on 2 gcell edges (global route)
     - 0 (router)
     - 19,215 (sign-off)
     - 128,005
   * - R9
     - e55ce4c (patched copy of 1.4, the tile counts of 1.3 kept in
       range); rebuilt from a clean checkout of 5e57fc0 with an equal DEF
     - new layout run with the flow of R7, routed, routing repair of 8
       nets, ECO, extracted
     - SS +27.6 / +110.3 / +695.7; FF +226.8 / +337.2 / +746.4 (flow's
       ECO report, func round)
     - 0
     - FF +16.8 (pclk), +16.6 (mclk)
     - 1 track on 1 gcell edge (global route)
     - 24 (router), 0 after the routing repair
     - 19,283 (sign-off)
     - 128,786
   * - R10
     - 229f6d1 (patched copy of 1.5, the stale flag of waiting requests);
       rebuilt from a clean checkout of 68dbcdb with an equal DEF
     - new layout run with the flow of R7, routed, ECO, extracted
     - SS +20.2 / +118.3 / +679.5; FF +221.2 / +339.5 / +739.3 (flow's
       ECO report, func round)
     - 0
     - FF +15.4 (pclk), +17.1 (mclk)
     - 1 track on 1 gcell edge (global route)
     - 0
     - 19,434 (sign-off)
     - 128,759

Records:

- ``trial_netlist.rst``: runs P1 to P3, the size of the first synthesis and
  the APB clock mux.
- ``first_routed_pass.rst``: runs P4 and R1, the clock trees, routing and the
  first sign-off run.
- ``second_routed_pass.rst``: runs R2 to R5, the fixes of the sign-off
  failures on R1, the four-tap trunk and the full sign-off run on R5.
- ``drc_markers.rst``: the raw DRC markers of R6 outside the judged
  windows, by rule and by the shapes that cause them.
- ``third_routed_pass.rst``: run R7, the clock buffer at the PLL pins, the
  frozen outline, the ECO stage, and the recorded sign-off runs.
- ``handoff_views.rst``: the hand-off views and the comparison of the
  timing models with flat timing.
- ``ci_time.rst``: where CI spent its time, and the steps side by side.
- ``scan_en_timing.rst``: the arrival of ``scan_en`` at the scan flops of
  the PLL domains, its bounds, and the report on R7 and E1.
- ``grouping_case.rst``: the bench case that the burst scheduler's grouping
  must pass, and the scheduler survivors of the mutants check.
- ``eco1_bank_map.rst``: run E1, the bank map ECO of release 1.1, its bench
  and its bank-group figures, and its sign-off runs.
- ``eco2_bank_map.rst``: runs E2a and E2, the bank map and ID ECO of release
  1.2, why it could not be metal-only, its report, its equivalence proof,
  and its sign-off runs.
- ``reset_mclk_wake.rst``: the wake failure of ``reset_mclk`` at seeds 3 and
  12, its cause in ``ref_align`` and the fix in release 1.2.
- ``grouping_write_ready.rst``: the grouping case with a slow write channel,
  the scheduler's age rule, and the corrected bound.
- ``seed_regression.rst``: every bench run on seeds 1 to 20 of releases 1.0,
  1.1 and 1.2, and the spread of the workload figures.
- ``r8_repair.rst``: run R8, the RTL repair of release 1.2 laid out anew,
  the tests of the six faults, the RTL check without the waiver of the
  scheduler's address registers, the sign-off runs of release 1.3, the
  mutant that the bench of 1.3 catches, its seed regression and the
  hand-off views of R8.
- ``r9_repair.rst``: run R9, the tile counts of waiting requests kept in
  range in release 1.4, its two tests, the routing repair of eight nets at
  a write-back register file, and the sign-off runs of release 1.4.
- ``r10_stale_flag.rst``: run R10, the stale flag of requests that wait
  through changes of their slot, its test, its layout, its sign-off runs
  and the timing models of R10.
