Sign-off of the top
===================

We ran ``signoff run signoff/arda_mlse.toml -j 3`` whole on the layout of the second trunk design
(``build/top/final.def`` and ``final.gds``, with the partition's routed LEF, Liberty and GDS), after
the partition's own run had ended. The configuration's file paths already matched the build and were
left as they are.

The run gave no verdict. Its main process grew to 35 GB while it timed the flat layout, and the
machine's out-of-memory killer stopped it after 68 minutes, once ``power`` and ``ir`` had ended. An
earlier attempt was stopped the same way after 10 minutes, with 18.7 GB in the main process, while
other jobs shared the machine. The checks that had ended are below; ``routing``, ``drc``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record`` did not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, coverage, bench, grid, placement, gatesim, macros, parasitics, corners, lvs
     - pass
   * - slack
     - fail: 27 of 36 items pass; every functional item passes at SS, TT and FF, and every shift item
       fails
   * - electrical
     - fail: slew at the SE pins of the register hub's ``cfg_wdata`` flops, and ports without a buffer
   * - structure
     - fail: the lockup latch ``scan_lockup_0`` is not listed as allowed
   * - equiv, rtl
     - fail: the partitions' 16 ``scan_in`` pins differ from the synthesized netlist and the RTL
   * - crossings
     - fail: 101 crossings without an entry
   * - mutants
     - fail: a pending row under which nothing fails any more
   * - power, ir
     - error: the workload is not found among the bench's runs

Failing items
-------------

Lines from the run::

    fail setup/shift/SS: -0.52544 ns (at least 0), rx_data5[14] to u_port5/rx_data[14]; 800 of 15436 endpoints miss
    fail output_hold/shift/SS: -0.23728 ns (at least 0), u_port2/tx_data[67] to tx_data2[67]; 800 of 850 endpoints miss
    fail hold/shift/SS: -0.37256 ns (at least 0), u_reg_hub.apb_req$_DFFE_PP_/QN to u_reg_hub.u_core_sync.meta$_DFF_P_/D; 115 of 15384 endpoints miss
    fail slew/func/SS: 6 pins over; worst u_reg_hub.cfg_wdata[226]$_DFF_P_/SE 0.4304 ns (at most 0.32)
    fail port_buffers: 884 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    fail macros: 16 of 6576 macro inputs differ from the synthesised netlist: u_port7/scan_in[0], ...
    fail unlisted/func: 101 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_clock_root.u_core_reset_sync.meta (core_clk), ...

- Shift setup: ``rx_data`` is captured on the falling edge inside the partition, and the 5 ns shift
  input budget leaves nothing before it. This is a budget of the constraints, not of the layout.
- Shift output hold on ``tx_data`` and shift hold into the register hub's core side: the flow
  repairs hold in func mode only. In shift mode the hub's APB side runs on ``scan_clk`` through its
  own mux, 460 ps ahead of the core side. The record "Core clock trunk of the top, second design"
  gives the two trials made and why they were taken out.
- SE slew: ``scan_en`` reaches the far end of the hub's ``cfg_wdata`` spine with a slew of 430 ps at
  SS against 320 ps; its tree needs one more level there.
- Port buffers: 884 top ports drive or are driven by logic directly.
- Structure, equivalence and crossings come from the scan stitching (lockup latch, the partitions'
  ``scan_in`` pins joined to the top's chain segments) and the reset and clock crossings, which the
  configuration does not list yet. None of them bears on the clock trunk.

Not checked
-----------

- Router markers and DRC of the merged GDS, the clock checks, the SDC and exception checks, and the
  ``levels`` check against the partition's run (which had ended in FAIL on ``mutants``), since the
  run was stopped before them. The router itself reported no marker, and the flat clock report and
  flat timing stand in for the clock and timing figures in the record of the trunk.
- A run with more memory free, or with the timing checks apart from the rest, is still to be made.
