ECO of release 1.2
==================

Release 1.2 adds continuous parity injection (``PARITY_INJECT[9]``) in every port and a revision field
(``CONFIG[23:16]``, 0x01) at the top. We took both as an ECO on the routed databases of release 1.1 (commit
b6164bc). The frozen RTL, constraints and scripts are unchanged, so ``make`` still rebuilds release 1.1's
databases, and ``make release-1-1-check`` holds them to the hashes in ``eco/release_1_1.sha256`` (26 files,
written from a clean rebuild of b6164bc; the GDS hashed with the dates of its library and structure records
zeroed). The change is a patch set in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``.

Patch
-----

- ``eco/rtl.patch``. The partition's register file gains ``inject_cont`` (``PARITY_INJECT[9]``), written with the
  register, cleared by the core reset and read back in bit 9, and ``inject_cont_hit``, ``inject_cont`` one cycle
  late. The arm clears on a word only when both are 0. The second register came from the bench (below). The hub
  reads ``CONFIG[23:16]`` from eight ``tie_cell`` wrappers, ``g_revision[k].u_tie``, each a kept tie cell.
- ``eco/model.patch`` and ``eco/tb.patch``. The model reads the new bits. The register map's run (``+test=registers``)
  first runs the continuous-injection checks on port 3 and then the regenerated register vectors, since the
  sign-off allows twelve bench runs at most.
- ``make eco-vector-diff`` compares the regenerated vectors with the locked ones. Only ten records of
  ``registers.hex`` differ, and no other file::

    registers.hex line 5: read of CONFIG at 0004 gives 00010808, locked 00000808
    registers.hex line 22: read of CONFIG at 0004 gives 00010808, locked 00000808
    registers.hex line 230: read of PARITY_INJECT at 1008 gives 0000031f, locked 0000011f
    ... (one PARITY_INJECT read for each of the eight ports)
    VECTOR DIFF PASS: the regenerated vectors differ from the locked ones only in the read-back records above

The patched RTL is synthesized by release 1.1's own synthesis rules. The same rules on the frozen sources give
release 1.1's two netlists byte for byte (``make eco-synth-check``). Resynthesis changes the threshold voltage
or drive of some 40 partition flops, so the ECO does not take the new netlist whole. It takes the input cones
of the registers listed in ``eco/port_changes.txt`` and ``eco/top_changes.txt``.

ECO stage
---------

``flow/eco/cone_patch.py`` walks each changed register's D input back through the resynthesized netlist to
register outputs, ports and constants, and writes the gates as a patch script. ``flow/eco/port_eco.tcl`` and
``flow/eco/top_eco.tcl`` then work on release 1.1's final database of each level:

1. Every start cell is locked in place. Fillers are taken out.
2. The cones are copied in (gates named ``eco_N``; named cells such as the tie cells keep their RTL names), the
   changed registers' D pins are rewired, and gates left without a load are removed back to the registers.
3. The new registers come in as scan flops (``SDFHx1_ASAP7_75t_R``), clocked and scan-enabled like
   ``u_regs.inject_arm`` and stitched into its chain just ahead of it. Chain 0 of the partition grows from
   6,721 to 6,723 flops, and the chain record follows.
4. The spare groups are added (below).
5. New cells start at the middle of the cells they connect to, move five rounds to the middle of all their
   neighbours, and are legalized with every start cell locked.
6. Repair works with every start cell under dont-touch, so it can buffer their nets but never resize or move
   them. It repairs slew first, then setup and hold of every endpoint in both modes at SS and FF, and pads only
   ends that miss the hold margin.
7. At the top, a hold cell goes ahead of each endpoint listed in ``eco/hold_cells_top.txt`` (two bank-group scan
   inputs, "Failed on the way").
