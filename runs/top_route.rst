Routing of the top
==================

.. image:: top_route.png
   :width: 100%

The picture shows the layout of the second trunk design, on the partition's routed views; the figures
below are those of the first.

After the tree the top is repaired for setup at SS and for hold at SS and FF in one session with
both corners loaded, with the SDC read again behind the built tree. It is then routed globally,
repaired again on the global routes, routed in detail on M1 to M7 with M8 and M9 left to the
supply mesh, filled and extracted. The GDS is merged with KLayout from the final DEF. The kit has
no layout of the bank, and the partition has no GDS yet, so both stay empty cells for now and the
top is routed on the partition's placed abstract.

Placement repeaters
-------------------

Timing-driven placement had put 18,818 setup repeaters on die-crossing nets with the platform's
average signal wire (32 ohm/um). The estimate now takes M6 and M7 (12 ohm/um), where the long nets
are routed.

.. list-table::
   :header-rows: 1

   * - wire estimate
     - repeaters
     - placed WNS (ps)
   * - platform average
     - 18,818
     - 15.5
   * - M5 (trial)
     - 17,016
     - 47.9
   * - M7 (trial)
     - 13,340
     - 48.4
   * - M6 and M7
     - 13,912 (16,185 after the lockup net was renamed)
     - 48.4

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS WNS (ps)
     - hold SS WNS (ps)
     - setup FF WNS (ps)
     - hold FF WNS (ps)
   * - tree, before repair
     - -166.1
     - -88.0
     - 85.4
     - -72.7
   * - repair
     - 54.9
     - 25.8
     - 85.4
     - 6.4
   * - global route, repaired
     - 59.8
     - 32.2
     - 85.2
     - 8.3
   * - routed and extracted
     - 53.5
     - 28.5
     - 85.4
     - 5.0

TNS is 0 after repair at both corners. The routed layout holds 8,647 hold cells, against 2,600
reserved in the plan. Most sit on partition to R1 paths, where the 5% derates on the separate
partition and bank chains take about 60 ps. Every boundary figure rests on the partition's
abstract and its planned 230 ps tree, and every bank figure on the bank's typical-only view, so
they are estimates.

Routing
-------

Global routing starts with 8,570 tracks of overflow on 4,726 gcell edges and ends with none, at
710,932 um of wire and 4.6% of the tracks; the fullest gcell is at 92%. Detailed routing leaves
one marker after its second pass::

    violation type: Corner Spacing
        srcs: net:_00810_
        bbox = (518.0230, 103.5740) - (518.0400, 103.5810) on Layer M1

It sits at the output of ``u_reg_hub.cfg_wdata[213]``, in the row just above ``u_port6``. An
earlier run of the same layout routed with no marker. Filler cells go in after routing; decap
cells are left out, since their M1 can break spacing to routed wires.

The chain from the tree to the GDS takes 66 s on four threads: tree 10 s, repair 25 s, global
route with its repair 10 s, detailed route 18 s, fill and extraction 7 s.

Not checked
-----------

- Sign-off, KLayout DRC and LVS of the merged GDS.
- The shift mode after the tree.
- The partition inside the top: its GDS, routed netlist and SPEF are not there yet.
- Hold at FF with the partition's real views, which the top's balance must follow.
