Core clock trunk of the top, second design
==========================================

The top is now built on the partition's routed views: its LEF, its Liberty at SS, TT and FF with the
partition's own tree behind ``core_clk``, its final netlist and its extracted wires. The trunk was
redesigned for the insertion limit of 590 ps and the skew limit of 100 ps, and both are met flat
across the levels at SS with the 5% late derate.

Trunk
-----

Each of the 17 regional gates and the free branch drives one chain east along the spine on M6, and
each tap turns north or south on M7. The chains of ``g_port``\ p and ``g_bank``\ p take the same
stage places, side by side.

.. list-table::
   :header-rows: 1

   * - part
     - cell
     - place
   * - test mux, root buffer
     - AO22x2 and BUFx24, SLVT
     - root fence; the buffer takes the 17 gates and the free chain off the mux
   * - regional gates
     - ICGx4 SLVT (was ICGx2 LVT)
     - root fence; each drives the first 140 um of its chain itself
   * - spine stages
     - BUFx12f SLVT
     - evenly along the path to the chain's farthest tap, about 130 um apart
   * - taps
     - BUFx12f SLVT
     - 4 um outside a partition pin, or the middle of a bank group or sink cluster
   * - pads
     - BUFx2 LVT
     - ahead of each tap, 18.7 ps each at SS

Trunk nets keep the minimum width at three times the spacing (rule ``clock_trunk``) and are held to
M6 and M7. There are 85 stages and taps, 303 pads on the ``core_clk`` taps and 42 on the
``scan_clk`` taps. With the root buffer, the mux and the gates, 104 cells are SLVT.

Why not wide wires
~~~~~~~~~~~~~~~~~~

The kit's extraction rules hold M6 and M7 at the minimum width alone, so a wider wire is extracted
with the minimum width's resistance (12 ohm/um) and its own, larger capacitance. Both wide trials
failed:

- 0.544 um on M6 and M7 with one chain a tap (29 nets on the spine): the spine overflowed, and the
  router still had 2,236 markers, almost all shorts between trunk nets on M6, after its fourth pass.
- 0.416 um on M6 and 0.544 um on M7 with one chain a gate (18 nets): 280 RECTONLY markers where the
  wide wires met tapered pin access, and on extracted wires 383 um of trunk took 240 ps with a slew
  of 724 ps at its end (``trunk_port1_0_clock``, 102 fF).

At the minimum width the extracted wire carries 0.11 fF/um. A 200 um stage of LVT BUFx16f took
70 ps (33 ps of wire, 38 ps in the buffer at the 90 ps slew that the wire leaves). Stages of about
130 um in SLVT take 41 ps, 0.31 ps/um. At a 20 fF load BUFx12f is faster than BUFx16f and BUFx24,
with the same input capacitance.

Balance
-------

Taps are balanced on their latest sink, since the limit holds every sink. A partition tap counts its
pin arrival plus the latest flop behind it, which the partition's view gives as
``max_clock_tree_path`` against the pin's slew: 224 ps with the derate, within 3 ps of what the
flat report measures. The first balance runs in the tree stage on placement estimates. A second one measures the
routed and extracted layout in a session of its own (``balance_plan.tcl``), takes pads off or adds
them against the latest unpadded tap less a 5 ps guard, and routes the layout again from a fresh
global route (``balance.tcl``). Three things made the second balance work:

- The placement estimates asked for too many pads on short chains: the extracted taps spread from
  572 to 724 ps before the second balance, so the target is the latest tap with its own pads taken
  off, and most pads come off (211 of them in the last run).
- A pad's delay is taken from the middle of a pad chain (18.7 ps); the first pad sits at the end of
  a long wire and the last one drives the tap.
- The router's incremental mode on the routed database left about 1,700 M1 spacing markers in
  places that the change never touched, so the balanced layout is routed afresh (33 s).

Each bank gets a leaf buffer of its own beside the nearest leaf buffer. Hung on a leaf net, a bank
clock pin made that leaf's flops up to 70 ps late against the rest of the group (``g_bank1`` spread
80 ps).

The partitions' ``scan_clk`` pins had no tree: the placement's slew repair had strung 24 RVT
buffers along the spine, which brought ``scan_clk`` 1.3 ns late and made the partitions' shift paths
between their core and rx or tx roots miss hold by up to 1 ns in the flat timing. They now have a
chain of their own, balanced to the ``core_clk`` pins (within 0.8 to 18.3 ps late).

Insertion and skew
------------------

From ``make top-clock-report``, flat: both final netlists, the partition's extracted wires under
each instance, SS with the 5% late derate::

    g_port3    12675    561.7    568.9    582.8     21.1  u_port3/u_regs.lane_delay[172]$_DFFE_PP_/CLK
    free         209    561.0    564.0    586.6     25.6  u_clock_root.port_rst_n[7]$_DFF_P_/CLK
    core_clk across the block: 106097 sinks, insertion 537.1 to 586.6 ps, skew 49.5 ps (limits 590 and 100)
    PASS

