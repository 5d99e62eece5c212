Runs
====

``runs.csv`` is the table of the runs of both levels, in the order they were made: the stage each
reached, setup WNS and TNS at SS, the worst hold slack, global-route overflow, router or DRC
markers and cell area. Setup and hold are in ps, at SS with 5% derates and 27 ps of setup
uncertainty, and hold is the worse of SS and FF once the fast corner is timed. An empty field was
not measured in that run. From ``top_final_13_both_modes`` on, the top's flow times shift mode too, and its
hold figure is the worst of both modes. Each decisive run has a record beside it:

.. list-table::
   :header-rows: 1

   * - level
     - records
   * - partition ``arda_port``
     - ``port_synth.rst``, ``port_floorplan.rst``, ``port_place.rst``, ``port_cts.rst``,
       ``port_route.rst``, ``port_signoff.rst``, ``port_scan_junction.rst``, ``port_clock_gates.rst``,
       ``port_polarity.rst``, ``port_marker_scan.rst``
   * - top ``arda_mlse``
     - ``top_synth.rst``, ``top_floorplan.rst``, ``top_place.rst``, ``top_cts.rst``,
       ``top_route.rst``, ``top_clock2.rst``, ``top_modes.rst``, ``top_signoff.rst``,
       ``top_grid_ir.rst``, ``top_closure.rst``, ``top_buffers.rst``, ``top_hold_cells.rst``
   * - both levels
     - ``mutant_tests.rst``, ``release_1_0.rst``, ``release_1_1.rst``, ``release_1_2_eco.rst``,
       ``release_1_2.rst``, ``release_1_3.rst``, ``release_1_4.rst``

``handoff.rst`` records the hand-off folder of both levels and its read-back check.

``signoff.csv`` holds the figures of the last whole sign-off of each level, which the sign-off's
record check compares with later runs. Figures on bank paths rest on the bank's typical-only
timing view and are estimates.
