Release 1.1: bank map ECO on layout R7
======================================

Release 1.1 changes the XOR of the tiled map on address bits 13:10 from
``{lr[1:0], lc[1:0]}`` to ``{lc[1:0], lr[1:0]}``, so that the LPDDR5 bank
group (bits 13:12) follows the line column. It is a metal-only ECO on the
routed database of release 1.0 (layout R7), and its layout is called E1.
The RTL, model, bench and case changes are ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco1-src`` applies to a copy of the
sources in ``build/eco1/src``. The 1.0 RTL, constraints and scripts are
unchanged, and ``make gds`` still rebuilds R7.

What the netlist needed
-----------------------

The map is one package function, used by ``miss_ctrl`` for fills and by
``wb_pack`` for write-back. Both call it with a zero pitch on a registered
row base, so bits 13:10 of the address are ``lc[5:2]`` XORed with the two
row and two column bits, and nothing else. Reading the routed netlist of R7
gave one gate per address bit in each unit, fed only by the registers of
the line column and line row, through inverters and buffers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Inputs
   * - ``u_ref_cache.u_miss_ctrl``
     - four XNOR2x2
     - the QN pins of ``address_column2[5:0]`` and ``address_row2[1:0]``
   * - ``u_wb_pack``
     - four AO32x1 built as XNOR, each with both polarities of its two bits
     - ``mb_column[5:0]`` and ``sum_row[1:0]``, and their inverted copies

The 1.0 terms are (``lc5``, ``lr1``), (``lc4``, ``lr0``), (``lc3``,
``lc1``) and (``lc2``, ``lc0``) for bits 13 to 10, and the 1.1 terms swap
``lr1`` with ``lc1`` and ``lr0`` with ``lc0``. Every bit that a gate needs
after the swap already exists in the polarity that the gate's pin takes, so
the change is a rewire of gate inputs: no cell is added, removed, resized
or moved, and the fill stays.

``flow/eco1.tcl`` finds the gates by query. It follows each register's
output through inverters and buffers and notes each net's polarity, takes
the gates whose inputs all carry one of the four 1.0 terms, and stops unless
it finds exactly four in each unit. Each input of a swapped bit moves to the
nearest net of the other bit in the same polarity. The touched nets lose
their wires and are routed again by an incremental global route and the
detailed router, and the stage stops on any router violation or a changed
cell count.

Run E1
------

.. image:: ../doc/images/dpb_eco1.png
   :alt: The eight rewired gates in wb_pack and miss_ctrl, the registers that drive the rewired nets, and the 13 nets as routed in E1 and in R7

``scripts/eco_picture.py`` draws the picture from the routed DEFs of R7 and
E1.

``make eco1`` on R7 (the stage takes about 30 s, of which 3 s detailed
routing):

::

  rewired 14 inputs of 8 gates, 13 nets, 341364 cells unchanged

.. list-table:: Rewired inputs (``build/eco1/7_eco1_edits.txt``)
   :header-rows: 1

   * - Unit
     - Gate
     - Pins
     - 1.0 bit
     - 1.1 bit
   * - ``miss_ctrl``
     - ``_113449_`` (bit 10)
     - B
     - ``lc0``
     - ``lr0``
   * - ``miss_ctrl``
     - ``_133422_`` (bit 11)
     - B
     - ``lc1``
     - ``lr1``
   * - ``miss_ctrl``
     - ``_113481_`` (bit 12)
     - B
     - ``lr0``
     - ``lc0``
   * - ``miss_ctrl``
     - ``_113450_`` (bit 13)
     - B
     - ``lr1``
     - ``lc1``
   * - ``wb_pack``
     - ``_124331_`` (bit 10)
     - A1, B2
     - ``lc0``
     - ``lr0``
   * - ``wb_pack``
     - ``_123253_`` (bit 11)
     - A1, B2
     - ``lc1``
     - ``lr1``
   * - ``wb_pack``
     - ``_123255_`` (bit 12)
     - A2, A3, B2
     - ``lr0``
     - ``lc0``
   * - ``wb_pack``
     - ``_123257_`` (bit 13)
     - A2, A3, B2
     - ``lr1``
     - ``lc1``

The comparison of the routed DEFs of R7 and E1 (``make eco1-report``)
found 0 cells added, removed, resized or moved, and 13 nets rerouted, the
same 13 that the stage routed again. The router left no violation. The
sign-off frozen check on E1 against R7 passed 6 of 6 items (ports, pins, pin
order, outline, clock tree, base layers), and its goals counted
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 and ``nets_rerouted`` at 13 (``signoff run signoff/dpb_eco1.toml --only
frozen,goals``).

.. list-table:: Slack before and after, flow extraction with 5% OCV (ps)
   :header-rows: 1

   * - Mode, corner
     - Worst setup, every clock
     - Worst hold, every clock
     - Setup through the rewired gates
     - Hold through the rewired gates
   * - ``func``, SS
     - +27.3, +27.3
     - +44.8, +44.8
     - +521.4, +507.3
     - +136.7, +135.4
   * - ``func``, FF
     - +241.9, +241.9
     - +16.3, +16.3
     - +741.6, +729.7
     - +61.3, +60.4
   * - ``capture``, SS
     - +27.3, +27.3
     - +44.8, +44.8
     - +521.4, +507.3
     - +136.7, +135.4
   * - ``capture``, FF
     - +247.7, +247.7
     - +16.3, +16.3
     - +741.6, +729.7
     - +61.3, +60.4
   * - ``shift``, SS
     - +297.7, +297.7
     - +44.8, +44.8
     - +9,251.4, +9,237.3
     - +136.7, +135.4
   * - ``shift``, FF
     - +388.2, +388.2
     - +16.3, +16.3
     - +740.8, +740.8 (``scan_clk``)
     - +61.3, +60.4

