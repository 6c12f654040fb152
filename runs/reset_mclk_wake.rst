Wake check of the reset_mclk run with another seed
==================================================

The bench's wake check times a reference request that waited for fills,
from the completion of its last fill to its first response beat, against a
limit of 40 ``pclk`` cycles. The ``reset_mclk`` run passes with the bench's
seed 1, and fails with ``+seed=3`` on the RTL of release 1.0 and of release
1.1 alike::

  [1251307] reset_mclk: mclk_rst_n asserted with 1 AXI reads and 9 writes open
  [1308021] reset_mclk: mclk_rst_n released
  [1322000] %Error: dpb_tb.sv:341: Assertion failed in dpb_tb.fail: request id 04: first beat 79 pclk cycles after its last fill completed, limit 40

Seed 12 fails in the same way, at 75 cycles. No other seed from 1 to 12
does.

Cause
-----

A copy of the bench with display probes on the restart handshake, the miss
controller, the row issue and the response port gives the sequence below
(seed 3, 1.1 RTL, the same on 1.0). The last fill of request 04 completed
eight cycles before the ``mclk`` reset, was written into the cache and woke
the request, and every row of the request was read from the cache before the
restart had started. ``ref_align`` then held the rows, because it shows no
new beat while ``p_run`` is 0, and ``p_run`` stayed low until the restart
handshake had completed after the reset's release.

.. list-table:: Seed 3, pclk cycles
   :header-rows: 1

   * - Cycle
     - Event
   * - 1243
     - Last R beat of the fill of request 04, the bench's fill completion
   * - 1247 to 1249
     - Second half line available in ``pclk``, its words written into the
       data macros
   * - 1250
     - Miss entry retired (``done_valid``), request woken
   * - 1251 to 1255
     - All rows of request 04 issued from the cache
   * - 1253
     - ``mclk_rst_n`` seen in ``pclk``
   * - 1254
     - Restart handshake in RESTART, ``p_run`` 0, ``p_mclk_lost`` 1
   * - 1308
     - ``mclk_rst_n`` released, after 45 ``mclk`` cycles
   * - 1316
     - Handshake in RELEASE
   * - 1322
     - Handshake in RUN, ``p_run`` 1, first beat of request 04 shown

Without the restart the first beat would have come at 1256, 13 cycles after
the fill, which is the worst figure of every other response in every run.
The 66 cycles above that are the restart, and they grow with the time that
``mclk_rst_n`` is held. Seed 12 is the same case: the last fill completes at
1254, the reset is seen at 1261, and the first beat follows the restart at
1329 (75 cycles).

Decision
--------

The specification, section "Restart handshake", says that in a restart
caused by an ``mclk`` reset "responses that need no fill go on". Request 04
needed no fill any more when the restart began, so holding its beats is a
fault of the RTL and not of the bench's bound. ``ref_align`` showed a new
beat only while the pixel side's run flag was 1. The row issue, the cache
read and the alignment do not wait for the flag, so the one gate on the
valid is the whole fault.

Release 1.2 mends it in ``eco/rtl2.patch``: ``ref_align`` takes
``p_mclk_lost`` and shows new beats while the run flag or ``p_mclk_lost`` is
1. ``p_mclk_lost`` is 0 after a ``pclk`` reset, so a ``pclk`` reset still
shows no new beat. In the ECO (``flow/eco2.tcl``) this is one NAND2x1 of the
inverted run flag and the inverted ``p_mclk_lost`` in place of the run flag
at the input of the valid logic (``eco2_response_run``, at ``_152097_/B1``).

The interface specification now states the wake bound that the bench checks
(40 ``pclk`` cycles from the fill's completion to the first beat, with its
count of 13) and says that an ``mclk`` reset does not hold back a response
whose lines are cached. The bench's check is unchanged, and the
``reset_mclk`` run of the 1.2 bench uses seed 3.

The intra neighbor and deblock responses (``store_response``) are held in
the same way while the block restarts, although they never need a fill. No
bench run measures them across a restart, and release 1.2 does not change
them. This stays open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 and 1.1 RTL
     - 1.2 RTL
   * - ``reset_mclk``, seed 3
     - fails, first beat 79 cycles after the fill
     - passes, worst 13
   * - ``reset_mclk``, seed 12
     - fails, 75 cycles
     - passes, worst 13
   * - ``reset_mclk``, seeds 1 to 20 (``make regress``)
     - 18 of 20 pass
     - 20 of 20 pass

The 1.0 and 1.1 rows come from the sign-off bench check and from the seed
regression of both releases, the 1.2 rows from the seed regression of the
1.2 sources and the sign-off bench check of the 1.2 copy.

What was run
------------

- The sign-off bench check on patched copies of 1.0 and 1.1 with
  ``reset_mclk +seed=3`` and ``+seed=12``, and a copy of the bench with
  display probes on the restart handshake, the miss controller, the row
  issue and the response port, for the trace above.
- A scratch copy of 1.0 with the same change to ``ref_align``: the twelve
  runs on seeds 1 to 20 all pass.
- The seed regression of the 1.2 sources and the sign-off bench check of the
  1.2 copy.

Not run: a gate-level simulation of the restart.
