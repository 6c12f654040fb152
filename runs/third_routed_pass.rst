Third routed pass: run R7 and the recorded sign-off runs
========================================================

The full sign-off run on R6 failed only ``clocks`` (the OCC registers hung
on the PLL pins) and ``record`` (no row of figures). R7 takes the clock fix
into the flow together with the frozen outline, the post-route ECO stage and
the clock report in ``make signoff``. R7 was built from synthesis to GDS on
six threads in about eight minutes (``make gds``), and the clean checkout of
caff26e rebuilt the same layout: its ``final.def`` and ``final.v`` are equal
byte for byte to those of R7.

Clock buffer at the PLL pins
----------------------------

On R6 each PLL pin drove the OCC's pulse gate, four OCC registers and the
inverter of a fifth straight from the port::

  FAIL tree/func  mclk, pclk: drives 4 registers with no tree between

``flow/cts.tcl`` now puts a BUFx6f at each PLL pin, inside the OCC fence,
and moves every load of the port net behind it. The pulse gate is kept as
it is. In the sign-off timing of R7 the OCC registers are clocked 20 ps
after the pin at SS (9 ps on R6, straight from the port), and every
register of the two domains is behind at least one buffer. The insertion
limit counts from the pin, so the buffer counts against it.

.. list-table:: Clock report (``make clocks``), extracted routed design
   :header-rows: 1

   * - Clock
     - R6, SS
     - R7, SS
     - R7, FF
   * - ``pclk`` insertion, min to max (ps)
     - 286.2 to 342.0
     - 296.3 to 351.5
     - 195.7 to 240.1
   * - ``pclk`` skew (ps)
     - 55.7
     - 55.3
     - 44.4
   * - ``mclk`` insertion, min to max (ps)
     - 248.2 to 280.4
     - 257.8 to 291.2
     - 172.8 to 189.7
   * - ``mclk`` skew (ps)
     - 32.2
     - 33.5
     - 16.9

``make signoff`` and ``make clocks`` now run ``scripts/clock_report.tcl`` at
SS and FF and fail on a miss of the 420 ps or the 80 ps limit. The report
was seen to fail on a bad input: a copy of R7's routed DEF with one ``pclk``
tree buffer (``clkbuf_1_0_0_pclk_tap_c2``) turned from BUFx12f into BUFx2
gave::

  FAIL skew SS pclk 83.4 ps, limit 80.0 ps
  clock_report: SS FAIL

and exit status 1.

Frozen outline
--------------

