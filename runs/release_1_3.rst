Release 1.3
===========

Release 1.3 mends two faults of the partition, both found in simulation of the patched RTL of release 1.2
(commit e94c823):

- The rewriter's key scan compared each output lane's bytes with every entry once in ten cycles, two lanes a
  step. At the tag it combined that result with the entry's current fields. An ``EVENT`` or ``XBAR_SEL`` write
  after the lane's last scan step therefore met a compare made for a table or crossbar that no longer held: a new
  key was missed, an old key's hit drove a new action, or the old lane's bytes decided for the new lane.
- The aligner's LLM range test (above 239) sat behind the step test, which needs a previous capture, so the frame
  that the search finds was never flagged.

The change is a second set of patches, ``eco/rtl_1_3.patch``, ``eco/model_1_3.patch`` and ``eco/tb_1_3.patch``,
applied after release 1.2's. The frozen sources stay as locked.

RTL
---

Each entry's key is compared in the cycle before its tag reaches the crossbar register (stage X), and the result
is registered in ``u_rewrite.key_hit[e]``. The compare reads ``event_next``, the table as it will stand in the
tag's cycle, and the LLM or MFAS of the input lane that ``XBAR_SEL`` names for the entry's lane in the cycle in
which the crossbar takes the tag's group. Entry and bytes therefore always belong to the tag's cycle. The
aligner now flags an LLM above 239 at every capture, and the step test still needs a previous capture.

The first form decoded the entry's lane and its source lane one-hot and reached ``event_next`` through the
address decode of ``addr_q``. It met timing but made the partition larger than its outline allows. We tried four
forms, each synthesized and floorplanned in release 1.1's outline (15,032 um2 of core, rule 52% +- 1):

.. list-table::
   :header-rows: 1

   * - form
     - synthesized cells
     - area (um2)
     - start utilization
   * - release 1.1
     - 39,519
     - 6,833.3
     - 51.98%
   * - A, one-hot selects, decode on the path
     - 41,645
     - 7,026.2
     - 53.17% (fails)
   * - B, as A, LLM and MFAS picked apart
     - 41,594
     - 7,032.5
     - not floorplanned
   * - C, indexed selects
     - 41,491
     - 7,013.7
     - 53.09% (fails)
   * - D, as C, write strobe decoded a cycle ahead
     - 41,332
     - 6,985.6
     - 52.90%
   * - C from the current table (for comparison only)
     -
     - 6,962.4
     - 52.75%

Synthesis fills the period, and the path from ``addr_q`` through the table's write mux, two 20-way selects and the
compare was its worst (6 ps of slack at synthesis), so it sized the compare's cells up. With the write
strobe ``u_regs.event_write[e]`` decoded from ``cfg_req``, ``cfg_write`` and ``cfg_addr`` into a register of its
own, the path starts at a register and the area comes within 23 um2 of a compare that ignores writes, which would
not meet the boundary. D is the release's form. The key scan's 160 result flops (the compare keeps the names of the
first eight), its step and scanned bytes (36 flops) and its ten clock gates are gone. The eight strobes are new.

The twelve bench runs pass on forms A and D (B and C were synthesized only). The flow's equivalence proof holds the placed netlist of D equal to the
patched RTL (``make eco-port-equivalence``: EQUIVALENT).

Bench
-----

``tests/README.rst``, section "Checks of release 1.3", describes the two new parts. The crossbar and rewriter run
judges 83 trials of ``EVENT`` and ``XBAR_SEL`` writes whose ``cfg_ack`` lands at each cycle from 12 before to 2
after the tag's cycle u at stage O, against the boundary that the interface specification now states (``EVENT``:
u + 1 or earlier reaches the tag; ``XBAR_SEL``: u or earlier switches the tag's group). The alignment run finds
frames with LLM 240 to 255 on 16 lanes. On the RTL without ``rtl_1_3.patch`` both runs fail: 30 failed checks of
the write trials (13 of 38 missed entries, 4 of 15 mixed entries, 7 and 6 of 15 crossbar switches) and all 20
``MARKER_ERROR`` reads at 0. With it all pass. The twelve runs took 97 s in the bench check of the partition.

