Clock tree of the top
=====================

The core clock leaves the test clock mux in the root region through one BUFx24 LVT root buffer,
which drives the 17 regional gates and the free branch. The gates, their 17 enable registers and
the mux are swapped to LVT in place (36 cells). Every tap has its own chain from its gate, so that
the ``g_port``\ p and ``g_bank``\ p chains run side by side with the same stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - place
   * - 0
     - BUFx16f LVT
     - 2.5 um east of the root fence, beside the gate
   * - 1 to 3
     - BUFx16f LVT
     - evenly along the chain: up to the spine, east along it, north or south to the tap
   * - 4
     - BUFx24 LVT (partition) or BUFx16f LVT (other taps)
     - 4 um outside the partition's ``core_clk`` pin, or the middle of the tap's sinks
   * - pads
     - BUFx2 RVT
     - ahead of stage 4, one at a time until the tap is within 12 ps of the latest

There are 29 taps: the eight partition pins, the eight bank groups, the top logic by column and
side of the spine (eight) and the free branch likewise (five in this placement). Chains run from
30.5 um (``free_0n``) to 797.7 um (``port3``), in four stages after stage 0 at up to 200 um. The
trunk nets carry the rule ``clock_trunk`` (0.16 um wide, 0.072 um apart on M6 and M7) and route on
M6 along the spine and M7 to the taps. The tree builder then builds the leaf trees under the 21
other taps and the APB clock (276 buffers). The banks' clock pins leave their group's tap while it
runs and join the nearest leaf net afterwards.

Each tap is balanced to the latest on placement estimates, a partition tap counting its pin plus
the 230 ps planned inside the partition. The partition's placed view has no tree behind
``core_clk``, so the top's copy of it moves every ``core_clk`` arc by 230 ps at SS and 120 ps at FF.
Boundary paths are then timed against the partition's flops, not its pin. These are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - balanced tap (ps)
     - delay buffers
     - hold cells at repair
   * - 1
     - gates and free branch straight on the mux, gates drive 200 um
     - 1,222.6
     - 613
     -
   * - 2
     - root buffer, stage 0 beside each gate
     - 743.9
     - 327
     - 5,893
   * - 3
     - partition arcs moved by the planned tree
     - 743.8
     - 315
     - 3,958
   * - 4
     - trunk rule 0.16 um wide instead of 0.064 um
     - 693.2
     - 279
     - 3,599
   * - 5
     - trunk and lockup nets named apart from their cells
     - 692.1
     - 260
     - see the route record

In run 1 the mux, an AO22x2, drove 23 loads with a slew of 485 ps (218 ps), and each ICGx2 drove
200 um of wire (119 to 162 ps). In run 2 the view's arcs still started at the partition pin, so
the bank groups' R1 registers, clocked 230 ps after it, missed hold by up to 294 ps and repair added
5,893 cells. The first version of the arc move skipped values written without a decimal point,
which left the fastest output arcs where they were. In run 4 the router had drawn the double-width
rule as a tapered minimum wire on 13,282 um (DRT-9973), because the M6 and M7 width tables go from
0.032 to 0.16 um; with 0.16 um only 37 um stay tapered. Run 5 fixed SPEF nodes such as
``trunk_port3_2:1``, which readers took for a pin of the cell of that name (31,610 warnings).

Insertion and skew
------------------

From ``make top-clock-report`` on the routed and extracted top, at SS with the 5% late derate::

    g_bank3      469    767.0    772.5    799.8     32.8  u_bank_group3.u_bank3.u_ram/clk
    g_bank7      469    796.3    801.1    824.5     28.2  u_bank_group7.u_bank2.u_ram/clk
    g_port3        1    579.4    579.4    579.4      0.0  u_port3/core_clk  (partition pin, inside left out)
    core_clk across the block: 4697 sinks, insertion 684.9 to 824.5 ps, skew 139.5 ps (limits 590 and 100)

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - mean (ps)
     - latest (ps)
     - spread (ps)
   * - free
     - 209
     - 700.2
     - 757.0
     - 66.7
   * - ``g_port0`` to ``g_port7`` (pin)
     - 1 each
     - 485.2 to 579.4
     - 579.4
     -
   * - ``g_bank0`` to ``g_bank7``
     - 469 each
     - 689.2 to 801.1
     - 824.5
     - 26.1 to 43.6
   * - ``g_top``
     - 736
     - 717.6
     - 777.1
     - 82.9

Both targets are missed: every top sink is over 590 ps, and the top's own sinks spread by 139.5
ps. Three things limit them.

- The placed view's ``core_clk`` pin loads 353 fF, so the last stage of a partition chain takes
  about 150 ps. A partition with its own tree will load the pin with one buffer.
- A 200 um stage costs about 71 ps on the estimate, and the extracted trunk is slower still,
  most on the longest chains: the east bank groups come 110 ps after the west ones, which were
  balanced to within 12 ps on the estimate. The balancing must run again on extracted wires.
- The partition and bank chains share only the root (about 90 ps), so the 5% derates on the rest
  cost boundary hold about 60 ps. Hold repair pays for that with cells.

The report fails, as it must, while the partition's routed netlist and SPEF are missing; the
partition pins are listed but their flops are left out, and so are ``rx_clk`` and ``tx_clk``
(pin arrivals of 13 ps). With limits of 1 ps (``make top-clock-report TOP_CORE_SKEW_PS=1
TOP_CORE_INSERTION_PS=1``) it lists every region as a miss and exits non-zero.

Not checked
-----------

- The clock at FF and TT, and in shift mode.
- Clock slew at every pin of the tree, against the SDC's limits.
- The 20 ps between the two ends of each boundary path, which needs the partition's own tree.

This trunk has since been replaced: see the record "Core clock trunk of the top, second design".
