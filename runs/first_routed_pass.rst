First routed pass: runs P4 and R1
=================================

P4 adds the scan stitch after global placement: 24 chains (16 on ``pclk``,
6 on ``mclk``, 2 on ``apb_clk``), at most 1,090 flops each. The first
stitched placement missed by 2,019 ps in functional timing::

  scan_in[10] -> SI of a pclk chain head   -1,799 ps (1.0 ns crossing bound
                                            against a 2.5 ns input delay)

The scan inputs are held by case analysis and the paths to the scan outputs
dropped in ``func`` and ``capture``, where ``scan_en`` keeps every flop on
its D input. A false path from ``scan_in`` was not used, because it would
also remove the bound of the ``scan_clk`` crossing. The early sign-off run
on the stitched placement passed ``sdc`` (35 of 35), ``constrained`` (26 of
26) and ``exceptions`` (3 of 3).

The clock trees first followed the planned trunk with seven ``pclk`` taps.
The trees below the taps ended 61.6 to 131.3 ps after their taps, which gave
144 ps of setup skew, and repairing the tree changed nothing. R1 uses one
trunk a clock instead: the OCC output drives SLVT BUFx16f stages on M6 and M7
with a double-width, double-spacing rule into one tap, below which the tree
builder works to a 40 ps skew target. The OCC cells are fenced beside the
PLL pins. Macro clock pins are taken off before the tree and hung afterwards
on the input of the nearest leaf buffer; hung on the leaf net itself they
gave 86.2 ps of skew. The measurements below are from
``scripts/clock_report.tcl`` on R1.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - pclk
     - 303.5 to 380.1
     - 76.6
   * - SS
     - mclk
     - 230.8 to 291.7
     - 60.8
   * - FF
     - pclk
     - 207.3 to 261.2
     - 53.9
   * - FF
     - mclk
     - 153.3 to 193.7
     - 40.5

Routing first failed on 2,383 router markers where the rows ran up to the
macros and their M1 and M2 rails touched macro shapes; rows now stop 0.216
um short of a macro. The first global route had 10,719 overflowing tracks
and none after rip-up; the tightest spot is 108% of the adjusted capacity at
(37.6, 101.5) um in the channel beside the cache macros. Detailed routing
ended with no violation and 1,061,792 um of wire, none above M7.

.. list-table:: R1 timing on extracted wires, func mode, 5% OCV
   :header-rows: 1

   * - Corner
     - pclk setup / hold (ps)
     - mclk setup / hold (ps)
     - apb_clk setup / hold (ps)
   * - SS
     - +18.3 / +28.3
     - +92.6 / +39.9
     - +631.9 / +55.4
   * - FF
     - +239.3 / +3.3
     - +322.5 / +10.3
     - +737.5 / +19.0

The first sign-off run (on R1 with a 10 ps hold margin, stopped after 65
minutes, before DRC had finished) gave these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, lvs, equiv, power, coverage, bench
     - pass
   * - structure
     - fail: 159 constant outputs and 117 unread inputs not listed
   * - crossings
     - fail: crossings without a ``[[crossing]]`` entry in ``func`` and
       ``capture``
   * - slack, ``shift`` and ``capture`` at SS
     - fail: -569 ps on 5,520 endpoints, from the reset pins through the
       bypassed synchronizers under the 1.0 ns bound
   * - hold, ``shift`` at FF
     - fail: up to -62 ps on 1,701 endpoints, functional crossing paths that
       become ``scan_clk`` paths in shift
   * - drc
     - incomplete: 19 of 154 windows in 50 minutes, with markers of
       GCUT.AUX.1 (at fill and decap cells), M4.W.5, M5.W.5, M2.A.1 and
       V1.M2.EN.2 outside the stock list
   * - gatesim, mutants, rtl, routing, ir, clocks, electrical
     - not reached

The reset pins are now held inactive by case analysis in ``shift`` and
``capture``, as the OCC programming note asks of the tester. The flow
repairs ``func`` only, so the shift-mode hold misses need a repair pass in
that mode. The DRC markers were not analysed before this record was written.

A second sign-off run on R1 (``--only slack,sdc,constrained,exceptions,
clocks,electrical``, with the resets held in the test modes, commit 246a706)
confirmed the change:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - setup, ``shift`` and ``capture`` at SS
     - -569 ps on 5,520 endpoints
     - met in every mode and corner
   * - hold, ``shift``
     - -62 ps at FF on 1,701 endpoints
     - -59.9 ps at FF on 1,705 endpoints, -50.8 ps at SS, -54.3 ps at TT
   * - hold, ``func`` and ``capture``
     - met
     - met
   * - slew
     - not reached
     - 20 pins over 0.32 ns at SS, worst ``rebuffer314/A`` at 0.404 ns
   * - port buffers
     - not reached
     - 232 input ports drive logic with no buffer

The worst shift hold path is ``u_reset_bridge.m_ack`` to the first stage of
its synchronizer, a crossing that becomes a ``scan_clk`` path in shift. The
fix is a hold repair pass with the shift constraints, which the flow does not
run yet.
