DRC markers outside the judged windows of R6
============================================

The sign-off DRC check on R6 runs the flow's KLayout deck on 154 clips of
the routed GDS and judges only the markers inside each clip's window. It
found no marker beyond the rules that stock blocks break. The raw output of
the clips also holds markers of eleven other rules. This record sorts them by
rule and cause, checks each rule that fired on the whole die, and compares
with a stock block.

How the markers were read
-------------------------

``scripts/drc_markers.py`` reads one or more KLayout reports and the routed
DEF, merges markers that several clips report, and names for each marker the
shapes within 30 nm of it: macro edges, supply straps and vias (the
register-file M5 straps apart), wires of nets with a non-default rule, pins,
and fill, decap, tap or logic cells. Supply, clock and pin shapes count only
on the layers that the rule names, and cells only for rules on the layers
that cells draw. With ``--full`` it marks each marker of a rule that a
whole-die report checks but does not hold as "window edge only". It stops on
a missing or cut-off report, a report that KLayout cannot load, a category
that names no rule, a marker cell that is not placed in the top cell, and a
DEF section whose count does not match what was read. The first three and
the last were tried on damaged copies of the stock block's report and DEF,
and each stopped the script with exit status 1.
With ``--macro-pins`` the script draws the black-box macros' LEF pins into
a copy of the GDS, as the sign-off check does, since the streamed GDS leaves
the macros empty. Every whole-die run below reads that copy.

The whole-die runs use the flow's deck in flat mode with 40 um tiles and
three threads. The full deck in the flow's deep mode was tried first on the
whole die and stopped after 24 minutes at the gate rules (line 162 of 540),
since one gate spacing rule alone took 10 minutes. The whole die was then
checked for the rules below:

* the eleven rules that fired in the clips without being stock rules, plus
  M4.S.1 (8 min),
* every rule on V3 to V6 and M4 to M7 (65 rules, where the supply straps,
  the register-file straps, the clock trunk, the pins and the macro pins
  lie, 3 min),
* every rule on M2 and M3 (14 rules, where the M2 rails, the grid's M3
  patches and most signal wires lie, 6 min).

A run of all V1 and V2 rules was stopped after 13 minutes, inside the V1
enclosure rules, to keep within the time of this check.

Each run took the flow's deck (``asap7.lydrc``), with ``deep`` replaced by
``flat``, ``tiles(40.um)``, ``tile_borders(1.um)`` and ``threads(3)``, and
cut to the rules of the run::

  klayout -b -r deck.drc -rd in_gds=final_pins.gds -rd report_file=die.lyrdb
  $PYTHON_EXE scripts/drc_markers.py 'drc/window*.lyrdb' --full die.lyrdb \
    --def final.def --lef $PLATFORM_DIR/lef --stock V5.M6.AUX.2,V4.M5.AUX.2,...

The stock block is the flow's own gcd design built by the stock flow (RVT
cells, RVT fill and decap, the stock grid up to M6), checked with the same
deck in flat mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - 154 clips
     - Whole die
     - Macros alone
     - Stock block
     - Cause
   * - M4.S.2
     - 322
     - 2,112
     - 2,112
     - 0
     - the kit's macro abstracts
   * - M4.W.5
     - 96
     - 128
     - 8,440
     - 0
     - unused macro outputs (whole die), clip edges (clips)
   * - GCUT.AUX.1
     - 285
     - 0
     - 0
     - 0
     - clip edges
   * - V1.M2.EN.2
     - 36
     - 0
     - 0
     - 0
     - clip edges
   * - M2.A.1
     - 11
     - 0
     - 0
     - 0
     - clip edges
   * - M3.A.1
     - 10
     - 0
     - 0
     - 0
     - clip edges
   * - M3.W.1, M2.S.2, M2.S.6, NSELECT.W.1, PSELECT.W.1
     - 2, 1, 1, 1, 1
     - 0
     - 0
     - 0
     - clip edges

Clip counts are distinct markers after merging the clips' overlaps. "Macros
alone" is a GDS that holds one instance of each macro with its LEF pins,
scaled to the ten macros of the die.

**Macro abstracts (M4.S.2).** Each signal pin of the kit's fakeram and
fakeregfile LEFs spans 0 to 24 nm from the macro edge, and the macro's own
M4 supply rails start 48 nm from the edge. Where a pin shares its height
with a rail, the 24 nm gap breaks the 40 nm tip spacing::

  M4.S.2  34.282 106.224  edge of u_cache_data0 (fakeram7_256x256, FN)
  M4.S.2  82.604   1.152  edge of u_wb_fifo0 (fakeregfile_128x64, N)
  M4.S.2 164.104   1.152  edge of u_intra_lo (fakeram_256x64, N)

The macros alone give 262 markers for each fakeram7_256x256, 104 for each
fakeregfile_128x64 and 70 for the fakeram_256x64, which is exactly the
die's 2,112. No wire, strap or halo of the layout adds to them.

**Unused macro outputs (M4.W.5).** Every pin of the kit's macros is 24 nm
wide, against the rule's 44 nm. A routed pin is widened by its wire, so on
the die only the pins without a wire remain: ``rd_out[240]`` to
``rd_out[255]`` of each of the four ``u_dbk`` macros, which drive single-pin
nets (two edges each, 128 markers)::

  M4.W.5 130.830 100.512  u_dbk0 rd_out[240]
  M4.W.5 197.306 100.512  u_dbk1 rd_out[240]

