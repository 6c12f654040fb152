Trial netlist: runs P1 to P3
============================

The first synthesis of the complete RTL at SS (``WINDOW_ENTRIES`` 16) gave
108,011 cells and 25,051 flops, 36,038 um2 with the macros. The plan had
assumed about 48,000 placed cells, 15,000 flops and 8,000 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Domain
     - Rising-edge flops
     - Falling-edge flops
   * - ``pclk``
     - 15,365
     - 2,080
   * - ``mclk``
     - 6,058
     - 16
   * - ``apb_clk``
     - 1,534
     - 0

The largest contributors are the request table and tags of the reference
cache (about 4,300 flops), the fill FIFO (about 2,100), the response queues
of the line stores (about 1,600), the macro wrappers' falling-edge input
registers (2,096) and the write-back FIFO's tile registers (about 1,600).
None of them is padding. Following the plan, ``WINDOW_ENTRIES`` was set to
the lowest allowed value, 12, which brought synthesis to 103,326 cells and
24,611 flops. The planned size in the specification is corrected to the
measured one. The bench workload measured 229 cycles a macroblock at 12
entries against 228 at 16.

The flop count also fixed the chain count. Without mixing domains, 1,400
flops a chain needs at least 13 ``pclk``, 5 ``mclk`` and 2 ``apb_clk``
chains, so ``SCAN_CHAINS`` became 24.

P1 and P2 showed the APB domain 1.7 ns short and ``scan_clk`` 2.1 ns short
in functional timing, for example::

  Startpoint: apb_paddr[5] (input port clocked by apb_clk)
  Endpoint: u_apb_regs.apb_prdata[3]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by scan_clk)

Synthesis had mapped the ``assign`` of ``dpb_clock_mux`` to a hazard-free
AND-OR with a consensus term of both clocks, which case analysis on
``test_mode`` does not cut, so ``scan_clk`` reached the APB registers in
functional mode. The mux is now an inverter and an AO22 cell instantiated in
the wrapper. P3 closes every clock after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Setup WNS pclk (ps)
     - +48.9
     - +99.7
   * - Setup WNS mclk (ps)
     - +273.4
     - +192.7
   * - Setup WNS apb_clk (ps)
     - -1,656.2
     - +653.6
   * - Die (um)
     - 342.09 x 213.84
     - 340.31 x 212.49
   * - Utilization at the floorplan
     - 53.0%
     - 53.0%
   * - Placed cells
     - 118,750
     - 113,533
   * - SLVT share
     - 11.8%
     - 4.9%
   * - pclk insertion, trial tree (ps)
     - 310 to 385
     - 284 to 352
   * - mclk insertion, trial tree (ps)
     - 261 to 323
     - 238 to 288

The worst paths of P3 are half-cycle transfers into the falling-edge input
registers of the deblock macros (``u_dbk3.wdata_q[67]``, +99.7 ps). They will
lose more once the clock tree's derates apply, so they are watched at the
clock-tree stage. The insertion figures come from the placer's trial tree
without the macro clock pins, and are estimates. P1 and P2 differ only by
the APB reset change of d493c56 and by placement noise. Hold, routing and
the test modes were not run at this stage.
