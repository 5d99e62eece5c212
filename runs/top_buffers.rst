Buffers at the top
==================

Release 1.0 placed 17,303 buffers in the top's own logic, 1,697 um2 of its 4,553 um2 of standard
cells (specification, section "Design", "Size"). On the die of the new partition outline the top
flow of release 1.0 still placed 16,946. We attributed each buffer that placement and repair put in
(``rebuffer``, ``load_slew`` and ``wire`` in its name) to the register or pin at the head of its
chain, through buffers and inverters:

.. list-table::
   :header-rows: 1

   * - source
     - buffers
     - what the data flow needs
   * - request register R1 write data to its four banks
     - 3,087
     - one net a bit over about 130 um to four bank pins
   * - R3 pair data, R4 read data and the R3 select
     - 2,945
     - the read return to the partition's pins
   * - logic of the R3 and R4 multiplexers
     - 1,425
     - as above
   * - register-bus spine and hub registers
     - about 1,900
     - up to 760 um in one cycle from the hub at the west end
   * - ``scan_en``
     - 855
     - a tree to every scan flop
   * - other
     - about 4,860
     -

The write data of one bit of ``u_bank_group0`` shows the pattern. Its chain holds a BUFx2, the
polarity inverter, a BUFx8 and four buffers in series about 25 um apart along the bank row, and the
path still has 400.4 ps of setup slack at SS on the final layout (``wr_data_q[5]`` to
``u_bank3/wd_in[5]``). The timing-driven placement added 1,371 um2 (+59%) of buffers and sizes for
slew, load and fanout and kept them, and the setup repair then added more where slack was already in
hand.

Runs
----

Runs 1 to 3 are the top flow from synthesis to GDS on the partition of commit c60b1c0, with the
same settings but the one named, and the last row is run 3's flow on the final partition of commit
794b9c1 (layout of commit 794b9c1); figures are from the final DEF (``flow/placed_cells.py --kinds``,
hold cells are the HB cells) and the final stage's timing on extracted wires (``build/top/final.log``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - buffers
     - hold cells
     - area (um2)
     - setup SS (ps)
     - hold FF (ps)
   * - release 1.0
     - die 818.724 x 416.580 um
     - 17,303
     - 4,713
     - 4,553
     - 104.4
     - 13.4
   * - 1
     - placement by wire length, repairs after it
     - 16,550
     - 4,215
     - 4,423
     - 41.2
     - 12.0
   * - 2
     - timing-driven, repairs give slack beyond the target back (``-spend_slack``)
     - 17,142
     - 4,206
     - 4,390
     - 88.2
     - 12.8
   * - 3
     - as 2, and the placer keeps none of its own buffers
     - 15,637
     - 4,362
     - 4,360
     - 76.3
     - 13.7
   * - final
     - run 3 on the final partition
     - 14,841
     - 4,418
     - 4,376
     - 104.1
     - 12.9

Run 3 is the flow now (``flow/top/place.tcl``). The setup repair still puts in about 7,900 buffers at
placement on nets that miss the clock without them, most on the bank and register-bus nets above.

What limits it
--------------

The top's own standard-cell area falls 3.9% on the final layout (4,553 to 4,376 um2; 4.2% in run 3)
against the aim of 15%. The flops (1,734 um2) do not move, so the aim needs about 680 um2 from the
buffers and hold cells, which together take 1,818 um2 on the final layout. The three runs change how placement and repair buffer, and each
leaves most buffers in place, because their nets are long by the floorplan: the request register
sits at the band edge under the partition's write pins and feeds four banks across the partition's
width, and the hub sits at the west end of the spine. Taking these out at their cause moves the
registers or the hub, which changes the plan's floorplan and has not been tried. This aim stays
open at its best figure.