.. list-table::
   :header-rows: 1

   * - region
     - before: mean / latest (ps)
     - after: earliest / latest (ps)
   * - free branch
     - 700.2 / 757.0
     - 561.0 / 586.6
   * - ``g_port0`` to ``g_port7``, pin
     - 485.2 to 579.4
     - 336.9 to 361.0
   * - ``g_port0`` to ``g_port7``, flops
     - not measured
     - 537.1 / 582.8
   * - ``g_bank0`` to ``g_bank7``
     - 689.2 to 801.1 / 824.5
     - 539.5 / 576.2
   * - ``g_top``
     - 717.6 / 777.1
     - 558.4 / 582.3
   * - skew
     - 139.5 (top's own sinks)
     - 49.5 (all 106,097 sinks)
   * - ``rx_clk``\ n, ``tx_clk``\ n
     - pin only
     - 168.8 to 178.8 and 139.9 to 149.6, spread 9.5

The runs that led there, all on extracted wires:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion (ps)
     - skew (ps)
   * - 1
     - 200 um LVT BUFx16f stages, minimum width, taps on their mean
     - partition pins 400 to 419
     -
   * - 2
     - 150 um SLVT stages
     - 559.7 to 630.7
     - 71.0
   * - 3
     - taps on their latest sink, gates drive their first segment, bank leaf buffers, pads counted
       from the middle of a chain
     - 542.7 to 589.0
     - 46.3
   * - 4
     - ``scan_clk`` chain, BUFx12f stages
     - 537.1 to 586.6
     - 49.5

Removing the root buffer cost 84 ps: the mux then drove the 17 gates over M6 and M7 with a slew of
231 ps. It stays.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells
   * - before (separate chains, 110 ps between east and west)
     - 8,647
   * - matched chains, repair on global routes at a 2 ps margin
     - 6,167
   * - margin just under zero on global routes
     - 2,830
   * - with the ``scan_clk`` chain (final)
     - 3,108

At a 2 ps margin the repair on global routes padded every end that met hold narrowly: 3,337 cells
for a worst slack that moved from 2.0 to 3.2 ps. The repair after the tree still adds 2,728 cells,
mostly on partition to R1 paths. Those paths share only the root buffer between launch and capture,
so the 5% derates on about 480 ps of separate chain cost about 48 ps at SS and 25 ps at FF; at FF
the bank side is also about 35 ps later than the partition's flops, since the partition's own tree
speeds up more from SS to FF than the pads and leaf tree do.

Timing
------

.. list-table::
   :header-rows: 1

   * - check
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - top, routed and extracted, before (ps)
     - 53.5
     - 28.5
     - 85.4
     - 5.0
   * - top, routed and extracted, after (ps)
     - 92.6
     - 16.1
     - 148.5
     - 2.7
   * - flat, func (ps)
     - 65.0
     - 16.5
     - 148.4
     - 3.0
   * - flat, shift (ps)
     - 4,239.8
     - -77.1
     - 4,518.5
     - -59.6

TT in func mode gives 155.1 ps setup and 6.7 ps hold. TNS is zero wherever the slack is positive.
Figures on bank paths rest on the bank's typical-only view, so they are estimates.

The router leaves no marker. The M1 corner-spacing marker of the earlier route sat between two
abutting hold cells (HB4xp67 beside HB3xp67) and came back on other nets in other runs; hold cells
now keep a free site on each side.

Flat timing
-----------

``make top-flat-timing`` reads both final netlists and their extracted wires in each mode and corner
(30 s and 3.4 GB a session), with the partition's crossing bounds under each of its copies. Two more
exceptions are the flat script's own:

- In func mode, scan data crossing between ``core_clk`` and a partition's ``rx_clk`` or ``tx_clk``
  (``tx_release_count[4]/SI``, -235 ps): the partition's view times its ``scan_in`` against the
  ``core_clk`` pin, which the trunk reaches 375 ps later.
- In shift mode, the D pins of scan flops, which shift never selects.

It failed as it should on a missing input (``TOP_PORT_SPEF=build/port/missing.spef``: ``MISSING:
partition parasitics``, exit 2).

What is open
------------

- Shift mode fails flat, on hold: each scan input reaches the first register of its chain 77 ps
  before the clock (``scan_in[1]`` to ``u_reg_hub.spine_rdata[5]/SI``), and the partitions'
  ``tx_data`` outputs miss their shift hold by up to 16 ps at FF. The flow repairs hold in func mode
  only. A shift-mode hold repair put 7,937 cells in and was taken out again: 800 of some 920 ends
  that failed at FF were ``tx_data`` outputs.
- In the top's own shift timing, the register hub's APB side runs on ``scan_clk`` through its own
  mux about 460 ps before the core side, which misses hold by up to 533 ps at SS
  (``u_reg_hub.u_core_sync.meta/D``). A tap with 28 pads on that mux's ``scan_clk`` input moved the
  APB side after the core side and made it worse: the APB inputs then missed hold into
  ``u_reg_hub.cmd_addr`` and ``cmd_wdata`` by 674 ps, so it was taken out. Every one of these ends is
  the D pin of a scan flop, which shift mode never selects; the shift constraints time them all the
  same.
- In the top's own shift timing, ``rx_data`` into each partition misses setup by 642 ps at SS: the
  5 ns shift input budget leaves nothing before the falling edge on which ``rx_data`` is captured.
- Clock slew at every pin of the tree was not measured against a limit, since the SDC sets none.
