Malachite-DPB OCC programming
=============================

The block has two on-chip clock controllers. OCC_P (``u_occ_pclk``) sits
between the ``pclk`` pin (PLL A) and the ``pclk`` domain, and OCC_M
(``u_occ_mclk``) between the ``mclk`` pin (PLL B) and the ``mclk`` domain.
Each joins two gated clocks with an OR. A pulse gate on the PLL clock is
opened and closed by a falling-edge flop on that clock, and a latch-based gate
on ``scan_clk`` has a latch that follows ``scan_en`` while ``scan_clk`` is
low. A two-stage synchronizer on the PLL clock watches ``scan_en`` and opens
the pulse gate for exactly two rising edges after each fall. The APB domain
has no OCC. It takes ``scan_clk`` through a static mux whenever
``test_mode`` is 1, so it shifts and captures on ``scan_clk``. The OCC flops
and the reset synchronizers are in no chain.

The port behaviour in the test modes is specified in "Malachite-DPB
interface", section "Test mode". Figures on this page name the layout run
that produced them. Run R7 is the signed-off layout.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``pclk`` domain
     - ``mclk`` domain
     - APB domain
   * - ``func``
     - 0
     - 0
     - PLL A through OCC_P
     - PLL B through OCC_M
     - ``apb_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` through OCC_P
     - ``scan_clk`` through OCC_M
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - two pulses of PLL A, 1.0 ns apart
     - two pulses of PLL B, 1.25 ns apart
     - every rising edge of ``scan_clk``

``test_mode`` 0 with ``scan_en`` 1 is not allowed. In ``func`` you may stop
``scan_clk``, and each ``scan_out`` follows the last flop of its chain.

Pin timing
----------

The constraints time the scan ports against ``scan_clk``
(``constraints/dpb_ports.tcl``), and sign-off checks ``scan_in`` and
``scan_out`` in ``shift``. Each delay counts from the ``scan_clk`` edge as
it reaches the block's registers, taken as the mean arrival over the port
registers, which lies later than the edge at the pin. In run R7 that arrival
is 406.6 ps after the pin edge at SS and 271.5 ps at FF. The windows below
are given at the pin, with that arrival rounded up to 0.5 ns, so they hold
at both corners.

.. list-table::
   :header-rows: 1

   * - Pin
     - Constraint
     - What you must do at the pin
   * - ``scan_clk``
     - 10 ns period
     - Run it at 100 MHz at most, with a 50% duty cycle. Stop it only while
       it is low.
   * - ``scan_en``
     - 2.5 ns max, 0 min, from the falling edge of ``scan_clk``
     - Change it between 0.5 and 2.5 ns after a falling edge of
       ``scan_clk``, or while ``scan_clk`` is stopped low.
   * - ``scan_in[23:0]``
     - 2.5 ns max, 0 min, from the rising edge
     - Change it between 0.5 and 2.5 ns after a rising edge. A falling-edge
       flop at the head of a chain takes it at the next falling edge, a
       rising-edge flop at the next rising edge.
   * - ``scan_out[23:0]``
     - 2.5 ns max, 0 min, to the rising edge
     - Strobe it between 8.0 and 10.0 ns after a rising edge, that is before
       the next rising edge.
   * - ``test_mode``
     - held constant in every sign-off mode
     - Change it only with ``scan_en`` at 0 and while ``scan_clk`` and
       ``apb_clk`` are low, and keep it steady through a test.

``scan_en`` is timed from the falling edge because the chains start with
falling-edge flops. A change just after a rising edge would reach those flops
half a cycle early, and they would capture instead of shift. Note that
sign-off holds ``scan_en`` at 1 in ``shift`` and at 0 in ``capture``, so
the switching of ``scan_en`` is timed only in the layout flow, and shown by
the simulations below. The same holds for ``test_mode``, which drives the
static APB clock mux, so a change while ``scan_clk`` or ``apb_clk`` is high
can cut a clock phase short. The arrival of ``scan_en`` at the scan flops of
the ``pclk`` and ``mclk`` domains is bounded on the routed layout by the
scan enable report, whose bounds hold only while you keep the ``scan_en``
window above ("Malachite-DPB specification", section "Scan enable timing").

Entering test mode
------------------

1. Run both PLLs at the frequencies that you test at, with ``test_mode`` and
   ``scan_en`` at 0, and pulse all three reset pins low. The OCC flops
   reset asynchronously from their domain's pin while ``test_mode`` is 0,
   and leave the PLL path open. Keep the reset pins high from then on.
2. With ``scan_clk`` and ``apb_clk`` low, set ``test_mode`` to 1. Each OCC
   closes its PLL path at the first falling edge of its PLL clock after the
   rise.
3. Wait at least 10 ns, start ``scan_clk``, and raise ``scan_en`` within the
   window above. The next rising edge of ``scan_clk`` is the first shift
   pulse.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, every domain shifts on
``scan_clk``. The ``pclk`` and ``mclk`` domains take it through the scan
gates of OCC_P and OCC_M, and the APB domain through its mux. Neither PLL
reaches its domain. In each cycle the rising edge shifts the rising-edge
flops, and the falling edge shifts the falling-edge flops at the head of the
chain. A bit driven after a rising edge appears at ``scan_out`` after as many
rising edges as its chain holds flops, or one fewer when the chain starts
with falling-edge flops. A load therefore takes 1,090 ``scan_clk`` cycles in
run R7 (chain 10), and the next load unloads the previous capture.

Capture
-------

A capture starts with the fall of ``scan_en``, and each domain then gets its
own clock:

1. Lower ``scan_en`` between 0.5 and 2.5 ns after the falling edge of the
   last shift cycle. Both scan gates close before the next rising edge, so no
   ``scan_clk`` pulse reaches the ``pclk`` or ``mclk`` domain until
   ``scan_en`` is raised again.
2. OCC_P takes the fall through its synchronizer on ``pclk`` and passes
   exactly two ``pclk`` pulses, launch and capture, 1.0 ns apart. The first
   comes two to three ``pclk`` cycles after the fall reaches the OCC. Each
   pulse is a whole PLL cycle, so the falling-edge flops also see two
   edges. The gate closes on the falling edge after the second pulse.
3. OCC_M does the same on ``mclk``, with two pulses 1.25 ns apart. The two
   OCCs are not aligned with each other, and neither is aligned with
   ``scan_clk``.
4. The APB domain captures on every rising edge of ``scan_clk`` while
   ``scan_en`` is 0, at the ``scan_clk`` period.
5. Raise ``scan_en`` between 0.5 and 2.5 ns after a later falling edge of
   ``scan_clk``, the next one at the earliest. The scan gates open before the
   following rising edge, which is the first shift pulse of the next load.

The shortest window, from just after one falling edge to just after the next,
holds ``scan_en`` at 0 for at least 7.5 ns and gives the APB domain exactly
one capture edge. Each further ``scan_clk`` period in the window adds one
APB capture edge. Give the pattern generator that count. Each OCC has ended
its pulses at most four and a half PLL cycles after the fall reaches it,
which is 5.6 ns on ``mclk``, well before the first shift pulse can pass.

Keep the north and AXI inputs steady through the window. The fast
domains' outputs hold after the second pulse, so strobe them after the
window. A value launched in one domain and captured in another within one
capture is not predictable, because the domains' pulses are not aligned, so
the pattern generator must mask such captures.

With ``scan_clk`` stopped
~~~~~~~~~~~~~~~~~~~~~~~~~

You can stop ``scan_clk`` low for the capture. The latch of each scan gate is
transparent while ``scan_clk`` is low, so the gates still follow
``scan_en``, and the PLL pulses do not depend on ``scan_clk``. This lets you
give the APB domain the number of capture pulses that you choose, none
included.

1. Stop ``scan_clk`` low after the falling edge of the last shift cycle, and
   lower ``scan_en``.
2. Keep ``scan_en`` at 0 for at least 7.5 ns, and give the APB domain its
   ``scan_clk`` pulses meanwhile.
3. With ``scan_clk`` low, raise ``scan_en``. Give the next rising edge of
   ``scan_clk`` at least 2.5 ns later and at least 12.5 ns after the fall of
   ``scan_en``.

Never stop ``scan_clk`` while it is high. The latch then holds, and the
gated clock of a domain can stay high.

Leaving test mode
-----------------

Lower ``scan_en`` with ``scan_clk`` low, which starts a last capture, and
wait at least 10 ns. Then set ``test_mode`` to 0 while ``scan_clk`` and
``apb_clk`` are low. Each OCC opens its PLL path at the first falling edge of
its PLL clock after the fall, and the next rising edge reaches the domain.
Reset the block through all three reset pins before functional use, because
the last capture leaves no functional state.

Resets in test mode
-------------------

Hold ``pclk_rst_n``, ``mclk_rst_n`` and ``apb_rst_n`` high through shift and
capture. The constraints of both test modes take them as constant 1, because
with ``test_mode`` at 1 each reset pin bypasses its synchronizer and reaches
every register of its domain, and no at-speed bound covers that. The pattern
generator must therefore hold them at 1. The OCC flops ignore the reset pins
while ``test_mode`` is 1, so a reset pin never cuts a pulse pair short. What
a reset pin does in test mode is specified in "Malachite-DPB interface",
section "Test mode". The macros are in no chain, are reset by no pin, and
have no self-test in the block.

Chains
------

The block has 24 chains, each of one clock domain and at most 1,400 flops.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The falling-edge
flops of a chain, the input registers of the macro wrappers, stand at its
head, and every chain ends in a rising-edge flop. Every scan flop of the kit
drives the chain from an inverting output, so a chain of an odd number of
flops inverts the bit that it passes. The lengths and heads come from the
chain list that the flow writes when it stitches the chains
(``scan_chains.txt``), and the scan chain check confirms them in the routed
layout of run R7. The edge count and the polarity come from the scan shift
simulation of that layout. A bit driven after a rising edge of ``scan_clk``
appears at ``scan_out`` after the listed number of further rising edges.

.. list-table:: Chains of run R7
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Flops
     - Falling-edge flops at the head
     - Rising edges from ``scan_in`` to ``scan_out``
     - ``scan_out`` polarity
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 1,089
     - 504
     - 1,088
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``pclk``
     - 1,089
     - 53
     - 1,088
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``pclk``
     - 1,089
     - 242
     - 1,088
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 1,089
     - 202
     - 1,088
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 1,089
     - 122
     - 1,088
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``pclk``
     - 1,090
     - 0
     - 1,090
     - same
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``pclk``
     - 1,089
     - 266
     - 1,088
     - inverted
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``pclk``
     - 1,090
     - 99
     - 1,089
     - same
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``pclk``
     - 1,089
     - 579
     - 1,088
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``pclk``
     - 1,090
     - 13
     - 1,089
     - same
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 1,089
     - 0
     - 1,089
     - inverted
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``mclk``
     - 941
     - 0
     - 941
     - inverted
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``mclk``
     - 941
     - 0
     - 941
     - inverted
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``mclk``
     - 941
     - 14
     - 940
     - inverted
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``mclk``
     - 941
     - 2
     - 940
     - inverted
   * - 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``mclk``
     - 941
     - 0
     - 941
     - inverted
   * - 21
     - ``scan_in[21]``, ``scan_out[21]``
     - ``mclk``
     - 941
     - 0
     - 941
     - inverted
   * - 22
     - ``scan_in[22]``, ``scan_out[22]``
     - ``apb_clk``
     - 764
     - 0
     - 764
     - same
   * - 23
     - ``scan_in[23]``, ``scan_out[23]``
     - ``apb_clk``
     - 764
     - 0
     - 764
     - same

Simulations
-----------

.. list-table::
   :header-rows: 1

   * - Simulation
     - What it shows
     - Result
   * - ``scripts/occ_sim.sh``, RTL of the OCC
     - Both OCCs with PLL clocks of 1.0 and 1.25 ns and ``scan_clk`` of
       10 ns at odd phases. Every PLL pulse passes in ``func`` after a reset
       with ``scan_clk`` stopped. In test mode, 10 captures with ``scan_en``
       moved 1 ps and 2.5 ns after falling edges of ``scan_clk``, running and
       stopped, one with both domain resets pulsed, and a return to
       ``func``. The monitors fail on a PLL pulse in shift, a ``scan_clk``
       pulse outside shift, a pulse count other than two per capture, a
       wrong spacing and a short high or low phase.
     - Pass on the frozen RTL (commit 78ea456): 10 ``pclk`` and 10 ``mclk``
       captures, each of 2 pulses 1,000 ps and 1,250 ps apart, 0 errors.
   * - ``tools/occ_netlist_sim.sh``, routed netlist without delays
     - The same sequence on the routed netlist of run R7, watched at each
       OCC output and at register and macro clock pins behind it (11 points
       on ``pclk``, 9 on ``mclk``).
     - Pass on run R7: 10 captures at every point, 0 errors.
   * - The OCC simulation of the routed netlist with SDF delays, SS and FF
     - The same checks with the cell and wire delays of the routed layout.
     - Pass on run R7 at SS and FF (``tools/occ_sdf_sim.sh`` in the full
       sign-off run): every cell and cell-input wire annotated, 21 captures
       of exactly two pulses 1,000 ps (``pclk``) and 1,250 ps (``mclk``)
       apart, no PLL pulse in shift, and shortest phases at the register
       clock pins of 476 ps on ``pclk`` and 603 ps on ``mclk`` at SS (489
       and 619 ps at FF), against bounds of 450 and 575 ps. The APB mux cut
       one ``apb_clk`` high phase to 216 ps (SS) and 191 ps (FF) when
       ``test_mode`` rose, which the specification allows.
   * - ``scripts/scan_sim.sh``, routed netlist without delays
     - Reset in ``func``, entry into test mode, and 1,186 shift cycles of a
       random pattern through all 24 chains, with ``scan_in`` driven 1 ns
       after each rising edge and ``scan_out`` read 8 ns after it.
     - Pass on run R7: every chain delivers its pattern after the edges and
       with the polarity listed above.

The APB domain's capture on ``scan_clk`` is checked at the ports by the
``regs`` run of the testbench on the RTL and on both netlists, without a
scan load. The APB clock mux on the netlist is checked by the OCC
simulation with SDF delays only. Only the shift is simulated through the
chains, and no simulation loads a pattern, captures and unloads it.
