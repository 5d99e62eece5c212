==============================
Arda-MLSE integration notes
==============================

Arda-MLSE is handed over as one hard block, ``arda_mlse``, on a die of
758.244 x 401.460 um in the ASAP7 kit. It holds eight copies of the hardened
partition ``arda_port`` (176.58 x 88.29 um), 32 banks of ``fakeram_256x128``
in eight bank groups, the register hub and the root clock region. The
functions, registers and derived sizes are in the specification and the
interface specification.

Both levels are signed off in both modes on the layouts of commit 794b9c1,
the area and power recovery of release 1.1, each by its whole sign-off
(records "Sign-off of the port partition" and "Sign-off of the top").
Release 1.1 is commit b6164bc: a clean clone of it rebuilt those layouts
unchanged by ``make release`` and passed both whole runs under the release
bars (record "Release 1.1"). Release 1.0 (commit 526c442)
stays as recorded in record "Release 1.0", on a die of 818.724 x 416.580 um
with partitions of 191.70 x 95.85 um. What stays open is listed at the end.

Each figure names its record and, where the run table has one, its run. The
pin tables, scan chains, clock insertion and IR drop are read from the
layouts of commit 794b9c1.

Releases 1.2 to 1.4 change the function and keep release 1.1's top
layout under an ECO. What they change for the integrator is set out in
section "Release 1.4", and the rest of these notes holds for it where that
section says nothing else.

Release 1.4
===========

