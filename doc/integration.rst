Malachite-DPB integration
=========================

``dpb`` is the decoded-picture buffer and reference-fetch block of one decode
pipe. You place one per pipe. It is a flat hard block in ASAP7 with a 1.0 GHz
pixel clock (``pclk``), an 800 MHz memory clock (``mclk``), a 200 MHz APB
clock and a 100 MHz test clock, and it contains ten SRAM macros. What the
block does at its ports and registers is specified in "Malachite-DPB
interface", and the sizes on this page are derived in "Malachite-DPB
specification", section "Floorplan". The test sequences are in
"Malachite-DPB OCC programming".

Every figure below names the layout run that produced it. Run R7 is the
layout of release 1.0, which releases 1.1 and 1.2 change by ECO without
moving a pin: the full sign-off run on a clean checkout of commit caff26e,
which rebuilt R7 exactly, gave SIGNOFF PASS, and its figures are the
sign-off figures of the sections up to "Release 1.1". Release 1.3 is a new
layout run, R8, with the same outline, keep-out, supply pins and PLL clock
pins but new pin positions within the same edge groups, and its own clock
insertion and drop. The section "Release 1.3" gives R8's figures, which
replace R7's for that release. Releases 1.4 and 1.5 are new layout runs in
the same way, R9 and R10, with their figures in their own sections.

Outline
-------

The outline is a rectangle, frozen at RTL freeze, so a later netlist changes
the utilization and not the size.

.. list-table:: Outline of run R7
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 340.74 x 213.03 um (1.6:1), origin at the south-west corner
   * - Core
     - 338.58 x 210.87 um, 1.08 um inside the die on every side
   * - Utilization at the floorplan
     - 53.0% (17,027 um2 of cells with scan flops and 20,815 um2 of macros)
   * - Routing layers
     - M1 to M7. Nothing of the block lies above M7.
   * - Supply pins
     - VDD and VSS, on M7 only
   * - Keep-out
     - 40 x 40 um at the south-east corner, on every layer

Keep-out and PLL clocks
-----------------------

The south-east corner is kept free for the decoder's two PLLs, which you
place there. The keep-out covers x from 300.74 to 340.74 um and y from 0 to
40 um. The block draws its own blockage 1 um larger on the west and north
sides (x from 299.74 um, y up to 41.0 um), on every routing layer and for
placement, because strap ends reach half their width past a blockage. It
has no cell, row, wire, via, supply strap or pin inside. On run R7 the
floorplan check confirms the blockages, and that no cell, row, supply wire or
pin lies inside. The block's outline and its abstract view cover the whole
rectangle, the corner included (see "Hand-off views"), so your floorplan must
let the PLLs and their routes lie inside the block's outline in that corner.

Both PLL outputs enter on the south edge, just west of the keep-out, on M5:

.. list-table:: PLL clock pins, run R7
   :header-rows: 1

   * - Pin
     - From
     - x of the pin (um)
     - Distance to the keep-out's west side
   * - ``pclk``
     - PLL A
     - 291.852
     - 8.9 um
   * - ``mclk``
     - PLL B
     - 291.756
     - 9.0 um

You route each PLL output from the west side of the keep-out to its pin. Keep
the two routes short, because they add to the insertion delays given under
"Clocks", which count from the pin. Each pin drives one
BUFx6f_ASAP7_75t_SL input beside it and nothing else. Do not put a clock gate
or mux between a PLL and its pin, since the block's own OCC switches the
clock for test.

Pins
----

Pins are 0.024 um wide and 0.084 um deep, at a pitch of 0.096 um or more.
North and south pins are on M5, west pins on M4. The east edge has no pin.
Positions are pin centres in run R7 (``final.def``), x from the die's west
edge and y from its south edge. Every north and AXI port is registered next to
its pin. From release 1.3 on, the only logic between a register and its pin
is an AND gate on each ready and valid output, which holds the output low
while its domain is in reset.

.. list-table:: North edge, ``pclk``, M5, 1,449 pins
   :header-rows: 1

   * - Group
     - Ports
     - Pins (in / out)
     - x (um)
   * - Reference request
     - ``ref_req_valid``, ``ref_req_ready``, ``ref_req_data[63:0]``
     - 65 / 1
     - 2.028 to 79.308
   * - Reference response
     - ``ref_rsp_valid``, ``ref_rsp_ready``, ``ref_rsp_data[255:0]``,
       ``ref_rsp_last``, ``ref_rsp_id[7:0]``
     - 1 / 266
     - 16.812 to 75.948
   * - Intra neighbor response
     - ``ngb_rsp_valid``, ``ngb_rsp_ready``, ``ngb_rsp_data[319:0]``
     - 1 / 321
     - 104.460 to 156.492
   * - Intra neighbor request
     - ``ngb_req_valid``, ``ngb_req_ready``, ``ngb_req_column[7:0]``
     - 9 / 1
     - 146.412 to 148.236
   * - Reconstructed macroblocks
     - ``rec_valid``, ``rec_ready``, ``rec_data[255:0]``, ``rec_slot[3:0]``,
       ``rec_mb_x[7:0]``, ``rec_mb_y[7:0]``, ``rec_kind``, ``rec_last``
     - 279 / 1
     - 156.588 to 221.580
   * - Deblock read response
     - ``dbk_rsp_valid``, ``dbk_rsp_ready``, ``dbk_rsp_data[239:0]``,
       ``dbk_rsp_last``
     - 1 / 242
     - 221.676 to 244.908
   * - Deblock write
     - ``dbk_wr_valid``, ``dbk_wr_ready``, ``dbk_wr_column[7:0]``,
       ``dbk_wr_data[239:0]``, ``dbk_wr_last``
     - 250 / 1
     - 259.212 to 284.172
   * - Deblock read request
     - ``dbk_rd_valid``, ``dbk_rd_ready``, ``dbk_rd_column[7:0]``
     - 9 / 1
     - 265.260 to 266.988

