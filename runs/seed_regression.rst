Seed regression of the bench
============================

The bench's twelve runs use seed 1 in sign-off. ``make regress`` runs each of
them on seeds 1 to 20 of one source tree (``TREE`` names its
``design.json``), outside CI, with ``tools/regress.py``. The script builds the
bench once with the simulator of the sign-off bench check and its options,
runs the 240 simulations four at a time with a time-out each, and fails on a
time-out, a crash, a log without its verdict, and a run whose passing seeds
all print the same log, since its stimulus then did not move with the seed.
A run's own ``+seed`` is replaced by the regression's. One regression takes
about a minute.

It was seen to fail on bad inputs: a watchdog of 2 us (6 of 6 failed on the
watchdog line), a tree whose RTL does not parse (stops before any run), a
time-out of 0.3 s (the hazards runs failed as time-outs) and a bench that
ignores its seed (both runs failed as unmoved by the seed).

Results
-------

.. list-table:: Seeds 1 to 20 of every run
   :header-rows: 1

   * - Tree
     - Simulations
     - Failures
     - Cause
   * - 1.0 (``design.json``)
     - 240
     - ``reset_mclk`` seeds 3 and 12
     - wake check, 79 and 75 ``pclk`` cycles against 40: ``ref_align``
       held cached responses during an ``mclk`` restart
       (`reset_mclk_wake.rst <reset_mclk_wake.rst>`_)
   * - 1.1 (``build/eco1/src``)
     - 240
     - ``reset_mclk`` seeds 3 and 12
     - the same, at the same cycles
   * - 1.2 (``build/eco2/src``), bench before the grouping bound was
       corrected
     - 240
     - ``hazards``, all 20 seeds
     - the grouping case at 30% ready opened 56 to 64 of 256 rows against
       the old bound (`grouping_write_ready.rst <grouping_write_ready.rst>`_)
   * - 1.2 (``build/eco2/src``), at da12685
     - 240
     - none
     -
   * - 1.2 (``build/eco2/src``), at 6e3438f
     - 240
     - none
     -
   * - 1.2 (``build/eco2/src``), at 6e3438f, in the team's simulator
     - 240
     - none
     - fill figure 2 to 4 (median 3), write figure 1

Every failure of the 1.1 tree fails on the 1.0 tree as well, at the same
cycle and with the same figure, so neither comes from the 1.1 ECO. Both
causes are traced in their own records. ``reset_mclk`` passes on all 20
seeds of 1.2, with a worst wake of 13 cycles.

.. list-table:: Spread over the 20 seeds of the workload and hazards runs
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - ``fill_group_stay_percent``
     - 32 to 34 (median 34)
     - 61 to 63 (median 62)
     - 3 to 4 (median 3)
   * - ``write_group_stay_percent``
     - 1
     - 76
     - 1
   * - ``mb_cycles``
     - not collected
     - not collected
     - 229 to 231
   * - ``hit_cycles``
     - not collected
     - not collected
     - 8
   * - Grouping case, opens of 256, memory always ready
     - not collected
     - not collected
     - 36 on every seed, at most 50 ``mclk`` cycles for ten writes
   * - Grouping case, opens of 256, memory ready 30%
     - not collected
     - not collected
     - 56 to 64, 100 to 112 ``mclk`` cycles for ten writes

The fill figure of 1.0 lies above 33 on 11 of its 20 seeds, so a bound of 33
on every seed would fail the better of the two earlier releases. The
per-pair rules of the 1.2 map are the target that holds on every seed, and
the bench checks them on every pair of every run. The 1.2 figure stays far
under the bound of its own seed.

Simulator
---------

The team's simulator was tried first. The bench's ``$urandom(seed)`` seeds
only its own process there, so ``+seed`` alone left every seed with the same
log, and with the simulator's own seed option its seed N is not the sign-off
seed N (the ``reset_mclk`` wake failure appeared at seeds 8 and 13). The
``regs`` run also failed there on every seed, on trees 1.0 and 1.2, while
the sign-off simulator passed it::

  ERROR: build/eco2/src/tb/dpb_tb.sv:343: APB write in the first cycles after apb_rst_n rose in test mode: done 0, 0 wait cycles

The fault is the bench's. ``check_apb_test_clock`` forks the APB access with
``join_none`` and pulses ``scan_clk`` in the same time step. The forked
process starts only once the parent waits, so it sees the bench's APB clock
either still low or already high, and the standard leaves that order free.
The team's simulator starts it after the rise, so the access misses the
first edge and ends one pulse after the check (done 0). The block sets
``pready`` at the setup edge with no wait cycle in both simulators, and no
signal of the block was unknown in the traced window. Release 1.2's bench
patch waits 1 ns after the fork. With it, ``regs`` passed on seeds 1 to 20
in both simulators, on the 1.0 and 1.2 trees (80 simulations). The bench of
1.0 keeps the race, since its files are frozen. The regression runs the
sign-off simulator by default, and takes the other with ``--simulator``.

Not run: seeds beyond 20, other register start states of the simulator
(sign-off keeps them fixed), and gate-level runs.
