Release 1.2: bank map and ID ECO on layout E1
=============================================

Release 1.2 changes the XOR of the tiled map on address bits 13:10 to
``{lc[0] ^ lr[0], P, 0, 0}``, where ``P`` is the plane, so that every step
of the block's own burst order leaves the LPDDR5 bank group (derived in
"Malachite-DPB interface", "Picture storage in DRAM"). It raises the version
byte of ``ID`` to 0x02, and it mends the wake fault of ``reset_mclk``
(`reset_mclk_wake.rst <reset_mclk_wake.rst>`_). It is a functional ECO on
the routed database of release 1.1 (layout E1), in ``build/eco2``, and its
layout is called E2. ``eco/rtl2.patch`` and ``eco/bench2.patch`` go on top
of the 1.1 patches in the copy that ``make eco2-src`` writes. The 1.0 RTL,
constraints and scripts and the 1.1 patches and ECO script are unchanged.

Why metal-only was not possible
-------------------------------

Release 1.1 was metal-only because every bit that its gates needed already
existed. Release 1.2 needs three things that E1 does not have:

- The plane at the miss controller's address stages. The tag of a miss
  holds it (``miss_tag[13]``), but the two address stages carry only the
  line row, the line column and the row base, so the plane takes a register
  in each stage.
- A three-term XOR for bit 13 (``lc[5] ^ lc[0] ^ lr[0]``). Each unit has a
  two-input gate per bit, and only two of the four become free.
- The new ID bits and the response valid of ``ref_align``, whose logic has
  no term that the new function could be rewired to.

What the stage does
-------------------

``flow/eco2.tcl`` reads E1's routed database and finds every gate by query,
as ``flow/eco1.tcl`` does. It writes each edit to ``7_eco2_edits.txt``.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - How
   * - Plane through the miss controller's address stages
     - 2 SDFHx1, 2 OAI22x1 added
     - ``address_plane1`` and ``address_plane2`` take the names that
       synthesis gives them. Each copies the enable logic of
       ``address_column1[0]`` or ``address_column2[0]`` with its own state
       and data in place of the sibling's.
   * - Bank XOR in ``miss_ctrl`` (four XNOR2x2)
     - 1 removed (``_133422_``)
     - Bits 11 and 10 are the column bits alone, so their loads move to the
       column registers' outputs. Bit 12 reads the plane in place of
       ``lc[0]``. The freed gate of bit 10 forms ``lc[0] ^ lr[0]`` for bit
       13, and the gate of bit 11 is removed.
   * - Bank XOR in ``wb_pack`` (four AO32x1 used as XNOR)
     - none
     - The same, with the plane from ``sum_block[1]``. Bit 13 reads the
       term in both polarities, so both freed gates form it.
   * - ``ID`` version 0x02
     - 1 OR2x2, 1 AND2x2 added
     - Bit 30 of the read data is set by ``ID`` alone, so the term that
       loads ``apb_prdata[30]`` is the load of ``ID``. Bit 1 ORs it in and
       bit 0 masks it out.
   * - Response valid during an ``mclk`` restart
     - 1 NAND2x1 added
     - The valid logic of ``ref_align`` reads the run flag ORed with
       ``p_mclk_lost``, a NAND of their inverses.
   * - Far drivers
     - 2 BUFx6f added
     - An input of a new gate whose driver lies more than 150 um away is fed
       through a buffer beside the driver: ``eco2_id_bit1/B`` (205.7 um from
       ``rebuffer4879``) and ``eco2_response_run/B`` (255.2 um from
       ``p_mclk_lost``).

The stage checks the new bank bits of both units on all 512 assignments of
``lc[5:0]``, ``lr[1:0]`` and the plane before it places anything. The new
cells start at their cones and are legalized with every other cell locked,
after the fill has been taken out in windows of 8 x 2.2 um around them, and
the fill goes back after routing. The new registers are
clocked from the nearest leaf buffer of the ``pclk`` tree
(``clkbuf_leaf_75_pclk_tap_c2`` at 4.4 um and ``clkbuf_leaf_32_pclk_tap_c2``
at 7.9 um) and join chain 8, a ``pclk`` chain, at their place on the scan
script's Hilbert curve (positions 699 and 700 of 1,091). The router rerouted
the 49 touched nets with no violation in a few seconds. The kit has no antenna
rules, so there was nothing to repair.

Results
-------

