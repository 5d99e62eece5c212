Release 1.2
===========

Release 1.2, continuous parity injection and the revision field, is commit a901bd9, an ECO on the routed
layouts of release 1.1 (record "ECO of release 1.2"). It was made from a clean clone of a901bd9 with its
build folder an empty directory, by ``make release SIGNOFF_JOBS=10``, which is ``make signoff`` with each
ECO'd level's whole run under the release bars (``signoff run ... -j 10 --release``). The release bars fail
on any open item and hold each run's main figures to ``runs/signoff.csv``. ``signoff/pending`` was empty.

The clone had the project's locked files beside it, where the working checkout finds them, so that both whole
runs compared the lock (``PASS lock 3 of 3 items passed``), and ``signoff lock`` in the clone printed
``LOCK PASS`` before the run. An attempt before it, from a clean clone of commit 0350879, stopped at the
partition's whole run: that commit passed ``--record`` beside ``--release``, which the sign-off refuses. Its
rebuild up to that point gave the same ECO'd files as the working build.

Rebuild
-------

``make release`` first rebuilt release 1.1's partition and top from synthesis to GDS at four threads and held
them to ``eco/release_1_1.sha256``: ``release 1.1 hashes: 26 of 26 files as released in build, 0 failed:
pass``. It then wrote the patched copy and its vectors (``VECTOR DIFF PASS``, the 10 records of the ECO
record), ran the ECO stage of each level, the top's at eight threads, and proved each ECO'd level equal to
release 1.1's in functional mode (``Verdict: EQUIVALENT`` at both levels).

The ECO'd partition's final DEF, netlist, abstract and timing views and the ECO'd top's final DEF and netlist
equal those of the working build, which the top's ``--only slack`` run on the same layout also read.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - start and end (UTC, 2026-12-26)
     - time
     - verdict
   * - release 1.1's levels, synthesis to GDS, and their hashes
     - 01:56 to 02:04
     - 8 min
     - 26 of 26 files as released
   * - vector difference, both ECO stages and both proofs
     - 02:04 to 02:08
     - 4 min
     - passed, equivalent at both levels
   * - partition, whole run with ``--release``
     - 02:08 to 02:33
     - 25 min
     - ``SIGNOFF PASS arda_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults``
   * - top, whole run with ``--release``
     - 02:33 to 04:04
     - 1 h 32 min
     - ``SIGNOFF PASS arda_mlse_eco: 31 passed; not applicable: antenna, rebuilt, faults``
   * - idle and held-reset power runs of both levels
     - 04:04 to 04:48
     - 44 min
     - passed
   * - the ECO's clock report and comparison
     - 04:48
     -
     - failed on the missing report of release 1.1, which stopped ``make release``
   * - release 1.1's clock report, the ECO's clock report and comparison, flat timing, capture report, own
       checks, hand-off folder and read-back, run by name
     - 04:48 to 04:55
     - 7 min
     - every step passed; the capture report is a report only

``make release`` stopped at the clock comparison after the power runs: the comparison reads release 1.1's
clock report, which the rebuild does not write, and the working build had it from before. Commit 242224d makes
``make signoff`` write it first. We pulled that commit into the clone, which changes no input of a stage, and
ran the rest of ``make signoff`` there by name (``top-clock-report``, ``eco-clock-report``,
``eco-flat-timing``, ``eco-capture-report``, ``eco-checks``, ``eco-handoff eco-check-handoff``). The commits
between a901bd9 and 242224d change documents, the bench patch and this order only.

The project's own checks printed, among other lines::

   core_clk across the block: 103785 sinks, insertion 511.7 to 563.6 ps, skew 51.9 ps (limits 590 and 100)
   core_clk across the block: 103801 sinks, insertion 514.1 to 563.1 ps, skew 49.0 ps (limits 590 and 100)
   core_clk across the block: 103785 and 103801 sinks (+16, 16 new)
   clock region comparison PASS: 34 regions, 16 new core_clk sinks
   flat func SS setup WNS 76.8 ps, TNS 0.0 ps
   flat func FF hold WNS 12.9 ps, TNS 0.0 ps
   flat shift SS setup WNS 4411.1 ps, TNS 0.0 ps
   flat shift FF hold WNS 12.9 ps, TNS 0.0 ps
   flat capture FF hold WNS -15.8 ps, TNS -333.5 ps
   spare cells left out of the chains in arda_mlse: 868 (spare_bank00_ao22x1_0, ... and 863 more), 0 tie faults
   scan shift port: pass
   scan shift top: pass
   four-state reset: pass
   SLVT share, 8 partitions and top: 3.18% (12,450 of 390,935 cells) (limit 28%): pass
   partition start utilization: 51.98% (7813 of 15032 um2) (limit 52 +- 1%): pass
   static IR drop of both levels: partition 0.587% (share 1%) + top 1.275% (share 2%) = 1.862% (limit 3%): pass
   targets: pass
   chip            idle 2.946 mW, full load 239.956 mW (top plus 8 partitions)
   PASS idle-to-full-load standard-cell power 1.23 % (at most 15)
   chip            idle 2.944 mW, full load 239.956 mW (top plus 8 partitions)
   PASS idle-to-full-load standard-cell power 1.23 % (at most 15)
   handoff check PASS: build/eco/handoff

