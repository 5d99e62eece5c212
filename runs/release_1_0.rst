Release 1.0
===========

Release 1.0 is commit 526c442. It was rebuilt from a clean clone of that commit, with its build
folder an empty directory, by ``make release``, which is ``make signoff`` with each level's whole
run under the release bars (``signoff run ... -j 5 --release``). The release bars fail on any open
item and hold each run's main figures to ``runs/signoff.csv``, so the rebuild had to reproduce the
layouts that were recorded there. ``signoff/pending`` was empty.

Rebuild
-------

The clone rebuilt both levels from synthesis to GDS at four threads, the flows' default:

- The partition's synthesis netlist, final DEF, abstract and SS, TT and FF timing views equal those
  of the partition signed off with ``--record`` on commit 50b0192 (``port_signoff_scan_junction_50b0192``),
  byte for byte. Its GDS differs only in the time stamps of the library and structure records
  (229 of 9,852,996 records, all of type BGNLIB or BGNSTR).
- The top's synthesis netlist and final DEF equal the inputs of the top's whole run on the layout of
  commit d98fbff, whose figures are in ``runs/signoff.csv`` (record "Sign-off of the top").

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - start and end (UTC, 2026-12-24)
     - time
     - verdict
   * - partition, synthesis to views
     - 19:33 to 19:37
     - 4 min
     -
   * - partition, whole run with ``--release``
     - 19:37 to 20:13
     - 36 min
     - ``SIGNOFF PASS arda_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults``
   * - top, synthesis to merged GDS
     - 20:13 to 20:20
     - 7 min
     -
   * - top, whole run with ``--release``
     - 20:20 to 22:55
     - 2 h 35 min
     - ``SIGNOFF PASS arda_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
   * - idle and held-reset power runs, clock report, flat timing, capture report, own checks
     - 22:55 to 23:55
     - 1 h
     - every step passed; the capture report is a report only
   * - the whole ``make release``
     - 19:33 to 23:55
     - 4 h 22 min
     - exit code 0

Both runs passed ``record`` with 22 of 22 figures inside 2% of ``runs/signoff.csv``. The lock check
had nothing to compare in the clone, which lies outside the project's usual place; ``signoff lock``
in the working checkout printed ``LOCK PASS`` on the same limit files.

The project's own checks after the two whole runs printed, among other lines::

   core_clk across the block: 106089 sinks, insertion 515.0 to 564.7 ps, skew 49.6 ps (limits 590 and 100)
   rx_clk0      924    169.0    175.0    178.6      9.6  u_port0/u_clocking.rx_reset_count[0]$_DFFE_PP_/CLK
   tx_clk0      136    140.3    147.3    149.5      9.2  u_port0/u_tx_fifo.tx_data[44]$_DFF_P_/CLK
   flat func SS setup WNS 79.6 ps, TNS 0.0 ps
   flat func FF hold WNS 13.4 ps, TNS 0.0 ps
   flat shift SS setup WNS 4256.5 ps, TNS 0.0 ps
   flat shift FF hold WNS 13.4 ps, TNS 0.0 ps
   flat capture FF hold WNS -27.5 ps, TNS -3693.2 ps
   scan shift port: pass
   scan shift top: pass
   four-state reset: pass
   static IR drop of both levels: partition 0.405% (share 1%) + top 1.584% (share 2%) = 1.989% (limit 3%): pass
   targets: pass
   PASS idle-to-full-load standard-cell power 0.94 % (at most 15)
   PASS idle-to-full-load standard-cell power 0.94 % (at most 15)

The two ratio lines are the idle run with every port disabled (chip 3.137 mW against 332.6 mW of
standard-cell power at full load) and the one with the receive and transmit resets also held
(3.136 mW). Every rx_clk and tx_clk tree stays at most 178.7 ps with a spread of at most 9.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``arda_port``
     - top ``arda_mlse``
   * - setup slack, SS (func)
     - +85.6 ps
     - +85.8 ps
   * - hold slack, worst of SS and FF
     - +13.5 ps
     - +11.8 ps
   * - static IR drop, VDD and VSS
     - 0.405%, 0.384% (at most 1)
     - 1.584%, 0.838% (at most 2)
   * - power on the workload's window, TT
     - 37.54 mW
     - 593.7 mW (561.3 mW in partitions and banks, banks at 5 mW each)
   * - lines and branches covered
     - 99.4%, 99.1%
     - 99.5%, 99.0%
   * - mutants caught, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 100% (30 of 30), 95% (19 of 20)
   * - placed cells
     - 61,203
     - 33,655 in the top's own logic
   * - DRC
     - passed, 40 of 200 windows
     - passed, 689 of 3,444 windows
   * - throughput, sustained workload
     - 894.9 Gb/s
     - 894.9 Gb/s

Each survivor of the draws is one the mutant tests record lists as uncaught: the partition's
``u_tx_fifo.wgray_last[1]`` stuck at 0, and at the top ``u_clock_root.top_gate_enable`` stuck at 1
(``'hub_busy | core_reset_hold' stuck at 1``). The draws are those of the earlier whole runs, and the
tests added for their survivors (record "Mutant tests") catch every other one, the loss-clear decode
of the top's earlier run among them. Figures on bank paths and the bank's power
rest on the bank's typical-only view and are estimates.

Hand-off views
--------------

``make handoff check-handoff`` in the clone, after both whole runs, built the hand-off folder and read
it back in 1 min 40 s, ending ``handoff check PASS: build/handoff``. Its manifest equals that of the
working build's folder in every checksum but the two GDS files, which differ only in their time
stamps (the top's in 279 of 46,107,338 records).

Not checked
-----------

- DRC ran on the deck's sample of windows, not the whole die, at both levels.
- The kit has no LVS deck; the top's LVS traced metal and vias to the cells' and the partition's
  pins.
- Capture with ``scan_clk`` is reported only (record "Top after the partition grid and the scan
  junction").