Layout
------

An ECO of release 1.2's partition would have had to take 188 flops out of the scan chains and ten gates out of
the clock tree, so the partition is laid out anew by its own flow, with release 1.1's settings, outline, pins and
floorplan (``make eco-port``, into ``build/eco/port``). The abstract it writes equals release 1.1's byte for byte
(``make eco-port-abstract``), so the top keeps release 1.1's routed top and the ECO of release 1.2, which now reads
the new partition's views. Release 1.2's ECO of the partition is no longer run; it runs at commit e94c823.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold SS, FF (ps)
     - notes
   * - partition, release 1.1, its flow's last stage
     - +82.7
     - +26.7, +13.4
     -
   * - partition, form A
     - +71.2
     - +37.6, +14.3
     - worst path ``u_regs.addr_q[1]`` to ``u_rewrite.key_hit[7]``; start utilization 53.17%
   * - partition, form D
     - +68.3
     - +28.0, +13.4
     - start utilization 52.90%, layout check pass, chains of 6,632 and 6,633 flops
   * - top ECO on form A's views
     - +87.3
     - +41.1, +12.9
     - 1,037 cells added, 400 nets rerouted, 0 router markers
   * - top ECO on form D's views
     - +87.3
     - +41.1, +12.9
     - 1,028 cells added, 383 nets rerouted, 0 router markers

The new partition gives some input pins tighter slew limits than release 1.1's (293.8 against 312.4 ps at SS on
one), so the top's slew repair buffered 98 nets of unchanged drivers into partition pins (99 buffers). The frozen
check of the top on form A's views counted 975 cells added against the bound of 952, written for release 1.2::

    FAIL  goals        4 of 7 items passed, 0 s
            fail cells_added: 975 (at most 952)

The repair found 105 nets into partitions that need sharper edges, and the bound now takes one buffer for each
(1,057). The other bounds stand. The new partition carries no spare groups, since they came from release 1.2's
ECO stage.

A whole sign-off of the partition of form D, with the bench of commit 2546e15 (before the new checks), passed
every check but the record, whose figures were release 1.2's: 27 passed, setup +72.3 ps, hold +26.4 and +13.3 ps,
IR 0.447%, 25.68 mW, mutants 100% and 90%, 43 minutes at ``-j 6``.

Sign-off
--------

Both levels were signed off whole with ``--record`` on the layouts of commit 2546e15, with the bench of commit
6d6f21d, the partition first since the top reads its power:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup SS, hold SS and FF, functional (ps)
     - shift setup SS, hold FF (ps)
     - IR VDD, power
     - mutants all, control
     - time
   * - partition
     - ``SIGNOFF PASS arda_port_eco: 27 passed``
     - +72.3, +26.4, +13.3
     - +806.4, +13.3
     - 0.447%, 25.68 mW
     - 100%, 90%
     - 29 min at ``-j 10``
   * - top
     - ``SIGNOFF PASS arda_mlse_eco: 30 passed``
     - +75.1, +40.5, +8.9
     - +4,087.8, +8.9
     - 1.275%, 496.9 mW
     - 93.3%, 90%
     - 91 min at ``-j 10``

The top's frozen check counted 0 cells moved, 0 resized, 43 removed, 966 added and 481 nets rerouted, inside
the bounds (0, 0, 43, 1,057, 6,317). The partition's worst setup path is the key compare. The top's worst path is
its own, from ``u_reg_hub.core_addr[2]``, as in release 1.2.

The project's own checks on these layouts:

- ``make eco-port-equivalence``: EQUIVALENT (placed netlist against the patched RTL). ``make eco-proof-top``:
  EQUIVALENT against release 1.1's top with the revision's bit 0 held.
- ``make eco-port-check``: pass, start utilization 52.90%. ``make eco-port-abstract``: equal to release 1.1's.
- ``make eco-flat-timing``: functional SS setup +85.8 ps, FF hold +12.9 ps; shift SS setup +4,407.7 ps, FF hold
  +12.9 ps; every corner PASS.
