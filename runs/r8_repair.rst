Run R8: the RTL repair of release 1.2
=====================================

R8 lays out the RTL of release 1.2 with ``eco/rtl3.patch`` applied, by the
flow of R7 in its own folder (``make r8``). The repair was too wide for an
ECO on E2: a new unit (``write_order``), tags carried through the lookup
pipeline, a bit more in every position sum, and gates at 14 output ports.

Faults and tests
----------------

Each test was run alone on the RTL of 1.2 and on the repair, seed 1, with
the bench of ``eco/bench3.patch`` (``tools/regress.py --runs``). In the
bench's twelve runs each follows the test of a related run.

.. list-table::
   :header-rows: 1

   * - Test (after)
     - First error on 1.2
     - Repair
   * - ``reset_edge`` (``reset_apb``)
     - ``rec_ready ngb_req_ready dbk_wr_ready dbk_rd_ready high at pclk edge
       1 with the pin low``
     - pass
   * - ``write_after_fill`` (``hazards``)
     - ``tile AW 0004002100 at mclk cycle 865 while the AR of its line block
       from mclk cycle 846 waits for its R data``
     - pass
   * - ``wide_position`` (``edges``)
     - ``fill of 0000000000 ... which no request needs``
     - pass
   * - ``slot_rewrite`` (``slot_reprogram``)
     - ``line block 0008002700 of request id 51 ... fetched 3 times``
     - pass
   * - ``flush_pending`` (``collisions``)
     - ``reference data mismatch, id 26 slot 3 plane 0 x 253 y 3 13x24``
     - pass
   * - ``reset_copy`` (``reset_pclk``)
     - ``pclk readies ... rose 11.6 ns after the second pclk reset ended,
       while the slot table copy takes 555.6 ns``
     - pass

On 1.2 the six host runs fail already at the reset that starts the second
test, by the first fault. The workload gives ``mb_cycles`` 225 on the repair
(229 on 1.2), ``hit_cycles`` 8, write and fill group stay 1% and 3%.

RTL check
---------

Without the ``[[retimed]]`` entry, the RTL check of R7 failed::

  FAIL  rtl  5 of 6 items passed, 517 s
    fail registers: 562 of 24746 registers' next states differ from the RTL
    note: 72 registers of the final netlist have no partner:
      u_mem_side.u_burst_sched.addr[0][34], ...

The scheduler's ``logic [39:6] addr [ENTRIES]`` is read as a memory whose
bits the check numbers from 0, so netlist bit k was paired with RTL bit
k - 6, and bits 34 to 39 had no partner. Every register that compares or
forwards the addresses then differed. Address bits 39:34 are not constant.
In the repair the array is packed, and the RTL check of R8 passed with no
such entry::

  PASS  rtl  7 of 7 items passed, 709 s
    note: not a full proof: 8 of 78351 compare points rest on 20000 random
    cycles (u_ref_cache.u_miss_ctrl.row_offset[10], ...)

Sign-off runs on R8
-------------------

Earlier, ``signoff run signoff/dpb_r8.toml --only`` on R8 passed lock,
design (14 of 14), bench (18 of 18), coverage, mutants, size, structure,
equivalence, crossings and RTL.

The full sign-off, ``make signoff-r8 SIGNOFF_ARGS="--record -j 8"``, ran in
a clean checkout of c8b500e with an empty build folder (14:53 to 16:12).
Synthesis and the flow rebuilt R8 in about four minutes, with a DEF (MD5
dc08f8d5) and netlist (35416d01) equal to the earlier build::

  SIGNOFF PASS dpb_r8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        57 of 57 items passed, 905 s
  PASS  rtl          7 of 7 items passed, 770 s
  PASS  mutants      2 of 2 items passed, 2989 s
    pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control : 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Every project script after it passed: clock report at SS and FF, scan
enable report, floorplan check (77 of 77), scan chain check (220 of 220),
SLVT check (3.01%), scan shift simulation, OCC simulations of the RTL, the
netlist and the SDF at SS and FF, and the four-state reset check.

Mutant survivor in the new unit
-------------------------------

The mutant check left six survivors. Five are the sites that survived on
R7, E1 and E2. The sixth is new, in ``write_order``::

  survivor 107 (control): write_order.sv:79: 'request_slot[p] == check_slot' stuck at 1,
  in the logic of u_ref_cache.u_write_order.request_conflict

