Scan enable arrival on R7 and E1
================================

Every sign-off mode holds ``scan_en`` constant, so on R7 nothing in the
sign-off timed the arrival of ``scan_en`` at the SE pins of the ``pclk``
and ``mclk`` scan flops. ``scripts/scan_en_report.tcl`` now measures it on
the routed design, at SS with the late derate of 1.05, against the bounds of
the specification, section "Scan enable timing". A fall must reach every SE
pin before the OCC's launch pulse. That pulse comes two PLL periods after the
edge at which the synchronizer's first stage takes the fall, and that edge
can lie up to the stage's 70 ps hold window before the fall arrives. A rise
must reach every SE pin before the next shift edge, which comes 2.5 ns after
the latest change that the tester may make. With the clock insertion
counted at 200 ps (PLL) and 300 ps (``scan_clk``), the SE setup at 122 ps and
101 ps and the setup uncertainties, the bounds are 1,978 ps for a fall on
``pclk``, 2,468 ps for a fall on ``mclk`` and 2,399 ps for a rise on either.

Why a script
------------

Each mode's SDC was read with the ``scan_en`` case analysis taken out, in a
scratch session on R7 at SS. This was done only to decide where the check
belongs, and none of these constraints is in the project. In ``capture``
every SE pin and both synchronizer inputs fall under the 1.0 ns ``scan_clk``
crossing bound, which counts the 2.5 ns input delay. The worst SE pin misses
it by 3,778.5 ps and the first synchronizer stage by 2,523.4 ps::

  u_ref_cache.u_cache_data.u_cache_data0.wdata_q[251]$_DFFE_NP_/SE (SDFLx3_ASAP7_75t_R)  956.6 4735.1 -3778.5 (VIOLATED)

In ``shift`` the rise is an ordinary setup check, but both synchronizer
inputs miss the same bound::

  u_ref_cache.u_ref_align.window[43]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R) 10005.2 9661.3  343.9 (MET)
  u_occ_pclk.u_scan_en_sync.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  965.0 3499.4 -2534.3 (VIOLATED)

A bound large enough for the fall would be about 5 ns, above the 1.0 ns
ceiling that the limits put on ``set_max_delay``, and a full false path fails
the sign-off crossing check. The check is therefore a project script, run by
``make scan-en`` and by ``make signoff``.

Figures on R7
-------------

The report ran on a copy of R7's ``final.odb`` and ``final.spef`` (routed
layout of 42034d0) in about 10 s, through the command that ``make scan-en``
runs (``tools/flow.mk``).

It found 17,427 SE pins on ``pclk`` and 5,646 on ``mclk``, the flop counts
of chains 0 to 15 and 16 to 21, and the insertion above its floors:
259.5 ps and 222.7 ps from the synchronizer's clock to the earliest scan
flop edge on ``pclk`` and ``mclk``, and 377.9 ps and 342.2 ps of ``scan_clk``
insertion. The ``pclk`` fall binds::

  PASS fall to launch pclk: 17427 SE pins, latest 1765.1 ps at u_ref_cache.u_cache_data.u_cache_data0.wdata_q[86]$_DFFE_NP_/SE, bound 1978 ps, margin 212.9 ps
  scan_en_report: PASS

The latest pins are the falling-edge write data registers of
``u_cache_data0``. Their branch of the ``scan_en`` tree is 24 stages deep,
with INVx1 and BUFx3 stages and slews up to 203 ps. The layout constraints
time ``scan_en`` only against ``scan_clk``, and these falling-edge registers
take it a whole period after its falling edge, so the repairs saw 5,327.1 ps
of slack there and nothing kept the branch short.

``make scan-en`` on the R7 that ``make gds`` rebuilt, and ``make
scan-en-eco1`` on layout E1 of release 1.1, gave the same figures, line for
line. E1 changes no cell and no wire of the ``scan_en`` tree. Both run in
``make signoff`` and ``make signoff-eco1``.

Failing case
------------

In a scratch copy of R7, the inverter ``rebuffer5984`` on that branch
(CKINVDCx20_ASAP7_75t_R, 33 loads) was swapped for INVx1_ASAP7_75t_R by an
odb ``swapMaster``, and the report read it with R7's SPEF, whose nets it
leaves as they were. The report exited with status 1::

  FAIL fall to launch pclk: 17427 SE pins, latest 2151.3 ps at u_ref_cache.u_cache_data.u_cache_data0.wdata_q[86]$_DFFE_NP_/SE, bound 1978 ps, margin -173.3 ps
  PASS rise to shift pclk: 17427 SE pins, latest 2264.3 ps at u_ref_cache.u_cache_data.u_cache_data0.wdata_q[86]$_DFFE_NP_/SE, bound 2399 ps, margin 134.7 ps
  scan_en_report: FAIL

A second copy with the SE pin of ``u_mem_side.u_axi_master.read_data[6]``
cut from its net stopped with status 2::

  scan_en_report: FAIL, scan_en does not reach u_mem_side.u_axi_master.read_data[6]$_DFFE_PP_/SE (fall)

.. list-table:: Latest arrival and margin (ps), SS
   :header-rows: 1

   * - Window
     - Bound
     - R7
     - R7 margin
     - R7, weak inverter
     - Margin
   * - Fall, ``pclk``
     - 1,978
     - 1,765.1
     - +212.9
     - 2,151.3
     - -173.3
   * - Fall, ``mclk``
     - 2,468
     - 1,054.9
     - +1,413.1
     - 1,054.9
     - +1,413.1
   * - Rise, ``pclk``
     - 2,399
     - 1,732.7
     - +666.3
     - 2,264.3
     - +134.7
   * - Rise, ``mclk``
     - 2,399
     - 1,020.2
     - +1,378.8
     - 1,020.2
     - +1,378.8

Not checked
-----------

The report runs at SS only. At FF every delay and insertion is shorter,
while the two PLL periods and the tester's 2.5 ns stay, so FF was not run.
The report does not bound the earliest arrival. In the scratch ``shift``
session above, ``scan_en`` held the SE pins of the falling-edge flops by
+68.0 ps at SS and +32.8 ps at FF (``u_cache_data1.wdata_q[110]``), with the
SDC's minimum of 0 ns. The enables of the OCC scan gates
(``u_scan_gate.u_icg/ENA``) are not bounded either, though they must settle
before the next ``scan_clk`` edge too. Their latest arrival on R7 is
476.4 ps for a fall and 471.1 ps for a rise. The bounds assume the tester's
pin window, and no simulation drives ``scan_en`` through a capture with the
SE pins observed.
