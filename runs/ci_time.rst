CI time: early sign-off and step order
======================================

CI ran its steps one after another. Timed one by one on the placement of
23e16a1, they add up to 45 minutes: the RTL sign-off (lock, design, bench,
coverage and mutants at 4 cores) 533 s, synthesis through placement 91 s,
the floorplan and scan check 9 s, equivalence 36 s and the early sign-off
2,020 s (run E1, at 2 cores). The early sign-off is the step to shorten.

Where the early run spends its time
-----------------------------------

The early run times each mode at three corners and then audits the
constraints of each mode at SS. The file times of E1 give these phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - E1 (s)
   * - Nine timing sessions, two at a time
     - 575
   * - Audit of ``func``
     - 277
   * - Audit of ``shift``
     - 851
   * - Audit of ``capture``
     - 302

The audit traces every input bus once before the exceptions are applied
and once after. Bits of a bus that the SDC treats alike are traced
together, but a port that a ``set_max_delay`` or ``set_false_path`` names
is traced alone. In ``shift``, ``dpb_shift.sdc`` bounded the pixel and AXI
ports by ``-from`` and ``-to`` port lists, so the audit traced the 971
inputs in 907 groups, against 49 in ``func`` and ``capture``. Each trace
visits all 157,306 timed endpoints and takes about 0.3 s. In E1 the traces
before the exceptions alone ran from 18:26:40 to 18:31:05. An earlier early
run on the placement of R6 shows the same pattern, with 980 s in the
``shift`` audit.

Fix
---

``.ci/run`` starts the RTL sign-off in the background beside synthesis and
placement, and runs equivalence beside the early sign-off. Each step writes
its own log under ``build/ci``, which is printed when the step fails, and
CI waits for every background step and fails if any of them failed. Each
step prints its start, end and seconds, and a table of them closes the run.
The early run is called directly rather than through ``make early``,
because two makes that check the stage keys of one build folder at once
race on the key files. ``CI_THREADS``, ``CI_SIGNOFF_JOBS`` and
``CI_EARLY_JOBS`` set the cores (8, 4 and 4 by default). At 4 cores the
early run audits two modes at once, and at 2 it audits them one after the
other.

In ``shift``, the pixel and AXI inputs now have a zero input delay on a
virtual clock, ``shift_inputs``, and the bound and the hold cut name that
clock in place of the ports. The arrival at the port is still 0 ps and the
bound still 1,000 ps with clock latency ignored. An OpenROAD session on the
same placement found the same 4,237 bounded paths from these inputs, with
equal endpoints, startpoints and slacks, under the old and the new file. In
the audit of C1 the inputs fell into 49 groups, and the traces before the
exceptions took 26 s. The traces after the exceptions still go bit by bit,
because the bound changes what each bus's paths are. The audit's paths
after the exceptions, its port registers and its timed endpoints equal
those of E1 apart from the new launch clock, and the early run passed
``sdc`` (35 of 35), ``constrained`` (26 of 26) and ``exceptions`` (3 of 3),
with the same 29 exceptions over 18,386 endpoints. The outputs keep their
port lists, since the audit traces outputs one at a time in every mode and
such a trace is fast.

Before and after
----------------

C1 is the one run of the new ``.ci/run``, pinned to 4 cores with
``CI_THREADS=2``, ``CI_SIGNOFF_JOBS=2`` and ``CI_EARLY_JOBS=2``, on a
machine that other jobs loaded to about 13. E4 is the early sign-off alone
at 4 cores, as CI now calls it. Starts are seconds from the start of CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - C1 start
     - C1 (s)
     - E4 (s)
   * - RTL sign-off
     - 533
     - 0
     - stopped at 895
     -
   * - Synthesis through placement
     - 91
     - 0
     - 133
     -
   * - Floorplan and scan check
     - 9
     - 133
     - 9
     -
   * - Equivalence
     - 36
     - 142
     - 71
     -
   * - Early sign-off
     - 2,020
     - 142
     - 1,912
     - 941
   * - Audit of ``shift`` in it
     - 851
     -
     - 665
     - 562
   * - CI
     - 2,689 and installs
     -
     - 2,054
     -

With the early run at 4 cores, CI comes to about 1,080 s (142 s before the
early run starts, and E4), set by
placement and the early run, while the RTL sign-off ends well before.

What failed and what was not run
--------------------------------

In C1 the RTL sign-off was ended by a SIGTERM from outside CI at 895 s,
with lock, design, bench and coverage passed and the mutants half done, so
C1 failed, and it printed that step's log as it should. That step was then
timed alone (533 s, all five checks passed). CI at its default cores was
not run as a whole. No whole sign-off was run with the new
``dpb_shift.sdc``, and the early run judges no slack, clock latency or
reference pin. The ``shift`` ECO and the timing models of ``make handoff``
read the file too and were not rerun. The ``exceptions`` item of E1 read
``dpb_shift.sdc`` after it had been edited during that run, and failed on a
moved line; its other items passed. Without the change to ``dpb_shift.sdc``,
an early run at 4 cores would wait about 850 s for the ``shift`` audit, an
estimate from E1 that was not run.