Release 1.2 added continuous parity injection in ``PARITY_INJECT[9]`` and the
revision in ``CONFIG[23:16]`` as an ECO on the routed layouts of release 1.1.
Release 1.3 mended the rewriter's key compare and the aligner's LLM range
test, and release 1.4 mends the rewriter's windows, so that a head whose tag
has passed finishes with the entry as it stood at its tag when a write moves
or disables that entry (specification, sections "Change of release 1.3" and
"Change of release 1.4"; interface specification, section "Where requests
meet"). The partition is laid out anew in release 1.1's outline and pins, and
the top is release 1.1's routed top with the ECO of release 1.2, run on the
new partition's views. The figures below come from ``make signoff`` with
``--record`` in a clean clone of commit 762a1aa (run record "Release
1.4") and the runs that each names.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.4
   * - partition abstract ``arda_port.lef``
     - Unchanged, the same as release 1.1's byte for byte (``make
       eco-port-abstract``). The partition's pin table stands.
   * - partition timing views at SS, TT and FF
     - Written from the new partition by release 1.1's script, with the same
       pins and arcs. Some input pins have other slew limits than in release
       1.1, and the top's ECO buffers the nets that they ask it to.
   * - partition GDS, netlist and extracted wires
     - From the new partition.
   * - top GDS, netlist, extracted wires, abstract and timing views
     - From the ECO'd top. The frozen check holds the top's ports, pins, pin
       order, outline, placement and clock tree to release 1.1's, so the
       die's pin table stands.
   * - constraints of both levels and modes
     - Unchanged.

Release 1.1's hand-off folder stays as it is. Release 1.4's is gathered by
``make eco-handoff`` into a folder of its own and read back by ``make
eco-check-handoff``. In ``make signoff`` of commit 762a1aa it gathered 20
files, and the manifest and every session of the read-back passed.

Timing
------

The pin windows and constraints of both modes are those of release 1.1. The
partition's worst setup path is now the input path from the register bus
pins into the event table's write strobes ``u_regs.event_write``, which the
rewriter also takes. ``core_clk`` reaches 2,096 fewer sinks than in release
1.1, 262 fewer in each partition: the key scan's 188 flops and the rewriter's
windows of release 1.1 (264 flops) are gone, and the eight write strobes,
release 1.2's two registers and the rewriter's entry and spare windows (180
flops) are new.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - figure
     - release 1.3
     - release 1.4
     - run
   * - top, functional mode
     - +75.1 ps SS setup, +40.5 ps SS hold, +8.9 ps FF hold
     - +75.1 ps SS setup, +40.5 ps SS hold, +8.9 ps FF hold
     - whole run of ``signoff/arda_mlse_eco.toml``
   * - top, shift mode
     - +4,087.8 ps SS setup, +8.9 ps FF hold
     - +4,087.8 ps SS setup, +8.9 ps FF hold
     - the same run
   * - partition, both modes
     - +72.3 ps SS setup, +26.4 ps SS hold, +13.3 ps FF hold
     - +47.7 ps SS setup, +26.9 ps SS hold, +13.4 ps FF hold
     - whole run of ``signoff/arda_port_eco.toml``
   * - flat, functional mode
     - +85.8 ps SS setup, +12.9 ps FF hold
     - +82.3 ps SS setup, +12.9 ps FF hold
     - ``make eco-flat-timing``
   * - flat, shift mode
     - +4,407.7 ps SS setup, +12.9 ps FF hold
     - +4,411.9 ps SS setup, +12.9 ps FF hold
     - ``make eco-flat-timing``
   * - ``core_clk``
     - 512.1 to 563.1 ps to 102,361 sinks, skew 51.0 ps
     - 516.6 to 563.1 ps to 101,689 sinks, skew 46.5 ps
     - ``make eco-clock-report``, beside release 1.1's report
   * - ``rx_clk``\ n, ``tx_clk``\ n
     - at most 183.8 ps and 168.9 ps
     - at most 175.2 ps and 166.3 ps
     - ``make eco-clock-report``
   * - capture on ``scan_clk`` at FF, reported only
     - hold -19.3 ps, TNS -2,221.4 ps
     - hold -19.5 ps, TNS -2,185.4 ps
     - ``make eco-capture-report``

The capture report's worst paths are the read registers of partition 3's
transmit FIFO and its Gray pointer crossings, as in releases 1.1 to 1.3, and
test pattern generation masks them (section "Scan").

Power and supply
----------------

One partition draws 25.57 mW on the workload, against 25.68 mW in
release 1.3, and its static drop is 0.413% on VDD. The top draws 496.0 mW
on the workload with a static drop of 1.276% on VDD, 1.689% for both levels.
With every port disabled the block's standard cells draw 1.33% of their
workload power (chip 3.114 mW against 234.811 mW, partition 0.88%, top
4.36%), and 1.33% with the receive and transmit resets held. The grid of section "Supply" is
unchanged.

Scan chains
-----------

The partition's chains are stitched by location as in release 1.1. Chain 0
(core, receive) holds 6,590 flops and one lockup latch and shifts 6,589
cycles, and chain 1 (core, transmit) holds 6,591 flops and two latches and
shifts 6,591 cycles. The top stitches no flop of its own. ATPG must take the
chain order of the new partition's netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - partition chain
     - flops
     - lockup latches
     - shift cycles
   * - 0
     - 484
     - ``u_port0`` chain 0
     - 7,074
     - 2
     - 7,073
   * - 1
     - 382
     - ``u_port0`` chain 1
     - 6,973
     - 2
     - 6,973
   * - 2
     - 271
     - ``u_port1`` chain 0
     - 6,861
     - 1
     - 6,860
   * - 3
     - 419
     - ``u_port1`` chain 1
     - 7,010
     - 2
     - 7,010
   * - 4
     - 153
     - ``u_port2`` chain 0
     - 6,743
     - 1
     - 6,742
   * - 5
     - 387
     - ``u_port2`` chain 1
     - 6,978
     - 2
     - 6,978
   * - 6
     - 139
     - ``u_port3`` chain 0
     - 6,729
     - 1
     - 6,728
   * - 7
     - 333
     - ``u_port3`` chain 1
     - 6,924
     - 2
     - 6,924
   * - 8
     - 144
     - ``u_port4`` chain 0
     - 6,734
     - 1
     - 6,733
   * - 9
     - 360
     - ``u_port4`` chain 1
     - 6,951
     - 2
     - 6,951
   * - 10
     - 247
     - ``u_port5`` chain 0
     - 6,837
     - 1
     - 6,836
   * - 11
     - 423
     - ``u_port5`` chain 1
     - 7,014
     - 2
     - 7,014
   * - 12
     - 171
     - ``u_port6`` chain 0
     - 6,761
     - 1
     - 6,760
   * - 13
     - 371
     - ``u_port6`` chain 1
     - 6,962
     - 2
     - 6,962
   * - 14
     - 144
     - ``u_port7`` chain 0
     - 6,734
     - 1
     - 6,733
   * - 15
     - 329
     - ``u_port7`` chain 1
     - 6,920
     - 2
     - 6,920

The tables are the output of the scan shift check on the layouts of release
1.4 (``make check-scan-port-eco`` and ``make check-scan-top-eco``), which
found every pattern back after these numbers of shift cycles. A full load
takes 7,073 shift cycles, 70.7 us at 100 MHz.

Each spare group at the top holds one SDFHx1 on no chain, with D, SE, SI and
CLK tied low, 62 in all. Such a flop is never clocked and drives nothing, and
ATPG should take it as a non-scan cell.

Revision
--------

``CONFIG`` (0x004) reads 0x00010808 in releases 1.2 to 1.4, with the
revision 0x01 in bits [23:16], and 0x00000808 in releases 1.0 and 1.1.
Software can tell releases 1.2 to 1.4 from 1.0 and 1.1 by that field, but
not from each other. Each revision bit comes from a tie cell of its own under
``u_reg_hub.g_revision[k].u_tie``, so that a later revision can be set in
metal alone.

Spare cells
-----------

The top holds 62 groups of 14 spare cells (868 cells) for later changes in
metal. They are named ``spare_*``, their inputs are tied low by a tie cell of
their group and their outputs are open, so they have no function. They are in
the netlists, the GDS and the layout checks like any other cell. The
partition of release 1.4 holds none. The placed cells of the block are
396,715 (eight partitions of 45,605 and the top's 31,875).

Pins
====

Die
---

The west edge carries the clock, reset, APB and test pins on M4, at
mid-height beside the spine. Each port's receive and transmit groups lie on
the north (ports 0 to 3) or south (ports 4 to 7) edge on M5, straight out
from the partition pins that they feed, so the stubs of a port are short and
matched. Scan inputs and outputs of chains 2p and 2p + 1 lie on the same edge
in the channel east of partition p. The supply pins are the M9 straps.

The table is generated from the top's final DEF by ``flow/pin_table.py``.

.. include:: generated/pins_top.rst

Partition
---------

In its own frame the partition's inner edge is the bottom edge (y = 0) and
its outer edge the top. North copies stand R0 and south copies MX, so each
inner edge faces the SRAM band. A pin at x in the partition's frame lies at
x + 8.016 + 188.544 (n mod 4) um on the die in partition n. The supply pins
are the M6 straps, which the top's M7 straps cross.

The table is generated from the partition's LEF by ``flow/pin_table.py``.

.. include:: generated/pins_port.rst

Clocks
======

All clocks are asynchronous to each other. ``rx_clk``\ n and ``tx_clk``\ n
run at the core frequency from the core reference with any phase, and the
phase may change at each start of the SerDes.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 18 18

   * - pin
     - period
     - insertion, SS with the 5% late derate
     - limit
     - record and run
   * - ``core_clk``
     - 0.894 ns
     - 511.7 to 563.6 ps to all 103,785 flops and bank clock pins of both
       levels, skew 51.9 ps
     - 590 ps, skew 100 ps
     - ``make top-clock-report`` on the layouts of commit 794b9c1
   * - ``rx_clk``\ n
     - 0.894 ns
     - 170.1 to 175.5 ps to the partition's receive flops, at most 5.4 ps
       spread in a port
     - 350 ps, spread 80 ps
     - ``make top-clock-report`` on the layouts of commit 794b9c1
   * - ``tx_clk``\ n
     - 0.894 ns
     - 147.1 to 156.0 ps to the transmit read side and output register, at
       most 8.8 ps spread in a port
     - 350 ps, spread 80 ps
     - ``make top-clock-report`` on the layouts of commit 794b9c1
   * - ``apb_clk``
     - 10 ns
     - not reported
     -
     -
   * - ``scan_clk``
     - 10 ns, shift only
     - not reported as insertion; port skew 197.6 ps in shift mode
     - port skew 500 ps
     - "Sign-off of the top", whole run on commit 8d283d7

Inside the partition the clocks have their own trees behind the partition
pins. At SS the mean arrivals at the port registers are 201.8 ps on
``core_clk``, 147.1 ps on ``rx_clk`` and 132.0 ps on ``tx_clk``, and 192.3 ps
on ``scan_clk`` in shift mode (record "Sign-off of the port partition", whole
run on the smaller outline). The ``core_clk`` pins of the eight partitions
are reached 347.2 to 370.0 ps after the die pin, by the balance on extracted
wires (``build/top/reports/balance_taps_after.txt``, layout of commit
794b9c1).

No record reports the insertion of ``apb_clk``. The APB windows count from
its mean arrival at the hub's registers, which lies that insertion after the
pin.

Timing at the pins
==================

The block is timed in two modes, functional (``func``) and full-scan shift
(``shift``), at SS and for hold also at FF, with 5% early and late derates on
cells and wires and 10% on the banks. Every input is driven by a BUFx4_ASAP7_75t_R and every pin
carries 5 fF. Core, receive and transmit clocks take 27 ps of setup and 8 ps
of hold uncertainty, and ``apb_clk`` 300 ps and 8 ps.

A window "at the pin" is counted from the clock's edge at its die pin. A
window "at the mean arrival" is counted from the mean arrival of the clock at
the registers that it reaches, so at the pins it is moved by the clock's
insertion.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - pins
     - counted from
     - window
   * - ``rx_data``\ n
     - ``rx_clk``\ n at the pin
     - changes 30 to 313 ps after the rising edge
   * - ``tx_data``\ n
     - ``tx_clk``\ n at the pin
     - valid 313 ps before the rising edge, held 20 ps after it
   * - APB inputs, ``apb_presetn``
     - ``apb_clk`` at the mean arrival
     - arrive 0 to 5.0 ns after the edge
   * - APB outputs
     - ``apb_clk`` at the mean arrival
     - valid 5.0 ns before the edge, held 0
   * - ``scan_out``
     - ``core_clk`` at the mean arrival
     - 0 to 100 ps out, not sampled by the tester
   * - ``core_rst_n``
     - asynchronous
     - at most 894 ps to the first flop of its synchronizer, no hold check
   * - ``rx_rst_n``\ n, ``tx_rst_n``\ n
     - asynchronous
     - at most 894 ps to the first synchronizer flop in the partition, no
       hold check
   * - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``
     - static
     - held 0

Shift mode
----------

Every clock runs at 10 ns with the same uncertainties as the core clock, and
``test_mode`` and ``scan_en`` are held 1.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - pins
     - counted from
     - window
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` at the mean arrival
     - 0 to 5.0 ns each way
   * - APB pins
     - ``scan_clk`` at the mean arrival, since ``scan_clk`` clocks the hub's
       APB side in this mode
     - 0 to 5.0 ns each way
   * - ``rx_data``\ n, ``tx_data``\ n
     - ``rx_clk``\ n and ``tx_clk``\ n at the pin
     - the functional windows
   * - resets
     - asynchronous
     - at most 10 ns to the first synchronizer flop, no hold check

Partition pins
--------------

The partition's own views are timed with the budgets below. The top keeps
65% of the core period (581 ps) outside the partition for the channel, its
hold cells and the skew between the ``u_g_port``\ p and ``u_g_bank``\ p
trunks. The receive and transmit windows are the die windows widened by the
10 ps that the top's stubs may add.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - pins
     - counted from
     - window
   * - ``rx_data``
     - ``rx_clk`` at the pin
     - changes 20 to 323 ps after the edge, both modes
   * - ``tx_data``
     - ``tx_clk`` at the pin
     - valid 323 ps before the edge, held 20 ps, both modes
   * - other inputs but the clocks and raw resets
     - ``core_clk`` at the mean arrival
     - 30 to 581 ps (``func``), 30 to 6,500 ps (``shift``)
   * - outputs but ``tx_data``
     - ``core_clk`` at the mean arrival
     - 0 to 581 ps (``func``), 0 to 6,500 ps (``shift``)
   * - ``rx_rst_n``, ``tx_rst_n``
     - asynchronous
     - one period (894 ps) to the first synchronizer flop

Reset and port enable
=====================

Each clock domain has one active-low reset, synchronized by two flops in its
own domain and then acting synchronously. A reset is seen only while its own
clock runs, so its clock must run for the whole minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - every core register, which disables every port
   * - ``rx_rst_n``\ n
     - 16 ``rx_clk``\ n cycles
     - the port's receive domain
   * - ``tx_rst_n``\ n
     - 16 ``tx_clk``\ n cycles
     - the port's transmit domain
   * - ``apb_presetn``
     - 4 ``apb_clk`` cycles
     - the hub's APB side

At power-up the receive and transmit domains reach their reset state only
through the core reset, because the counter of their held-reset window has no
known value. A receive or transmit reset held from power-up must therefore
overlap the first core reset.

Software brings a port up in this order:

#. Release ``core_rst_n`` and wait at least 40 ns, or until ``ID`` (0x000)
   reads 0x4D4C5345 without ``PSLVERR``. Accesses before that end with
   ``PSLVERR`` and have no effect.
#. Program ``DELAY``, ``XBAR_SEL`` and ``EVENT`` of the port while it is
   disabled. Each access opens the port's clock by itself.
#. With ``rx_clk``\ n and ``tx_clk``\ n running, set bit n of ``PORT_ENABLE``.
   The port sequencer opens the port's gates, raises ``port_enable`` 16 core
   cycles later and runs a datapath clear of 4 cycles.
#. Wait until bit n of ``PORT_STATE`` reads 1, and bits 3 and 4 of
   ``PORT_STATUS`` read 1 (both FIFO readers running).
#. Wait until ``ALIGN_STATUS`` shows every lane in frame, at most two frame
   periods and 20 core cycles (52,244 cycles, 46.7 us) after data with FAS
   starts at the receive pins, then clear ``LOSS_STATUS`` and
   ``MARKER_ERROR``.

``DELAY``, ``XBAR_SEL`` and ``EVENT`` may be changed in traffic with the
outcomes that the interface specification gives. Clearing bit n of
``PORT_ENABLE`` lowers ``port_enable`` at once, ``tx_data``\ n goes to zero,
and the port's clocks stop 16 cycles later. A change of ``PORT_ENABLE``
during a sequence is acted on when the sequence ends. A core reset disables
every port without the disable sequence, so software enables them again
after it.

At a delay of 0 the latency from the receive pins to the transmit pins is
54 to 56 core cycles (48.3 to 50.1 ns), fixed from one start of the FIFO
readers to the next, and grows by one lane bit time for each bit of delay.

Bit order at the SerDes
=======================

``rx_data``\ n carries ten physical lanes, lane p at ``[10p+9:10p]``. Bit
10p + k of a lane is the k-th after bit 10p + 0 in time, so bit 10p + 0 is
the first and bit 10p + 9 the last. The same holds for ``tx_data``\ n. The
lane split, the FAS search and the transmit interleave all follow from this
order, so each SerDes must keep it on receive and on transmit. A SerDes that
puts the first bit in time at bit 9 of its parallel word needs the ten bits
of each lane reversed at the block boundary.

.. list-table::
   :header-rows: 1

   * - pin (j = 0 to 4)
     - lane
     - bit of the lane's 5-bit group, 0 first in time
   * - ``rx_data[10p+2j]``
     - logical lane 2p
     - j
   * - ``rx_data[10p+2j+1]``
     - logical lane 2p + 1
     - j
   * - ``tx_data[10p+2j]``
     - output lane 2p
     - j
   * - ``tx_data[10p+2j+1]``
     - output lane 2p + 1
     - j

Marker bytes go most significant bit first, so FAS reads F6 F6 F6 28 28 in
time order. ``rx_data`` is captured on the falling edge of ``rx_clk``, and the
stubs of each port's clock and data from the die pins to the partition pins
are matched within 10 ps.

Supply
======

The block is fed from a bump array on M9 over the supply pins, which are the
M9 straps themselves. The top's grid is built by ``flow/top/grid.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - the top's own rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - rows, and over the banks down to their M4 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - rows and banks
   * - M7
     - vertical
     - 0.544
     - 10.8, and 5.4 over a partition
     - everything; over a partition a VDD and VSS pair at the pitch of its
       M6 supply pins
   * - M8
     - horizontal
     - 1.6, and 1.7 over a partition
     - 21.6, and 5.4 over a partition
     - everything; over a partition one strap beside each M6 pin, straps 1
       um apart
   * - M9
     - vertical
     - 1.6
     - 21.6
     - everything, VDD and VSS straps 10.8 um apart, the supply pins

Each rail has 41 supply pins on M9 (die pin table). The top's whole
sign-off drew 501.0 mW at TT over the workload's throughput window,
470.8 mW of it in the partitions and banks and 30.2 mW in the top's own
cells (record "Sign-off of the top", whole run of release 1.1 on the layout
of commit 794b9c1). At the TT supply of 0.7 V that is 0.72 A on each of VDD
and VSS, about 17 mA a pin on average. One partition draws 26.21 mW (37 mA)
on the workload (record "Sign-off of the port partition",
``port_signoff_gates_794b9c1``), and each active bank is taken at 5 mW.

Static IR drop is limited to 3% per rail in all, 1.0% inside a partition and
2.0% at the top, because the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - record and run
   * - partition
     - 0.587% (4.11 mV at a clock leaf buffer)
     - 0.476% (3.33 mV)
     - 1.0%
     - "Sign-off of the port partition"
       (``port_signoff_gates_794b9c1``)
   * - top
     - 1.275% (8.93 mV at a bank clock buffer in the band)
     - 1.146% (8.02 mV)
     - 2.0%
     - "Sign-off of the top", whole run of release 1.1 on commit 794b9c1
   * - both levels
     - 1.86%
     - 1.62%
     - 3%
     - the two rows above added

On the earlier layout half of the top's drop lay on the partitions' M6 supply
pins, between the middle of a pin, where the partition's current enters, and
the nearest M7 strap (record "Top grid over the partitions"). The straps over
the partitions in the table above were added for it, and the drop at a
partition fell from 2.78% to 0.79%.

Scan
====

``test_mode`` selects ``scan_clk`` at every clock root: the top's root mux,
the hub's APB-side mux and each partition's receive and transmit muxes.
``scan_en`` switches every scan flop to its scan input and opens every clock
gate through its test enable. Both are held 0 in functional mode. Shift runs
with ``test_mode`` 1, ``scan_en`` 1 and ``scan_clk`` at 100 MHz.

Scan chain 2p + c passes a segment of the top's flops near bank group p and
then chain c of partition p. Top chain 0 starts with the 92 flops of the
hub's APB side. A lockup latch (DLLx1, open while its clock is low) stands
wherever a chain goes from one clock domain into another, except ahead of a
falling-edge flop.

.. list-table::
   :header-rows: 1

   * - partition chain
     - flops
     - lockup latches
     - shift cycles
   * - 0 (core, receive)
     - 6,721
     - 1, receive to core (``scan_lockup_0_0``)
     - 6,720
   * - 1 (core, transmit)
     - 6,722
     - 2, core to transmit and back (``scan_lockup_1_1``,
       ``scan_lockup_1_2``)
     - 6,722

Partition chain 0 shifts one cycle fewer than it has flops. Its 100
falling-edge receive capture flops (``u_rx_fifo.rx_capture``) follow the
rising-edge flop ``g_lane[17].u_align.history_store[30]`` with no lockup latch, so a bit
enters them half a shift cycle after it leaves that flop, and the
rising-edge flop after them takes it half a cycle later. When a load ends,
that flop holds the same bit as the last capture flop. ATPG must model the
capture flops on the falling edge, or it will expect every pattern one cycle
late. A lockup latch placed there would open on the same edge on which the
capture flop samples and leave only the clock skew as hold margin (record
"Scan junction into the falling-edge capture flops").

The partition figures come from ``build/port/scan_chains.txt`` and the scan
shift check (``make check-scan-port``) on the partition built at commit
794b9c1. In release 1.2 partition chain 0 holds two flops more (section
"Release 1.2").

The top's chains, as stitched in its layout of commit 794b9c1 (the stitching's
report in ``build/top/place.log``), hold 4,757 top flops and 25 lockup
latches in all. Each chain is the top segment followed by its partition
chain, with no top flop after it. The scan shift check (``make check-scan``)
shifted a pattern through all 16 on that layout and found each back after the
number of shift cycles below.

.. list-table::
   :header-rows: 1

   * - chain
     - top flops
     - partition chain
     - flops
     - lockup latches
     - shift cycles
   * - 0
     - 484
     - ``u_port0`` chain 0
     - 7,205
     - 2
     - 7,204
   * - 1
     - 382
     - ``u_port0`` chain 1
     - 7,104
     - 2
     - 7,104
   * - 2
     - 271
     - ``u_port1`` chain 0
     - 6,992
     - 1
     - 6,991
   * - 3
     - 419
     - ``u_port1`` chain 1
     - 7,141
     - 2
     - 7,141
   * - 4
     - 153
     - ``u_port2`` chain 0
     - 6,874
     - 1
     - 6,873
   * - 5
     - 387
     - ``u_port2`` chain 1
     - 7,109
     - 2
     - 7,109
   * - 6
     - 139
     - ``u_port3`` chain 0
     - 6,860
     - 1
     - 6,859
   * - 7
     - 333
     - ``u_port3`` chain 1
     - 7,055
     - 2
     - 7,055
   * - 8
     - 144
     - ``u_port4`` chain 0
     - 6,865
     - 1
     - 6,864
   * - 9
     - 360
     - ``u_port4`` chain 1
     - 7,082
     - 2
     - 7,082
   * - 10
     - 247
     - ``u_port5`` chain 0
     - 6,968
     - 1
     - 6,967
   * - 11
     - 423
     - ``u_port5`` chain 1
     - 7,145
     - 2
     - 7,145
   * - 12
     - 171
     - ``u_port6`` chain 0
     - 6,892
     - 1
     - 6,891
   * - 13
     - 371
     - ``u_port6`` chain 1
     - 7,093
     - 2
     - 7,093
   * - 14
     - 144
     - ``u_port7`` chain 0
     - 6,865
     - 1
     - 6,864
   * - 15
     - 329
     - ``u_port7`` chain 1
     - 7,051
     - 2
     - 7,051

A full load takes 7,204 shift cycles, 72.0 us at 100 MHz.

Capture on scan_clk
-------------------

Capture with ``scan_clk`` (``test_mode`` 1, ``scan_en`` 0) is no mode of the
specification. Its timing is reported only, flat at SS and FF
(``make top-capture-report``), and is not signed off. The hub's two sides are
balanced for shift, which also serves capture. On the layout of commit 794b9c1
setup is met at both corners and hold at SS (+12.5 ps). At FF hold misses by
up to 11.0 ps (TNS -134.1 ps, 23 ends), most of them in partitions 3 and 7,
on the transmit FIFO's read registers and the first stages of its
write-pointer synchronizer. These paths cross from ``core_clk`` to ``tx_clk``
in functional mode. In capture both are ``scan_clk``, and at the far end of
the spine the partition's ``tx_clk`` pin is reached later than its
``core_clk`` pin. Test pattern generation should mask these endpoints in
capture, or capture one clock domain at a time.

Banks
=====

The kit's ``fakeram_256x128`` has one timing view, typical (0.7 V, 25 C),
which the block uses at SS, TT and FF with derates of 10% in place of the
5% used elsewhere. Every figure on a path into or out of a bank rests on that
view and is an estimate. The view has no power data, so the sign-off takes
each active bank at 5 mW, 160 mW for all 32.

A bank taken from a memory compiler must replace the view at every corner,
and the bank paths (R1 into the bank, the bank into R3) must be timed again.
The design also relies on the project's model of the bank: a write replaces
the word, read data follows the address by one cycle, a read and a write in
one cycle read the old word, and data is unknown while ``ce_in`` is low. Hold
into the banks is met with delay cells on the R1 outputs, not with a later
bank clock.

Open
====

- The mutant draws leave survivors that no bench run shows, each listed with
  its reason in the run records ("Release 1.4" for the current draws).
- Capture on ``scan_clk`` is reported only, as above.
- Every figure on a bank path is an estimate until the bank has views at
  every corner.
- Release 1.4 keeps the revision of release 1.2 in ``CONFIG[23:16]``.
- The partition of release 1.4 has no spare cells.
- Release 1.4 is not yet rebuilt from a clean clone by ``make release``.
- The rewriter's one spare window relies on the hub's spacing of register
  requests at each partition pin (at least 15 cycles). A controller that
  replaces the hub must keep it.