- ``make eco-clock-report``: ``core_clk`` 512.1 to 563.1 ps to 102,361 sinks, skew 51.0 ps; ``rx_clk`` at most
  183.8 ps, ``tx_clk`` at most 168.9 ps. The comparison with release 1.1's report passed with -1,424 sinks, -178
  in each partition region (2 and 8 new registers, 188 removed), and its test failed all 11 faulty inputs.
- ``make eco-capture-report`` (report only): FF hold -19.3 ps, TNS -2,221.4 ps, at
  ``u_port3/u_tx_fifo.tx_data[47]`` and the transmit FIFO's synchronizer, against -15.8 ps in release 1.2.
- ``make eco-scan``: every chain of both levels passes; partition chains of 6,632 and 6,633 flops.
- ``make eco-xprop``: four-state reset pass.
- ``make eco-targets``: pass; SLVT 6.45% of the block (partition 6.98%, against 3.18% of the block in release
  1.2), partition 52.90%, channels 11.96 um, IR 0.447% + 1.275% = 1.723%.
- ``make eco-handoff eco-check-handoff``: 20 files, manifest and every session PASS.
- ``make eco-power-ratio``, ``make eco-power-ratio-held`` (power runs of both levels on the idle run): 1.41% and
  1.40% (chip 3.312 and 3.310 mW idle against 235.70 mW; partition 0.97%, top 4.36%), against 1.23% in release
  1.2. The partition's idle share rose from 0.78% to 0.97%.

Mutants
-------

The draws of the whole runs left survivors. Each got a bench check, seen failing on the mutant applied by hand,
or a reason why no output can change (``tests/README.rst``, sections "Loss after five misses" and "Idle entries"):

- Partition 108: the in-frame miss count of lane 11 steps by 0, so the lane never leaves in-frame. No run took a
  lane out of frame by five misses. The frame loss part on port 2 catches it.
- Partition 107: the SEARCH case match of the miss count inverted on lane 0. Applied by hand as the count cleared
  without a hit and kept at the hit, it changes the output: a loss leaves the count at 4, the search can find a
  head in the first cycle after the loss, so the lane enters in-frame at 4 and its next miss loses the frame. The
  frame loss part catches that form, but the sign-off's form still survives (below). Release 1.2's record explained
  the same draw's mutation (its 109) as changing no output, with a two-copy induction proof; which form that proof
  covered, and whether the sign-off's form can change an output, we did not trace.
- Top 29: ``entry_match[0]`` forced in ``entry_replace`` of port 7, so entry 0 clears its byte at every tag on its
  lane, enabled or not. Port 7 carried tags only in the workload, whose entries all match. The event key part now
  leaves idle entries of eight kinds on ports 0 and 7 and catches it.
- Top 7: tail 3's gate of port 0 clocked on the falling edge. It loads the same register with the same data half
  a cycle early, and ``tail_pick`` never reads tail 3 in the cycle of its load, as release 1.2's record gives for
  its survivor 8. The mutant by hand passed all twelve runs, and a monitor counted no such cycle in any run.
- Top 96 (the top gate's enable held high) changes power only, and top 107 (lane 7's ``search_hit`` stuck at 1 in
  the miss count) clears the count in every search cycle, where the hit clears it in both designs; release 1.2's
  record gives both.

On the bench of commit f60a5cc, with those checks, the partition's draw (``signoff run
signoff/arda_port_eco.toml --only lock,design,bench,coverage,mutants``) caught 100% and 95%, lines and branches
99.35% and 99.08%, and the top's draw in CI's run (``make eco-function-top`` in a clean clone of f60a5cc) caught
96.7% and 90%, with survivors 7, 96 and 107. The partition's 107 still survives there: the sign-off's form of the
mutation is not the one applied by hand, which the frame loss part catches, and we did not trace the difference.
The whole runs above used the bench of commit 6d6f21d, and their recorded figures stand for it.
