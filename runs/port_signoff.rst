Sign-off of the port partition
==============================

The partition's sign-off (``signoff/arda_port.toml``) was run once in full on the routed layout,
and then on the checks that the layout and netlist bear on, after each of three ECO rounds. The
full run took 13 min 39 s and 12.4 GB. Each partial run took 9 min 40 s and at most 7.2 GB on eight
cores.

First run
---------

The full run ended ``SIGNOFF FAIL arda_port (not signed off): 17 passed; failed: bench, coverage,
mutants, gatesim, structure, crossings, power, ir, electrical, record``. Timing, clocks,
constraints, placement, grid, routing, DRC, LVS and equivalence passed. The failing items were:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause
   * - bench, coverage, mutants
     - ``error run: make exited with 2: Vbench___024root__0_long0.cpp:10432:25: error:
       '__Vtrigprevexpr_he30c4f6d__0' was not declared in this scope``
     - the testbench does not compile in the simulator that sign-off uses
   * - gatesim
     - ``BENCH FAIL [workload] t=25279000 start of data: port 6 output lane 3 (input 15, d 0) tx
       cycle 28249 expected 01011 seen 00001``
     - the same miss on the synthesized and on the final netlist, so not a fault of the layout
   * - power, ir
     - ``the workload test=workload,seed=1 fails on the final netlist``
     - no activity, so neither power nor IR drop was measured
   * - structure
     - ``4 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...``
     - the scan lockup latches were not listed
   * - structure
     - ``2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[29],
       cfg_wdata[30]``
     - no register of the netlist reads these two write data bits
   * - crossings
     - ``1617 crossings with no [[crossing]] entry: rx_rst_n (asynchronous) to
       u_clocking.u_rx_reset.meta (rx_clk), ...``
     - the configuration lists no crossing yet
   * - electrical
     - ``slew/func/SS: 11 pins over; worst u_scatter.load_onehot[11]$_DFF_P_/SE 0.4449 ns (at
       most 0.32)``, the same in shift mode
     - a scan-enable net behind ``rebuffer319``, which the flow's timer never saw switch
   * - electrical
     - ``port_buffers: 105 ports meet logic with no buffer or pad between: cfg_req, rx_data[0], ...``
     - the flow put no buffer at ports whose first cell was logic or a flop
   * - record
     - ``runs/signoff.csv has no row for arda_port``
     - the run was made without ``--record``

Fixes
-----

The lockup latches are now listed under ``[[allow]]`` with their reason. The two electrical misses
belong to the layout and are mended by an ECO stage on the routed database (``runs/port_route.rst``):
a buffer at each port that switches and meets logic, and a slew repair of the scan-enable nets
with ``scan_en`` left free. The first ECO skipped every clock port, and the second sign-off failed
on ``port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk``. The second ECO
buffered ``scan_clk`` with a BUFx2, which passed but moved the shift-mode mean arrival of
``scan_clk`` at SS from 207.5 ps to 267.3 ps. The third puts a BUFx12f there instead (202.4 ps).
Both repair hold again on extracted wires to the flow's margin of 10 ps. The last partial run
passed every check that it ran except the unread inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - first run, routed
     - last run, after the ECO
   * - setup slack, functional, SS
     - +51.3 ps
     - +51.3 ps
   * - setup slack, shift, SS
     - +829.5 ps
     - +790.6 ps
   * - hold slack, both modes, FF
     - +8.7 ps
     - +13.6 ps
   * - hold slack, both modes, SS
     - +22.9 ps
     - +28.6 ps
   * - ``core_clk`` mean arrival, SS and FF
     - 209.9 ps, 122.1 ps
     - 209.9 ps, 122.1 ps
   * - ``rx_clk`` and ``tx_clk`` mean arrival, SS
     - 153.5 ps, 126.5 ps
     - 153.4 ps, 126.5 ps
   * - ``scan_clk`` mean arrival, shift, SS
     - 207.5 ps
     - 202.4 ps
   * - clock skew
     - 43.8 ps
     - 46.8 ps
   * - port skew, functional, SS (limit 44.7 ps)
     - 10.4 ps
     - 10.4 ps
   * - port skew, shift, SS (limit 500 ps)
     - 28.9 ps
     - 28.9 ps
   * - largest clock pin slew, TT
     - 28.0 ps
     - 28.0 ps
   * - scan-enable slew, SS
     - 445 ps
     - under 320 ps
   * - ports without a buffer
     - 105
     - 0
   * - placed cells, cell area
     - 60,307, 9,724 um2
     - 61,013, 9,779 um2
   * - utilization
     - 55.0%
     - 55.3%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The DRC deck ran on 40 of the die's 200 windows and left 17,620 markers in nine rules that stock
blocks break too, which it does not judge.

Whole run on the settled RTL
----------------------------

The partition was rebuilt from synthesis to its views on the RTL at commit 952f1e2 (the receive and
transmit FIFOs no longer write during their resets, and the core reset now reaches the receive and
transmit roots), with the crossings, the unread write-data bits and the lockup latches listed in the
configuration. One whole run with ``--record`` (six threads, 28 min) then ended::

   SIGNOFF FAIL arda_port (not signed off): 25 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, functional and shift
     - +68.8 ps, +806 ps
   * - hold slack, FF and SS
     - +14.0 ps, +38.6 ps
   * - core_clk, rx_clk, tx_clk mean arrival, SS
     - 215.8 ps, 149.6 ps, 123.2 ps
   * - clock skew, port skew, clock pin slew at TT
     - 42.0 ps, 26.4 ps, 33.6 ps
   * - static IR drop (limit 1.0%)
     - 0.145% (1.0 mV)
   * - power on the workload
     - 4.95 mW
   * - lines and branches covered
     - 99.4%, 99.1%
   * - mutants caught, all and control (bars 85% and 70%)
     - 80% (24 of 30), 70%
   * - placed cells, utilization
     - 61,282, 55.4%

