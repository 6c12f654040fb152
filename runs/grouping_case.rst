Grouping case of the burst scheduler
====================================

The row-open bound of the workload run (37.5% of the tile writes) did not
see the burst scheduler. In the workload the write-back FIFO already presents
a macroblock's tiles line block by line block, so a scheduler that issues in
arrival order measured the same 28% as the real one. The bench now ends the
hazards run (``test=hazards``) with a case whose arrival order does not group
the tiles, read from ``tests/cases/grouped_rows.txt``, and holds its row
opens to a bound of its own. The bench keeps its twelve runs.

The case
--------

The case writes back 32 macroblocks at 8 bits and 4:2:2, all in macroblock
row 0 of two slots that are 256 macroblocks wide, so that a line-block row
of a plane fills one DRAM row. The columns put line-block row 0 of both
planes in bank 0, so the write-back order goes four tiles to the luma row,
four to the chroma row of the same bank, and back. The memory is always
ready and answers each write after two ``mclk`` cycles, because a write
holds its window entry until its B response and a slow write channel would
leave nothing to group.

In arrival order every line block opens a row: one open in four tile
writes. A full window of 12 bursts spans three line blocks, for example
luma, chroma and luma, and a scheduler that groups by bank and row issues
both luma line blocks before it opens the chroma row: one open in eight. The
bound lies halfway, three opens in 16 tile writes (18.75%), and is derived
in the interface specification, section "Burst scheduling". The hazards run
prints ``grouped_row_open_percent`` and fails above the bound.

Release 1.1 moves these line blocks to other banks, so the patch of release
1.1 gives the case the columns that its map puts in bank 0. With the columns
of release 1.0, the first bench run of the patched copy failed on the 1.1
RTL, with every line block opening a row::

  %Error: dpb_tb.sv:342: Assertion failed in dpb_tb.fail: 64 of 256 tile writes of tests/cases/grouped_rows.txt opened a DRAM row, more than 3 in 16

The bench therefore takes the folder of its cases from ``+cases``, which the
copy's ``design.json`` sets to the patched cases.

Results
-------

Each row is the hazards run in Verilator (``signoff run signoff/dpb.toml
--only design,bench``), on the 1.0 RTL unless it names another. The broken
schedulers were changes to throw-away copies of ``rtl/burst_sched.sv``; the
RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Opens of 256 tile writes
     - ``grouped_row_open_percent``
     - Hazards run
   * - RTL of release 1.0
     - 34
     - 13
     - pass
   * - Issues in arrival order
     - 64
     - 25
     - fails
   * - Direction runs kept, the preference for the open row removed
     - 64
     - 25
     - fails

The RTL opens one row for each of the first four line blocks, written
before the window fills, and one for every eight tiles after them. The
other eleven runs pass with both broken schedulers. The failing lines of the
arrival-order copy::

  [55639137] hazards: 32 macroblocks of tests/cases/grouped_rows.txt, DRAM rows opened by 64 of 256 tile writes
  FIGURE grouped_row_open_percent 25
  %Error: ... dpb_tb.fail: 64 of 256 tile writes of tests/cases/grouped_rows.txt opened a DRAM row, more than 3 in 16
  BENCH FAIL

Seeds 2 to 5 gave the same 34 opens on the RTL, and so did the hazards run in
the simulator of the flow. The twelve runs together took 2.69 s against
2.43 s before the case.

The two scheduler survivors
---------------------------

Both surviving scheduler mutants of the sign-off mutants check were applied
by hand to copies of the RTL and run through all twelve runs. Neither is
caught, and both stay listed:

- ``issued[1]`` stuck at 0 in the age logic (``rtl/burst_sched.sv`` line
  258). An entry's age is read only through ``starved``, which counts only
  for entries that may issue, and an issued entry never may. Allocation
  clears the age before the entry can wait again. The mutant is equivalent.
- ``stage_keep`` stuck at 1 (line 139). It differs only in the drain after
  a ``pclk`` reset, where an entry waiting to enter the window is taken in
  and dropped one cycle later. This delays the end of the drain by a few
  ``mclk`` cycles at most, and the specification gives no bound for when
  the pixel side is ready again, so no test can tell the two apart.

Weaknesses
----------

- The case holds the write channel fast, and with the memory ready 30% of
  the time the RTL opens 60 of 256 and fails. At 50% ready, or a write
  latency of up to 12 cycles, it still opens 34.
- Only writes take part. With fills in the same bank the RTL measured 27%
  against 43% in arrival order, and fills have no bound.
- A run ends after eight writes both by the window and by the direction
  rule, so the case cannot tell a broken direction rule from a working one.
- The bound rests on the window staying full, which the trace shows for this
  case only, and it follows ``WINDOW_ENTRIES`` = 12.
- The figure was measured on the RTL only, not on a netlist.
