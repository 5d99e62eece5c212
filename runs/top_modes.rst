Top level in both modes
=======================

.. image:: top_route.png
   :width: 100%

The top's flow now repairs and reports both modes, ``func`` and ``shift``, each at SS and FF, in its
repair stage, in its repair on global routes and in an ECO stage on the extracted layout; the tree
and the taps are still built and balanced in functional mode. The figures below are read from the stage logs of
``build/top`` (``make top-gds``, four threads).

What changed
------------

- Shift constraints. ``rx_data`` and ``tx_data`` keep their functional windows against the
  partitions' ``rx_clk`` and ``tx_clk`` pins, where the partition's timing view holds their arcs
  (``rx_data`` is captured on the falling edge). The 5 ns window against the mean ``scan_clk``
  arrival had left the falling edge 525 ps short. The APB ports count from ``scan_clk``, which
  clocks the register hub's APB side in shift mode, and the hub's request and result paths are
  timed within ``scan_clk`` with no exception.
- Both modes in repair. The stages read the two SDC files as two modes, with one scene for each
  mode and corner, so hold repair sees shift paths beside functional ones and setup repair
  guards both.
- Register hub in shift mode. The hub's APB side took ``scan_clk`` nearly straight from the pin,
  611.8 ps at SS before its core side, which takes it through the root mux and the core trunk.
  Hold from the one side into the other could not be met with delay on data paths that functional
  mode bounds to one core period: a trial repair in both modes on the earlier layout left 58 ps at
  SS and 93 ps at FF. The
  repair stage now puts delay buffers (BUFx2 LVT) ahead of the hub mux's ``scan_clk`` input, one
  first to measure its delay and then the rest: 34 buffers, after which the APB side lies 19.7 ps
  after the core side.
- Port buffers. Every switching port that met logic or a partition pin directly now meets a
  BUFx2 at its pin: 886 ports, 800 of them ``rx_data``. The clock ports keep their trees.
- Scan-enable slew. ``scan_en`` is held by case analysis in both modes, so its nets are repaired
  with ``-case_ports`` and a slew margin of 25%, at placement repair and again on global routes.
- ECO on the extracted layout. After the taps' pads are balanced on extracted wires, hold is
  repaired once more in both modes, and the top is routed again: 993 hold cells, no marker.
- Make settings of a stage are private to it. Inherited ones had run placement and the tree on the
  fast libraries when they were built as prerequisites of the final stage.

Timing by stage
---------------

Slack in ps, worst of each scene, from the build at commit 02e581d; TNS is zero wherever the slack
is positive. The balance stage reports functional mode only.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS func
     - hold SS func
     - hold FF func
     - hold SS shift
     - hold FF shift
   * - tree, before repair
     - -199.3
     - -73.3
     - -57.4
     - -540.5
     - -323.7
   * - repair (886 port buffers, 34 hub pads, 1,267 setup and 3,062 hold cells)
     - 39.6
     - 40.0
     - 10.4
     - 40.0
     - 10.4
   * - global route, before its repair
     - 29.4
     - 22.2
     - -31.8
     - 22.2
     - -33.2
   * - global route, repaired
     - 12.2
     - 40.7
     - 8.9
     - 40.7
     - 8.9
   * - routed, extracted, before the taps' balance
     - -5.0
     - 25.7
     - 8.8
     -
     -
   * - taps balanced (239 pads taken out), extracted
     - 113.2
     - 32.3
     - -1.4
     - -82.3
     - -56.1
   * - ECO (993 hold cells), final, extracted
     - 104.3
     - 41.5
     - 13.7
     - 41.5
     - 13.7

Setup in shift mode is +3,789.1 ps at SS. Global routing has no overflow, and the detailed router
leaves no marker after the route, the balance and the ECO. Taking pads off the taps moved the
hub's APB side against its core side again, which the ECO's hold repair absorbs: the misses before
it were ``u_reg_hub.apb_prdata`` and ``u_apb_sync.meta`` (core side into APB side).

Own checks on this layout
-------------------------

- Clock report (``make top-clock-report``, flat, SS with the 5% derate): ``core_clk`` insertion
  521.7 to 566.3 ps over 106,097 sinks, skew 44.6 ps (limits 590 and 100); ``rx_clk`` and
  ``tx_clk`` at most 178.8 ps, with a spread of at most 9.5 ps in any port (limits 350 and 80).
- Flat timing (``make top-flat-timing``, both levels' final netlists and extracted wires): setup
  and hold met in functional mode at SS, TT and FF (+65.0 ps setup SS, +13.7 ps hold FF) and in
  shift mode at SS and TT; shift mode at FF misses hold by 25.2 ps, open.
- Scan shift through all 16 chains of the top and the four-state reset check pass.

The shift-mode hold miss at FF lies inside partitions 3 and 7, from the lockup latch that ends the
core side of chain 0 (``scan_lockup_0_0``, a negative-level latch) to the falling-edge flop
``u_rx_fifo.rx_capture[99]``, whose ``SI`` it feeds on the same edge. The latch hangs on the
partition's ``core_clk`` pin, and the flop on its ``scan_clk`` pin. Rounding the ``scan_clk`` taps'
pads down brought five of the eight ``scan_clk`` pins 4.9 to 20.3 ps ahead of their ``core_clk``
pins, and partitions 0, 1, 2, 4, 5 and 6 now meet this hold; partitions 3 and 7, at the far end of
the spine, have no pads left, and their ``scan_clk`` chain reaches the pin 18.3 and 19.7 ps after
the ``core_clk`` pin at SS. A faster ``scan_clk`` chain to the far end, or more hold margin on that
path inside the partition, is the next step.

Figures on bank paths rest on the bank's typical-only timing view and are estimates.
