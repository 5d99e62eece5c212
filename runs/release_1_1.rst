Release 1.1
===========

Release 1.1, the area and power recovery, is commit b6164bc. Its layouts are those of commit
794b9c1; the commits after it change records and documents only. It was rebuilt from a clean clone
of b6164bc, with its build folder an empty directory, by ``make release``, which is ``make signoff``
with each level's whole run under the release bars (``signoff run ... -j 5 --release``). The release
bars fail on any open item and hold each run's main figures to ``runs/signoff.csv``, so the rebuild
had to reproduce the layouts that were recorded there. ``signoff/pending`` was empty.

The clone had the project's locked limits, testbench and vectors beside it, in the place where the
working checkout finds them, so that both whole runs compared the lock: each printed
``PASS  lock 3 of 3 items passed`` (release 1.0's clone had nothing to compare, and its runs read
the lock check as not applicable). ``signoff lock`` in the clone printed ``LOCK PASS`` before the
run, with 0 of 8 locked files missing or changed.

Rebuild
-------

The clone rebuilt both levels from synthesis to GDS at four threads, the flows' default. Its files
were compared with those of the working build that the whole runs with ``--record`` read (records
"Sign-off of the port partition" and "Sign-off of the top", layouts of commit 794b9c1):

- The partition's synthesis netlist, final netlist, final DEF, abstract, SS, TT and FF timing views
  and SS wires of the views equal the working build's, byte for byte. Its GDS differs only in the
  time stamps of the library and structure records (219 of 7,520,857 records, all of type BGNLIB
  or BGNSTR).
- The top's synthesis netlist, final netlist and final DEF equal the working build's. Its merged GDS
  differs only in the same time stamps (275 of 40,054,323 records).

The GDS records were compared one by one with a short reader of the stream format, which reports
each differing record's type.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - start and end (UTC, 2026-12-25)
     - time
     - verdict
   * - partition, synthesis to views
     - 11:36 to 11:41
     - 5 min
     -
   * - partition, whole run with ``--release``
     - 11:41 to 12:38
     - 57 min
     - ``SIGNOFF PASS arda_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - top, synthesis to merged GDS
     - 12:38 to 12:44
     - 6 min
     -
   * - top, whole run with ``--release``
     - 12:44 to 15:02
     - 2 h 18 min
     - ``SIGNOFF PASS arda_mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - idle and held-reset power runs, clock report, flat timing, capture report, own checks
     - 15:02 to 15:54
     - 52 min
     - every step passed; the capture report is a report only
   * - the whole ``make release``
     - 11:36 to 15:54
     - 4 h 17 min
     - exit code 0

Both runs passed ``record`` with 22 of 22 figures inside 2% of ``runs/signoff.csv``; every figure
listed below equals that of the run with ``--record`` on the layouts of commit 794b9c1.

The project's own checks after the two whole runs printed, among other lines, the same figures as
on the working build (records "Sign-off of the top" and "Hand-off views")::

   rx_clk0      924    170.1    173.5    175.5      5.4  u_port0/u_rx_fifo.entry[5][34]$_DFFE_PP_/CLK
   tx_clk0      136    147.2    153.4    156.0      8.8  u_port0/u_tx_fifo.tx_data[40]$_DFF_P_/CLK
   core_clk across the block: 103785 sinks, insertion 511.7 to 563.6 ps, skew 51.9 ps (limits 590 and 100)
   flat func SS setup WNS 86.8 ps, TNS 0.0 ps
   flat func FF hold WNS 12.9 ps, TNS 0.0 ps
   flat shift SS setup WNS 4410.4 ps, TNS 0.0 ps
   flat shift FF hold WNS 12.9 ps, TNS 0.0 ps
   flat capture FF hold WNS -11.0 ps, TNS -134.1 ps
   scan shift port: pass
   scan shift top: pass
   four-state reset: pass
   SLVT share, 8 partitions and top: 3.23% (12,458 of 386,093 cells) (limit 28%): pass
   partition start utilization: 51.98% (7813 of 15032 um2) (limit 52 +- 1%): pass
   static IR drop of both levels: partition 0.587% (share 1%) + top 1.275% (share 2%) = 1.862% (limit 3%): pass
   targets: pass
   chip            idle 2.944 mW, full load 239.887 mW (top plus 8 partitions)
   PASS idle-to-full-load standard-cell power 1.23 % (at most 15)
   chip            idle 2.943 mW, full load 239.887 mW (top plus 8 partitions)
   PASS idle-to-full-load standard-cell power 1.23 % (at most 15)

The two ratio lines are the idle run with every port disabled and the one with the receive and
transmit resets also held. The chip's standard-cell power on the workload's window is 239.9 mW
against 332.6 mW in release 1.0 (-27.9%). Every rx_clk and tx_clk tree stays at most 175.5 ps with a
spread of at most 8.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``arda_port``
     - top ``arda_mlse``
   * - setup slack, SS (func)
     - +90.4 ps
     - +90.5 ps
   * - hold slack, SS and FF
     - +25.6 ps, +13.1 ps
     - +39.6 ps, +2.1 ps
   * - shift setup slack, SS
     - +800.9 ps
     - +4,087.8 ps
   * - static IR drop, VDD (limit)
     - 0.587% (at most 1)
     - 1.275% (at most 2)
   * - power on the workload's window, TT
     - 26.21 mW
     - 501.0 mW (each partition at its own 26.21 mW, banks at 5 mW each)
   * - lines and branches covered
     - 99.4%, 99.0%
     - 99.5%, 99.0%
   * - mutants caught, all and control
     - 93.3%, 90%
     - 90%, 90%
   * - placed cells, standard-cell area
     - 44,398, 8,315 um2
     - 30,909, 4,376 um2 in the top's own logic
   * - die
     - 176.58 x 88.29 um (15,590 um2)
     - 758.244 x 401.460 um (304,405 um2)
   * - DRC
     - passed, 36 of 162 windows
     - passed, 624 of 3,116 windows
   * - throughput, sustained workload
     - 894.9 Gb/s
     - 894.9 Gb/s

The mutant draws' survivors are those of the runs with ``--record``, each explained in records "Sign-off
of the port partition" and "Sign-off of the top": in the partition ``u_tx_fifo.wgray_last[1]`` stuck
at 0, ``u_rewrite.key_hit[3]`` stuck at 1, the key scan's last-step compare stuck at 0 and a
``search_hit`` condition of lane 0's ``miss_count`` inverted; at the top a lane-3 tail gate's clock
inverted in ``u_port0``, the key scan's clear condition stuck at 0 in ``u_port6``, bit 3 of a
rewriter load window stuck at 1 in ``u_port1``, the top gate's enable stuck at 1 and lane 7's
``search_hit`` stuck at 1 in ``u_port0``. The bench is locked and takes no new test for them.
Figures on bank paths and the banks' power rest on the bank's typical-only view and are estimates.

Hand-off views
--------------

``make handoff check-handoff`` in the clone, after ``make release``, built the hand-off folder and
read it back in 84 s, ending ``handoff check PASS: build/handoff``. Its manifest of 20 files equals
that of the working build's folder (record "Hand-off views") in every checksum but the two GDS
files, which differ only in their time stamps, as above.

Not checked
-----------

- DRC ran on the deck's sample of windows, not the whole die, at both levels.
- The kit has no LVS deck; the top's LVS traced metal and vias to the cells' and the partition's
  pins.
- Capture with ``scan_clk`` is reported only (record "Top after the partition grid and the scan
  junction").
- Power activity comes from runs without cell delays, so glitch power is left out.
