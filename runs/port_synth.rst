Synthesis of the port partition
===============================

The first synthesis of ``arda_port`` ran on the complete RTL at the slow corner, with RVT and LVT
cells, every register kept by name and polarity, and the functional constraints. It took 8 s on
four threads. At the RTL's default of 16 event entries the netlist held 69,730 cells, 2.5 times the
planned 28,000, so the planned 150 x 75 um outline could not hold it at 52%.

Event table size
----------------

The parameter was passed at synthesis only, in private trials.

.. list-table::
   :header-rows: 1

   * - EVENT_ENTRIES
     - cells
     - flops
     - area (um2)
     - area with scan flops (um2)
     - 2:1 outline at 52% (um)
   * - 8
     - 59,786
     - 14,290
     - 8,901
     - 9,943
     - 196 x 98
   * - 16
     - 69,730
     - 14,810
     - 10,114
     - 11,193
     - 208 x 104
   * - 32
     - 91,321
     - 15,850
     - 12,835
     - 13,990
     - 232 x 116

Only the marker rewriter and the port registers follow the parameter. The rewriter grows by about
9,000 cells for every 8 entries (8,430 at 8, 37,667 at 32). Eight entries come nearest the plan,
and 32 would exceed the specification's bound of 1.5 times its 56,000 cells. A scan flop (SDFHx1)
takes 0.0729 um2 more than the flop that it replaces.

Where the cells are
-------------------

About 11,700 of the cells are the inverters that keep each register's polarity behind the kit's
QN-only flops, and about 9,800 are the hold multiplexers (AO32) of registers with an enable,
because the kit has no flop with an enable pin. The table is at 8 entries, after the aligner and
the rewriter were trimmed. Cells are from a build with the hierarchy kept (57,975 in all, 5% above
the flat build), flops from the flat netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - planned flops
   * - ``lane_scatter``
     - 18,021
     - 5,282
     - 4,000
   * - ``lane_align`` (20)
     - 9,638
     - 2,180
     - 1,700
   * - ``lane_gather``
     - 7,745
     - 2,281
     - 2,000
   * - ``lane_xbar``
     - 6,818
     - 500
     -
   * - ``marker_rewrite``
     - 6,324
     - 628
     -
   * - ``port_regs``
     - 3,199
     - 761
     -
   * - ``port_tx_fifo``
     - 3,092
     - 927
     - 1,600 with the receive FIFO
   * - ``port_rx_fifo``
     - 2,400
     - 1,026
     -
   * - ``lane_split``, ``port_clocking``, wrappers
     - 363
     - 142
     -

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - first synthesis (16 entries)
     - 8 entries, aligner and rewriter trimmed
   * - cells
     - 69,730
     - 55,316
   * - flops
     - 14,810
     - 13,727
   * - area (um2)
     - 10,114
     - 8,240
   * - estimate of slack at 894 ps
     - +3 ps
     - 0 ps

The flat netlist's 13,727 flops make two chains of about 6,860. The latest paths of the estimate
run from the event table in ``port_regs`` through the rewriter's match into
``u_rewrite.flip_window``, and through the scatter's tag offset sum.