.. list-table:: ``make eco2-report`` and ``make eco2-equiv`` on E2
   :header-rows: 1

   * - Item
     - E1
     - E2
   * - Cells added, removed, resized, moved (the sign-off frozen check)
     -
     - 9, 1, 0, 0
   * - Nets routed again (the stage's count, and the DEF comparison)
     -
     - 49 touched by the stage; 71 nets differ in the DEF, one of them the
       removed gate's output
   * - Worst setup, ``pclk``, ``func`` at SS (flow extraction)
     - +27.3 ps
     - +27.2 ps
   * - Worst hold, ``pclk``, ``func`` at FF
     - +16.3 ps
     - +16.3 ps
   * - Setup through the rewired XOR gates, ``func`` at SS
     - +507.3 ps
     - +462.5 ps
   * - Hold through the rewired XOR gates, ``func`` at FF
     - +60.4 ps
     - +65.3 ps
   * - Worst setup and hold through the new gates (SS, FF), first build
       without the buffers
     -
     - +259.2 ps (``address_plane2``'s enable), +33.3 ps
   * - Hold from the new registers, FF, first build
     -
     - +24.8 ps (``address_plane1``)
   * - Frozen against E1
     -
     - 7 of 7 items, with the removed gate and the two registers excepted

Every other mode, corner and clock keeps its worst slack within 0.2 ps. The
sign-off equivalence check of E2's netlist with the patched RTL synthesized
again passes 6 of 6 items, and the structure and size checks pass. Four
registers that only the 1.1 map read (``address_row1[1]``,
``address_row2[1]``, ``product_row[1]`` and ``sum_row[1]``) stay in the
netlist and in their chains, since removing them would change the chains for
no gain; synthesis of the 1.2 RTL drops them.

The project's own proof, ``make eco2-equiv``, first ended without an
answer (exit 2) after its budget of 1,500 s. Runs of 2,400 s with the
synthesis stages of R7 or of E1 as the guide, and one with the reset inputs
named, ended the same way. A run of 1,500 s on this build left all
102,195 compare points undecided, and the checker's own list of the goals
left open gave the cause. Among the registers without a partner it named
four of E2: ``address_row1[1]``, ``address_row2[1]``, ``product_row[1]``
and ``sum_row[1]``. Synthesis of the 1.2 RTL drops them, since only the
1.1 map read them, so the guide listed them as removed. The guide of E1's
proof, synthesized from the 1.1 RTL, keeps them, and that proof passes in
about two minutes.

``make eco2-equiv`` now builds its own guide: the patched RTL, with the
four registers kept by attribute (``eco/equiv2_hint.patch``), synthesized
again in ``build/eco2/equiv_hint``. The kept registers come out without
the enable in their cell names, so the guide's register list is given E2's
names, and the target fails if the four are not there. The proof believes
nothing in a guide, and the reference is still the patched RTL as it
stands. With that guide the proof passed in 2 minutes 52 seconds, guide
synthesis included (run on the E2 build of 6e3438f, DEF MD5 4203e43b). It
ended equivalent (exit 0) in the same mode as the proofs of R7 and E1:
registers free, ``scan_en`` held at 0, clock and reset glitches not looked
for, and the ten macros compared at their pins.

The target was seen to fail on wrong inputs. On two copies of E2's
netlist with one new gate changed, the enable gate of ``address_plane1``
from OAI22 to AOI22 and the gate of ``ID`` bit 1 from OR2 to AND2, the
proof ended without an answer (exit 2) after 1,500 s each and the target
failed. It named no difference in that time, so a wrong netlist shows as a
failed target with no trace to debug from. The guard on the guide failed,
as it should, on the guide of the unkept synthesis, where the four
registers are missing, and passed on the kept one.

The clock report, the scan enable report, the scan chain check (220 of 220),
the floorplan check (77 of 77), the SLVT check (3.66%) and the scan shift
simulation (24 chains) passed when run by hand on the first build of E2,
before the response-valid gate was added; the full sign-off runs them all
again on E2.

The picture ``doc/images/dpb_eco2.png`` (``scripts/eco2_picture.py``) shows
the changed cells and the rerouted nets on the block.

First sign-off attempt
----------------------

The first full sign-off of E2, ``make signoff-eco2 SIGNOFF_ARGS=--record``
in a clean checkout of da12685 (E2 without the two buffers), was stopped
after an hour once its electrical check had failed::

  FAIL  electrical   16 of 19 items passed, 3526 s
          fail slew/func/SS: 2 pins over; worst eco2_id_bit1/B 0.3805 ns (at most 0.32), eco2_response_run/B 0.3365 ns (at most 0.32)

Both pins sat at the end of a new branch of more than 200 um from a weak
driver: the ID load term, driven by an INVx3 at the west edge of the APB
registers, and ``p_mclk_lost``, a register in the south. The checks that had
ended by then passed: design, size, structure, placement, grid, frozen,
LVS, crossings, coverage, equivalence, bench, power, macros, parasitics,
slack and corners. The stage now puts a BUFx6f beside such a driver, and
E2 was built again (371de6a).

Second sign-off attempt
-----------------------

``make signoff-eco2 SIGNOFF_ARGS=--record`` in a clean checkout of 6e3438f
rebuilt R7, E1 and E2 with DEFs and netlists equal byte for byte to those
of the working builds (R7 DEF MD5 cfd9719e, E1 36a2fd83, E2 4203e43b). The
sign-off took 3 hours 6 minutes on four jobs and failed four checks, each
on the same time-out::

  ERROR sdc          0 of 1 items passed, 10679 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/dpb_eco2/timing/func/SS/audit.log
  SIGNOFF FAIL dpb_eco2 (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, antenna, rebuilt, levels, faults, record

The timing audits of ``func``, ``shift`` and ``capture`` at SS were each
stopped after 60 minutes while still writing their findings. Every other
check passed, among them electrical (19 of 19), slack (57 of 57), goals (10
of 10), bench (18 of 18), DRC, LVS, IR and mutants. Checks ended 1.3 to 1.6
times later into the run than in the release 1.1 record run on the earlier
machine (frozen at 799 s against 514 s, slack at 3,272 s against 2,740 s,
mutants at 11,162 s against 7,088 s), so the audits crossed the limit on
speed alone. The configuration now sets ``patience = 6``, which doubles
every time-out, and nothing else changed.

Third sign-off attempt
----------------------

``make signoff-eco2 SIGNOFF_ARGS="--record -j 6"`` ran in a clean checkout
of 7091945, which adds only ``patience = 6`` to the configuration, with its
build folder linked to that of the second attempt, so make rebuilt nothing.
The lock was compared this time (the checkout stood beside the locked
limits), and six jobs were used against four. These checks had passed when
the run was stopped, unfinished, at 1 hour 55 minutes into the sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 752 s
  PASS  equiv        6 of 6 items passed, 1155 s
  PASS  electrical   19 of 19 items passed, 2538 s
  PASS  slack        57 of 57 items passed, 2554 s
  PASS  bench        18 of 18 items passed, 2645 s
  PASS  ir           2 of 2 items passed, 3455 s
  PASS  gatesim      24 of 24 items passed, 5228 s
  PASS  routing      6 of 6 items passed, 5372 s
  PASS  drc          3 of 3 items passed, 6646 s

Size, placement, structure, grid, design, crossings, LVS, coverage,
parasitics, corners, macros, power and RTL passed as well. The audit of
``func`` at SS ended after 70.5 minutes (by the times of its files), past
the old limit and inside the new one. The audit of ``shift`` at SS had run
71 minutes and that of ``capture`` 3 minutes when the run was stopped, and
the mutants check had not ended, so the checks ``sdc``, ``exceptions``,
``constrained``, ``clocks``, ``mutants`` and ``goals`` and the project
scripts of this run have no result.

In this run the audit of ``capture`` started only when that of ``func``
had ended, 1 hour 53 minutes into the sign-off, so the full run at this
speed takes over three hours, and the release run about as long again.

Fourth sign-off attempt
-----------------------

``make signoff-eco2 SIGNOFF_ARGS="--record -j 8"`` ran in a clean checkout
of 9d25110 with an empty build folder. Eight jobs let the three timing
audits run side by side, from 51 to 62 minutes into the sign-off. Make
rebuilt R7, E1 and E2 with DEFs and netlists equal byte for byte to those
of the second attempt (R7 DEF MD5 cfd9719e, E1 36a2fd83, E2 4203e43b), and
the whole target took 3 hours, 2 hours 22 minutes of it in the sign-off::

  PASS  mutants      2 of 2 items passed, 6106 s
  PASS  exceptions   3 of 3 items passed, 8532 s
  PASS  clocks       27 of 27 items passed, 8534 s
  PASS  constrained  26 of 26 items passed, 8543 s
  PASS  sdc          35 of 35 items passed, 8544 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each timing audit ran 76 to 80 minutes, inside the limit of 120 that
``patience = 6`` sets. Every project script passed on this E2: the clock
report (``pclk`` 296.3 to 351.6 ps, skew 55.3 ps at SS), the scan enable
report (``pclk`` fall at 1,765.1 of 1,978 ps), the floorplan check (77 of
77), the scan chain check (220 of 220), the SLVT check (3.66%), the scan
shift simulation (24 chains), the OCC simulations of the RTL, the netlist
and the SDF at SS and FF, and the four-state reset check. The 23 figures
are the ``dpb_eco2`` rows of ``runs/signoff.csv`` (2886e4f), equal to
those of the second attempt where both have them.

Release run
-----------

The rows were committed as 2886e4f, and the same checkout, brought to that
commit with its build kept, ran ``signoff run signoff/dpb_eco2.toml -D
build=build/eco2 -D start=build/eco1 --release -j 8`` with its own output
folder. It took 1 hour 50 minutes::

  PASS  sdc          35 of 35 items passed, 6609 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS dpb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every one of the 23 figures equal to its row, none
unlisted and none unmeasured. Nothing is pending, and release 1.2 is
signed off at 2886e4f.