The four north groups follow one another from west to east in the order
``ref_``, ``ngb_``, ``rec_``, ``dbk_``. Within a group the placer orders the
bits freely.

.. list-table:: South edge, ``mclk``, M5, 686 AXI pins and the PLL clocks
   :header-rows: 1

   * - Group
     - Ports
     - Pins (in / out)
     - x (um)
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[255:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``
     - 260 / 1
     - 17.580 to 103.116
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wlast``
     - 1 / 258
     - 57.228 to 133.068
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[4:0]``,
       ``axi_awaddr[39:0]``
     - 1 / 46
     - 145.932 to 203.148
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[4:0]``, ``axi_bresp[1:0]``
     - 8 / 1
     - 143.340 to 162.828
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[39:0]``
     - 1 / 41
     - 141.996 to 205.452
   * - Fixed fields
     - ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
       ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_wstrb``
     - 0 / 63
     - 23.916 to 105.132
   * - Read ID
     - ``axi_rid[4:0]``, not read by the block
     - 5 / 0
     - 2.028 to 289.644
   * - PLL clocks
     - ``pclk``, ``mclk``
     - 2 / 0
     - 291.756 and 291.852

All AXI pins lie between 2.0 and 289.7 um, west of the PLL clock pins. The
channels overlap along the edge, so route them as one port to the memory
NoC. The fixed fields are driven to the constant values of "Malachite-DPB
interface", section "AXI4 master".

.. list-table:: West edge, M4, 137 pins
   :header-rows: 1

   * - Group
     - Ports
     - Pins (in / out)
     - y (um)
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``
     - 47 / 35
     - 150.060 to 199.980
   * - APB clock and reset
     - ``apb_clk``, ``apb_rst_n``
     - 2 / 0
     - 153.132 and 159.660
   * - Pixel reset
     - ``pclk_rst_n``
     - 1 / 0
     - 149.964
   * - Scan inputs
     - ``scan_in[23:0]``
     - 24 / 0
     - 2.028 to 65.100
   * - Scan outputs
     - ``scan_out[23:0]``
     - 0 / 24
     - 41.004 to 44.460
   * - Test controls and clock
     - ``scan_en``, ``test_mode``, ``scan_clk``
     - 3 / 0
     - 38.508, 65.676 and 65.772
   * - Memory reset
     - ``mclk_rst_n``
     - 1 / 0
     - 65.868

The macro row closes the west edge from 65.904 to 149.904 um, so the APB
group lies north of it and the scan and test group south of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
     - Setup uncertainty in the constraints
   * - ``pclk``
     - 1.0 GHz
     - PLL A
     - south edge, next to the keep-out
     - 30 ps
   * - ``mclk``
     - 800 MHz
     - PLL B
     - south edge, next to the keep-out
     - 40 ps
   * - ``apb_clk``
     - 200 MHz
     - control fabric
     - west edge
     - 150 ps
   * - ``scan_clk``
     - 100 MHz
     - test controller
     - west edge
     - 300 ps

The four clocks are asynchronous to each other. Hold uncertainty is 10 ps on
every clock. ``pclk`` and ``mclk`` each pass through the block's own OCC, and
the APB domain takes ``scan_clk`` through a static mux whenever ``test_mode``
is 1.

To balance your clock trees against the block, use the insertion delays
below. They run from the clock pin to the register and macro clock pins,
OCC included. The first two columns come from ``make clocks``
(``scripts/clock_report.tcl``), which takes every flop and macro clock pin at
its active edge on the extracted routed design, with the falling-edge macro
input registers counted from the falling clock edge, at nominal delay. The
flow's own tree report (``5_route_tree.txt``) takes the rising edge at every
register and macro clock pin, averaged over its early and late derates. The
last column is the arrival that the port budgets count from (see "Port
budgets").

.. list-table:: Insertion delay from the pin, run R7 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, clock report
     - Latest, clock report
     - Rising edge, flow report
     - Mean at the port registers
   * - ``pclk``
     - SS
     - 296.3
     - 351.5
     - 304.8 to 324.3
     - 315.0
   * - ``pclk``
     - FF
     - 195.7
     - 240.1
     - 200.2 to 222.3
     - 211.3
   * - ``mclk``
     - SS
     - 257.8
     - 291.2
     - 264.8 to 280.0
     - 269.6
   * - ``mclk``
     - FF
     - 172.8
     - 189.7
     - 176.8 to 186.6
     - 179.9
   * - ``apb_clk``
     - SS
     -
     -
     -
     - 318.9
   * - ``apb_clk``
     - FF
     -
     -
     -
     - 208.9

The specification's limits are 420 ps of insertion and 80 ps of skew within
``pclk`` and within ``mclk``. The clock report on run R7 gives 55.3 ps of
skew on ``pclk`` and 33.5 ps on ``mclk`` at SS, and 44.4 ps and 16.9 ps at
FF. The latest ``pclk`` sink is a falling-edge input register of a cache
macro. SS is 0.63 V and 100 C, FF is 0.77 V and 0 C.

Port budgets
------------

Each budget is the part of the clock period that belongs to you, outside the
block. The constraints give it as the input and output delay of the port,
and count it from the clock edge as it arrives at the block's own port
registers, taken as the mean arrival over those registers. That moment lies
later than the edge at the clock pin by the block's insertion delay, shown
in the last column above. They do not count from the clock pin.

.. list-table:: Port budgets (``constraints/dpb_north.tcl``, ``dpb_axi.tcl``, ``dpb_ports.tcl``)
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Input delay, max / min
     - Output delay, max / min
   * - North: ``ref_``, ``ngb_``, ``rec_``, ``dbk_``
     - ``pclk``, rising
     - 400 / 0 ps
     - 400 / 0 ps
   * - South: ``axi_``
     - ``mclk``, rising
     - 625 / 0 ps
     - 625 / 0 ps
   * - West: ``apb_p*``, ``apb_irq``
     - ``apb_clk`` in ``func``, ``scan_clk`` in ``shift`` and ``capture``,
       rising
     - 2.5 / 0 ns
     - 2.5 / 0 ns
   * - West: ``scan_in[23:0]``, ``test_mode``
     - ``scan_clk``, rising
     - 2.5 / 0 ns
     -
   * - West: ``scan_out[23:0]``
     - ``scan_clk``, rising
     -
     - 2.5 / 0 ns
   * - West: ``scan_en``
     - ``scan_clk``, falling
     - 2.5 / 0 ns
     -

Every input is timed as driven by a BUFx4_ASAP7_75t_L and every output as
loading 10 fF. In plain terms, for a ``pclk`` port:

- An input must reach the pin no later than 400 ps after the ``pclk`` edge
  reaches the block's port registers, and must stay until that edge has
  reached them. Your launching register, its clock arrival, your wires and
  any repeaters share the 400 ps.
- An output reaches the pin no later than 600 ps after that edge, and does
  not change before it. The 400 ps that remain are for your wires, any
  repeaters and the setup of your capturing register, counted to the next
  edge as it reaches the block's port registers.

The same reading holds for AXI with 625 ps in a 1.25 ns period and for APB
with 2.5 ns in a 5 ns period. The specification's uncertainty is taken from
the block's share, so the whole budget is yours, and your own skew and jitter
come out of it. If your registers on these ports see the clock earlier or
later than the block's port registers do, the difference is taken from your
budget for setup or from your margin for hold. You should therefore balance
each chip-level tree to the mean arrival at the block's port registers, plus
your own route from the PLL to the block's pin.

The three reset pins are asynchronous inputs. The block bounds them
internally to 1.0 ns up to their synchronizers, and needs no budget from
you. From release 1.3 on, each reset pin also takes the ready and valid
outputs of its domain low through its synchronizer without a clock edge,
within the same 1.0 ns bound.

Resets
------

``pclk_rst_n``, ``mclk_rst_n`` and ``apb_rst_n`` are active low. You may
assert each at any time, asynchronously. The block releases each on its own
clock after two edges, so that clock must run for the reset to end. A
reset of one domain alone loses no accepted work and never leaves an AXI
burst half done. What each reset does is specified in "Malachite-DPB
interface", section "Resets".

- Assert ``mclk_rst_n`` only together with the reset of the NoC port that
  the AXI master connects to.
- No port accepts a transfer while the logic behind it is in reset. From
  release 1.3 on, every ready and valid output goes low as soon as its
  domain's reset pin falls, so a transfer that you offer at the first clock
  edge after the fall is not taken. Keep driving valid as usual and wait for
  ready.
- After ``pclk_rst_n`` the pixel side copies the slot table from the APB
  registers, so its ready outputs stay low until ``apb_rst_n`` has been
  released, the memory side has drained and answered the restart handshake,
  and the copy is done. ``STATUS.PCLK_READY`` and ``STATUS.MCLK_READY`` show when each
  fast domain is ready.
- At power-up you can release the three resets in any order, with all clocks
  running. Program the slot table over APB once ``apb_rst_n`` is released.
- In the test modes the reset pins drive the domains' synchronous resets
  directly, as described in "Malachite-DPB OCC programming".

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. Each
``scan_out`` then follows the last flop of its chain and carries no meaning.
Connect ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[23:0]`` and
``scan_out[23:0]`` to the chip's test controller. The block has 24 chains,
each of one clock domain and at most 1,400 flops. The sequences, the pin
timing and the chain list are in "Malachite-DPB OCC programming".

Power
-----

The supplies are VDD and VSS. Their pins are on M7 only: 16 VDD and 16 VSS
stripes of 0.544 um, in pairs with the VSS stripe 0.672 um west of the VDD
stripe, repeating every 21.6 um. In run R7 the VSS stripes are centred at
x = 2.080 um plus multiples of 21.6 um and the VDD stripes at x = 2.752 um plus
multiples of 21.6 um. Fourteen pairs run the core's full height, from
y = 1.07 to 211.96 um. The two east-most pairs stop at y = 41.07 um, at the
north side of the keep-out. Connect your grid to every stripe from above.
The block has no wire on M8 or M9, and its abstract leaves those layers free
for your grid everywhere except over the keep-out.

Inside the block the grid is built by ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Structure
   * - M1, M2
     - Cell rails along every row, 0.018 um
   * - M5
     - Straps of 0.12 um in pairs every 10.8 um. Over the two register
       files, extra straps every 2.16 um.
   * - M6
     - Straps of 0.288 um in pairs every 10.8 um
   * - M7
     - The supply pins above
   * - Macros
     - Their M4 rails are tapped by the M5 straps that cross them

The specification's limit of 3% per rail applies to the block's own static
drop, from its M7 pins down to the cell rails. The sign-off IR check measured
VDD 2.01% (14.1 mV) and VSS 2.13% (14.9 mV) on run R7, with each 256x256
macro counted at 5 mW and each other macro at 2 mW. In a hierarchy the drops
add. Your grid above M7 must therefore deliver the
supply to the block's pins with a drop that, added to the block's own, stays
within the chip's limit. Leave the block its 3% and give your own levels the
rest.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout into
``build/dpb/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dpb.gds``
     - Layout with the kit's cells merged. The kit has no layout for its
       three macros, so the ten macro instances are empty cells that you
       replace with the macros' own layouts
   * - ``dpb.lef``
     - Abstract: outline, signal pins, M7 supply pins, M1 to M7 obstructed
       over the whole outline, and the keep-out blockage of the layout on
       every layer, M8 and M9 included
   * - ``lib/dpb_<mode>_<slow|fast>.lib``
     - Timing model of each mode at each corner
   * - ``sdc/dpb_<mode>.sdc``
     - Constraints of each mode, gathered from ``constraints/`` into one file
   * - ``dpb.v``
     - Routed netlist with the scan chains, without tap, fill and decap
       cells
   * - ``dpb.spef``
     - Parasitics extracted from the routed layout
   * - ``dpb_scan_chains.txt``
     - The stitched scan chains, in shift order, for the test team

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0), ``shift``
(``test_mode`` 1, ``scan_en`` 1) and ``capture`` (``test_mode`` 1,
``scan_en`` 0). The ``slow`` models are at SS, 0.63 V and 100 C, and the
``fast`` models at FF, 0.77 V and 0 C, so there are six models. Each is
written from the routed layout and its extracted parasitics, with clocks
propagated, under that mode's constraints. Its arcs therefore include the
block's insertion delay from each clock pin. The kit's extraction rules have
one corner, so one SPEF serves both. Use the model of each mode with the
chip's constraints of the same mode. How closely the models follow the flat
layout is recorded in "Hand-off views from R6 and R7" under runs/.

The constraints of each mode define the four clocks on their pins, hold
``test_mode`` and ``scan_en`` by case analysis, give the port budgets above
and bound every crossing. Use them when you time the chip with the block's
netlist and SPEF in place of its model.

Release 1.1
-----------

Release 1.1 changes only the DRAM bank bits of each line block's address
("Malachite-DPB interface", section on the picture layout). Its layout E1 is
R7 with 14 gate inputs rewired and 13 nets routed again, so the outline,
pins, keep-out, supply pins, clock insertion and skew and every figure on
this page hold for it unchanged. ``make handoff-eco1`` builds its views into
``build/eco1/handoff``. Its abstract equals that of release 1.0 byte for
byte, and its timing models were checked against flat timing of the E1
netlist as for 1.0 ("Hand-off views from R6 and R7" under runs/). Replace the
netlist, SPEF, GDS and models of 1.0 with those of 1.1. The floorplan and the
abstract need no change.

Release 1.1 expects the LPDDR5 controller in bank-group mode, with the bank
group taken from address bits 13:12 and the bank inside the group from bits
11:10. Slot bases and pitches are programmed as in 1.0, since the map still
takes them in 16 KB units.

Release 1.2
-----------

Release 1.2 changes the DRAM bank bits again, so that every step of the
block's own burst order leaves the bank group, and raises the version byte
of ``ID`` to 0x02 ("Malachite-DPB interface", sections on the picture layout
and the registers). Software can tell the three layouts apart by ``ID`` only
from 1.2 on, since 1.0 and 1.1 both read 0x44504201. Reference responses
whose lines are cached now go on while an ``mclk`` reset restarts the block;
the intra neighbor and deblock responses still pause until it has restarted.

Its layout E2 is E1 with nine cells added and one removed, and the nets of
the change routed again. The outline, pins, keep-out and supply pins are unchanged, and
``make handoff-eco2`` builds its views into ``build/eco2/handoff``. Its
abstract equals that of release 1.0 byte for byte, and its timing models
agree with flat timing of the E2 netlist within 1.75 ps in every port group
("Hand-off views from R6 and R7" under runs/). Replace the netlist, SPEF, GDS
and models of 1.1 with those of 1.2. The floorplan and the abstract need no
change.

Release 1.2 expects the LPDDR5 controller in bank-group mode, with the bank
group taken from address bits 13:12 and the bank inside the group from bits
11:10, as 1.1 does. Slot bases and pitches are programmed as before. The
luma and chroma planes of a slot must not share a 16 KB unit, which every
earlier release needed as well.

Release 1.3
-----------

Release 1.3 keeps the DRAM map and ``ID`` of 1.2 and repairs six faults of
its RTL. What you see at the ports:

- Every ready and valid output goes low as soon as its domain's reset pin
  falls (see "Resets"), through one AND gate between the port register and
  the pin.
- A tile write waits for the reference requests of its slot accepted before
  its macroblock, and for their fills of its line block. While such a
  request waits behind responses that ``ref_rsp_ready`` holds back,
  ``rec_ready`` falls once the write-back FIFO holds 32 tiles.
- Positions past 16383 take the border sample, and a ``pclk`` reset at any
  point of the slot table copy starts a new copy before the readies rise.

The rules are in "Malachite-DPB interface", and the faults in the release
notes. Slot bases, pitches and the LPDDR5 controller's bank-group mode are
as for 1.2.

Its layout R8 is a new run of the flow of R7 on the patched RTL, with the
same floorplan. The outline, the keep-out, the supply pins (16 VDD and 16
VSS stripes on M7 at the positions given under "Power") and the PLL clock
pins (``pclk`` at x = 291.852 um, ``mclk`` at 291.756 um) are those of R7,
and the floorplan check passed 77 of 77 items on R8. Every pin keeps its
edge and layer, but 1,918 of them lie at other positions along the edge,
so your floorplan's pin access and the abstract must be those of R8. The
group spans of R8 (``scripts/pin_groups.py`` on R8's ``final.def``):

.. list-table:: Pin groups of run R8
   :header-rows: 1

   * - Edge
     - Group
     - Pins (in / out)
     - Span along the edge (um)
   * - North, M5
     - Reference request
     - 65 / 1
     - x 2.028 to 79.308
   * - North, M5
     - Reference response
     - 1 / 266
     - x 18.924 to 74.892
   * - North, M5
     - Intra neighbor response
     - 1 / 321
     - x 104.172 to 156.492
   * - North, M5
     - Intra neighbor request
     - 9 / 1
     - x 151.020 to 152.460
   * - North, M5
     - Reconstructed macroblocks
     - 279 / 1
     - x 156.588 to 221.580
   * - North, M5
     - Deblock read response
     - 1 / 242
     - x 221.676 to 244.908
   * - North, M5
     - Deblock write
     - 250 / 1
     - x 258.444 to 283.404
   * - North, M5
     - Deblock read request
     - 9 / 1
     - x 262.188 to 263.916
   * - South, M5
     - R
     - 260 / 1
     - x 17.772 to 100.428
   * - South, M5
     - W
     - 1 / 258
     - x 56.556 to 133.548
   * - South, M5
     - AW
     - 1 / 46
     - x 144.012 to 222.156
   * - South, M5
     - B
     - 8 / 1
     - x 196.812 to 199.020
   * - South, M5
     - AR
     - 1 / 41
     - x 141.516 to 221.292
   * - South, M5
     - Fixed fields
     - 0 / 63
     - x 37.932 to 127.404
   * - South, M5
     - Read ID
     - 5 / 0
     - x 2.028 to 289.644
   * - West, M4
     - APB
     - 47 / 35
     - y 150.156 to 210.252
   * - West, M4
     - APB clock and reset
     - 2 / 0
     - ``apb_clk`` y 149.964, ``apb_rst_n`` y 153.900
   * - West, M4
     - Pixel reset
     - 1 / 0
     - y 150.060
   * - West, M4
     - Scan inputs
     - 24 / 0
     - y 2.028 to 65.100
   * - West, M4
     - Scan outputs
     - 0 / 24
     - y 42.924 to 46.284
   * - West, M4
     - Test controls and clock
     - 3 / 0
     - ``scan_en`` y 58.860, ``test_mode`` 65.772, ``scan_clk`` 65.868
   * - West, M4
     - Memory reset
     - 1 / 0
     - y 60.684

The north groups still follow one another from west to east in the order
``ref_``, ``ngb_``, ``rec_``, ``dbk_``, all AXI pins lie between 2.0 and
289.7 um, and the macro row still closes the west edge from 65.904 to
149.904 um.

.. list-table:: Insertion delay from the pin, run R8 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, clock report
     - Latest, clock report
     - Rising edge, flow report
     - Mean at the port registers
   * - ``pclk``
     - SS
     - 297.1
     - 349.1
     - 302.9 to 333.1
     - 318.5
   * - ``pclk``
     - FF
     - 194.4
     - 232.7
     - 198.8 to 221.5
     - 212.3
   * - ``mclk``
     - SS
     - 241.4
     - 281.6
     - 247.8 to 268.8
     - 264.4
   * - ``mclk``
     - FF
     - 161.7
     - 182.2
     - 165.4 to 176.7
     - 176.1
   * - ``apb_clk``
     - SS
     -
     -
     -
     - 241.0
   * - ``apb_clk``
     - FF
     -
     -
     -
     - 162.1

The first four columns come from the same reports as for R7. The last
column is the mean arrival at the port registers in the ``func`` mode as
sign-off's clock check reports it, on which the port budgets count. The
clock report gives 52.0 ps of skew on ``pclk`` and 40.2 ps on ``mclk`` at
SS, and 38.2 ps and 20.5 ps at FF. The sign-off IR check measured VDD 2.20%
(15.4 mV) and VSS 2.13% (14.9 mV) with the macro loads given under "Power".
The port budgets are those of "Port budgets".

``make handoff-r8`` builds the views of R8 into ``build/r8/handoff``.
Its abstract matches R8's routed layout and replaces that of 1.2. Its
timing models read less slack than flat timing of the netlist in 9 of 64
port groups, by up to 15.6 ps (AXI input hold at SS), and at single ports
by up to 19.7 ps; they never read more than 0.8 ps more. The timer that
writes the models shortens the delay of a cell whose inputs on one net
switch together, and the flat timer does not ("Run R8: the RTL repair of
release 1.2" under runs/). Where that margin matters, time the chip flat
with the block's netlist and SPEF. Replace the netlist, SPEF, GDS, abstract and models of 1.2
with those of 1.3, and take the pin positions from the new abstract.

Release 1.4
-----------

Release 1.4 keeps the DRAM map, the ``ID`` and the port behaviour of 1.3.
It mends the order of tile writes and fills for a reference request that
waits long for its lookup, for example while ``ref_rsp_ready`` stays low
and macroblocks of other slots go on being accepted. In 1.3 such a request
could stop the block or return a macroblock accepted after it, once 128 or
more tiles had been taken while it waited. Nothing changes at the ports for
waits shorter than that, and the rules in "Malachite-DPB interface" now
hold however long a request waits. While a request waits behind held
responses, the tile writes of its slot wait too, so ``rec_ready`` still
falls once the write-back FIFO holds 32 tiles.

Its layout R9 is a new run of the flow of R7 on the patched RTL, with the
same floorplan and one routing repair before the ECO rounds. The outline,
the keep-out, the supply pins and the PLL clock pins (``pclk`` at
x = 291.852 um, ``mclk`` at 291.756 um) are those of R7 and R8, and the
floorplan check passed 77 of 77 items on R9. Every pin keeps its edge,
layer and group, but pins lie at positions of their own along the edge,
so your floorplan's pin access and the abstract must be those of R9. The
group spans of R9 (``scripts/pin_groups.py`` on R9's ``final.def``):

.. list-table:: Pin groups of run R9
   :header-rows: 1

   * - Edge
     - Group
     - Pins (in / out)
     - Span along the edge (um)
   * - North, M5
     - Reference request
     - 65 / 1
     - x 2.028 to 79.308
   * - North, M5
     - Reference response
     - 1 / 266
     - x 14.796 to 50.892
   * - North, M5
     - Intra neighbor response
     - 1 / 321
     - x 104.460 to 156.492
   * - North, M5
     - Intra neighbor request
     - 9 / 1
     - x 152.076 to 153.036
   * - North, M5
     - Reconstructed macroblocks
     - 279 / 1
     - x 156.588 to 221.580
   * - North, M5
     - Deblock read response
     - 1 / 242
     - x 221.676 to 244.908
   * - North, M5
     - Deblock write
     - 250 / 1
     - x 258.540 to 283.500
   * - North, M5
     - Deblock read request
     - 9 / 1
     - x 264.876 to 266.892
   * - South, M5
     - R
     - 260 / 1
     - x 17.772 to 92.364
   * - South, M5
     - W
     - 1 / 258
     - x 57.132 to 137.772
   * - South, M5
     - AW
     - 1 / 46
     - x 139.308 to 209.964
   * - South, M5
     - B
     - 8 / 1
     - x 147.372 to 186.444
   * - South, M5
     - AR
     - 1 / 41
     - x 137.868 to 209.004
   * - South, M5
     - Fixed fields
     - 0 / 63
     - x 34.572 to 84.588
   * - South, M5
     - Read ID
     - 5 / 0
     - x 2.028 to 289.644
   * - West, M4
     - APB
     - 47 / 35
     - y 150.156 to 210.252
   * - West, M4
     - APB clock and reset
     - 2 / 0
     - ``apb_clk`` y 149.964, ``apb_rst_n`` 153.900
   * - West, M4
     - Pixel reset
     - 1 / 0
     - y 150.060
   * - West, M4
     - Scan inputs
     - 24 / 0
     - y 2.028 to 65.868
   * - West, M4
     - Scan outputs
     - 0 / 24
     - y 40.716 to 44.076
   * - West, M4
     - Test controls and clock
     - 3 / 0
     - ``scan_clk`` y 58.956, ``scan_en`` 56.556, ``test_mode`` 64.908
   * - West, M4
     - Memory reset
     - 1 / 0
     - y 58.860

The north groups still follow one another from west to east in the order
``ref_``, ``ngb_``, ``rec_``, ``dbk_``, and all AXI pins lie between 2.0
and 289.7 um.

.. list-table:: Insertion delay from the pin, run R9 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, clock report
     - Latest, clock report
     - Rising edge, flow report
     - Mean at the port registers
   * - ``pclk``
     - SS
     - 299.5
     - 354.9
     - 308.1 to 327.1
     - 324.2
   * - ``pclk``
     - FF
     - 195.2
     - 240.8
     - 199.5 to 223.7
     - 217.4
   * - ``mclk``
     - SS
     - 266.9
     - 306.2
     - 274.7 to 291.1
     - 290.7
   * - ``mclk``
     - FF
     - 182.1
     - 203.4
     - 186.1 to 198.1
     - 197.3
   * - ``apb_clk``
     - SS
     -
     -
     -
     - 219.1
   * - ``apb_clk``
     - FF
     -
     -
     -
     - 140.4

The columns come from the same reports as for R8. The clock report gives
55.4 ps of skew on ``pclk`` and 39.3 ps on ``mclk`` at SS, and 45.6 ps and
21.3 ps at FF. The sign-off IR check measured VDD 2.00% (14.0 mV) and VSS
2.13% (14.9 mV) with the macro loads given under "Power". The port budgets
are those of "Port budgets".

``make handoff-r9`` builds the views of R9 into ``build/r9/handoff``. Its
abstract matches R9's routed layout, and its timing models agree with flat
timing of the netlist within 1.3 ps in every one of the 64 port group
comparisons. At single ports they read up to 20.6 ps less slack than flat
timing (``dbk_wr_data[114]`` input hold at SS), since the timer that writes
them shortens the delay of a cell whose inputs on one net switch together.
No group reads more than 0.3 ps more slack than flat timing. Replace the netlist, SPEF, GDS, abstract
and models of 1.3 with those of 1.4, and take the pin positions from the
new abstract.

Release 1.5
-----------

Release 1.5 keeps the DRAM map, the ``ID`` and the port behaviour of 1.4.
It mends the cache for a reference request that waits for its lookup, for
example while ``ref_rsp_ready`` stays low, while its slot is changed 16
times or a multiple of 16 by slot writes and new pictures. In 1.4 such a
request kept its old frame in the cache, and a request for the same block
accepted after the changes returned the old frame. A request now returns
the frame that its slot held when it was accepted, however many changes
come while it waits. Two requests whose slot changed while they waited no
longer share a fill, so such requests can cost one line fill more each.

Its layout R10 is a new run of the flow of R7 on the patched RTL, with the
same floorplan. The outline, the keep-out, the supply pins and the PLL
clock pins (``pclk`` at x = 291.852 um, ``mclk`` at 291.756 um) are those
of R7 to R9, and the floorplan check passed 77 of 77 items on R10. Every
pin keeps its edge, layer and group, but pins lie at positions of their
own along the edge, so your floorplan's pin access and the abstract must
be those of R10. The group spans of R10 (``scripts/pin_groups.py`` on
R10's ``final.def``):

.. list-table:: Pin groups of run R10
   :header-rows: 1

   * - Edge
     - Group
     - Pins (in / out)
     - Span along the edge (um)
   * - North, M5
     - Reference request
     - 65 / 1
     - x 2.028 to 79.308
   * - North, M5
     - Reference response
     - 1 / 266
     - x 17.964 to 74.892
   * - North, M5
     - Intra neighbor response
     - 1 / 321
     - x 104.652 to 156.492
   * - North, M5
     - Intra neighbor request
     - 9 / 1
     - x 152.172 to 154.092
   * - North, M5
     - Reconstructed macroblocks
     - 279 / 1
     - x 156.588 to 221.580
   * - North, M5
     - Deblock read response
     - 1 / 242
     - x 221.676 to 244.908
   * - North, M5
     - Deblock write
     - 250 / 1
     - x 259.980 to 284.940
   * - North, M5
     - Deblock read request
     - 9 / 1
     - x 266.508 to 268.044
   * - South, M5
     - R
     - 260 / 1
     - x 18.348 to 99.948
   * - South, M5
     - W
     - 1 / 258
     - x 57.324 to 130.956
   * - South, M5
     - AW
     - 1 / 46
     - x 132.684 to 219.948
   * - South, M5
     - B
     - 8 / 1
     - x 151.788 to 195.756
   * - South, M5
     - AR
     - 1 / 41
     - x 133.356 to 219.756
   * - South, M5
     - Fixed fields
     - 0 / 63
     - x 36.876 to 132.588
   * - South, M5
     - Read ID
     - 5 / 0
     - x 2.028 to 289.644
   * - West, M4
     - APB
     - 47 / 35
     - y 150.156 to 210.252
   * - West, M4
     - APB clock and reset
     - 2 / 0
     - ``apb_clk`` y 149.964, ``apb_rst_n`` 151.596
   * - West, M4
     - Pixel reset
     - 1 / 0
     - y 150.060
   * - West, M4
     - Scan inputs
     - 24 / 0
     - y 2.028 to 65.868
   * - West, M4
     - Scan outputs
     - 0 / 24
     - y 43.116 to 46.956
   * - West, M4
     - Test controls and clock
     - 3 / 0
     - ``scan_clk`` y 59.820, ``scan_en`` 57.132, ``test_mode`` 64.908
   * - West, M4
     - Memory reset
     - 1 / 0
     - y 60.780

The north groups still follow one another from west to east in the order
``ref_``, ``ngb_``, ``rec_``, ``dbk_``, and all AXI pins lie between 2.0
and 289.7 um.

.. list-table:: Insertion delay from the pin, run R10 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest, clock report
     - Latest, clock report
     - Rising edge, flow report
     - Mean at the port registers
   * - ``pclk``
     - SS
     - 317.3
     - 377.2
     - 323.9 to 350.2
     - 346.5
   * - ``pclk``
     - FF
     - 213.4
     - 259.1
     - 217.8 to 240.6
     - 232.9
   * - ``mclk``
     - SS
     - 263.1
     - 304.0
     - 269.6 to 288.9
     - 285.6
   * - ``mclk``
     - FF
     - 175.2
     - 198.1
     - 178.6 to 193.1
     - 190.9
   * - ``apb_clk``
     - SS
     -
     -
     -
     - 200.1
   * - ``apb_clk``
     - FF
     -
     -
     -
     - 130.8

The columns come from the same reports as for R8. The clock report gives
60.0 ps of skew on ``pclk`` and 40.9 ps on ``mclk`` at SS, and 45.7 ps and
22.9 ps at FF. The sign-off IR check measured VDD 2.00% (14.0 mV) and VSS
2.13% (14.9 mV) with the macro loads given under "Power". The port budgets
are those of "Port budgets".

``make handoff-r10`` builds the views of R10 into ``build/r10/handoff``.
Its abstract matches R10's routed layout. Its timing models read less
slack than flat timing of the netlist by more than the check's 3 ps in 2
of 64 port group comparisons, AXI input hold at FF in ``func`` (3.95 ps)
and ``capture`` (5.24 ps), and the check fails. At single ports they read
up to 10.0 ps less hold slack at the ``axi_rdata`` inputs, since the timer
that writes them shortens the delay of a cell whose inputs on one net
switch together. No group reads more than 0.3 ps more slack than flat
timing, and no single port more than 3.5 ps (``ref_req_ready`` output
setup at SS in ``capture``). The models are therefore pessimistic for AXI input hold at FF.
Replace the netlist, SPEF, GDS, abstract and models of 1.4 with those of
1.5, and take the pin positions from the new abstract.

What the views do not cover
---------------------------

- The kit's SRAM macros have a typical Liberty view only. The block's
  constraints derate them by 10% at both corners, so every timing figure
  through a macro, in the models as in sign-off, is an estimate.
- The clock-domain crossings inside the block are bounded by
  ``set_max_delay -ignore_clock_latency`` with hold dropped. These bounds
  are not carried by the Liberty models. They are met at block level, and in
  flat chip timing they hold only if you read the block's constraints.
- The ``shift`` constraints bound the north and AXI ports as asynchronous,
  to 1.0 ns, since nothing samples them in shift. No model carries that
  bound either.
- The kit has no antenna rules, so antennas are not checked. The abstract
  carries no antenna data.
- IR drop is static only, with the load figures above. Dynamic drop and
  electromigration are not analysed.
- The SPEF has one extraction corner, and coupling between wires is not
  analysed.
- DRC is judged on the windows that the sign-off check draws. The raw
  markers outside them were classified on run R6 ("DRC markers outside the
  judged windows" under runs/):
  the only rules beyond the stock ones that fire on the whole die,
  M4.S.2 and M4.W.5, come from the kit's macro abstracts.
- The models have no power data.
- The path from ``scan_en`` to the scan enable pins of the ``pclk`` and
  ``mclk`` registers is timed in no mode, since every mode holds
  ``scan_en`` constant.