8. The nets of new cells are routed again incrementally from M2, fill comes back, and the stage writes the database,
   DEF, netlist, GDS, extracted wires and, for the partition, the abstract and the SS, TT and FF timing views.
   The top's ECO reads the new partition views. The partition's abstract is unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - level
     - patch cells added
     - gates removed
     - nets touched by the patch
     - spare cells
     - repair cells
   * - partition
     - 222 (220 gates, 2 flops)
     - 28
     - 320
     - 294 (21 groups)
     - 1 buffer
   * - top
     - 68 (60 gates, 8 tie cells)
     - 43
     - 153
     - 868 (62 groups)
     - 35 buffers, 2 listed hold cells

The pictures mark release 1.1's cells grey, the patch's cells red and the spares blue (``runs/eco_port.png``,
0.2 um a pixel, and ``runs/eco_top.png``, 1 um a pixel, from ``flow/eco/eco_picture.py``). The partition's patch
sits around its register file near the middle, and the top's in the hub at the west end. The top's picture
counts the two listed hold cells, named ``eco_hold``, with the patch (70 red cells).

Spares
------

A group holds 14 cells of the kit's RVT library: its own ``TIELOx1``, a scan flop ``SDFHx1`` with D, SE, SI and
CLK tied low and on no chain, two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``XOR2x1``, ``BUFx2`` and ``TIEHIx1``. Their inputs are tied to the group's tie cell, their outputs are open and
their names start with ``spare_``. The mix follows what this change needs as a hand patch in metal (a register bit
with its hold gate, a clear condition and a read bit) and the usual small fixes. ``flow/eco/spare_sites.py`` places
groups by a greedy cover of each level's register positions from release 1.1's final DEF: every partition
register lies within 30 um (Manhattan) of a group site and every top register within 60 um, with the top's groups
taken region by region (hub 20, root region 9, bank groups 3 to 5 each, one beside the top-level lockup latch).
Legalization spreads a group's cells by a few um around its site.

The scan shift check and the layout check leave out cells named ``spare_*``, say how many, and fail on an
untied one (``make check-spares-test``: 15 of 15 bad copies fail as expected).

Frozen check
------------

The bounds were written into ``signoff/arda_port_eco.toml`` and ``signoff/arda_mlse_eco.toml`` before the first
full round, from the patch alone (``make eco-port-dry``, ``make eco-top-dry``) and a trial of the spares alone
on release 1.1's databases (``make eco-port-trial``, ``make eco-top-trial``). The trial at the top rerouted 6,011
nets for 62 new ones: the router's incremental pass adds M1 patches at the pins of 5,949 unchanged nets, which
release 1.1's final top lacks, although its own last route reported no markers. The partition's patch was
revised once after its bounds were written, for the bench's finding, and stays inside them.

Figures of the frozen check in each level's release run (record "Release 1.2"), against the bounds:

.. list-table::
   :header-rows: 1

   * - figure
     - partition bound
     - partition
     - top bound
     - top
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
     - 0
   * - cells removed
     - 28
     - 28
     - 43
     - 43
   * - cells added
     - 530
     - 496
     - 952
     - 911
   * - nets rerouted
     - 661
     - 457
     - 6,317
     - 369

The check counts one cell fewer a spare group than are placed (273 of 294 in the partition's trial, 806 of
868 at the top), and the bounds hold either way. On the top routed from M1 (commit 129f682) the check counted
909 cells added and 5,719 nets rerouted, most of them unchanged nets whose pins the router patched on M1;
routed from M2, with the two listed hold cells, 911 and 369. The added flops and the removed gates stand under ``except``
with their reason; every other start cell keeps its master and place, and the clock tree keeps its cells and
places. From the partition's whole run::

    PASS  frozen       7 of 7 items passed, 97 s
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 23 changes

Timing before and after
-----------------------

