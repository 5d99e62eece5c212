Release 1.4
===========

Release 1.4 mends a fault of the partition's rewriter, found in simulation of the patched RTL of release 1.3
(commit fa0c69b). Each entry had one set of window registers (``active_lane``, ``wait_count``, ``flip_window``,
``clear_window``), loaded at every tag on the lane that the entry named in the current table. A write that moved
the entry to another output lane, or wrote it to 0 (which names lane 0), with ``cfg_ack`` at u + 2 or later,
left the old head to the old entry as the boundary says, but the next tag on the new lane reloaded the window
while the old head's late byte (LLM or MFAS) was still ahead, so that byte left unrewritten. In the case first
seen, lane 10's head carried LLM 153 under ``EVENT[0]`` = 0x8A5899B9 (XOR 0xB9 on the LLM), lane 0's head reached
stage O 4 cycles later, and a write of 0 to ``EVENT[0]`` acknowledged at u + 5 sent lane 10's LLM out as 153.

The change is a third set of patches, ``eco/rtl_1_4.patch`` and ``eco/tb_1_4.patch``, applied after release
1.3's. The frozen sources stay as locked.

RTL
---

Each entry keeps one window of 20 flops (lane, place, value in transmit order, replace). The place starts at
8 x byte + offset + 8 and falls by one group a cycle, and bit k of a group takes value bit k + 8 - place. Every tag
on the entry's lane loads the window as before. A write to the entry, marked by the register file's write strobe
``u_regs.event_write[e]`` of release 1.3, hands the entry's next window to one spare window and empties the
entry's own, so the old head finishes from the spare. The latest byte ends 12 cycles after it is handed, and
requests at a partition pin are at least 15 cycles apart, since the hub takes the next request only after the
APB side has seen the acknowledge. One spare therefore serves every write.

We synthesized two forms in release 1.1's outline (15,032 um2 of core, rule 52% +- 1):

.. list-table::
   :header-rows: 1

   * - form
     - synthesized cells
     - area (um2)
     - start utilization
   * - release 1.3
     - 41,332
     - 6,985.6
     - 52.90%
   * - five spare windows, for writes 3 cycles apart (cells and area not kept)
     -
     -
     - 54.01% (fails)
   * - one spare window (release 1.4)
     - 40,632
     - 6,939.4
     - 52.56%

The compact window replaces 33 flops an entry (264 a partition) with 20 an entry and 20 for the spare (180), and
synthesis reaches the group's bits through one compare of the place for each bit instead of the shifting windows.
Synthesis reported -49.6 ps of slack before layout, against -77.2 ps for release 1.3.

Bench
-----

``tests/README.rst``, section "Checks of release 1.4", describes the new part. The crossbar and rewriter run (and
``+test=entry_move`` alone) takes the frame 1 heads of two output lanes b and c of one port, c's head 1 to 9 cycles
after b's at stage O, and moves an entry on b's LLM or MFAS byte to c, or writes it to 0, with ``cfg_ack`` at every
cycle from u_b + 2 to u_c + 1: 45 moves to a matching head, 17 to a head that the new entry does not match and 17
writes of 0, on all eight ports. Each head is judged by the boundary, b's always with the old entry. On the RTL
without ``rtl_1_4.patch`` all 79 b heads failed and every c head passed; in 72 trials the whole late byte left
unrewritten, in the other 7 (spacing 9, LLM byte) its last 3 to 7 bits. The first failure::

   BENCH FAIL [xbar_events] t=67030000 entry written to 0: port 0 output lane 1, EVENT[0] written with cfg_ack
   at u+2 (core cycle 74954, head at stage O in cycle 74952, offset 0): head f6f6f628287950 seen, f6f6f628288650
   expected from the old entry; first group differs at tx cycle 74969 (01111 seen, 10000 expected)

With the change all 158 heads pass, and the twelve runs pass in Verilator (the sign-off's bench check of the top's
ECO configuration, 33 of 33 items) and in the simulator. The run grows from 149 to 188 us of simulated time.

A monitor bound into the top, ``cfg_req_spacing``, fails a run when two ``cfg_req`` pulses at one partition pin
come closer than 15 core cycles. The sign-off's bench may not reach inside the design, so ``make
eco-cfg-req-spacing`` runs the twelve runs with it in four states, and ``make eco-checks`` runs that. The closest
requests were 89 cycles apart (minimum reset run), 100 in the other runs with accesses. With the bound set to 200
by hand the register map and minimum reset runs failed on the monitor's message. The model and the vectors do not
change, and ``make eco-vector-diff`` passes with the same 10 records.