``flow/floorplan.tcl`` no longer sizes the die from the netlist. It keeps
the die of the RTL freeze, 340.74 x 213.03 um (72,588 um2, against the
specification's goal of at most 72,600), reports the utilization that the
netlist gives (53.0% on R7) and still stops when the macro row does not
fit. The floorplan check holds the 1.6:1 ratio and the 53% start.

ECO stage
---------

``flow/route.tcl`` now ends with the filled routed database, and
``flow/eco.tcl`` works on it in four rounds: one with the constraints of
each sign-off mode (``func``, ``shift``, ``capture``) and one with the
layout constraints, which writes the routed views. Each round extracts the
wires, times them at SS and FF, repairs slew, load, setup and hold (5 ps of
hold margin), finds the cells that were added, resized or moved, drops the
wires of their nets, routes those again and restores the fill. Each round
took about 30 s on R7.

.. list-table:: ECO rounds on R7 (``6_eco_report.txt``)
   :header-rows: 1

   * - Round
     - Cells added, resized or moved
     - Removed
     - Nets routed again
     - Worst ``pclk`` setup SS, before and after (ps)
     - Worst ``pclk`` hold FF, before and after (ps)
   * - ``func``
     - 48
     - 10
     - 94
     - +27.3, +27.3
     - +13.0, +16.3
   * - ``shift``
     - 16
     - 0
     - 24
     - +297.7, +297.7
     - +26.3, +26.3
   * - ``capture``
     - 4
     - 2
     - 8
     - +27.3, +27.3
     - +16.3, +16.3
   * - layout constraints
     - 10
     - 4
     - 20
     - +27.3, +27.3
     - +16.3, +16.3

No round began with a slew, load, setup or hold miss, so the stage had no
violation to fix on R7. The changes are hold margin and the legalizer's
moves, and the router left no violation after any round. The flow's own
figures after the last round, with the layout constraints: setup at SS
``pclk`` +27.3 ps, ``mclk`` +133.0 ps, ``apb_clk`` +501.8 ps; hold at FF
``pclk`` +16.3 ps, ``mclk`` +18.1 ps, ``apb_clk`` +18.8 ps; no slew, load
or fanout miss. ``pclk`` setup came out 28 ps below R6's in the flow; the
sign-off timing of R7 gives +40.1 ps in ``func`` at SS, on the path from
``rec_slot[1]`` to ``u_wb_pack.mb_luma_base[23]``.

The one ``scan_clk`` hold miss of the flow's report (-4.7 ns) is the clock
gating check of ``test_mode`` at the APB clock mux, which only the layout
SDC leaves free.

Shift constraints
-----------------

The pixel and AXI inputs of ``shift`` are now launched from a virtual clock,
``shift_inputs``, at 0 ps, and their bound and hold cut name that clock
instead of 900 ports (``runs/ci_time.rst``). The ECO stage and the timing
model script propagate only the clocks that have a source.

Partial sign-off on R7
----------------------

``signoff run --only clocks,slack,electrical`` on R7 (four jobs) passed
``slack`` (57 of 57) and ``electrical`` (19 of 19) after 23 minutes. Its
``clocks`` items wait for the constraint audits, which were still running
after 1 hour 50 minutes, and the run was stopped to free the machine for the
full run below. Its timing files already showed every OCC register of both
domains behind the new buffer.

Full run with the record
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of caff26e.
It rebuilt the layout from
synthesis in about five minutes (a DEF and netlist equal to R7's), and the
sign-off took 2 hours 3 minutes on four jobs::

  PASS  slack        57 of 57 items passed, 2282 s
  PASS  clocks       27 of 27 items passed, 7377 s
  PASS  ir           2 of 2 items passed, 4330 s
  PASS  drc          3 of 3 items passed, 6002 s
  PASS  mutants      2 of 2 items passed, 6229 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` items ``tree/func``, ``tree/shift`` and ``tree/capture`` now
read 24,635 clock pins each. The project's scripts in the same run: clock
report at SS and FF (insertion and skew as in the table above), floorplan
check 77 of 77, scan chain check 220 of 220, SLVT 3.66% of 125,244 cells,
scan shift simulation of all 24 chains, OCC simulation on the RTL, on the
routed netlist without delays and with SDF delays at SS and FF, and the
four-state reset check, all passed.

The mutants check caught 29 of 30 drawn over all modules (96.7%) and 17 of
20 in control logic (85.0%). The four test-mode survivors of R6 are caught
by the ``regs`` run; the survivors are the burst scheduler's ``issued[1]``
in its age logic and its ``stage_keep``, the request table's waiting bit
and the miss controller's ``row_base1``, listed in the README with their
reasons.

Worst paths
-----------

Worst setup at SS and worst hold at FF of each clock and mode, from the
sign-off timing reports of the run (slack in ps). The ``path`` group holds
the paths that a maximum delay bounds.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Worst setup (SS)
     - Worst hold (FF)
   * - ``func``
     - ``pclk``
     - +40.1, ``rec_slot[1]`` to ``u_wb_pack.mb_luma_base[23]``
     - +12.4, ``rec_data[82]`` to ``u_wb_pack.u_beat.out_data[52]``
   * - ``func``
     - ``mclk``
     - +134.7, ``axi_rvalid`` to ``u_mem_side.u_axi_master.read_data[182]``
     - +17.8, ``u_burst_sched.depend[7][5]`` to ``depend[4][3]``
   * - ``func``
     - ``apb_clk``
     - +1,230.2, ``apb_paddr[4]`` to ``u_apb_regs.apb_prdata[2]``
     - +18.4, ``u_apb_regs.replay_index[0]`` to ``pending_index[0]``
   * - ``func``
     - bounds
     - +233.2, ``pclk_rst_n`` to ``u_occ_pclk.pll_enable``
     -
   * - ``shift``
     - ``scan_clk``
     - +1,857.5, ``scan_in[11]`` to ``u_dbk3.wdata_q[141]``
     - +14.8, ``u_dbk0.we_q`` to ``u_dbk0.wdata_q[211]``
   * - ``shift``
     - ``pclk``, ``mclk`` (OCC)
     - +300.7 and +414.4, ``u_scan_en_sync.q`` to ``pll_enable``
     - +26.1 and +19.0, ``u_scan_en_sync.q`` to ``launch`` and ``shift_last``
   * - ``capture``
     - ``pclk``
     - +40.1, as in ``func``
     - +12.4, as in ``func``
   * - ``capture``
     - ``mclk``
     - +134.7, as in ``func``
     - +17.8, as in ``func``
   * - ``capture``
     - ``scan_clk``
     - +6,069.5, ``apb_paddr[4]`` to ``u_apb_regs.apb_prdata[2]``
     - +18.4, ``u_apb_regs.replay_index[0]`` to ``pending_index[0]``

The worst hold path of the block, from the ``func`` report at FF::

  pclk_pll_buffer/Y (BUFx6f_ASAP7_75t_SL)             0.0102
  u_occ_pclk.u_pll_gate.u_icg/GCLK                    0.0190
  ...
  clkbuf_leaf_79_pclk_tap_c2/Y (BUFx12f_ASAP7_75t_SL) 0.1967
  rec_data[82] (in)                                   0.2007
  hold20325/Y (BUFx2_ASAP7_75t_R)                     0.2642
  u_wb_pack.u_beat.out_data[52]$_DFFE_PP_/D           0.2643 data arrival
  clkbuf_leaf_26_pclk_tap_c1/Y (BUFx12f_ASAP7_75t_SL) 0.2321
  library hold time                                   0.2518 data required
                                                      0.0124 slack (MET)

The input counts from the mean arrival at the port registers (tap ``c2``),
and the capturing register hangs on tap ``c1``, 35 ps later, which the hold
buffer covers. Both worst paths start at north input ports, whose budgets
count from the mean clock arrival, so the spread of the trunk's taps is what
they spend.

Release run
-----------

``signoff run signoff/dpb.toml --release`` ran in a clean checkout of
42034d0 (the checkout of 41b26f9 with the record of 42034d0, equal to that
commit in every file) on the routed files of the record run, beside the end
of that run, and took 2 hours 22 minutes on four jobs::

  PASS  exceptions   3 of 3 items passed, 8488 s
  PASS  clocks       27 of 27 items passed, 8491 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the record run (setup +40.1 ps, hold +12.4 ps,
IR 2.13%, mutants 96.7% and 85.0%).