Each pair is before and after. The worst slack of every clock is unchanged
in every mode and corner, and the rewired paths lost at most 14.1 ps of
setup and 1.3 ps of hold. ``build/eco1/7_eco1_report.txt`` holds the table
per clock.

The same ``make gds`` that the ECO starts from rebuilt R7 with a routed DEF
and netlist equal byte for byte to those of the release (MD5
``cfd9719e533fe102693d0bf8b653034e`` and
``33aeb4085bfc9ac7f90773f563ca5234``).

Bench of release 1.1
--------------------

The bench decodes every AR and AW with its own copy of the map and checks
each change of line block against the map's bank-group rule. The patch
changes that copy, the model's map and the grouping case. On the 1.1 RTL all
twelve runs pass (``signoff run signoff/dpb_eco1.toml --only
lock,design,bench``). The patched bench and model on the 1.0 RTL fail in
every run; in ten of them the first error is the address check::

  [1150000] %Error: dpb_axi_memory.sv:316: Assertion failed in dpb_tb.u_memory.report_error: address check: AR 0008000500 is no line block inside the picture of a programmed slot
  [1163000] %Error: dpb_axi_memory.sv:316: Assertion failed in dpb_tb.u_memory.report_error: address check: AW 0000000500 is no tile of a line block inside the picture of a programmed slot
  fmt420_8: 27 errors, first failing check printed above
  BENCH FAIL

The workload and edges runs fail first on reference data that does not
match, and reach the error limit before an address is checked. The XOR only
moves a line block to another column of the same 64-column group, so an
address of the other release's map mostly decodes to a valid line block of
another column, and the address check alone catches a wrong map only where
that column lies outside the picture. In a picture whose width is a multiple
of 64 line blocks it would catch none, and the data checks and the model's
match of tile writes do the work.

Bank groups in the workload
---------------------------

.. list-table:: Workload run on the RTL, seed 1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - ``write_group_stay_percent``
     - 1 (2 of 383)
     - 76 (290 of 383)
   * - ``fill_group_stay_percent``
     - 33 (382 of 1,168)
     - 62 (725 of 1,168)
   * - ``write_row_open_percent``
     - 28
     - 25
   * - ``read_row_open_percent``
     - 97
     - 98
   * - ``grouped_row_open_percent``
     - 13
     - 13
   * - ``mb_cycles``, ``hit_cycles``
     - 229, 8
     - 229, 8

The change does what it was asked to do for horizontal neighbours: the 31
changes between horizontally adjacent line blocks among the fills all stayed
in one bank group in 1.0 and none does in 1.1, and the specification gives
the exact count for a line-block row. It does not lower either figure of the
workload, and both rise. Most changes of line block in the workload lie in
one column: from the luma to the chroma line block of a macroblock in the
write-back (288 of 383), and between line rows of one column in the fills
(715 of 1,168). The 1.1 map puts every line block of a column in one bank
group, so all of these stay in one group, where 1.0 kept none of the
write-back ones. The workload's write-back has no horizontal-neighbour
change at all, since each macroblock writes its chroma line block between
two columns' luma ones.

Sign-off of release 1.1
-----------------------

``make signoff-eco1 SIGNOFF_ARGS=--record`` ran in a clean checkout of
0e68149 with an empty build folder. It rebuilt R7 (DEF and netlist equal to
the release's, MD5 as above), ran the ECO, synthesized the patched RTL and
wrote the ECO report, then ran the sign-off command and the project's
scripts. The sign-off took 2 hours 19 minutes on four jobs, and the whole
make 2 hours 43 minutes::

  PASS  frozen       6 of 6 items passed, 514 s
  PASS  equiv        6 of 6 items passed, 817 s
  PASS  slack        57 of 57 items passed, 2740 s
  PASS  mutants      2 of 2 items passed, 7088 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS dpb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project script in the same run passed: the clock report at SS and
FF (``pclk`` 296.3 to 351.5 ps and 55.3 ps of skew at SS), the scan enable
report (212.9 ps of margin), the floorplan check (77 of 77), the scan chain
check (220 of 220), the SLVT check (3.66%), the scan shift simulation of
all 24 chains, the OCC simulations on the RTL, on E1's netlist and with SDF
delays at SS and FF, and the four-state reset check on the patched RTL. The
figures went into ``runs/signoff.csv`` as its ``dpb_eco1`` rows (bf47044).
The timing, IR, DRC, coverage and mutant figures equal those of R7's run;
the synthesized cell count of the patched RTL is 104,627 against 104,581,
and the bench figures are those of the table above. The same four mutants
survive as on R7.

The release run followed on bf47044, which adds only those rows: the same
checkout was brought to it by a pull, which changed no stage input, and
``signoff run signoff/dpb_eco1.toml --release`` ran on the build of the
record run in 2 hours 17 minutes on four jobs::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS dpb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
