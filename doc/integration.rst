Malachite-DPB integration
=========================

``dpb`` is a flat hard block in ASAP7 with one decode pipe's decoded-picture
buffer. You place one per pipe. Its outline is a rectangle of 1.6:1 and
uses M1 to M7, nothing above M7. The outline follows the synthesized cell
area until RTL freeze fixes it. Port behaviour and registers are specified
in "Malachite-DPB interface", and the sizes on this page are derived in
"Malachite-DPB specification", section "Floorplan".

.. list-table:: Outline of run P3
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 340.31 x 212.49 um (1.602:1)
   * - Core
     - 338.15 x 210.33 um, 1.08 um inside the die on every side
   * - Utilization
     - 53.0% at the floorplan, 54.2% after placement
   * - Cells
     - 113,533 placed, 17,739 um2, 4.9% SLVT
   * - Macros
     - 10, 20,815 um2

Keep-out
--------

The south-east corner of the outline holds a 40 x 40 um keep-out for the
decoder's two PLLs. The block has no cell, wire, via or power strap there on
any layer, and its LEF has no obstruction there, so you can place both PLLs
inside the block's outline. Both PLL outputs connect to the ``pclk`` and
``mclk`` pins on the south edge, just west of the keep-out.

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
   * - West, north of the macro row
     - ``apb_`` (with ``apb_irq``), ``apb_clk``, ``apb_rst_n``,
       ``pclk_rst_n``
     - ``apb_clk``
     - 2.5 ns
     - 85
   * - West, south of the macro row
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``mclk_rst_n``,
       ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``scan_clk``
     - 2.5 ns
     - 52
   * - South, within 10 um west of the keep-out
     - ``pclk``, ``mclk``
     -
     -
     - 2

The west edge has 137 pins in all. Its middle, from 65.9 to 149.9 um above
the south edge of the outline, is blocked by the macro row. Measured from
the west edge of the outline, the north pins span 2.0 to 79.3 um for
``ref_``, 79.3 to 156.3 um for ``ngb_``, 156.3 to 221.3 um for ``rec_`` and
221.3 to 338.3 um for ``dbk_``. The AXI pins span 2.0 to 289.3 um of the
south edge, and ``pclk`` and ``mclk`` are at 291.4 um, about 9 um west of
the keep-out. North and south pins are on M5, west pins on M4. These are the
positions of run P3, and they scale with the outline until RTL freeze.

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
     - Insertion inside the block (planned, trial tree of run P3)
   * - ``pclk``
     - 1.0 GHz
     - PLL A
     - south edge next to the keep-out, M5
     - 390 ps, 284 to 352 ps, at most 420 ps
   * - ``mclk``
     - 800 MHz
     - PLL B
     - south edge next to the keep-out, M5
     - 300 ps, 238 to 288 ps, at most 420 ps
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
the flops, OCC included. The trial figures come from the placer's trial tree
and are estimates, since the clock tree has not been built yet.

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

``test_mode`` and ``scan_en`` must be 0 in functional operation. Each
``scan_out`` then follows the last flop of its chain, so leave it unused.
The block has 24 scan chains, each of one clock domain and at most 1,400
flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Domain
     - Flops per chain
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``pclk``
     - about 1,090
   * - ``scan_in[21:16]``, ``scan_out[21:16]``
     - ``mclk``
     - about 940
   * - ``scan_in[23:22]``, ``scan_out[23:22]``
     - ``apb_clk``
     - about 764

Sequencing of the test controls is in "Malachite-DPB OCC programming".

Power
-----

The supplies are VDD and VSS, with pins on M7 only. In run P3 a VDD and VSS
pair of 0.544 um stripes, 0.672 um apart, repeats every 21.6 um across the
width, 16 pairs in all, running the full height except above the keep-out,
where the stripes stop at its north edge.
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

None of the views above exists yet, because the flow ends at placement. The
ports, registers and behaviour are fixed in "Malachite-DPB interface". The
outline, pins and supply stripes on this page are those of run P3 and change
with the outline until RTL freeze. The insertion figures are planned or
trial estimates, and the power figures are planned. The block is not signed
off.
