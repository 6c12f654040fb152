Run R8: the RTL repair of release 1.2
====================================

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

``signoff run signoff/dpb_r8.toml --only`` on R8 passed lock, design (14 of
14), bench (18 of 18), coverage, mutants, size, structure, equivalence,
crossings and RTL. The full sign-off, the release run and the hand-off
views were not run, so R8 is not signed off. R8's pins keep their edge
regions, but 1,918 pin positions differ from R7's.
