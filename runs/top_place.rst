Placement of the top
====================

.. image:: top_place.png
   :width: 100%

The top was placed on the banded floorplan, timing-driven at the slow corner with 5% derates on
cells and wires, 10% on the banks, 27 ps of setup and 8 ps of hold uncertainty and ideal clocks.
The scan chains were stitched by location after global placement, and repair, timing repair and
legalization followed. Synthesis takes 2 s, the floorplan, grid and scan swap 3 s, placement 13 s,
on four threads.

With the partition's placed abstract at 191.70 x 95.85 um, setup meets with 47.7 ps to spare and
hold with 8.2 ps. Every figure on a partition's boundary rests on that abstract, and every bank
path on the bank's typical-only view, so they are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - partition view
     - change
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - 1
     - early, 150 x 75
     - fence holds all of ``u_clock_root``
     - -141.9
     - -244.7
     - ``u_port3/core_rst_n``
   * - 2
     - early, 150 x 75
     - fence holds gates, enables and mux; timing repair
     - 47.4
     - 0
     - ``u_port0/rx_data[99]``
   * - 3
     - placed, 207.36 x 103.68
     - scan pins on the west edge
     - -537.9
     - -4,307.5
     - ``scan_out[7]``
   * - 4
     - placed, 207.36 x 103.68
     - scan pins beside each partition
     - 10.8
     - 0
     - ``u_reg_hub.cfg_wdata[113]``
   * - 5
     - placed, 191.70 x 95.85
     - partition at 8 event entries
     - 47.7
     - 0
     - ``u_port0/rx_data[19]``

In run 1 the root-region fence held the whole clock root, so the reset pipeline and the port
sequencers stood at the west end and drove every partition in one cycle::

    u_clock_root.port_rst_n[3]  ->  u_port3/core_rst_n   963.9 ps arrival, 822.0 required   -141.9
    u_clock_root.port_rst_n[7]  ->  u_port7/core_rst_n   924.9 ps arrival, 822.0 required   -102.9

The fence now holds only the test clock mux, the 17 gates and their enable registers (36 cells in
7.99 x 10.80 um), and timing repair follows the design repair. Both changes went in together.

Run 3 was the first on the partition's own abstract, whose ``scan_out`` pins are driven straight
by the last flop of each chain (184 ps with 30 fF). From ``u_port3`` to a pin on the west edge that
is 760 um of wire inside the functional mode's 100 ps output budget, and timing-driven placement
grew the top's cell area by 74% chasing it. Each partition's scan pins now lie on its own die edge in
the channel beside it (run 4). Two other orders were tried on the run 3 layout and dropped: a
placement by wire length before the stitch and a timing-driven pass after it (-448.2 ps, cells
+77%), and placement by wire length alone with timing repair afterwards (-280.1 ps, 10,936 buffers).

Worst paths of run 5
--------------------

.. list-table::
   :header-rows: 1

   * - path
     - arrival (ps)
     - slack (ps)
     - registers
   * - receive data into a partition
     - 327.6
     - 47.7
     - ``rx_data``\ n pin to the partition's falling-edge capture
   * - register bus return
     - 766.9
     - 57.6
     - ``u_port3`` ``cfg_rdata`` to ``u_reg_hub.return_rdata_q``
   * - register bus request
     - 685.4
     - 92.8
     - ``u_reg_hub.cfg_req`` to ``u_port3/cfg_req``
   * - APB reset synchronizer, hold
     - 11.8
     - 8.2
     - ``apb_presetn`` to ``u_reg_hub.u_apb_reset_sync.meta``

The register bus crosses up to 760 um in one cycle in each direction, about 14 repeaters at the
placement estimate's average wire resistance. The R3 multiplexer select
``u_bank_group``\ n\ ``.rd_bank_q2[0]`` drives 220 multiplexers in both pairs of a group, and the
sequencer's ``port_enable`` register drives its partition from the west end. Both meet, with
less to spare than other bank paths.

Chains
------

The 16 segments hold 4,757 flops, from 123 (chain 14) to 462 (chain 0). Chain 0 starts with the
92 flops of the APB side, which shift on ``apb_clk``, and a lockup latch hands their last bit to
the first stage of the request synchronizer. Each synchronizer's first stage is followed at once
by its second.

Not checked yet
---------------

- The clock tree: every clock is ideal, so hold into the banks and across the partition boundary
  is not judged yet.
- The fast corner and the shift mode, which only the early sign-off run reads.
- Routing: the layout is placed, not routed, and the 21,555 inverters and buffers come from the
  estimate's wire model.
