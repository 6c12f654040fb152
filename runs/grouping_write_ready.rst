Grouping case with a slow write channel
=======================================

The grouping case of the hazards run holds the tile writes of 32 macroblocks
to at most three row opens in 16 (18.75%). The case file keeps the memory
always ready, and the RTL opens 34 of 256 rows (13%). With the memory ready
30% of the time (``memory 30 2`` in a copy of the case file), the RTL of
release 1.0 and of release 1.1 both open 60 and fail::

  [56454137] hazards: 32 macroblocks of cases30/grouped_rows.txt, DRAM rows opened by 60 of 256 tile writes
  [56454000] %Error: dpb_tb.sv:341: Assertion failed in dpb_tb.fail: 60 of 256 tile writes of cases30/grouped_rows.txt opened a DRAM row, more than 3 in 16

Cause
-----

A copy of the bench with a probe on the burst scheduler prints every grant
of the case: the class that won (starved, hit, preferred or other), the
waiting and the issued entries of the window, and the oldest age among the
waiting ones. With the memory always ready, the scheduler issues runs of
eight hits, and the oldest waiting tile stays at or below 52 ``mclk``
cycles::

  mclk   address     row     class  waiting  issued  oldest age  run
  43450  001e0041c0  001e00  hit    7        5       32          7
  43455  001c004200  001c00  other  7        5       32          0   open
  43460  001c004240  001c00  hit    7        5       32          1
  ...
  43490  001c0043c0  001c00  hit    7        5       52          7
  43495  001e004200  001e00  other  7        5       52          0   open

At 30% ready the window holds as many waiting tiles as before, but the
tiles that the grouping passes over reach the age limit of 63 cycles and go
ahead of every other burst. Each such pick opens the other row in the
middle of a run::

  43324  001c000280  001c00  hit      7  5  62  6
  43329  001e000100  001e00  starved  7  5  63  7   open
  43337  001e000140  001e00  starved  7  5  63  0
  ...
  43368  001e000280  001e00  hit      7  5  60  5
  43380  001c0002c0  001c00  starved  7  5  43  6   open
  43387  001c000300  001c00  hit      7  5  50  7
  43398  001e0002c0  001e00  other    7  5  51  0   open

