Sign-off of the top
===================

Release run of release 1.1
--------------------------

The layout of commit 794b9c1, rebuilt from a clean clone of commit b6164bc, ran whole under the release
bars with ``signoff/pending`` empty and the lock compared, and ended ``SIGNOFF PASS arda_mlse: 30 passed;
not applicable: frozen, antenna, rebuilt, faults`` in 2 h 18 min, with every recorded figure equal to
that of the whole run of release 1.1 below (record "Release 1.1").

Release run
-----------

The same layout, rebuilt from a clean clone of commit 526c442, ran whole under the release bars with
``signoff/pending`` empty and ended ``SIGNOFF PASS arda_mlse: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, faults`` in 2 h 35 min, every recorded figure inside 2% of the run below (record
"Release 1.0"). The ir check passed at 1.584% on VDD and 0.838% on VSS.

Whole run on the layout with the partition grid
-----------------------------------------------

``signoff run signoff/arda_mlse.toml -j 5 --record`` ran whole on the layout built at commit d98fbff
(records "Top grid over the partitions" and "Top after the partition grid and the scan junction"),
with the partition of commit 50b0192, whose own whole run ended ``SIGNOFF PASS``. It started at
15:31 UTC beside power runs of both levels and took about 3 h 15 min. The bench it ran was that of its
start; the mutant tests' frames run was committed while it ran and is not in it. Every check
passed its items, and the static IR drop, which had failed on the earlier layout, measured::

   drop/VDD  1.58 %  (at most 2), 11.1 mV at a bank clock buffer of bank group 3 in the band
   drop/VSS  0.84 %  (at most 2)

