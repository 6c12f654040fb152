Run R10: stale flag for requests that wait through slot changes
===============================================================

R10 lays out the RTL of release 1.4 with ``eco/rtl5.patch`` applied, by the
flow of R7 in its own folder (``make r10``).

Cause and mend
--------------

Cache tags and miss entries carry the 4-bit generation of the request's
slot, taken when the request is accepted. ``tag_array`` advances a slot's
generation at every slot write and at every new picture in the slot, and
``miss_ctrl`` marked a fill stale, so that its line was not installed, when
the generation of its request differed from the slot's. A request that
waits for its lookup, for example behind responses that ``ref_rsp_ready``
holds back, while its slot changes 16 times carries the slot's current
generation again. Its fill of the old frame was then installed, and a
request accepted after the changes hit that line and returned the old
planes. With 15 or 17 changes the generations differ and the result is
right.

The mend gives each request that waits for its lookup (the skid, ``r1``
and lookup stages of ``ref_front``) a stale flag, set when its slot
changes. ``tag_array`` reports the change as ``slot_advance``, the same
condition that advances the generation, so for fewer than 16 changes the
flag is exactly the old comparison of generations. The flag joins the tag
beside the generation:

- A stale lookup never matches a line of the current frame, since those
  lines carry the flag clear.
- The lines that a stale lookup allocates carry the flag set, so no
  current request matches them, and ``tag_array`` clears their pending
  state when the next request starts its lookups, so no later stale
  request shares them either. Two stale requests of the same old frame
  therefore no longer share a fill, the one change of behaviour for fewer
  than 16 changes.
- ``miss_ctrl`` takes the flag, with a change of the slot in the lookup
  cycle, as the fill's stale mark, and compares no generations.

The generation stays in the tag. ``miss_ctrl`` no longer reads it.

Every run of the bench of 1.4 at seeds 1 and 2 wrote the same log on the
mend as on 1.4, apart from file paths, and the workload gave ``mb_cycles``
225 and ``hit_cycles`` 8 on both. All 12 runs of the bench of 1.5 pass at
seeds 1 to 3 on the mend (36 of 36).

Test
----

``generation_wrap_wait`` (``eco/bench5.patch``) runs after ``slot_rewrite``
in the ``slot_reprogram`` run, and alone with ``+test=generation_wrap_wait``.
Slot 5 is 6 x 4 macroblocks at 8 bits and 4:2:0 on planes X, planes Y and Z
are two more sets of that size, and the memory answers after 2 ``mclk``
cycles. With ``ref_rsp_ready`` low, eight one-column requests of slot 6
fill the request table, and R0 (slot 5, chroma, x 16, y 18, 9 x 4) waits
for its lookup. Slot 5 is then committed N times over APB, alternating
between Y and Z so that the last commit is on Z, and R1, the same block,
is accepted. The responses are then released for good. The bench's model
checks every beat, and the test names the planes of each request's first
row before that check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Release 1.4
     - Release 1.5
   * - 1, 15, 17 and 33 commits; 15 commits and 2 new pictures
     - pass
     - pass
   * - 16 and 32 commits; 14 commits and 2 new pictures
     - fail at seeds 1 to 3: ``generation trial 2: R1 id 52 (slot 5 chroma
       x 16 y 18 9x4, accepted after 16 slot writes) returned planes X, row
       0 lane 0 2f; it must return planes Z (row 0 lane 0 11)``
     - pass; R0 returns X (2f) and R1 returns Z (11)

In every trial R0 returned planes X. Each failing trial adds five errors on
1.4, so the run fails at every seed.

Not covered: the plane contents come from the address hash, so the
samples are the same at every seed, and the seed moves only the offsets of
slot 6's requests and the timing carried over from the earlier tests. The
test does not see whether R0 is still waiting for its lookup and relies on
the full request table. It tries one request shape and update counts near
16 and 32, at most two new pictures in a trial and none in place of every
commit, and no reset, flush or ``ref_rsp_ready`` toggling during the
commits. Only row 0 is named by planes; the other rows are checked by the
model alone.

Why the generation's advance is no longer seen
----------------------------------------------

The mutants check of the record run left alive a mutant that holds every
slot generation constant (``slot_generation[s] + GEN_BITS'(1)`` made
``+ 0``). The argument that no bench run can catch it, which no tool has
proved:

- A line that is valid or pending with the flag clear was allocated by a
  current lookup, and every change of its slot since then has cleared it,
  so it belongs to the slot's current frame. A current lookup carries the
  current generation, so for such lines the generation always matches.
- A line with the flag set is matchable only while the request that
  allocated it does its lookups, and only that request's lookups, which
  carry its own generation, can match it.
- ``miss_ctrl`` no longer reads the generation.

So every tag compare and stale mark gives the same result whether the
generations advance or not. The generation stays in the tag, as the plan
gives it.

Layout
------

``make r10`` ran the flow of R7 on the patched RTL. Synthesis gave 106,870
cells (R9 108,204) and 69 registers more than R9: the stale flags of the
64 tags, the two skid entries, ``r1``, the lookup stage and the miss
register. Global routing ended with an overflow of 1 track on 1 gcell
edge, and detailed routing with an empty violation report (7 violations
before its last pass), so the ECO rounds start from the routed database as
for R7 and R8.