With it, every older request of any slot holds a tile, which returns no
wrong data but holds writes longer. The bench of f6b50d4 adds input C to
``write_after_fill``: from an empty cache, six requests of slot B are
accepted with the responses held, a request RA of slot A waits behind them
for its lookup, and a macroblock for the destination C follows. Its tile
writes must be acknowledged before RA's first fill AR, as the interface's
rule that requests of other slots hold no tile write asks. At seed 1, alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - Tile writes of C acknowledged after the macroblock
     - Result
   * - repair
     - 75 or 76 ``pclk`` cycles, 491 to 599 ``mclk`` cycles before RA's AR
     - pass, 4 of 4 trials
   * - repair with the mutant
     - 734 to 795 ``pclk`` cycles, after RA's AR
     - fail, 4 of 4 trials (also in the ``hazards`` run)

Release run
-----------

``signoff run signoff/dpb_r8.toml -D build=build/r8 --release -j 8`` in the
same checkout brought to f6b50d4 (``make r8`` found every stage up to date
after the patched copy was made again) ran from 16:16 to 17:19::

  PASS  mutants      2 of 2 items passed, 3080 s
    pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    pass control : 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS dpb_r8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivor 107 is caught; the five left are the older sites.

In a clean checkout of f6b50d4, ``make eco2`` rebuilt R7, E1 and E2 with
DEFs equal byte for byte to the released ones (MD5 cfd9719e, 36a2fd83,
4203e43b).

Seed regression
---------------

``make regress TREE=build/r8/src/design.json`` on the bench of f6b50d4,
seeds 1 to 20, Verilator: 238 of 240 simulations pass. ``reset_apb`` fails
at seeds 4 and 18::

  reset_apb seed 4: stimulus: axi_awvalid never offered a transfer just before a reset fell

The check is the bench's own stimulus check of ``reset_edge``: its five
``mclk`` reset rounds fall at fixed offsets into random traffic, and at
these seeds none falls while ``axi_awvalid`` is high. No rule of the design
is broken at those seeds; the case is not reached. The failure stays in
as a listed miss.

Hand-off views of R8
--------------------

``make handoff-r8 THREADS=4`` in the same checkout, at f6b50d4, built the
views of R8. The abstract check passed: every pin has the DEF's layers and
rectangles, 1,449 north, 688 south and 137 west pins, and the keep-out is
blocked on every layer. The abstract differs from that of 1.0, since R8's
pins moved. The timing model check failed 9 of its 64 group comparisons:

.. list-table:: Failing groups, worst slack (ps), flat / model
   :header-rows: 1

   * - Mode and corner
     - Group
     - Flat
     - Model
   * - ``func`` SS, ``capture`` SS
     - AXI input hold
     - 67.98 / 68.44
     - 52.89
   * - ``func`` SS, ``capture`` SS
     - North input hold
     - 67.08
     - 61.19
   * - ``func`` SS
     - APB input setup
     - 1,272.48
     - 1,265.80
   * - ``shift`` SS
     - APB input setup
     - 6,026.71
     - 6,020.68
   * - ``func`` FF
     - APB input setup
     - 1,790.99
     - 1,787.62
   * - ``func`` FF, ``capture`` FF
     - AXI input hold
     - 18.50
     - 14.87

In every one of the 64 comparisons the model reads at most 0.76 ps more
slack than flat timing, and in these nine up to 15.55 ps less: the models
are pessimistic, not optimistic. At single ports the model reads up to
19.65 ps less (``rec_slot[2]``, hold at SS).

The cause was traced on ``axi_rdata[222]``, hold at SS: flat timing in
sta gives 96.05 ps, the model 76.70 ps, and the layout tool's own timer on
``final.odb``, which writes the model, 76.91 ps. The path passes the mux
cell ``_153688_`` (OA222x2), whose A2 and C1 pins share the port's net.
The layout tool's timer shortens the delay of a cell whose inputs on one
net switch together (by 18.70 ps here, A2 to Y falling 24.62 ps against
42.27 ps in sta); sta does not. The port differences of up to 19.6 ps that
the models of R7 showed are the same effect: ``make handoff`` on R7 in a
clean checkout of f6b50d4 gives ``axi_rdata[187]`` 19.56 ps less hold slack
in the model, with every group within 3 ps. On R8 the worst port of nine
groups is such a port. A model written by sta's own model writer instead
was tried for ``func`` at SS and read up to 58 ps more slack than flat
timing, so it was not used. The failure stands, and is listed as open.
