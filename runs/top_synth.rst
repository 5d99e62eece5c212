First synthesis of the top
==========================

The first synthesis of ``arda_mlse`` ran on the top's RTL with ``arda_port`` as a black box, at the
slow corner with RVT and LVT cells, registers kept by name and polarity, and the functional
constraints. The partition's pins and boundary timing came from its early abstract, and the banks
from the kit's view of ``fakeram_256x128``. It took 2 s on four threads. The top's own logic is
11,064 cells, 74% of the planned 15,000, before the hold cells that the plan reserves.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own logic
     - 11,064
   * - flops
     - 4,757
   * - clock gates
     - 17
   * - cell area (um2)
     - 1,960
   * - banks
     - 32
   * - estimated worst slack at 894 ps (ps)
     - -104

Flops by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - of which
   * - ``bank_group`` (8)
     - 3,720
     - R1 132, R3 220, R4 110 and 3 bank selects in each group
   * - ``reg_hub``
     - 930
     - 352 request and 264 return registers of the register bus, 92 on ``apb_clk``
   * - ``clock_root``
     - 107
     - 17 gate enables, 8 sequencers, the reset synchronizer and pipeline

About 2,650 of the cells are the inverters that keep each register's polarity behind the kit's
QN-only flops, and about 2,000 are AO32 gates, 1,760 of them the R3 pair multiplexers. The
estimate's worst path runs from the core reset pipeline (``u_clock_root.hub_rst_n``) into the
sequencer counters, with ideal clocks and wires counted by fan-out. Placement buffers it.

With the event table set to 8 entries later, the top has 11,056 cells of its own and the same flops.

What follows
------------

- The register bus keeps one copy of its request registers for each port, 8 x 44, because
  registers are kept. Without that, synthesis joins them into one copy that serves the whole die.
- One tie cell held all 576 unused bank write bits. Placement gives each bit its own tie cell.