Two things follow. The interface specification's note on this case says
that a slow write channel leaves fewer tiles to choose from, because issued
writes keep their entries. The trace does not show that: the window held
6.4 to 6.9 waiting tiles and 4.4 to 4.9 issued ones on average at every
ready level from 5% to 100%, since the AXI master queues at most three AWs
ahead of their W data. The cause is the age rule of the same section ("A
burst that has waited 63 mclk cycles goes ahead of every other"), which the
derivation of the bound leaves out. With that rule removed in a scratch copy
of ``burst_sched``, the case at 30% ready opens 35 of 256.

The RTL counts the age as the specification states it, so this is not a
fault of the RTL. The bound claimed more than the specification's own rules
support once the write channel is slow, and it is corrected in the
specification first.

Corrected bound
---------------

In the grouped order (L0 and L1, C0 and C1, L2 and L3, ...) the first tile
of C2 enters the window as the seventh waiting tile. The six older waiting
tiles (two of C1 and four of L2) and the four of L3 are issued before it,
so it waits for ten tile writes. The grouping holds while these take fewer
than 63 ``mclk`` cycles. In the case as given a tile write takes 4.96
cycles and ten in a row take at most 50, which matches the worst age of 52
in the trace. The interface specification, section "Burst scheduling", now
derives this condition, and the bound becomes:

- In the grouping case, while every ten consecutive tile writes take fewer
  than 63 ``mclk`` cycles, at most 18.75% of the tile writes open a row.

A first version of the condition used the mean time of a tile write (ten
times the mean below 63 cycles). A seed sweep at 40% and 45% ready showed
that it does not hold: with a mean of 6.05 cycles, seed 9 at 45% ready met
that condition and opened 48 rows, exactly the bound. The random channel
makes some runs of ten writes much slower than the mean. The condition
therefore takes the longest ten writes in a row.

The bench follows
-----------------

The 1.2 bench (``eco/bench2.patch``) plays the grouping case twice in the
hazards run, and times every AW handshake of each case on ``mclk``. The case
with the memory always ready must keep every ten tile writes in a row under
63 cycles, fails if it does not, and is judged against the bound as before.
The case with the memory ready 30% of the time
(``tests/cases/grouped_rows_slow.txt``) prints
``grouped_slow_row_open_percent`` and its pace, and is judged against the
bound only if the condition holds after all. On the 1.2 RTL, seed 1::

  grouped_rows.txt: DRAM rows opened by 36 of 256 tile writes (14%)
  grouped_rows.txt: 256 tile writes in 1266 mclk cycles, 4.96 cycles each, at most 50 for 10 in a row (age limit 63)
  grouped_rows_slow.txt: DRAM rows opened by 64 of 256 tile writes (25%)
  grouped_rows_slow.txt: 256 tile writes in 1931 mclk cycles, 7.57 cycles each, at most 106 for 10 in a row (age limit 63)
  grouped_rows_slow.txt: bound of 3 in 16 not judged, because 10 tile writes in a row took 106 mclk cycles (at least 63)

The checks were seen to fail on scratch copies: the fast case at 50% ready
fails the condition (68 cycles), the bound lowered to 2 in 16 fails the fast
case (36 of 256), and the slow case at 100% ready is judged and passes (36).
Over seeds 1 to 20 (``make regress`` on the 1.2 sources) the twelve runs
pass on every seed; before the bench followed the corrected bound, the slow
case opened 56 to 64 rows over the same seeds and failed on each.

Results
-------

The grouping case on the 1.1 RTL, seed 1, with the memory ready part of
the time, in a scratch copy of the bench that timed the AW handshakes. Forced picks are grants of the starved class,
counted by the probe. The 1.0 RTL gave the same opens at 100%, 70%, 40% and
30%.

.. list-table::
   :header-rows: 1

   * - Memory ready
     - Cycles per tile write, mean
     - Ten in a row, longest
     - Forced picks
     - Opens of 256
     - Condition
   * - 100%
     - 4.96
     - 50
     - 0
     - 34 (13%)
     - met
   * - 70%
     - 5.05
     - 55
     - 0
     - 34 (13%)
     - met
   * - 50%
     - 5.55
     - 68
     - 26
     - 34 (13%)
     - outside the condition
   * - 40%
     - 6.07
     - 85
     - 62
     - 38 (15%)
     - outside the condition
   * - 30%
     - 7.49
     - 110
     - 128
     - 60 (23%)
     - outside the condition
   * - 20%
     - 10.52
     - 158
     - 222
     - 62 (24%)
     - outside the condition
   * - 10% and 5%
     - 20.34 and 38.35
     - 330 and 651
     - 253
     - 64 (25%)
     - outside the condition

Over seeds 1 to 4 at 60%, 70%, 80% and 100%, every run that met the
condition opened at most 38 rows, and the one run at 60% that did not
(64 cycles) opened 34. As the channel slows, the case tends to arrival
order, which opens 64.

A fix for a later release
-------------------------

``option_age_rule.diff`` makes an entry age only in cycles in which its
channel could take it (``write_slot_free`` for a write, ``read_slot_free``
for a read). On the 1.1 RTL the case then opens 34 or 35 rows at 100%, 30%,
20% and 5% ready, and the twelve bench runs pass with every figure of the
record unchanged. The change needs no register. Each of the 12 six-bit
``age`` counters gets one more term in its increment enable, selected by the
entry's ``write`` bit, which is about 12 two-input multiplexers and 12 wider
enable gates, not checked on the netlist. It changes the age rule that the
interface specification states, so it needs a specification change and a
review of the starvation bound first. It stays listed for the next
base-layer release with the figure above (56 to 64 opens of 256 at 30%
ready on the 1.2 RTL).

What was run
------------

- The sign-off bench check on the patched 1.1 copy with the hazards run on
  the 30% case: fails as above. The same on a 1.0 copy with the 1.0 columns.
- The sign-off bench check of the 1.2 copy with ``eco/bench2.patch``: twelve
  runs pass. The seed regression of the 1.2 sources, seeds 1 to 20: 240 of
  240 pass.
- The hazards run in the simulator directly, with the build options of the
  sign-off check, for the probe, the ready sweep (seed 1 at nine ready
  levels, up to 13 seeds at 35%, 40% and 45%, seeds 1 to 4 at four more
  levels) and the two scratch schedulers.

Not run or not checked:

- The derivation takes seven waiting tiles, which follows from the AXI
  master's queue of three AWs and from ``WINDOW_ENTRIES`` = 12. A change of
  either moves the ten writes of the condition.
- The sustained workload bound (37.5%) rests on the same grouping and also
  leaves out the age rule. It was not run with a slow write channel.
- Fills in the same bank, a slow B response and a slow channel together
  were not tried, nor any gate-level simulation.
