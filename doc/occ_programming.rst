Malachite-DPB OCC programming
=============================

The block has two on-chip clock controllers. OCC_P sits between PLL A and
the ``pclk`` domain, OCC_M between PLL B and the ``mclk`` domain. Each one
joins two gated clocks. A pulse gate on the PLL clock is opened and closed by
falling-edge flops on that clock, and a latch-based gate on ``scan_clk`` has a
latch that follows ``scan_en`` while ``scan_clk`` is low. The APB domain has
no OCC. It takes ``scan_clk`` through a static mux whenever ``test_mode`` is
1, so it shifts and captures slowly on ``scan_clk``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``pclk`` and ``mclk`` domains
     - APB domain
   * - ``func``
     - 0
     - 0
     - PLL A and PLL B
     - ``apb_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - exactly two pulses of each PLL, at its own period
     - ``scan_clk`` pulses that you give

``test_mode`` 0 with ``scan_en`` 1 is not allowed. In ``func`` the scan
outputs are 0 and ``scan_clk`` may be stopped.

Pins and timing
---------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Timing that you must meet
   * - ``scan_clk``
     - 100 MHz at most, 50% duty cycle. Stop it only while it is low.
   * - ``test_mode``
     - Static during a test. Change it only with ``scan_en`` 0 and
       ``scan_clk`` low.
   * - ``scan_en``
     - Change it only while ``scan_clk`` is low, between 0 and 2.5 ns after
       a falling edge of ``scan_clk``.
   * - ``scan_in[23:0]``
     - Change it between 0 and 2.5 ns after a rising edge of ``scan_clk``.
       A falling-edge flop at the head of a chain takes it at the following
       falling edge, a rising-edge flop at the next rising edge.
   * - ``scan_out[23:0]``
     - Changes after a rising edge of ``scan_clk`` and is valid from 7.5 ns
       after it until the next rising edge. Strobe it in that window.
   * - ``pclk_rst_n``, ``mclk_rst_n``, ``apb_rst_n``
     - See below.

``scan_en`` is timed against the falling edge because the chains start with
falling-edge flops. A change just after a rising edge would reach the
falling-edge flops half a cycle early and make them capture instead of shift.

Entering and leaving test mode
------------------------------

To enter test mode:

1. Run both PLLs at the frequencies you want to test at, with ``test_mode``
   and ``scan_en`` at 0, and reset the block through all three reset pins.
   The OCCs start on the PLL path.
2. Hold ``scan_clk`` low and set ``test_mode`` to 1. Each OCC closes its PLL
   path within a few cycles of its PLL.
3. Wait at least 20 ns, then raise ``scan_en`` and start ``scan_clk``.

Changing ``test_mode`` switches the APB domain's clock through a static mux,
so the APB domain's state is undefined until the first load. To leave test
mode, set ``scan_en`` to 0 with ``scan_clk`` low, set ``test_mode`` to 0, and
reset the block, because the last capture leaves no functional state.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, every flop in the chains shifts on
``scan_clk``. One load takes as many ``scan_clk`` cycles as the longest chain
has flops. In each cycle the rising edge shifts the rising-edge flops and the
falling edge shifts the falling-edge flops at the head of the chain. The OCC
flops and the reset synchronizers are not in any chain.

Capture
-------

A capture is started by the fall of ``scan_en``:

1. After the falling edge of the last shift cycle, set ``scan_en`` to 0
   within 2.5 ns. The ``scan_clk`` gates close before the next rising edge,
   so no ``scan_clk`` pulse reaches the ``pclk`` or ``mclk`` domain.
2. Each OCC sees the fall through a synchronizer on its own PLL clock and
   passes exactly two PLL pulses, launch and capture, 1.0 ns apart on
   ``pclk`` and 1.25 ns apart on ``mclk``. The two OCCs are not aligned with
   each other. Each pulse is a whole PLL cycle, so the falling-edge flops see
   two edges as well.
3. The APB domain captures on every rising edge of ``scan_clk`` while
   ``scan_en`` is 0.
4. Keep ``scan_en`` at 0 until at least the second falling edge of
   ``scan_clk`` after its fall. The window then lasts at least 17.5 ns, and
   the OCCs need about 10 ns of it on the slower ``mclk`` (input delay, a
   synchronizer of two or three cycles, two pulses and one cycle to close).
5. Raise ``scan_en`` while ``scan_clk`` is low, within 2.5 ns of a falling
   edge. The gates open before the next rising edge, which is the first
   shift pulse of the next load.

If ``scan_clk`` keeps running, the APB domain captures on each of the rising
edges in the window, at least two. Give the pattern generator that count.

With ``scan_clk`` stopped
-------------------------

You can stop ``scan_clk`` low during the capture window. The latch of each
``scan_clk`` gate is transparent while ``scan_clk`` is low, so the gates still
follow ``scan_en``, and the PLL pulses do not depend on ``scan_clk``. This
lets you give the APB domain exactly the capture pulses you want:

1. Stop ``scan_clk`` low after the last shift cycle and set ``scan_en`` to 0.
2. Wait at least 20 ns for the PLL pulses.
3. Give one ``scan_clk`` pulse for the APB domain's capture, or none.
4. With ``scan_clk`` low, raise ``scan_en``, wait at least 2.5 ns and restart
   ``scan_clk``.

Never stop ``scan_clk`` while it is high. The latch then holds and the gated
clock of a domain can stay high.

Resets in test modes
--------------------

With ``test_mode`` 1 the reset synchronizers are bypassed, so each reset pin
drives the synchronous resets of its domain directly. The OCC flops take
their reset pin only while ``test_mode`` is 0, so a reset in a test mode
leaves the OCCs as they are. Hold all three resets high during shift and
capture. The constraints of both test modes take them as constant, because
a reset pin reaches every register of its domain and cannot meet the 1.0 ns
bound of an asynchronous input at the at-speed capture. Reset paths are
timed in functional mode, where they start at the synchronizers. Macro
contents are not reset by any pin.

Chains
------

The block has 24 chains, each of one clock domain and at most 1,400 flops.
``scan_in[k]`` and ``scan_out[k]`` are the head and tail of chain ``k``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Head
   * - 0 to 15
     - ``pclk``
     - about 1,090
     - the falling-edge flops of the chain's own part of the layout, then
       rising-edge flops
   * - 16 to 21
     - ``mclk``
     - about 940
     - the same, 16 falling-edge flops in all
   * - 22, 23
     - ``apb_clk``
     - about 764
     - rising-edge flops only

Every chain ends in a rising-edge flop, never in the first stage of a
synchronizer. A load takes as many ``scan_clk`` cycles as the longest chain
holds flops. The lengths above follow from the flop counts of the current
synthesis. A trial stitch of the earlier, larger netlist gave chains of
1,089 or 1,090, 1,010 or 1,011 and 764 flops, and the scan shift simulation
flushed all 24 chains at exactly those lengths. The exact length of each
chain is in the chain list that the flow writes with the netlist, and the
pattern generator must use those lengths.