From the start database (release 1.1's final layout, timed by the router on its own extraction) and the
whole sign-offs of release 1.1 and of the ECO'd levels:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition setup at SS, functional
     - +90.4 ps
     - +90.4 ps
   * - partition hold at SS and FF
     - +25.6, +13.1 ps
     - +25.9, +13.1 ps
   * - partition shift setup at SS, hold at FF
     - +800.9, +13.1 ps
     - +800.9, +13.1 ps
   * - top setup at SS, functional
     - +90.5 ps
     - +75.1 ps
   * - top hold at SS and FF
     - +39.6, +2.1 ps
     - +40.5, +9.0 ps
   * - top shift setup at SS, hold at FF
     - +4,088 ps, +2.1 ps
     - +4,087.8 ps, +9.0 ps
   * - flat, functional, SS setup and FF hold (``make eco-flat-timing``)
     - +86.8, +12.9 ps
     - +76.8, +12.9 ps
   * - partition IR drop, VDD
     - 0.587%
     - 0.587%
   * - top IR drop, VDD
     - 1.275%
     - 1.275%
   * - partition power, workload's window
     - 26.21 mW
     - 26.21 mW
   * - top power, workload's window
     - 501.0 mW
     - 501.1 mW
   * - mutants caught, partition, all and control
     - 93.3%, 90%
     - 93.3%, 90%
   * - mutants caught, top, all and control
     - 90%, 90%
     - 93.3%, 90%

The router's own view of the start and the ECO'd partition gave +82.7 ps and +76.8 ps setup at SS; the
sign-off's is +90.4 ps on both, since its worst path is not one that the ECO touched. The partition's flat
worst path now ends at ``u_regs.cfg_rdata[9]``, behind the copied read multiplexer of 13 levels.

The top's worst setup path runs from ``u_reg_hub.core_addr[2]`` to ``result_rdata[7]``, an endpoint the ECO did
not change: the address register's output now also drives the copied read-data cones, so its load and delay
grew. The partition keeps release 1.1's slack, and the hold of both levels is unchanged or better.

Whole sign-offs
---------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - start and end (UTC)
     - verdict
   * - partition, whole with ``--record``, ``-j 5``
     - commit 129f682
     - 2026-12-25, 19:44 to 20:39
     - ``SIGNOFF PASS arda_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record``
   * - top, whole with ``--record``, ``-j 5``
     - commit 129f682, ECO routed from M1
     - 2026-12-25, 20:39 to 22:36
     - ``SIGNOFF FAIL arda_mlse_eco (not signed off): 29 passed; failed: drc``
   * - top, whole with ``--record``, ``-j 10``
     - commit 9a21f4f, routed from M2
     - 2026-12-26, 00:45 to 02:07, stopped
     - slack failed (FF hold -0.7 ps); DRC, IR drop, LVS, power, frozen and 17 other checks passed
   * - top, ``--only slack``, ``-j 4``
     - commit a901bd9, with the listed hold cells
     - 2026-12-26, 02:08 to 02:31
     - ``PASS slack 36 of 36 items passed``
   * - both levels, release runs
     - commit a901bd9
     - 2026-12-26, 02:08 to 04:04
     - ``SIGNOFF PASS`` at both levels (record "Release 1.2")
   * - top, whole with ``--record``, ``-j 8``
     - commit a901bd9's layout, bench of commit 6c7f33b
     - 2026-12-26, 04:04 to 05:43
     - ``SIGNOFF PASS arda_mlse_eco: 30 passed; not applicable: antenna, rebuilt, faults, record``, mutants 96.7%
       and 90%, survivors 8, 96 and 107

The top's DRC on the layout routed from M1, on 624 of the die's 3,116 windows::

    FAIL  drc          3 of 4 items passed, 6977 s
            fail rule/V0.M1.AUX.3: 11 of 'V0 must exactly be the same width as M1 along the direction perpendicular
            to the M1 length' at (22.54, 203.44) in arda_mlse, (22.33, 203.71) in arda_mlse, (448.60, 96.52) in
            arda_mlse and 8 more; stock blocks have none

Every one of the 11 markers lay inside a spare group (``spare_root0``, ``root1``, ``root6``, ``hub1``, ``hub6``,
``hub10``, ``hub17``, ``bank01``, ``bank13``), where the ECO's detailed route, which at the top started at M1 as
release 1.1's last route did, joined the group's inputs to its tie cell on M1. The partition's ECO routes from M2
and its DRC passed. Routed from M2, the top passed DRC (``PASS drc 3 of 3 items passed``) and missed hold by
0.7 ps at one scan input, which the listed hold cells mended ("Failed on the way"). The top's run on the layout
of commit 9a21f4f was stopped once its slack, DRC and IR drop had reported, to make room for the release.

Mutant survivors of these runs: in the partition's draw ``u_tx_fifo.wgray_last[1]`` stuck at 0 (6),
``u_rewrite.key_hit[3]`` stuck at 1 (15), the key scan's wrap stuck at 0 (90) and the SEARCH case match of lane
0's ``miss_count`` inverted (109); in the top's draw a tail gate's clock inverted (8), the key scan's wrap in
``u_port6`` (22), ``top_gate_enable`` stuck at 1 (96) and lane 7's ``search_hit`` stuck at 1 in ``miss_count``
(107). The register map's run of the patched bench then gained three checks (document "Tests", the register
map's run), each seen failing on its mutants applied by hand to the patched RTL:

- Transmit start holds port 0's transmit clock while the port is enabled. With ``wgray_last[1]`` stuck at 0 the
  reader counts the pointer held since the last disable as moves, and data starts on edge 8 of the released
  clock instead of 10: ``BENCH FAIL [registers] ... transmit start: first data on edge 8 of the released
  transmit clock, not before edge 10``. Release 1.1's record took this mutant as hidden by the idle reload,
  which was wrong.
- Event key keeps entry 0 on output lane 3 keyed on the LLM of frame 0, which frame 1 does not carry:
  ``BENCH FAIL [registers] ... data: port 0 output lane 3 (input 3, d 0) tx cycle 26738 expected 00011 seen
  00000``.
- Event write writes entry 0 on port 6 with a new output lane and that lane's LLM of frame 1 as its key, 11 to
  14 core cycles ahead of the lane's tag, in eight trials whose tag cycles less the lanes' scan steps take each
  even residue mod 16 once. With the key scan's wrap lost the scan takes 16 cycles and misses the new key at
  one trial or more: ``BENCH FAIL [registers] ... data: port 6 output lane 2 (input 2, d 2443) tx cycle 84188
  expected 11100 seen 11000`` (90, in every port) and ``... port 6 output lane 8 (input 8, d 1142) tx cycle
  83936 expected 00001 seen 00111`` (22, in port 6 alone).

``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` on the patched copy with these checks
(bench of commit d5bf030) gave the partition's draw 100% (30 of 30, mutant 21 proved equivalent and replaced)
and 95% (19 of 20), survivor 109, and the top's draw 96.7% (29 of 30) and 90%, survivors 8, 96 and 107, with
all twelve runs passing and lines and branches at 99.36%/99.06% and 99.53%/99.0%. The register map's run now
takes 147 us of its 220 us watchdog. With the first two checks alone (commit 9708b7e) the draws gave 100%/90%
and 93.3%/90%. The survivors left change no output:

- 109 inverts the SEARCH case match of ``miss_count``'s multiplexer, so the count is cleared on a FAS hit in
  CONFIRM instead. Every step from CONFIRM to IN_FRAME needs ``frame_hit``, which implies ``search_hit``
  (``lane_align.sv`` lines 99, 100 and 181), so the count enters IN_FRAME at 0 in both designs, and the loss
  test of IN_FRAME (line 154) is its only reader. 107 clears the count on every SEARCH cycle, and IN_FRAME is
  reached only through CONFIRM, which is entered on a SEARCH hit where both designs clear it. A two-copy
  induction proof of ``lane_align`` (true against mutant, from a start of zeros, depth 4) passed for both and
  failed on a mutation that differs. Release 1.1's record described 109 as a difference after a loss of frame,
  which was wrong.
- 8: tail 3 loads the same read register with the same enable half a cycle early (``lane_scatter.sv`` lines
  340 to 353), and ``tail_pick`` reads it only while ``tail_select[3]`` is set, which the slot counter never
  sets on that edge.
- 96 changes power only. With the top gate always open, the hub's ``top_clk`` registers see a new command one
  cycle earlier, and the partitions use it only with ``req_q``, at least five cycles later.

The event write check keeps its writes 11 cycles or more ahead of the tag. The interface specification
(section "Where requests meet") says that the next tag after an ``EVENT`` write uses the new entry, but the
key compare visits each lane once in 10 cycles, so a write closer to a tag than that can miss it. The
reference model works a frame at a time and cannot show it, and no run has tried the closer case.

Proofs
------

- The sign-off's equivalence check proves each ECO'd level equal to the resynthesized patched RTL.
- ``make eco-proof-port`` and ``make eco-proof-top`` prove each ECO'd final netlist equal to release 1.1's in
  functional mode (``scan_en`` and ``test_mode`` at 0, the partitions' scan inputs at 0), with both new registers
  held at 0 and revision bit 0 taken low: EQUIVALENT at both levels. With the registers held at 1, or the
  revision bit left as built, the same jobs end NOT-EQUIVALENT at ``cfg_rdata[9]`` and ``apb_prdata[16]``
  (``make eco-proof-test``). Shift mode is not proved, since the stitched flops change a scan input; the scan
  shift check covers it.

Clock tree
----------

``make eco-clock-report`` sets the ECO'd top's per-region clock report beside release 1.1's, sink by region.
Every region keeps its sinks but the eight partitions' core regions, each with the two new registers (16 new
core_clk sinks, 103,785 to 103,801), and no region's latest sink moved by more than 0.1 ps.

Failed on the way
-----------------

- The first spare trial padded 57 endpoints that met hold with 42 hold buffers: the repair pads ends near the
  margin unless told to repair only misses.
- A change to the router's shared hooks file made ``make`` rebuild release 1.1's top from its floorplan. The ECO's
  procedures moved to ``tools/eco_hooks.tcl``, the top's databases were restored from the clean rebuild and
  checked against the hashes. Passing another thread count to ``make`` did the same, since it is one of the top
  stages' settings; the ECO stages take ``ECO_THREADS``.
- The first top ECO left a 0.40 ns slew (limit 0.32 ns) on a net between two copied gates that sat beside
  registers far apart. Slew repair and the relaxation of step 5 mended it.
- The bench's continuous-injection checks found that a single shot written in the cycle in which a word of the
  continuous lane is checked was cleared by that word (one cycle a round). ``inject_cont_hit`` keeps it, and the
  run writes a single shot in each of the 20 cycles of a round.
- With the new run as a thirteenth, the sign-off's design check failed (twelve runs at most), so the checks run
  inside the register map's run.
- The top's whole run on the layout of commit 129f682 failed DRC on 11 markers of V0.M1.AUX.3, all in spare
  groups whose inputs the ECO's route had tied on M1. Routed from M2 (commit 9a21f4f), the top's whole run with
  ``--record`` passed DRC (3 of 3 items, 624 windows) but missed FF hold by 0.7 ps in both modes at
  ``u_bank_group1.wr_data_q[104]`` (scan input, from ``u_clock_root.bank_rst_n[1]`` through two hold cells), the
  one endpoint of 15,398 below zero, with ``wr_data_q[109]`` next at +3.1 ps. The router's timing read both
  above +12.9 ps, so its repair left them. We stopped that run after its slack, DRC and IR drop had reported.
  The ECO now adds a hold cell (HB1xp67) ahead of each endpoint listed in ``eco/hold_cells_top.txt``, the two
  with less than 5 ps in that run (commit a901bd9, 973 cells added by the stage's count, router markers 0).
- ``make release`` with ``--record`` beside ``--release`` stopped at the partition's whole run, since the
  sign-off takes the record only in a run of its own. The release runs compare with the recorded figures.

Not checked
-----------

- The distance rule holds at the group sites. After legalization the nearest cell of each kind lies up to 31.1
  um from a partition register and 64.3 um from a top register, and no check measures it on the layout.
- A spare tied to any tie cell passes the spare checks, including a functional one.