.. list-table::
   :header-rows: 1

   * - Figure (flow's ECO report, ``func`` round)
     - R9
     - R10
   * - Setup WNS at SS, ``pclk`` / ``mclk`` / ``apb_clk``
     - +27.6 / +110.3 / +695.7 ps
     - +20.2 / +118.3 / +679.5 ps
   * - Worst hold at FF, ``pclk`` / ``mclk``
     - +16.8 / +16.6 ps
     - +15.4 / +17.1 ps

Sign-off runs on R10
--------------------

Before the record run, ``signoff run signoff/dpb_r10.toml --only timing``
on R10 passed parasitics (3 of 3), electrical (19 of 19), slack (57 of 57)
and corners (14 of 14); it was stopped before its clock checks ended, to
leave the machine to the record run. ``signoff run signoff/dpb_r10.toml
--only lock,design,bench,coverage,mutants`` passed with mutants at 93.3% and
85%.

The full sign-off, ``make signoff-r10 SIGNOFF_ARGS="--record -j 8"``, ran in
a clean checkout of 68dbcdb with an empty build folder (03:10 to 04:45).
Synthesis and the flow rebuilt R10 with a DEF (MD5 53c6027c) equal to the
earlier build::

  SIGNOFF PASS dpb_r10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        57 of 57 items passed, 1337 s
  setup/func/SS 0.022553 ns (at least 0), dbk_wr_valid to u_line_stores.u_dbk_store.u_order.token[3]$_DFFE_PP_/D
  hold/func/FF  0.011888 ns (at least 0), rec_mb_x[1] to u_wb_pack.u_beat.out_data[161]$_DFFE_PP_/D

Every project script passed: the clock report (``pclk`` skew 60.0 ps and
``mclk`` 40.9 ps at SS, latest insertion 377.2 ps), the scan enable report
(``pclk`` fall 1,685.2 of 1,978 ps), the floorplan check (77 of 77), the
scan chain check (220 of 220), the SLVT check (3.98% of 128,759 cells),
the scan shift simulation, the OCC simulations of the RTL, the netlist and
the SDF at SS and FF, and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.4)
     - R10
   * - Worst setup, every mode and corner
     - +30.1 ps
     - +22.6 ps
   * - Worst hold, every mode and corner
     - +14.8 ps
     - +11.9 ps
   * - Clock skew at SS, ``pclk`` and ``mclk``
     - 55.4 ps, 39.3 ps
     - 60.0 ps, 40.9 ps
   * - Static IR drop, VDD and VSS
     - 2.00%, 2.13%
     - 2.00%, 2.13%
   * - Cells after routing, SLVT share
     - 128,786, 3.70%
     - 128,759, 3.98%
   * - Mutants caught, all and control
     - 96.7%, 80.0%
     - 93.3%, 85.0%
   * - ``mb_cycles``, ``hit_cycles``, power
     - 225, 8, 118.8 mW
     - 225, 8, 119.0 mW

The worst setup and hold paths start at input ports, as on R9, and run
through no logic that the mend changed. The mutants check drew 30 mutants
from the patched RTL; the five survivors are the scheduler's ``issued[1]``
and ``stage_keep``, two of the request table's clearing of a waiting bit,
and the constant generation above.

Hand-off views
--------------

``make handoff-r10`` wrote the views of R10. The abstract matches the
routed layout. The timing models fail the project's check in 2 of 64 port
group comparisons, both on the pessimistic side::

  check_timing_model: FAIL func fast axi input hold: model 16.95 ps, flat 20.90 ps, -3.95 ps past the tolerance of 3.00 ps
  check_timing_model: FAIL capture fast axi input hold: model 16.95 ps, flat 22.19 ps, -5.24 ps past the tolerance of 3.00 ps

The model's worst AXI input hold is at ``axi_rdata[107]`` (16.95 ps, flat
timing 25.67 ps), and 258 ``axi_rdata`` ports read more than 3 ps less in
the models. The input buffer of ``axi_rdata[107]`` drives pins A2 and C1 of
one OA222 cell, the case in which the timer that writes the models
shortens a cell's delay and sta does not, as on R8. R9's models showed the
same differences at these ports (``axi_rdata[107]`` 19.05 ps in the model
against 28.0 ps flat), but there ``axi_bid[3]``, 14.6 ps in both, set the
group's worst, so the group passed. On R10 the flat group worst is
``axi_wready`` at 20.9 ps. The models remain on the safe side.
No group reads more than 0.3 ps more slack in the models than in flat
timing; the largest single port on that side is ``ref_req_ready`` (output
setup at SS in ``capture``, 3.5 ps).

Release run and earlier layouts
-------------------------------

``signoff run signoff/dpb_r10.toml --release`` on R10, in the record run's
checkout brought to c561a16 (the commit of the ``dpb_r10`` rows), ran from
04:46 to 05:58 on eight jobs::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS dpb_r10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutants check left the same five survivors. In a separate clean
checkout of c561a16, ``make eco2``, ``make r8`` and ``make r9`` rebuilt R7,
E1, E2, R8 and R9 with DEFs equal byte for byte to the released layouts
(MD5 cfd9719e, 36a2fd83, 4203e43b, dc08f8d5 and c234dd38). CI
(``.ci/run``) passed on 51b4db8 in 1,024 s at 4 layout threads, beside the
release run.
