Floorplan of the port partition
===============================

The partition is a 191.70 x 95.85 um rectangle (2:1). Its core leaves 1.026 um (19 sites) at the
short edges and 1.08 um (4 rows) at the long edges, which gives 347 rows of 3,512 sites and
17,768 um2. The synthesized netlist at 8 event entries, with every flop swapped for its scan twin,
takes 9,241 um2, so the floorplan starts at 52.01%. The outline is the 2:1 rectangle on the row and
site grid whose core comes nearest the 17,770 um2 that 52% needs.

Sizing
------

.. list-table::
   :header-rows: 1

   * -
     - plan
     - first synthesis (16 entries)
     - 8 entries, trimmed aligner and rewriter
   * - cells with scan flops (um2)
     - 5,850
     - 11,193
     - 9,241
   * - outline (um)
     - 150 x 75
     - 208 x 104 needed
     - 191.70 x 95.85
   * - start utilization
     - 52%
     - 104% of the planned core
     - 52.01%

The layout check holds the start to 52% within one point, so an RTL change of more than about
180 um2 needs a new outline, and the top's die follows it.

Pins
----

The inner edge lies at the bottom (y = 0) and the outer edge at the top. Each interface takes a
span of its edge, as a share of the width, with its pins spread evenly over the span on M5 tracks,
buses in bit order. Pins are 0.024 x 0.24 um. No pin lies on the short edges or within 2 um of a
corner.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - span
     - pins
   * - bank write
     - inner
     - 9% to 41%
     - 121
   * - core, register bus, test
     - inner
     - 43% to 57%
     - 87
   * - bank read
     - inner
     - 59% to 91%
     - 121
   * - receive
     - outer
     - 4% to 46%
     - 102
   * - transmit
     - outer
     - 54% to 96%
     - 102

Power grid and taps
-------------------

Rails run on M1 along the rows and are doubled on M2 for the via stacks up to M5. Straps run on M5
(0.12 um, vertical) and M6 (0.288 um, horizontal), each pair at a pitch of 5.4 um. The M6 straps
are the partition's supply pins, which the top's M7 straps cross. Taps and end caps
(TAPCELL_ASAP7_75t_R) stand every 25 um, within the kit's 30 um, 1,915 in all.

Checks
------

``make port-check`` passes on this floorplan: outline 2.000:1, start 52.01%, every pin on its edge
and in its span, no cell in the core margin, the grid on M1, M2, M5 and M6 only, and two scan
chains. A copy of the placed DEF with ``rx_data[5]`` moved to the inner edge fails it:

::

   FAIL pins: rx_data[5] (receive) lies on the bottom edge at (13.260, 0.120), not on the top edge
   layout check: 1 failures

The same check failed on the floorplan sized for 16 entries once the RTL had gone to 8, with
``utilization at start: 44.28% of a 20843 um2 core, not 52 +- 1%``, which led to this outline.