The ir check still failed, with ``fail pending/*: nothing fails under the pending row arda_mlse:ir:
remove the row``, because ``signoff/pending`` listed the IR drop as open when the run started. The
row is removed since. The run ended, with every other check passed and its figures in
``runs/signoff.csv``::

   SIGNOFF FAIL arda_mlse (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - earlier layout (8d283d7)
     - this layout (d98fbff)
   * - setup slack, func, SS
     - +99.6 ps
     - +85.8 ps (``u_reg_hub.return_rdata_q[97]``)
   * - hold slack, func, SS and FF
     - , +13.0 ps
     - +40.7 ps, +11.8 ps (``u_bank_group3.pair_data_q[85]``, scan input)
   * - setup slack, shift, SS; hold, shift, FF
     - +3,770.9 ps;
     - +3,814.5 ps; +11.8 ps
   * - static IR drop, VDD and VSS (limit 2.0%)
     - 2.78%, 2.71%
     - 1.58%, 0.84%
   * - mutants caught, all and control (bars 85% and 70%)
     - 86.7%, 85%
     - 96.7% (29 of 30), 95% (19 of 20); survivors: the loss-clear decode of port 0 (caught since
       by the frames run) and the top gate's enable stuck at 1
   * - lines and branches covered
     - 99.5%, 99.0%
     - passed (3 of 3 items); figures in the run's report
   * - power on the workload's window, TT
     - 589.6 mW
     - passed (20 of 20 items); figures in the run's report


Whole run on the layout in both modes
-------------------------------------

``signoff run signoff/arda_mlse.toml -j 5 --record`` ran whole on the layout built at commit 8d283d7
(``build/top/final.def`` and ``final.gds``, with the partition's routed LEF, Liberty views and GDS,
and the partition's own whole run ended ``SIGNOFF PASS``). It took about 2 h 5 min. The machine's 47 GB
were not enough for its main process and two of its proof jobs together (45 GB in use at the
mutant proofs), so a 24 GB swap file on ``/var/cache`` was added while it ran; at most 2 GB of it was
used. The run ended::

   SIGNOFF FAIL arda_mlse (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement, power,
       mutants, grid, parasitics, electrical, corners, slack, clocks, constrained, exceptions, sdc,
       lvs, macros, crossings, routing, drc, levels, goals
     - pass
   * - ir
     - fail: ``drop/VDD: 2.7831 % (at most 2), 19.5 mV at u_port5 (307.53, 54.473)`` and
       ``drop/VSS: 2.713 % (at most 2), 19 mV at u_port0 (103.866, 361.723)``

Figures from the report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS (``u_port7/cfg_rdata[12]`` to ``u_reg_hub.return_rdata_q[236]``)
     - +99.6 ps
   * - hold slack, func and shift, FF (``u_bank_group6.wr_data_q[4]`` to a bank's ``wd_in[4]``)
     - +13.0 ps
   * - setup slack, shift, SS; output hold, shift, SS (``tx_data``)
     - +3,770.9 ps; +225.9 ps
   * - slew, SS; clock pin slew, TT (limit 60 ps)
     - at most 189.3 ps (limit 320); 25.9 ps
   * - port skew of ``scan_clk`` in shift mode, SS (limit 500 ps)
     - 197.6 ps
   * - mutants caught, all and control (bars 85% and 70%)
     - 86.7% (26 of 30), 85% (17 of 20); survivors include a crossbar select bit stuck at 0, the
       loss-clear address decode inverted, rewrite group-clear and tag-offset bits, the rewrite key's
       scan step, and the top gate's enable stuck at 1
   * - lines and branches covered
     - 99.5%, 99.0%
   * - power on the workload's throughput window, TT
     - 589.6 mW, of which 557.9 mW in macros (each partition at the 37.12 mW of its own run, the
       banks at 5 mW each while active) and 31.7 mW in the top's own cells
   * - routing
     - 0 opens of 40,853 signal nets, 0 shorts, 0 rule violations
   * - cells (buffers and ties aside)
     - 11,062
   * - throughput on the sign-off bench
     - 894.9 Gb/s (goal at least 894)

The DRC deck ran on 689 of the die's 3,444 windows and judged no marker; 336,696 markers lie in 17
rules that stock blocks break too, which it does not judge. LVS traced the GDS's metal and vias to
the cells' pins and the partitions' pins, since the kit has no LVS deck. Slack through the partitions
comes from their Liberty views, not flat; the project's flat timing is in the record "Top level in
both modes". Figures on bank paths rest on the bank's typical-only view and are estimates.

IR drop
-------

The top's grid is fed over the 38 M9 straps of each rail. The worst drop lies at the partitions,
where the top's mesh meets each partition's supply pins, with 0.59 W drawn in all. It stands in
``signoff/pending``. Added to a partition's own 0.456%, the two levels give 3.2% on VDD against the
3% that the specification allows per rail. More connection points into each partition (straps over
its pins and vias down to them) are the next step.

Earlier attempt
---------------

The first whole run, on the trunk's second design before the top's flow timed shift mode, was
stopped by the out-of-memory killer after 68 minutes with no verdict, while other jobs shared the
machine. Of the checks that had ended then, shift-mode timing, scan-enable slew, port buffers, the
partitions' ``scan_in`` pins in the equivalence checks and 101 unlisted crossings failed. Each is
mended in the layout or the configuration now (record "Top level in both modes"), and each passes
in the run above.

Idle power
----------

Each level's power run on the idle run, every port disabled (``make signoff-power-idle``, ``--only
power`` with the idle run and its window), beside the whole runs on the workload, and the chip's
ratio from ``make check-power-ratio``::

    partition full     37.116 mW standard cells (37.12 mW on the run test=workload,seed=1, mode func, corner TT)
    partition idle      0.218 mW standard cells (0.2177 mW on the run test=idle,seed=2, mode func, corner TT)
    top full           31.670 mW standard cells (589.6 mW on the run test=workload,seed=1, mode func, corner TT)
    top idle            1.330 mW standard cells (462.4 mW on the run test=idle,seed=2, mode func, corner TT)
    partition ratio      0.59 %
    top ratio            4.20 %
    chip            idle 3.072 mW, full load 328.601 mW (top plus 8 partitions)
    PASS idle-to-full-load standard-cell power 0.93 % (at most 15)

The top's figures count each partition as a macro at the power of its own whole run, so the check
takes the top's own cells as its power less its macros, and adds the partition's figure of each run
eight times. Activity comes from runs without cell delays, so glitch power is left out, and the
banks count at 5 mW each while active, so these are estimates. The check failed as it should with
the top's reports missing (``FAIL build/signoff/arda_mlse/report.json: missing``, exit 2) and with the
workload's report given as the idle one (``FAIL idle-to-full-load standard-cell power 100.00 % (at
most 15)``, exit 1).

Whole run of release 1.1
------------------------

The top on the partition of release 1.1 and the smaller die, 758.244 x 401.460 um (records "Buffers at
the top" and "Hold cells at the top"), was signed off whole with ``--record`` and five threads on the
layout of commit 794b9c1. It took 2 h 23 min and ended::

    SIGNOFF PASS arda_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (d98fbff)
     - 794b9c1
   * - setup slack, SS, functional
     - +85.8 ps
     - +90.5 ps (``u_reg_hub.core_addr[7]`` to ``u_reg_hub.result_rdata[7]``)
   * - hold slack, SS and FF, both modes
     - +40.7 ps, +11.8 ps
     - +39.6 ps, +2.1 ps (``u_clock_root.bank_rst_n[1]`` to ``u_bank_group1.wr_data_q[104]/SI``)
   * - shift setup, SS
     - +3,814 ps
     - +4,088 ps
   * - static IR drop, VDD and VSS (limit 2.0%)
     - 1.584%, 0.838%
     - 1.275%, 1.146% (at bank clock buffers in the band)
   * - power on the workload's window, TT, and the top's own cells in it
     - 593.7 mW, 32.4 mW
     - 501.0 mW, 30.2 mW
   * - top's own standard-cell area, die area
     - 4,553 um2, 341,064 um2
     - 4,376 um2, 304,405 um2
   * - mutants caught, all and control (bars 85% and 70%)
     - 100%, 95%
     - 90% (27 of 30), 90% (18 of 20)
   * - lines and branches covered
     - 99.5%, 99.0%
     - 99.5%, 99.0%

The hold slack at FF now rests on one scan link in the top, from the reset pipeline's register into
the first flop of a request register's segment. The flow's own timing on its extracted wires reads
at least +12.9 ps at FF everywhere, and the sign-off reads this link at 2.1 ps; it passes, and it is
worse than release 1.0. The idle and held-reset power
runs and ``make check-power-ratio``::

    partition full     26.207 mW standard cells (26.21 mW on the run test=workload,seed=1, mode func, corner TT)
    partition idle      0.204 mW standard cells (0.2036 mW on the run test=idle,seed=2, mode func, corner TT)
    top full           30.229 mW standard cells (501 mW on the run test=workload,seed=1, mode func, corner TT)
    top idle            1.316 mW standard cells (375.1 mW on the run test=idle,seed=2, mode func, corner TT)
    chip            idle 2.944 mW, full load 239.887 mW (top plus 8 partitions)
    PASS idle-to-full-load standard-cell power 1.23 % (at most 15)

With the resets held the chip draws 2.943 mW idle, also 1.23%. The chip's standard-cell power on the
workload's window is 239.9 mW against 332.6 mW in release 1.0 (-27.9%); the banks count at 5 mW each
while active and activity comes from runs without cell delays, so these figures are estimates.

The mutant draw is new, since the partition's RTL changed, and the bench is locked. Its survivors:

- A clock gate's input inverted at the tail gate of lane 3 in ``u_port0``: the tail loads half a
  cycle early, from a read register that is stable for the whole cycle.
- The key scan's wrap stuck at 0 in ``u_port6``, as in record "Sign-off of the port partition".
- A bit of the rewriter's clear-window mask stuck at 1 in ``u_port1``, which only a clear entry at
  one byte phase shows; no locked run programs one.
- The top gate's enable stuck at 1 (control), as in release 1.0: no output differs.
- An aligner's ``search_hit`` stuck at 1 in the miss count of one lane (control), as in record
  "Sign-off of the port partition".
