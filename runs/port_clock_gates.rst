Clock gates in the port partition
=================================

Release 1.0 kept every register with an enable at its value through a hold multiplexer, because
the kit has no flop with an enable pin: 9,768 AO32 cells in the synthesized partition, 1,139 um2
(record "Synthesis of the port partition"). Most of them held wide words that load once a round of
20 cycles: the gather buffers, the scatter tails and the output words, 2,000 bits each. We replaced
them with clock gates behind the RTL's gate wrapper, each with its test enable on ``scan_en``.

Which registers got gates
-------------------------

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - flops a gate
     - enable
   * - gather buffers
     - 20, one a slot
     - 100
     - ``slot_onehot`` or the clear
   * - scatter tails
     - 20, one a lane
     - 100
     - the tail write of the lane
   * - scatter output words
     - 20, one a lane
     - 100
     - the lane's load
   * - tag windows, last word counts
     - 20 and 20
     - 13 and 6
     - the lane's read, or its stage X4 slot
   * - aligner LLM and MFAS bytes
     - 20, one an aligner
     - 16
     - the capture or the flush
   * - rewriter key-scan results
     - 10, one a scan step
     - 16
     - the scan step

The output words shifted by one group every cycle, so they had no hold multiplexer to take out but
a load-or-shift multiplexer. Each word is now loaded once a round through its gate and stays still,
and a group select reads group t while ``slot_onehot`` stands at (l + 18 + t) mod 20. This rests on
the schedule: after a clear a lane is empty until its first load and then loads every round, so the
shift's zero fill was never seen. All twelve bench runs pass on the new RTL; the schedule itself is
not proved.

The port registers (``port_regs``) and the FIFO crossings keep their multiplexers, because their
paths to and from the top have the least hold margin.

Gates in the tree
-----------------

The latest ``core_clk`` sink of release 1.0 is at 564.7 ps against the 590 ps limit, and the
partition's share of that is its own tree, so a gate must take the place of a buffer level rather
than add one. The trials below ran the partition through placement and its tree on the old
outline (191.70 x 95.85 um), with the RTL of each step in a private build, and read the tree at SS
with the 5% derates from the tree stage's estimate. Insertion is over all ``core_clk`` register clock
pins; the enable slack is the setup slack at the gates' ENA pins.

.. list-table::
   :header-rows: 1

   * - run
     - gates and cells
     - insertion (ps)
     - mean (ps)
     - least enable slack (ps)
   * - release 1.0
     - 3 (the datapath gate, ICGx2 RVT)
     - 205.9 to 255.7
     - 230.3
     -
   * - trial 1
     - 83: gather, tails, tag windows, last words; ICGx2 RVT
     - 226.8 to 287.2
     - 256.4
     - 182.5
   * - trial A
     - 103: with the output words; ICGx5 RVT in the RTL
     - 228.7 to 298.8
     - 262.2
     - 157.2
   * - trial B
     - 103: ICGx8DC RVT in the RTL
     - 251.8 to 320.5
     - 283.2
     - 100.0
   * - trial C
     - 103: ICGx2 in the RTL, the layout moves the datapath gate and the small gates to ICGx4 SLVT and
       the 100-flop gates to ICGx8DC SLVT
     - 206.7 to 266.3
     - 238.3
     - 191.2
   * - trial D
     - 343: as C with every 100-flop gate split into five of 20 flops
     - 195.4 to 256.1
     - 225.7
     - 65.8

In trial 1 each ICGx2 took 38 to 40 ps from CLK to GCLK, against 20 to 25 ps for the buffer level
it replaced, and the tree builder balanced every other sink to the gated ones. Stronger RVT gates
in the RTL (A, B) were slower still: the builder gave them more load, and in B it put a buffer
ahead of the datapath gate for its 5.7 fF clock pin. In C the datapath gate passes the edge in
27 ps and a word gate in about 26 ps, as fast as a buffer level, and the 100-flop gates sit where a
level stood: three buffers above and one behind, against five for a free sink. D met
the insertion of release 1.0 with gates that drive leaf clusters, but cost 128 um2 of synthesized
area more than C, so we kept C. The gates are swapped in the tree stage (``flow/port/cts.tcl``) and
the equivalence proof and the sign-off see the swapped cells.

On the new outline (176.58 x 88.29 um) the shorter wires more than pay for the gates. From
``build/port/cts_gates.rpt`` and the tree stage's latency report, layout of commit 794b9c1:

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - CLK (ps)
     - GCLK (ps)
     - latest sink (ps)
     - least enable slack (ps)
   * - datapath gate
     - 1
     - 24.7
     - 48.8
     - 244.2
     - 422.9
   * - gather, tails, output words
     - 60
     - 166.1 to 173.4
     - 190.9 to 200.4
     - 244.3
     - 162.1
   * - tag windows, last words, marker bytes, key scan
     - 70
     - 192.4 to 224.3
     - 210.5 to 243.7
     - 244.0
     - 252.1

``core_clk`` insertion at the tree is 186.2 to 244.3 ps (mean 216.3 ps), and 172.0 to 232.9 ps on
the final extracted layout, against 186.8 to 240.6 ps in release 1.0.

Scan links between gates
------------------------

The first layout on the new outline (commit 39c0e82) added 3,221 hold buffers against 1,485 in
release 1.0, and 2,891 of them drove scan inputs. The stitch followed place alone, so a link often
joined flops of two gates' branches, which differ by up to 30 ps, with nothing between QN and SI to
cover that. The stitch now keeps each gate's flops together in the order in which the serpentine
meets them (``flow/port/scan_stitch.tcl``), and the layout of commit 794b9c1 has 1,047 hold
buffers. The layout check and the scan shift pass on the new order.

Before and after
----------------

Synthesis figures are from ``build/port/synth/results.txt`` and ``cells.txt``; placed cells from
``flow/placed_cells.py --kinds`` on the final DEF. Release 1.0 is commit 526c442; the new layout is
that of commit 794b9c1, which also holds the polarity changes (record "Register polarity in the
port partition"), the marker scan (record "Marker scan of the port partition") and a setup repair
margin of 60 ps instead of 10.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - 794b9c1
   * - synthesized cells
     - 55,340
     - 39,519
   * - AO32 cells
     - 9,768
     - 3,039
   * - clock gates
     - 3
     - 133
   * - synthesized area with scan flops (um2)
     - 9,231.0
     - 7,813.2
   * - placed cells
     - 61,203
     - 44,398
   * - standard-cell area placed (um2)
     - 9,794
     - 8,315
   * - hold buffers
     - 1,485
     - 1,047
   * - clock buffers
     - 341
     - 645
   * - latest ``core_clk`` sink, final layout, SS derated (ps)
     - 240.6
     - 232.9

The margin went in after the whole sign-off of commit c60b1c0, whose flat setup slack had fallen to
+35.9 ps at SS on the path from ``u_regs.event_table`` to ``u_rewrite.flip_window``: the datapath
gate's faster cell brought the datapath's flops up to 41 ps ahead of the port registers. A tighter
skew bound on the tree (15 ps instead of 30) left it at +28.7 ps at the ECO stage; the margin of
60 ps gave +82.7 ps for no more area. The power and slack of the sign-off are in record "Sign-off
of the port partition".