The first clock line is release 1.1's top, the second the ECO'd top. Every rx_clk and tx_clk tree stays at most
175.5 ps with a spread of at most 8.8 ps, as in release 1.1. The flat functional and shift timing meets at SS,
TT and FF. The capture report on ``scan_clk``, which is no mode of the specification, misses FF hold by up to
15.8 ps (release 1.1: 11.0 ps) on the core-to-transmit Gray pointer crossings of partition 3's transmit FIFO,
which test pattern generation masks. The hand-off folder holds 20 files and its manifest.

Both runs passed ``record`` with 22 of 22 figures inside 2% of ``runs/signoff.csv``. The partition's figures
equal those of its run with ``--record`` on the layout of commit 129f682, which the ECO has not changed since.
The top's recorded figures at commit a901bd9 came from its run with ``--record`` on the layout of commit
129f682, routed from M1, whose setup slack was 1.0 ps better and hold slack at FF 6.3 ps worse than on the
released layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition ``arda_port_eco``
     - top ``arda_mlse_eco``
   * - setup slack, SS, functional
     - +90.4 ps
     - +75.1 ps
   * - hold slack, SS and FF
     - +25.9 ps, +13.1 ps
     - +40.5 ps, +9.0 ps
   * - shift setup slack, SS
     - +800.9 ps
     - +4,087.8 ps
   * - static IR drop, VDD and VSS (limit)
     - 0.587%, 0.476% (at most 1)
     - 1.275%, 1.146% (at most 2)
   * - power on the workload's window, TT
     - 26.21 mW
     - 501.1 mW (banks at 5 mW each)
   * - lines and branches covered
     - 99.36%, 99.06%
     - 99.53%, 99.0%
   * - mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - frozen: cells moved, resized, removed, added (bound)
     - 0, 0, 28, 496 (0, 0, 28, 530)
     - 0, 0, 43, 911 (0, 0, 43, 952)
   * - frozen: nets rerouted (bound)
     - 457 (661)
     - 369 (6,317)
   * - synthesized cells, standard-cell area
     - 39,525, 8,362 um2
     - 11,074, 4,473 um2
   * - die
     - 176.58 x 88.29 um (15,590 um2)
     - 758.244 x 401.460 um (304,405 um2)
   * - DRC
     - passed on the deck's sample of windows
     - passed on the deck's sample of windows
   * - throughput, sustained workload
     - 894.9 Gb/s
     - 894.9 Gb/s

The top now reroutes 369 nets where the layout routed from M1 rerouted 5,719: routed from M2, the ECO's nets
no longer make the router patch M1 at the pins of unchanged nets. The top's worst FF hold, +9.0 ps at
``u_bank_group1.rd_en_q`` and ``wr_en_q``, is better than release 1.1's +2.1 ps, since the listed hold cells
took the scan link into ``u_bank_group1.wr_data_q[104]`` off the bottom. Its setup slack, +75.1 ps against
+90.5 ps, falls on the path from ``u_reg_hub.core_addr[2]``, which now also drives the copied read-data cones.

The mutant draws of this release ran on the bench of commit a901bd9. Their survivors are those of the ECO
record. The bench checks that catch 6, 15, 90 and 22 came after the release commit (commits 9708b7e and
d5bf030), with their own runs and the top's whole run with ``--record`` in record "ECO of release 1.2", section
"Whole sign-offs".

Not checked
-----------

- DRC ran on the deck's sample of windows, not the whole die, at both levels.
- The kit has no LVS deck; the top's LVS traced metal and vias to the cells' and the partition's pins.
- Capture with ``scan_clk`` is reported only.
- Power activity comes from runs without cell delays, so glitch power is left out. Bank figures rest on the
  bank's typical-only view and are estimates.