The top's first whole sign-off (below) left two mutants of the new windows alive: 5, port 0's lane 10 and window 3
inverted in the clear, and 26, port 6's lane 10 and window 1 stuck at 0. The crossbar and rewriter run therefore
ends with a sweep (``+test=entry_sweep`` alone) that writes all eight entries of each port to the output lane of
each of its 20 frame 1 heads in turn, seven replacing a byte by its complement and one XORing on a stacked byte,
and judges every group of every lane (``tests/README.rst``, section "Every entry on every output lane"). Each
mutant, applied by hand to its port's rewriter, failed it in Verilator and in four states, and without them it
passes. The run grows from 188 to 351 us of simulated time.

Layout
------

The partition is laid out anew by its own flow, as in release 1.3, with release 1.1's settings, outline, pins and
floorplan (``make eco-port``). Its abstract equals release 1.1's (``make eco-port-abstract``), the layout check
passes at 52.56% with chains of 6,590 and 6,591 flops, and the flow's proof holds the placed netlist equal to the
patched RTL (``make eco-port-equivalence``: EQUIVALENT). The top's ECO of release 1.2 ran on the new views
(``make eco-top``): 1,009 cells added against the bound of 1,057, 345 nets routed again, 0 router markers.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold SS, FF (ps)
     - notes
   * - partition, release 1.3, whole sign-off
     - +72.3
     - +26.4, +13.3
     - worst path the key compare
   * - partition, release 1.4, router's last report
     - +80.6
     - +10.2 (router's corner)
     -
   * - partition, release 1.4, ``signoff --only slack,electrical``
     - +47.7
     - +13.4 (FF)
     - worst path ``cfg_addr[5]`` to ``u_regs.event_write[3]``
   * - top ECO, release 1.3
     - +87.3
     - +41.1, +12.9
     - 1,028 cells added, 383 nets rerouted
   * - top ECO, release 1.4
     - +87.3
     - +41.1, +12.9
     - 1,009 cells added, 345 nets rerouted

The partition's worst setup path is now the input path from the register bus pins into the event table's write
strobes, which the rewriter takes since this release. Release 1.3's worst path, the key compare, is gone. In the
sign-off's SS report the address pin's input delay counts from the tree's mean arrival (220.5 ps), the strobe's
flop is clocked at 189.1 ps, 31.4 ps earlier, and the port buffer and four gates of the address decode take
181.8 ps. Release 1.3's reports of this path were not kept, so we did not trace what it lost against them.

Sign-off
--------

We ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a clean clone of commit 762a1aa, which holds
the sweep and runs the steps after the whole runs side by side, with an empty build folder and no other run on
the machine. It ran from 13:27 to 16:42 UTC on 2026-12-27 and ended with exit status 0: it rebuilt release 1.1's
levels to their 26 hashes, wrote the vectors anew (10 records differ, as before), laid out the partition and the
top's ECO, proved both, ran each level's whole sign-off, then the four power runs and the project's own checks on
the layouts side by side, and last the idle ratios and the hand-off folder, with no step failing.

.. list-table::
   :header-rows: 1

   * - step
     - start and end (UTC, 2026-12-27)
     - time
     - verdict
   * - release 1.1's levels, synthesis to GDS, their hashes, the vector difference, the partition's layout,
       abstract and layout check, the top's ECO and both proofs
     - 13:27 to 13:46
     - 19 min
     - 26 of 26 files as released, abstract equal to release 1.1's, equivalent at both levels
   * - partition, whole run with ``--record``
     - 13:46 to 14:39
     - 53 min at ``-j 10``
     - ``SIGNOFF PASS arda_port_eco: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
       faults, record``
   * - top, whole run with ``--record``
     - 14:39 to 16:27
     - 1 h 48 min at ``-j 10``
     - ``SIGNOFF PASS arda_mlse_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record``
   * - side by side: power runs on the idle bench without and with held resets, both levels, at ``-j 8``
       each; the clock reports, flat timing, capture report, scan, four-state check, request spacing and targets
     - 16:27 to 16:41
     - 14 min (power runs: top 595 s and 609 s, partition 809 s and 820 s)
     - each PASS; partition 0.22459 mW idle, 0.22444 mW held; top 370 mW idle and held, with each partition
       counted at its workload 25.57 mW
   * - idle ratios, hand-off folder and read-back
     - 16:41 to 16:42
     - 2 min
     - each PASS

The lock is not applicable in the clone, since no locked limits lie beside it. The record check is not applicable
with ``--record``, which wrote both levels' figures to ``runs/signoff.csv``; they equal the committed ones, and
every entry of both whole runs' reports equals that of ``make signoff`` of commit 1cf0c9e apart from the run
times and the GDS files' checksums.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS, hold SS and FF, functional (ps)
     - shift setup SS, hold FF (ps)
     - IR VDD, power
     - lines, branches
     - mutants all, control
   * - partition
     - +47.7, +26.9, +13.4
     - +810.7, +13.4
     - 0.413%, 25.57 mW
     - 99.36%, 99.08%
     - 100%, 95%
   * - top
     - +75.1, +40.5, +8.9
     - +4,087.8, +8.9
     - 1.276%, 496.0 mW
     - 99.53%, 99.02%
     - 96.7%, 90%

The project's own checks, within the same ``make signoff``:

- ``make eco-port-equivalence``: EQUIVALENT (placed netlist against the patched RTL). ``make eco-proof-top``:
  EQUIVALENT against release 1.1's top with the revision's bit 0 held.
- ``make eco-port-check``: pass, start utilization 52.56%, chains of 6,590 and 6,591 flops. ``make
  eco-port-abstract``: equal to release 1.1's.
- ``make eco-flat-timing``: functional SS setup +82.3 ps, FF hold +12.9 ps; shift SS setup +4,411.9 ps, FF hold +12.9 ps; every corner PASS.
- ``make top-clock-report``: release 1.1's report, ``core_clk`` 511.7 to 563.6 ps to 103,785 sinks, skew 51.9 ps. ``make eco-clock-report``: ``core_clk`` 516.6 to 563.1 ps to 101,689 sinks, skew 46.5 ps; ``rx_clk`` at most 175.2 ps, ``tx_clk`` at most 166.3 ps. The comparison with release 1.1's report passed with -2,096 sinks, -262 in each partition region (190 new registers, 452 removed).
- ``make eco-capture-report`` (report only): FF hold -19.5 ps, TNS -2,185.4 ps, on partition 3's transmit FIFO read registers and synchronizers as before.
- ``make eco-scan``: every chain of both levels passes; partition chains of 6,590 and 6,591 flops.
- ``make eco-xprop``: four-state reset pass.
- ``make eco-cfg-req-spacing``: all twelve runs pass, closest requests 89 core cycles.
- ``make eco-targets``: pass; SLVT 4.96% of the block (partition 5.36%, top's own cells 0.36%), partition 52.56%, channels 11.96 um, IR 0.413% + 1.276% = 1.689%.
- ``make eco-power-ratio``: 1.33% (chip 3.114 mW idle against 234.811 mW; partition 0.88%, top 4.36%), against 1.41% in release 1.3.
  ``make eco-power-ratio-held``: 1.33% (chip 3.113 mW against 234.811 mW; partition 0.88%, top 4.35%), against 1.40%.
- ``make eco-handoff eco-check-handoff``: 20 files, manifest and every session PASS.

``flow/placed_cells.py`` on the run's final DEFs, by hand after it: 45,605 placed cells in the partition, 31,875
in the top's own logic, 396,715 in the block.

Earlier runs of the same target. In a clean clone of commit 1cf0c9e, the same sources with the steps after the
whole runs one after another, ``make signoff`` passed both whole runs with the figures above (partition 07:38 to
08:43, top 08:43 to 11:19) and both idle power runs, and was stopped at about 12:02 during the partition's held-reset
power run, so it gave no verdict; its own checks, run by name in its clone, passed with the figures
above. In a clean clone of commit cf0d612, before the sweep, it gave the same layouts and the same partition
figures; its top run was killed by the kernel's out-of-memory handler while a power run ran beside it on the
working build. The top's whole run, rerun by name in that clone, passed (29 passed) with the figures above but
mutants 90% and 90%, and the steps after it were not run.

Mutants
-------

The partition's draw caught 30 of 30 (one other proved equivalent) and 19 of 20 control mutants. The survivor,
108, is the SEARCH case match of lane 0's miss count inverted (``lane_align.sv`` line 173), the mutation that
release 1.3's record lists as 107 and whose form in the sign-off we did not trace. The top's draw caught 29 of 30
and 18 of 20 control mutants. Mutants 5 and 26 in the new windows, alive after the earlier run, were caught by
the crossbar and rewriter run. Survivors 7, 96 and 109 are those of release 1.3 (7, 96, 107).