**Clip edges.** The clips cut cells and wires at their borders, so a GCUT
shape can lose its gate, and a wire or a via's metal can be cut below its
minimum width, area or enclosure. These markers line up on recurring
border lines (x = 28.51, 39.53, 78.48, 145.42, 205.04, 213.54, 282.92 and
others). In clip 1, for example, the gates end at x = 205.021 while the GCUT
marker lies at 205.038 to 205.092. A 4 x 11 um clip of the same GDS beside
``u_dbk0`` showed GCUT.AUX.1, M2.A.1, M3.A.1 and M3.W.1 only on its own cut
lines. None of these rules fired anywhere on the whole die, so no fill,
decap or tap cell and no grid shape breaks them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Clip markers by neighbours
     - Sample (um)
   * - GCUT.AUX.1
     - 111 logic cells (SDFHx1 74), 79 decap beside logic, 36 fill beside
       logic, 29 decap, 29 fill and decap, 1 fill and decap beside logic
     - 28.512 30.623 (SDFHx1_R), 28.566 151.043 (FILLERxp5_SL),
       39.528 32.243 (DECAPx10_R)
   * - M4.W.5
     - 96 wires
     - 28.573 31.440, 49.273 50.160, 213.541 167.040
   * - V1.M2.EN.2
     - 30 logic cells, 5 M2 rails, 1 fill
     - 78.480 9.630, 146.628 52.956
   * - M2.A.1, M3.A.1, M3.W.1
     - 11, 10 and 2 wires
     - 39.541 111.582, 38.592 9.068, 48.060 203.944
   * - M2.S.2, M2.S.6
     - 1 wire
     - 28.579 191.052
   * - NSELECT.W.1, PSELECT.W.1
     - FILLERxp5_R between a tap and an INVx3_SL
     - 175.824 184.140

**Upper layers.** Of the 65 rules on V3 to V6 and M4 to M7, nine fired on
the whole die (123,477 markers, 3 min 14 s): M4.S.2 and M4.W.5 as above,
and seven stock rules. The pins, the supply straps, the register-file
straps and the trunk wires break no rule of these layers outside the stock
ones.

.. list-table::
   :header-rows: 1

   * - Rule (whole die)
     - Supply grid
     - Register-file M5 straps
     - Macro edges
     - Trunk wires
     - Pins
     - Signal routing
   * - V4.M5.AUX.2
     - 43,418
     - 1,392
     - 452
     - 0
     - 0
     - 0
   * - V5.M6.AUX.2
     - 2,613
     - 0
     - 2,651
     - 41
     - 0
     - 39,577
   * - V6.M7.AUX.2
     - 17,298
     - 0
     - 174
     - 0
     - 0
     - 0
   * - M4.S.5
     - 88
     - 0
     - 182
     - 2
     - 0
     - 7,454
   * - M4.S.3
     - 34
     - 0
     - 3,703
     - 0
     - 0
     - 20
   * - M5.S.5
     - 0
     - 0
     - 294
     - 0
     - 2
     - 1,818
   * - M4.S.4
     - 17
     - 0
     - 4
     - 0
     - 0
     - 3

The register-file straps use the same two-cut M4 to M5 via as the core
grid, so they add markers only in a class that the stock grid already
breaks.

**Stock rules.** The clips hold 63,411 distinct markers in the 15 stock
rules. The stock block breaks 7 of them (272 markers: V4.M5.AUX.2 112,
V2.M3.AUX.2 56, V1.S.4 36, LIG.S.4-5 35, GATE.S.1 22, M1.S.2 9,
V5.M6.AUX.2 2), mostly at the grid's M2 to M5 via stacks. Its grid ends on
M6 and it has no macro, so V6.M7.AUX.2 and the M4 and M5 spacing rules do
not show in it. M1.S.2, LIG.S.4-5, GATE.S.1 and the other front-end rules
lie inside or between the kit's cells on R6 (the scan flops, and fill or
decap beside logic for GATE.S.1), as in the stock block.

**M2 and M3.** None of the 14 rules on M2 and M3 fired on the whole die
(6 min), so the M2 rails, the grid's M3 patches and the metal of the via
stacks break no rule of these layers.

Fixes
-----

No flow change is proposed. The only rules beyond the stock ones that exist
on the whole die come from the kit's macro abstracts: M4.S.2 lies inside
each LEF, and M4.W.5 marks pins that the RTL leaves unused. Neither the
grid in ``flow/pdn.tcl``, the fill list in ``flow/route.tcl`` nor the pins in
``flow/pins.tcl`` touches them, so no flow run was made. The sign-off check
judged none of them in R6's windows. A judged window that holds a macro's
pin edge would meet both rules, and only other macro views would clear
them. Short M4 stubs on the 64 unused pins would clear M4.W.5 at the cost of
floating metal on the macro outputs, and were not tried.

The trunk's non-default rule did not take effect on M6 and M7. Every M6 and
M7 segment of the eight trunk nets is written as ``TAPER`` in the DEF and
is 32 nm wide in the GDS (for example ``mclk_trunk_c0_1`` on M6 at y =
25.616 um), against the 64 nm that the rule asks for.

Not checked
-----------

* Rules on the front end, V0, M1, V1 and V2 that fired in no clip were not
  run on the whole die. They were judged only in the 154 clips.
* M8, M9 and the pad layers, which hold no shapes.
* The cause names of the stock-rule markers come from proximity to the
  DEF's shapes, not from the markers' geometry, and were checked by hand at
  a few places only.
* How the sign-off check picks and clips its windows was not examined.
