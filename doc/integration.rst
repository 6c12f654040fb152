Malachite-DPB integration
=========================

``dpb`` is a flat hard block in ASAP7 with one decode pipe's decoded-picture
buffer. You place one per pipe. Its outline is a rectangle of 1.6:1, planned
at about 297.7 x 186.1 um and fixed at RTL freeze. It uses M1 to M7 and
nothing above M7. Port behaviour and registers are specified in
"Malachite-DPB interface", and the sizes on this page are derived in
"Malachite-DPB specification", section "Floorplan".

Keep-out
--------

The south-east corner of the outline holds a 40 x 40 um keep-out for the
decoder's two PLLs. The block has no cell, wire, via or power strap there on
any layer, and its LEF has no obstruction there, so you can place both PLLs
inside the block's outline. Both PLL outputs connect on the keep-out's west
side.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget each way
     - Pins
   * - North, west to east
     - ``ref_req_``, ``ref_rsp_``, ``ngb_``, ``rec_``, ``dbk_``
     - ``pclk``
     - 400 ps
     - 1,449
   * - South, west of the keep-out, west to east
     - ``axi_`` R, AR, B, AW, W
     - ``mclk``
     - 625 ps
     - 686
   * - West, north part
     - ``apb_`` (with ``apb_irq``), ``apb_clk``, ``apb_rst_n``,
       ``pclk_rst_n``, scan ports of the ``pclk`` and APB chains
     - ``apb_clk``, ``scan_clk``
     - 2.5 ns
     - planned
   * - West, south part
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``mclk_rst_n``, scan ports
       of the ``mclk`` chains
     - ``scan_clk``
     - 2.5 ns
     - planned
   * - Keep-out west side
     - ``pclk``, ``mclk``
     -
     -
     - 2

The west edge has 121 pins in all. Its middle is blocked by the macro row.
The planned pin spans along the north edge, measured from the west edge of
the outline, are about 1 to 69 um for ``ref_``, 69 to 137 um for ``ngb_``,
137 to 194 um for ``rec_`` and 194 to 297 um for ``dbk_``. North pins are on
M5 and M7, south pins on M5, west pins on M4.

Each budget is the share of the cycle that lies outside the block, given
as input and output delay in the block's constraints and counted from the
mean clock arrival at the block's port registers. The budgets assume that
every input is driven by a BUFx4_ASAP7_75t_L and every output loads 10 fF.
Every north and AXI port is registered next to its pin with no logic in
between. A
north neighbour on ``pclk`` must see its clock at about the same time as the
block's port registers. The Liberty models carry the block's insertion delay
for that balance.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
     - Insertion inside the block (planned)
   * - ``pclk``
     - 1.0 GHz
     - PLL A
     - keep-out west side, M6
     - 390 ps, at most 420 ps
   * - ``mclk``
     - 800 MHz
     - PLL B
     - keep-out west side, M6
     - 300 ps, at most 420 ps
   * - ``apb_clk``
     - 200 MHz
     - control fabric
     - west edge
     -
   * - ``scan_clk``
     - 100 MHz
     - test controller
     - west edge
     -

The four clocks are asynchronous to each other. The PLL outputs go straight
to the pins. Each passes through the block's own OCC, so do not add a clock
gate or mux between PLL and pin. The insertion figures run from the pin to
the flops, OCC included.

Resets
------

``pclk_rst_n``, ``mclk_rst_n`` and ``apb_rst_n`` are active low and
asynchronous. You may assert each at any time, and the block releases it on
its own clock after two edges. Observe these rules:

- Assert ``mclk_rst_n`` only together with the reset of the NoC port that
  the AXI master connects to.
- A reset of one domain alone loses no accepted work and never leaves an AXI
  burst half done. Its effect on the other domains is given in
  "Malachite-DPB interface", section "Resets".
- No port accepts a transfer while the logic behind it is in reset, so keep
  driving valid as usual and wait for ready.
- In test modes the resets are used as described in "Malachite-DPB OCC
  programming".

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional operation, and
``scan_out`` is then 0. The block has 24 scan chains (``scan_in[23:0]``,
``scan_out[23:0]``), each of one clock domain and at most 1,400 flops.
Sequencing of the test controls is in "Malachite-DPB OCC programming".

Power
-----

The supplies are VDD and VSS, with pins on M7 only. A VDD and VSS pair of
0.576 um stripes repeats every 25.92 um across the width, running the full
height except above the keep-out, where the stripes stop at its north edge.
Connect your grid to every stripe from above. The block's static IR analysis
takes its sources on these pins and holds the drop inside the block to 3% of
the supply, so your grid above M7 needs its own share of the chip's budget.
For that analysis the block counts 41 mW of macros and about 30 mW of cells
(planned estimate).

Hand-off views
--------------

``make handoff`` builds every view from the routed design into
``build/handoff/``. The corners are SS at 0.63 V and 100 C, and FF.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``dpb.gds``
     - Layout with the kit's cells and macros merged
   * - LEF
     - ``dpb.lef``
     - Outline, pins, obstructions on M1 to M7 outside the keep-out
   * - Liberty
     - ``dpb_<mode>_<corner>.lib``
     - Timing model for each of ``func``, ``shift`` and ``capture`` at SS
       and FF
   * - Netlist
     - ``dpb.v``
     - Routed netlist with scan chains
   * - SPEF
     - ``dpb.spef``
     - Extracted parasitics of the routed design
   * - SDC
     - ``dpb_<mode>.sdc``
     - Constraints of each mode, as kept in ``constraints/``

The Liberty models of the macros are typical only and derated by 10%, so
every timing view is an estimate on that basis.

Not yet delivered
-----------------

None of the views above exists yet. The ports, registers and behaviour are
fixed in "Malachite-DPB interface", and the outline, pins, power grid and
clock figures on this page are planned until the first placed design measures
them. The block is not signed off.