Every layout, timing, equivalence, crossing and deck check passed, as did the bench, coverage and
gate simulation. The one failure is the mutant bar over all modules, which stands in
``signoff/pending`` with its figure. The figures above are in
``runs/signoff.csv``.

Whole run on the current bench
------------------------------

The same layout (RTL of commit 952f1e2) was signed off again with the bench of commit dc3b271, which
checks rewritten frame heads on every port, delays every lane in its enable and reset runs and writes
every lane's crossbar select in traffic. Power is now taken over the workload's throughput window.
The first whole run failed only on its pending row: ``nothing fails under the pending row
arda_port:mutants: remove the row``. With the row gone, one whole run with ``--record`` (six threads,
31 min) ended::

   SIGNOFF PASS arda_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, functional
     - +68.8 ps (``g_lane[13].u_align.al_pos[0]`` to ``u_scatter.tag_offset[41]``)
   * - hold slack, SS and FF
     - +38.6 ps, +14.0 ps
   * - mutants caught, all and control (bars 85% and 70%)
     - 86.7% (26 of 30), 70% (14 of 20)
   * - lines and branches covered
     - 99.4%, 99.1%
   * - power on the workload's throughput window, TT
     - 37.12 mW (33,106 to 34,894 ns)
   * - static IR drop, VDD and VSS (limit 1.0%)
     - 0.456%, 0.420%
   * - clock pin slew at TT (limit 60 ps), port skew at SS (limit 44.7 ps)
     - 33.6 ps, 10.1 ps

A power run of the same layout on the idle run, every port disabled (``make signoff-power-idle``,
``--only power``), gave 0.218 mW over 1,241 to 3,923 ns. Among the mutant draw's survivors are a
stuck bit of the transmit FIFO's last Gray pointer, the datapath gate's test enable inverted, and
aligner conditions in single lanes (``lane_align.sv`` lines 139, 146, 156, 184 and 201) and the
rewrite key's scan step (``marker_rewrite.sv`` lines 85 and 86); they stand for tests still to write.

Whole runs on the smaller outline
---------------------------------

The partition with its clock gates, held complements and marker scan (records "Clock gates in the
port partition", "Register polarity in the port partition" and "Marker scan of the port partition")
was rebuilt on its new outline, 176.58 x 88.29 um, and signed off whole twice with ``--record``
and five threads.

The first run, on the layout of commit c60b1c0, ended ``SIGNOFF FAIL arda_port (not signed off): 26
passed; failed: rtl`` after 49 min::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The gated word arrays were unpacked arrays with a gated clock for each word, which the check's
reader built as a memory. Packed, they read as registers, and the synthesis gives the same cells
and area. The run's flat setup slack had also fallen to +35.9 ps (record "Clock gates in the port
partition"), so the setup repair margin went from 10 to 60 ps. The second run, on the layout of
commit 794b9c1, took 53 min and ended::

    SIGNOFF PASS arda_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (50b0192)
     - 794b9c1
   * - setup slack, SS, functional
     - +85.6 ps
     - +90.4 ps (``g_lane[6].u_align.al_pos[0]`` to ``u_scatter.tag_offset[19]``)
   * - hold slack, SS and FF
     - +27.4 ps, +13.5 ps
     - +25.6 ps, +13.1 ps
   * - power on the workload's throughput window, TT
     - 37.54 mW
     - 26.21 mW (clock 5.59 mW, sequential 14.58 mW)
   * - standard-cell area, die area
     - 9,794 um2, 18,374 um2
     - 8,315 um2, 15,590 um2
   * - static IR drop, VDD and VSS (limit 1.0%)
     - 0.405%, 0.384%
     - 0.587%, 0.476% (at ``clkbuf_leaf_7__13444_``)
   * - mutants caught, all and control (bars 85% and 70%)
     - 96.7%, 100%
     - 93.3% (28 of 30, one proved equivalent), 90% (18 of 20)
   * - lines and branches covered
     - 99.4%, 99.1%
     - 99.4%, 99.0%
   * - clock pin slew at TT (limit 60 ps), port skew at SS (limit 44.7 ps)
     -
     - 33.7 ps, 6.9 ps

The IR drop, the hold slack and the control mutants are worse than in release 1.0. The drop sits at
a clock leaf buffer, where the tree has twice the buffers of release 1.0 (645 against 341) on an
outline 15% smaller with the same grid pitch. It stays inside the partition's 1.0% share. The
mutant draws are new, since the RTL changed, and the bench is locked, so the survivors get no new
test:

- ``u_tx_fifo.wgray_last[1]`` stuck at 0, as in release 1.0: one cycle of the reader's start,
  hidden by its idle reload.
- ``u_rewrite.key_hit[3]`` stuck at 1: entry 0 matches every key on output lane 3, and no locked
  run enables entry 0 there with another key.
- ``scan_step == 9`` stuck at 0 in ``scan_next`` (control): the key scan takes 16 steps instead of
  10, and its results are still fresh at every tag, since the aligner captures the bytes well over
  16 cycles ahead.
- A ``search_hit`` condition of ``miss_count`` inverted in lane 0 (control): the count is then
  cleared on every searching cycle without a hit, so it differs only when a FAS is found in the
  first cycle after a loss of frame, which no locked run makes.

Release run of release 1.1
--------------------------

The layout of commit 794b9c1, rebuilt from a clean clone of commit b6164bc, ran whole under the
release bars with ``signoff/pending`` empty and the lock compared, and ended ``SIGNOFF PASS
arda_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` in 57 min,
with every recorded figure equal to that of the run with ``--record`` above and the same mutant
survivors (record "Release 1.1").
