Protocol models
===============

The ordering and restart rules of the block are checked with two Murphi
models in ``murphi/``. The message model covers the fills, the tile writes
and the restart handshake across ``pclk`` and ``mclk``. The pipeline model
covers the reference cache cycle by cycle. Both are run by ``make model``,
which needs the model checker rumur (Debian package ``rumur``) and fails on
any error, a time-out after five minutes, or a missing tool. It does not run
in CI.

Each model checks ownership, data, order and deadlock. A message that a
state does not expect is an error. From every reachable state the models can
stop faults and new work, and from then on every accepted request must
complete. The message model checks this as the absence of stuck states,
because the rules left enabled then only make progress, and the pipeline
model checks it as a liveness property.

.. list-table:: Results of ``make model`` (two threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``dpb_messages``
     - 11,766,532
     - 52,266,874
     - 103 s
     - no error
   * - ``dpb_cache_pipeline``
     - 140,308
     - 1,133,674
     - 7 s
     - no error

Message model
-------------

``dpb_messages.m`` holds the pixel side (reference requests, miss entries
with merge, tiles counted by ``tile_seq`` and pushed into ``wb_fifo``, slot
updates that bump the slot generation), the memory side (the
``burst_sched`` window, fill admission by ``fill_req_seq``, the
read-after-write hold, write order per tile, W data read by FIFO index,
FIFO entries freed in order after B), the AXI channels (AR and R on one
ID in order, AW, W and B with an ID per window entry and B in any order),
memory with a version number per line block, and the restart handshake with
``pclk_rst_n`` and ``mclk_rst_n`` asserted at any time.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Line blocks
     - 2, one tile each
   * - Tile writes per run
     - 2 (versions 1 and 2)
   * - Slot generation bumps
     - 1
   * - Accepted requests, miss entries
     - 2, 2
   * - Window entries, ``wb_fifo`` tiles
     - 2, 2
   * - Fill requests in the crossing, fill lines in the crossing
     - 2, 1
   * - AR in flight, R in flight
     - 2, 2

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Fails when
   * - Data
     - A fill returns a version older than a tile accepted before the fill
       was requested, or a response carries data of another slot generation
       than the one at its acceptance.
   * - Order
     - A fill line is matched to another miss entry, W data comes from
       another FIFO entry than its AW, or memory does not hold the last
       accepted version of each block once all accepted tiles are written.
   * - Unexpected message
     - R without an issued fill, B on an ID without an issued write, a fill
       line with no fill outstanding, or the ``wb_fifo`` write pointer seen
       by ``mclk`` behind its issue pointer.
   * - Deadlock
     - Some reachable state cannot complete its accepted work.

Pipeline model
--------------

``dpb_cache_pipeline.m`` steps the cache one ``pclk`` cycle per rule: the
accept register, the tag compare with way select, miss entries with merge,
the in-order response queue, the data read of the head request one cycle
after it starts, and the fill install. A fill is installed only in a cycle
without a head read, because the data macros are single-port. A slot update
or a new destination slot invalidates every line and bumps the generation,
which is part of the tag. The four lookups per cycle of ``tag_array`` are
collapsed to one, since they share the tags and the miss entries.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Sets, ways
     - 1, 2
   * - Line addresses
     - 3 (the smallest number at which two ways must evict)
   * - Generation bumps
     - 1
   * - Accepted requests, miss entries
     - 2, 2

The model checks that every response row is read from a way that holds the
line and generation of its request, that a row served from a fill buffer
belongs to that request, that the pin count of each way equals its pending
readers, and that every accepted request completes.

Rules decided by the models
---------------------------

The following rules are part of the design. Each was needed to clear a
counterexample or to write the model at all.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``mclk`` sees a ``pclk`` reset through a reset synchronizer of the
       raw ``pclk_rst_n`` that asserts at once, treats it as ``p_req`` and
       leaves RUN for DRAIN at once.
     - Otherwise ``mclk`` still reads the crossing pointers while they jump
       to 0, and a short ``p_req`` pulse lets it leave ACK while ``pclk``
       takes the old ``m_ack`` as the answer to a new restart.
   * - The synchronized ``mclk`` reset forces ``pclk`` into RESTART from
       every state, RELEASE included, and clears its ``m_ack``
       synchronizer.
     - An ``mclk`` reset seen only in RELEASE otherwise lets ``pclk`` run
       against an ``mclk`` that waits for ``p_req``.
   * - ``m_load`` is taken on leaving ACK, not on entering it.
     - A ``pclk`` reset during ACK moves the ``pclk`` pointers after an
       early load.
   * - Tiles loaded for a rewrite after an ``mclk`` reset (up to the write
       pointer at the load) are written even if ``pclk`` is reset before
       they are issued. ``m_drain_done`` waits for them and for every write
       in the window.
     - The rewrite starts at the lagging free pointer copy, so it rewrites
       tiles that had their B. Dropping a newer rewrite after an older one
       was written leaves memory older than an acknowledged write.
   * - Fills leave on AR in the order of ``fill_req``. Reads are not
       reordered among themselves.
     - ``fill_beat`` carries no tag, so ``pclk`` matches lines to miss
       entries by order.
   * - The window counts entered tiles with the ``wb_fifo`` issue pointer,
       in tiles modulo 256 like ``tile_seq``.
     - ``m_load`` then restores the count that fill admission compares
       with ``fill_req_seq``.
   * - While ``p_mclk_lost`` is 1, the ``pclk`` side of ``wb_fifo`` holds
       its write pointer and its free pointer copy. The other crossings
       restart empty on both sides.
     - The tiles in the FIFO are the ones that are written again.
   * - After an ``mclk`` reset, ``pclk`` sends its outstanding fills again
       and rebuilds the order in which it expects their lines.
     - Lines return in the new order.
   * - A fill install is forwarded to the tag compare of the same cycle.
     - Otherwise a request merges into the miss entry that is freed in that
       cycle and is served the next line that reuses the entry.
   * - A way is pinned by every accepted request that will read it, from
       its tag compare or fill wake-up until its row is read. The victim is
       never a pinned way.
     - A request that hit, or was woken by a fill, otherwise reads a line
       that a later fill installed over it.
   * - A fill that finds no unpinned way, or whose generation is older than
       the slot's, serves its waiters from its buffer and is not installed.
       The miss entry is held until its last waiter is served.
     - Waiting for a victim deadlocks, because the pinning requests are
       behind the fill's waiters in the in-order response queue.
   * - An eligible fill at the head of ``fill_req`` is admitted to the
       window ahead of tiles.
     - Otherwise more than 127 tiles can pass a waiting fill and the
       modulo-256 compare with ``fill_req_seq`` turns over. This rule is not
       checked by the models.

Counterexamples and tests
-------------------------

Each counterexample below was found on the rules as first written and
becomes a directed test of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Test
   * - A ``pclk`` reset while tiles are in the window: the ``wb_fifo``
       write pointer seen by ``mclk`` falls behind its issue pointer.
     - Assert ``pclk_rst_n`` while tile writes are in flight. Every AW
       must carry a tile accepted before the reset, and memory must hold
       those tiles.
   * - An ``mclk`` reset during RESTART: ``pclk`` releases on a stale
       ``m_ack`` and runs while ``mclk`` waits.
     - Pulse ``mclk_rst_n`` for its minimum width just after a ``pclk``
       reset ends, then run traffic to completion.
   * - A ``pclk`` reset during ACK after an ``mclk`` reset: ``mclk`` runs
       with pointers loaded before the reset.
     - Reset ``mclk`` with tiles in ``wb_fifo``, then reset ``pclk`` while
       ``STATUS.MCLK_READY`` is 0, then write and read back.
   * - A ``pclk`` reset just after RELEASE: ``mclk`` leaves ACK on the
       short ``p_req`` low, and a fill sent after it is dropped in DRAIN.
     - Reset ``pclk`` in the first cycles after ``PCLK_READY`` rises, with
       a miss in the first request.
   * - An ``mclk`` reset after two writes to one tile had their B, then a
       ``pclk`` reset during the rewrite: memory holds the older tile.
     - Write one tile twice, reset ``mclk`` after both B responses and
       ``pclk`` while the rewrite runs, then fetch the line.
   * - DRAIN ends with a rewrite admitted but not issued, and the entry is
       written with another tile's data after the restart.
     - The same test, with the ``pclk`` reset before the first rewrite AW.
   * - A request merges into a miss entry in the cycle its fill is
       installed and is served the next line that reuses the entry.
     - Two requests for one line one cycle apart, the second accepted in
       the cycle the fill arrives, followed by a miss on another line.
   * - A fill is installed over a way pinned by a waiting hit.
     - Three lines over two ways of one set, with a hit queued behind a
       miss when the miss fills.

What the models leave out
-------------------------

With three tile writes and R error responses, the message model passed 34
million states without finishing in five minutes, so it was cut to two writes
and no error responses. The models leave out the following, and you must
cover it in the testbench:

- tile_seq, fill_req_seq and the ``wb_fifo`` pointers count without wrap,
  so the modulo-256 compare is not checked;
- every Gray pointer crossing is modeled as an atomic copy, and a crossing
  other than ``wb_fifo`` restarts empty on both sides at once;
- a line block holds one tile, so reads are held only against writes of
  that tile;
- the slot generation is bumped once and never wraps, and the stale flag
  that the RTL adds to the tag of a request whose slot changed while it
  waited is not modeled;
- AXI error responses are not modeled, so a line that is not kept after an
  R error is not checked;
- the pipeline model has one set and one lookup per cycle, and its fills
  return one cycle after any other event, with no ``mclk`` timing;
- APB, the neighbor stores and the address map are not modeled.
