Malachite-DPB release 1.0
=========================

Release 1.0 is the block at commit 42034d0, with the RTL frozen at 78ea456
and layout R7. Later commits change only documents and run records.
``make gds`` rebuilds layout R7 from a clean checkout: the clean checkout of
caff26e, whose flow and sources equal those of 42034d0, gave a routed DEF
and netlist equal byte for byte to those of R7.

Sign-off
--------

The release run, ``signoff run signoff/dpb.toml --release`` in a clean
checkout of 42034d0 on layout R7, gave SIGNOFF PASS with 29 checks passed
and none failing, in 2 hours 22 minutes on four jobs. The record check
compared 21 figures with the run that wrote ``runs/signoff.csv`` and found
each within its bar. Nothing is pending. The full ``make signoff`` run on
the same layout, with the project's own scripts, also passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Worst setup, every mode and corner
     - +40.1 ps
   * - Worst hold, every mode and corner
     - +12.4 ps
   * - Static IR drop
     - 2.13% (VSS), 2.01% (VDD)
   * - Mutants caught, all and control
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.7%, 99.7%
   * - Bench, ``mb_cycles`` and ``hit_cycles``
     - 229, 8

Delivered views
---------------

``make handoff`` builds, from the routed design, the GDS with the kit's
cells merged, the netlist, one SPEF (the kit has one extraction corner), the
abstract LEF, one SDC per mode and six Liberty models (``func``, ``shift``
and ``capture`` at SS and FF). The abstract is checked pin by pin against
the routed DEF, and each model against flat timing of the routed netlist
("Hand-off views from R6 and R7" under runs/). The views are built, not committed. The chip
team's guide is "Malachite-DPB integration", and the test team's note is
"Malachite-DPB OCC programming".

Known limitations
-----------------

- Cells: 125,244 placed (103,781 logic cells at synthesis without buffers
  and ties), more than twice the first estimate of 48,000. The estimate was
  corrected to the measured size before the layout, and the sign-off size
  bar of 144,000 holds.
- Mutant survivors: 4 of the 50 drawn mutants survive the bench (96.7% of
  all, 85.0% of control mutants caught). Two are believed or shown
  equivalent, one only delays the drain after a ``pclk`` reset by a few
  ``mclk`` cycles, and one was shown equivalent at every use by simulation.
  The README lists them with their reasons.
- Estimates: paths through the ten macros rest on their typical-only
  Liberty views at SS and FF, so slack, the timing models' macro arcs and
  the OCC figures near the macros are estimates. The kit has no layout for
  its macros, so DRC and LVS take them as their LEF pins.
- The timing models agree with flat timing per port group within 3 ps or
  0.1% of the slack, but port by port by up to 19.6 ps, and they carry no
  maximum-delay bound (crossings, resets, the ports in ``shift``).
- The abstract obstructs M1 to M7 over the whole outline and the PLL
  keep-out on every layer, so the chip's floorplan must let the PLLs lie
  inside the block's outline.
- The path from ``scan_en`` to the scan enable pins of the PLL domains is
  timed in no mode.
- The clock trunks' rule of double width is not applied by the router.
- Nothing is listed as pending in sign-off.
