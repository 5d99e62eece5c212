Routing of the port partition
=============================

The partition was routed from the clock tree stage in three steps, each saved as a database and a
DEF: global routing with a repair on its wires (``groute``), fillers and detailed routing
(``routed``), and an ECO on the routed layout (``eco``). The final stage checks and saves the ECO's
layout as ``final``, and the GDS is streamed from its DEF with the cells' own layouts. Signals use
M2 to M6 with M1 for pin access, and the tree's upper nets M5 and M6. The supply pins stay on the
M6 straps.

Global route
------------

The first routes overflowed 1,731 tracks on 1,161 gcell edges. The router's congestion rounds
brought that to 2 tracks after four rounds and to none at the end::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              395861         77990           19.70%             0 /  0 /  0
   M3              637963        204801           32.10%             0 /  0 /  0
   M4              478912        163651           34.17%             0 /  0 /  0
   M5              450315        116717           25.92%             0 /  0 /  0
   M6              286579         82506           28.79%             0 /  0 /  0
   Total          2249630        645665           28.70%             0 /  0 /  0
   Tightest area (115.1, 50.2) (117.4, 52.4) um: 105% of what detailed routing can fill

On the global routes, hold at FF fell to +5.3 ps and setup at SS to +21.1 ps. The repair at this
step added 364 hold buffers and resized 216 cells, and the incremental route that followed
rerouted its nets with no overflow. Global wire length is 512 mm.

Detailed route
--------------

Fillers and decaps of each threshold voltage went in ahead of detailed routing, so the router saw
their shapes. The route ended with no violation after five iterations (6,918, 1,599, 338, 68, 21,
0). The first try stopped on the run record, because the technology LEF carries density limits on
M5 that no step fills for. The stages let that message through by name.

ECO on the routed layout
------------------------

The first sign-off of this layout failed its electrical check on two counts, both of which the
flow's own reports had not shown:

- 105 ports met logic with no buffer between (``cfg_req``, ``rx_data[*]``, ``rx_rst_n``,
  ``tx_rst_n``, ``scan_en`` and ``scan_out[0]``).
- 11 scan-enable pins behind ``rebuffer319`` had a slew of up to 445 ps at SS, against 320 ps.
  Case analysis holds ``scan_en`` in both modes, so the router's timer never propagated a slew on
  these nets.

The ECO stage puts a BUFx2 beside each such port and repairs slew and capacitance with
``scan_en`` left free in functional mode and a 20% slew margin. Before that repair, the router's
timer read the scan-enable net at 455 ps on extracted wires, and after it none of the nets is over
its limit.

A first ECO left ``scan_clk`` unbuffered, since it skipped every clock port, and the sign-off of
that layout failed on it alone (``1 ports meet logic with no buffer or pad between: scan_clk``).
``scan_clk`` switches only in shift mode, where it meets the receive and transmit muxes at both
ends of the partition, so it now gets a buffer too. A BUFx2 there passed but moved the shift-mode
mean arrival of ``scan_clk`` at SS from 207.5 ps to 267.3 ps, and a BUFx12f brought it back to
202.4 ps. The new buffer delays both roots in shift mode, so the ECO repairs hold again on
extracted wires to the flow's margin of 10 ps. The last ECO placed 106 port buffers and 595 hold
buffers, legalized, rerouted the 1,586 nets of the 798 new, moved or resized cells, filled again
and routed in detail without a violation.

Results
-------

Setup at SS and hold at FF, worst of each mode. The routed and ECO columns are on extracted
wires.

.. list-table::
   :header-rows: 1

   * -
     - tree
     - global route, repaired
     - routed
     - ECO
   * - setup, functional, SS
     - +48.8 ps
     - +41.0 ps
     - +42.3 ps
     - +42.3 ps
   * - setup, functional, FF
     - +161.9 ps
     - +160.2 ps
     - +156.3 ps
     - +143.0 ps
   * - setup, shift, SS
     - +800.2 ps
     - +815.2 ps
     - +829.9 ps
     - +790.0 ps
   * - hold, both modes, SS
     - +20.3 ps
     - +18.1 ps
     - +20.9 ps
     - +27.5 ps
   * - hold, both modes, FF
     - +10.0 ps
     - +10.3 ps
     - +9.2 ps
     - +14.0 ps
   * - overflow
     -
     - 0
     -
     - 0
   * - router violations
     -
     -
     - 0
     - 0
   * - cell area
     - 9,745 um2
     - 9,780 um2
     - 9,780 um2
     - 9,834 um2

The worst setup path at SS is the event match, from ``u_regs.event_table[27]`` through an AND5,
two AO gates and two ORs to ``u_rewrite.flip_window[4]``. The worst hold path at FF runs from ``u_gather.bank_wr_data[85]`` to
``g_lane[5].u_align.history[15]``.

Run times
---------

On eight threads, from the placed layout: clock tree and repair 49 s, global and detailed routing
37 s, ECO 25 s, final checks and GDS 15 s, the LEF and the three timing views 20 s. From an
empty build folder, synthesis through the views took 3 min 10 s and gave the same timing.

Not checked
-----------

No metal fill was added for the M5 density limits of the technology LEF, as in the kit's stock
flow. Antenna rules were not checked, because the kit has none.
