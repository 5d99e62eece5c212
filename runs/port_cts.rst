Clock trees of the port partition
=================================

The partition has three clock roots. ``core_clk`` enters at the inner edge and clocks the port
registers and boundary registers directly, and the datapath through ``u_clocking.u_dp_gate``.
``rx_clk`` and ``tx_clk`` enter at the outer edge and pass their scan mux (``u_rx_mux``,
``u_tx_mux``) and their gate (``u_rx_gate``, ``u_tx_gate``). The tree builder balanced each gated
branch against the free registers of its clock, so a register behind a gate is clocked at the same
time as one ahead of it.

The trees use LVT buffers from BUFx4 to BUFx16f, and skew is bounded at 30 ps. Clock wires are
estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um, which the routed tree
confirmed: the extracted mean insertion came out 14 ps below the global-route estimate. After the tree the port
budgets were read again against the tree's mean arrival, shift mode was loaded beside the
functional one, and setup and hold were repaired at SS and FF with 10 ps of margin each, followed
by detailed placement.

Trees
-----

At the tree, estimated wires, SS, without derates:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - depth
     - insertion
     - skew
     - largest slew at a register
   * - ``core_clk``
     - 12,675
     - 334
     - 5 to 6
     - 229.8 to 241.9 ps
     - 12.0 ps
     - 37.9 ps
   * - ``rx_clk``
     - 922
     - 44
     - 5 to 6
     - 165.0 to 171.5 ps
     - 6.5 ps
     - 37.0 ps
   * - ``tx_clk``
     - 134
     - 17
     - 4
     - 138.9 to 141.5 ps
     - 2.6 ps
     - 24.8 ps

On the final layout with extracted wires, the earliest and latest register clock pins, with the 5%
early and late derates (``build/port/eco_latency_*.rpt``), and the mean arrival that the port
budgets count from:

.. list-table::
   :header-rows: 1

   * - clock
     - SS rising edge
     - SS mean
     - FF rising edge
     - FF mean
   * - ``core_clk``
     - 184.2 to 246.0 ps
     - 209.9 ps
     - 106.1 to 140.5 ps
     - 122.1 ps
   * - ``rx_clk`` (falling edge)
     - 136.4 to 176.9 ps
     - 153.5 ps
     - 76.0 to 97.0 ps
     - 87.3 ps
   * - ``tx_clk``
     - 110.1 to 137.7 ps
     - 126.5 ps
     - 62.7 to 76.8 ps
     - 71.1 ps

The partition's share of ``core_clk`` insertion is 230 ps nominal, 242 ps derated. The mean is
210 ps, and the latest register at SS reads 246 ps with the late derate, 4 ps over the derated
share. The receive and transmit trees stay far inside their 350 ps, and the spread between their
earliest and latest registers, derates included, is at most 40.5 ps against 80 ps. Sign-off read
46.8 ps of clock skew on the final layout, boundary registers at most 10.4 ps from the mean arrival
in functional mode (limit 44.7 ps), and a largest clock pin slew of 28 ps at TT.

Timing
------

.. list-table::
   :header-rows: 1

   * -
     - placed, ideal clocks
     - tree, before repair
     - tree, repaired
   * - setup WNS at SS, functional
     - +54.5 ps
     - +44.5 ps
     - +48.8 ps
   * - hold WNS at FF, both modes
     -
     - -42.1 ps
     - +10.0 ps
   * - hold WNS at SS, both modes
     - +21.5 ps
     -
     - +20.3 ps
   * - setup WNS at SS, shift
     - +797 ps
     -
     - +800.2 ps
   * - hold buffers
     -
     -
     - 548
   * - cell area
     - 9,622 um2
     -
     - 9,745 um2

The worst setup path after repair runs from the event table to the rewriter,
``u_regs.event_table[153]`` to ``u_rewrite.flip_window[51]``, with 57.9 ps in functional mode on
its own. The hold repair covered 369 endpoints, scan inputs among them.

Shift mode in the repair
------------------------

The first tree stage timed only the functional constraints, where ``scan_en`` is held low. Timed
afterwards in shift mode, the layout missed hold by 42.3 ps at FF on one path, from the lockup latch
``scan_lockup_0_0`` to ``u_rx_fifo.rx_capture[99]/SI``::

   5120.8 v scan_lockup_0_0/CLK (DLLx1_ASAP7_75t_R)   core_clk falling edge
   5178.7 ^ u_rx_fifo.rx_capture[99]$_DFF_N_/SI        data arrival
   5221.0   required, scan_clk falling edge at 5206.2 plus hold
            slack -42.3

The latch opens on the falling edge of ``core_clk``, and the receive capture flops that follow it
in chain 0 are falling-edge flops, so the latch passes its data on the same edge that captures it.
The stages after the tree now load shift mode as a second mode with its own SS and FF scenes, so
the repair pads this path with the others. The chain order itself is unchanged.

Not checked
-----------

Clock gating checks on the three gates were read only through the tree builder's reports, which
count each gate's enable register (a leaf) against the gate (near the root) as 248 ps of skew on
``core_clk``. The enable path has a whole period less the trunk delay and met in every report.
