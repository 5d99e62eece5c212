# Arda-MLSE

Arda-MLSE is the eight-port OTU4 multilane skew emulator of a line-card tester ASIC, built in the ASAP7 kit. Each port takes one OTU4 as ten 10-bit receive lanes (OTL4.10), splits them into twenty logical lanes, aligns each on FAS while tracking its lane marker and MFAS, delays each lane by 0 to 4,800 bit times in one-bit steps through four SRAM banks at the top, rotates the lanes through a 20x20 crossbar, rewrites chosen marker bytes and sends the result on ten transmit lanes. Every port moves 100 bits per core cycle each way at 1.1181 GHz, 894 Gb/s for the block.

The design is one top level, `arda_mlse`, with eight copies of one hardened partition, `arda_port`. The top holds the 32 banks (`fakeram_256x128`) in eight bank groups, the APB3 register hub and the root clock region with its 17 regional clock gates.

![Routed top level](runs/top_route.png)

## Status

**Release 1.4 mends a fault of the partition's rewriter: an `EVENT` write that moved or disabled an entry after the tag of the head that it matched let the next tag on the entry's new lane reload the entry's only window, so the old head's LLM or MFAS byte left unrewritten.** Each entry now keeps one window and hands it to one spare window at a write, so the old head finishes with the entry as it stood at its tag and the new lane's heads take the written entry by the boundary of the interface specification (section "Where requests meet"). The change is a third set of patches in `eco/` (`rtl_1_4.patch`, `tb_1_4.patch`), applied after those of releases 1.2 and 1.3 to a copy of the frozen sources. The partition is laid out anew from that copy by its own flow, in release 1.1's outline and pins, and its abstract equals release 1.1's byte for byte, so the top stays release 1.1's routed top with the ECO of release 1.2, run on the new partition's views (`runs/release_1_4.rst`). `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` in a clean clone of commit 762a1aa, run from 13:27 to 16:42 UTC on 2026-12-27 with nothing else on the machine, ended with exit status 0 and every step passing. It rebuilt every level, held release 1.1's to their hashes, proved both levels and ended `SIGNOFF PASS arda_port_eco: 26 passed` (14:39) and `SIGNOFF PASS arda_mlse_eco: 29 passed` (16:27) in both modes (top setup +75.1 ps SS, hold +40.5 ps SS and +8.9 ps FF, shift +4,087.8 ps, IR 1.276%, 496.0 mW, frozen 0 moved, 0 resized, 43 removed, 947 added, 441 nets rerouted, mutants 96.7% and 90%). Then, side by side, both levels' power runs on the idle bench without and with held resets, and the project's own checks on the layouts passed: flat timing in both modes at SS, TT and FF, the per-region clock report beside release 1.1's, the capture report (report only), scan shift through every chain, the four-state reset check, the register request spacing and the targets (SLVT 4.96% of the block); last the idle ratios without and with held resets (1.33%, 1.33%) and the hand-off folder with its read-back (20 files). The partition's equivalence proof and layout check and the top's proof against release 1.1 run within it before the whole runs. The bench's part of entries moved after a tag moves or disables an entry on the LLM or MFAS byte of one lane's head with `cfg_ack` at every cycle from 2 cycles after that head's tag to one cycle after the new lane's head, 1 to 9 cycles later, and fails on all 79 trials on the RTL without the change. Its sweep writes every entry of every port to every output lane and fails on mutants 5 and 26, which the top's draw left alive before it (`tests/README.rst`, section "Checks of release 1.4"). Release 1.4 is not yet rebuilt by `make release`.

| release 1.4 against release 1.3 | limit or bound | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| throughput, sustained workload on all 8 ports | at least 894 Gb/s | 894.9 Gb/s | 894.9 Gb/s | sign-off bench, `+test=workload` |
| partition setup at SS, hold at SS and FF (5% OCV, 27 ps) | slack at least 0 | +72.3, +26.4, +13.3 ps | +47.7, +26.9, +13.4 ps | `make signoff`, whole run of `signoff/arda_port_eco.toml` |
| top setup at SS, hold at SS and FF, functional | slack at least 0 | +75.1, +40.5, +8.9 ps | +75.1, +40.5, +8.9 ps | `make signoff`, whole run of `signoff/arda_mlse_eco.toml` |
| top shift setup at SS, hold at FF | slack at least 0 | +4,087.8, +8.9 ps | +4,087.8, +8.9 ps | the same |
| flat timing across both levels, functional, SS setup and FF hold | slack at least 0 | +85.8, +12.9 ps | +82.3, +12.9 ps | `make eco-flat-timing` |
| flat timing, shift, SS setup and FF hold | slack at least 0 | +4,407.7, +12.9 ps | +4,411.9, +12.9 ps | `make eco-flat-timing` |
| core_clk insertion and skew, every flop and macro, SS with derate | 590 ps, 100 ps | 512.1 to 563.1 ps, 51.0 ps | 516.6 to 563.1 ps, 46.5 ps, 101,689 sinks | `make eco-clock-report` |
| rx_clk, tx_clk insertion | 350 ps | at most 183.8, 168.9 ps | at most 175.2, 166.3 ps | `make eco-clock-report` |
| idle standard-cell power, all ports disabled, with and without held resets | at most 15% of full load | 1.41%, 1.40% | 1.33%, 1.33% | `make eco-power-ratio`, `make eco-power-ratio-held` |
| SLVT share of cells | at most 28% | 6.45% | 4.96% | `make eco-targets` |
| partition outline and starting utilization | 2:1, 52% | 176.58 x 88.29 um, 52.90% | 176.58 x 88.29 um, 52.56% | `make eco-port-check`, `make eco-targets` |
| top channels | at most 12 um | 11.96 um | 11.96 um | `make eco-targets` |
| static IR drop, VDD, partition, top and both | 1.0%, 2.0%, 3% | 0.447%, 1.275%, 1.723% | 0.413%, 1.276%, 1.689% | whole runs, `make eco-targets` |
| power on the workload's window, partition and top | | 25.68, 496.9 mW | 25.57, 496.0 mW | whole runs |
| lines and branches covered, partition and top | at least 90% | 99.35%/99.08%, 99.53%/99.02% | 99.36%/99.08%, 99.53%/99.02% | whole runs |
| mutants caught, all and control, partition and top | 85%, 70% | 100%/90%, 93.3%/90% (bench of commit 6d6f21d) | 100%/95%, 96.7%/90% at the top, survivors 7, 96, 109 (bench of commit 762a1aa) | whole runs |
| top: cells moved, resized, removed, added, nets rerouted | 0, 0, 43, 1,057, 6,317 | 0, 0, 43, 966, 481 | 0, 0, 43, 947, 441 | frozen check of the top's whole run |
| closest register requests at a partition pin | at least 15 core cycles (rewriter's spare window) | | 89 core cycles (minimum reset run), 100 in the other runs with accesses | `make eco-cfg-req-spacing` |
| placed cells, partition, top's own, block | | 46,240, 31,894, 401,814 | 45,605, 31,875, 396,715 | `flow/placed_cells.py` on the final DEFs |

Releases 1.0 (commit 526c442), 1.1 (commit b6164bc) and 1.2 (commit a901bd9, released from a clean clone as an ECO on release 1.1) are signed off, each rebuilt from a clean clone by `make release` with both levels at `SIGNOFF PASS` under the release bars (`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`). Release 1.1 is the area and power recovery, whose partition gates its wide words, holds registers as their complement where they are read inverted and reads its output words through a group select (`runs/port_clock_gates.rst`, `runs/port_polarity.rst`, `runs/port_marker_scan.rst`); its outline of 176.58 x 88.29 um and die of 758.244 x 401.460 um stand in release 1.4. `make` still rebuilds release 1.1's layouts and holds them to the hashes in `eco/release_1_1.sha256`, since the top of release 1.4 is an ECO on release 1.1's. Figures on bank paths rest on the bank's typical-only timing view and are estimates.

The aims of release 1.1, against release 1.0:

| aim | 1.0 | 1.1 | run |
|---|---|---|---|
| partition synthesized area with scan flops, at least 10% less | 9,231 um2 | 7,813 um2 (-15.4%) | `runs/port_clock_gates.rst` |
| top's own standard-cell area, at least 15% less | 4,553 um2 | 4,376 um2 (-3.9%), **missed**, three attempts in `runs/top_buffers.rst` | `runs/top_buffers.rst` |
| chip standard-cell power on the workload's window, at least 5% less | 332.6 mW | 239.9 mW (-27.9%) | `make check-power-ratio` |
| idle ratio at most 15%, with and without held resets | 0.94%, 0.94% | 1.23%, 1.23% | `make check-power-ratio`, `make check-power-ratio-held` |

**Size.** The block has 396,715 placed standard cells in release 1.4: 45,605 in each partition and 31,875 in the top's own logic, against the plan's 28,000 and 15,000 and 239,000 for the block (`flow/placed_cells.py` on the final DEFs, leaving out fillers, taps, decaps and macros). The kit's flops have no enable pin and only an inverted output, the aligners and the gather are wider than planned, and the layout adds buffers and hold cells, most of them at the top on long bank and register-bus nets that the floorplan sets (`runs/top_buffers.rst`, `runs/top_hold_cells.rst`). This is a finding, set out in the specification (section "Design", "Size"), and the outline and the die follow it.

## Closed and open

Closed:
- Release 1.4 on the layouts of commit 762a1aa: the rewriter's entry and spare windows in the patch set (`eco/rtl_1_4.patch`) and the bench's parts of entries moved or disabled after a tag and of every entry on every output lane, with the register request monitor (`eco/tb_1_4.patch`), seen failing on the RTL without the change and on the top's mutants 5 and 26; the boundary of `EVENT` writes that move or disable an entry and the spacing of register requests in the interface specification (sections "Where requests meet" and "Register bus"); the partition laid out anew by its own flow with release 1.1's abstract kept, its equivalence proof and layout check; the top's ECO of release 1.2 on the new partition's views with its proof against release 1.1; `make signoff` with `--record` from a clean clone of commit 762a1aa, which passed every step: both levels' whole sign-offs (PASS), the power runs on the idle bench, the idle ratios, the targets, flat timing, the clock report beside release 1.1's with the changed registers counted, the capture report, scan shift, the four-state check, the request spacing and the hand-off folder with its read-back (`runs/release_1_4.rst`).
- Release 1.3 on the layouts of commit 2546e15, signed off at both levels by whole runs with `--record` on the working build (`runs/release_1_3.rst`); its partition is replaced by release 1.4's.
- Releases 1.0, 1.1 and 1.2, each signed off from a clean clone by `make release` under the release bars (`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`); release 1.1's layouts rebuilt to their hashes on every `make signoff` (`make release-1-1-check`).
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`), with pin tables generated from the layouts.
- The whole RTL at full size, the reference model (`model/`) and the self-checking top-level testbench with twelve runs (`tb/`, `tests/README.rst`), with the patch sets of releases 1.2 to 1.4 (`eco/`).
- Constraints by level and mode (`constraints/`), synthesis, floorplan, pins, macro placement, root-region fence, power grid, scan swap and stitching, placement, clock trees, routing and the merged GDS of both levels; the partition's clock gates (`runs/port_clock_gates.rst`); the top's grid at the supply pins' pitch (`runs/top_grid_ir.rst`) and its placement without the placer's own buffers (`runs/top_buffers.rst`).
- The project's own checks: scan shift through every chain of both levels, the four-state reset check, the floorplan and SLVT shares, the per-region clock report, flat timing across both levels in both modes, the idle-to-full-load power ratio with and without held resets, the hand-off folder and its read-back.

Open or listed:
- Release 1.4 is not yet rebuilt by `make release` under the release bars; its figures come from `make signoff` with `--record` in a clean clone of commit 762a1aa.
- Release 1.4 keeps the revision of release 1.2 (`CONFIG[23:16]` reads 0x01), so software cannot tell releases 1.2 to 1.4 apart by that field; setting a new revision in metal was not part of these changes.
- The partition, laid out anew in releases 1.3 and 1.4, has no spare groups; release 1.2 added them in its ECO stage, which the partition's own flow does not have. The top keeps its 62 groups.
- The rewriter's one spare window relies on the hub's spacing of register requests at each partition pin (at least 15 core cycles; the bench saw 89 at the closest). Two `EVENT` writes closer than 12 cycles would cut the first one's handed window, and a crossbar switch on the spare's lane is not followed by it; neither can happen under the hub. The spacing monitor runs in `make eco-cfg-req-spacing` within `make signoff`, not in the sign-off's bench, which may not reach inside the design, and not in CI.
- The bench's part of release 1.4 leaves untried writes at 2 or more cycles after the new lane's head, spacings of 10 cycles or more, entries on FAS bytes 1 to 5, two entries on one byte of a moved head and heads of frame 2 and later. The sweep of every entry over every output lane leaves the crossbar straight and the delays at 0, reaches the spare window on no lane, and exercises an entry's clear on 137 or 138 of its port's 160 pairs of entry and output lane, the flip on all 160. The crossbar and rewriter run grew from 149 to 351 us of simulated time, and the top's bench runs in the sign-off from 188 to 202 s (`make signoff` of commit 762a1aa).
- Figures of release 1.4 worse than release 1.3's: the partition's setup slack (+47.7 against +72.3 ps), now on the input path from the register bus pins into the event table's write strobes, which the rewriter takes since this release (the strobe's flop is clocked 31.4 ps ahead of the tree's mean arrival, from which the input delay counts, and the address decode takes 181.8 ps); the flat functional setup slack (+82.3 against +85.8 ps); the capture report on `scan_clk` (no mode of the specification, report only), which misses FF hold by 19.5 ps against 19.3 ps (TNS -2,185.4 against -2,221.4 ps), on partition 3's transmit FIFO read registers and Gray pointer crossings, which test pattern generation masks. We did not trace what moved them.
- The reference model does not capture LLM and MFAS at a confirm that misses, where the RTL and the specification do, so a missed confirm with an LLM above 239 sets `MARKER_ERROR` in the RTL and not in the model; no vector drives it.
- Mutants: the partition's draw caught 100%/95%; its survivor 108 is the SEARCH case match of lane 0's miss count inverted, release 1.3's 107, whose form in the sign-off we did not trace. The top's draw in `make signoff` of commit 762a1aa caught 96.7% and 90%; its mutants 5 and 26 in the rewriter's windows, alive after the first sign-off of release 1.4, are caught by the sweep of every entry over every output lane. Survivors 7, 96 and 109 are those of release 1.3 (7, 96, 107), with reasons in `runs/release_1_3.rst`.
- The router's timing reads some bank-group scan inputs at the top 10 to 13 ps better at FF than the sign-off does, so the top's ECO adds hold cells at the endpoints listed in `eco/hold_cells_top.txt`, which we took from the sign-off's report of release 1.2; the cause of the difference was not traced.
- The top's spare distance rule (60 um) holds at the group sites; after legalization the nearest cell of a kind lies up to 64.3 um from a register, and no check measures it. The spare checks accept a spare tied to any tie cell, a functional one too.
- The top's bound on rerouted nets (6,317) was derived from a trial that routed from M1; routed from M2 the ECO of release 1.3 rerouted 481, so the bound is loose. The bound on added cells was raised after the first round of release 1.3 (952 to 1,057) for the slew repair that the new partition's pin limits ask for (`signoff/arda_mlse_eco.toml`); release 1.4's ECO adds 1,009.
- The four-state check cannot see whether release 1.2's two registers are reset, since they reach outputs only while the arm is set; the bench's register map run reads them after a core reset.
- The top's area aim of release 1.1 (15% less) is missed at 3.9%: the buffers and hold cells sit on bank and register-bus nets that the floorplan makes long, and moving them changes the plan (`runs/top_buffers.rst`, `runs/top_hold_cells.rst`).
- Capture with `scan_clk` is no mode of the specification and is reported only (`make eco-capture-report`); test pattern generation must mask the transmit FIFO's core-to-tx crossings (`doc/integration.rst`).
- Partition chain 0 shifts one cycle fewer than its 6,590 flops, since its falling-edge flops follow a rising-edge one with no latch; test pattern generation must model it.
- DRC ran on the sign-off's sample of windows, and the kit has no LVS deck, so LVS traced metal and vias to the pins.
- Figures on bank paths and the banks' power rest on the bank's typical-only view and are estimates.
- Release 1.2's ECO of the partition (`flow/eco/port_eco.tcl`, `eco/port_changes.txt`, `eco/spares_port.txt`, `tools/eco_port_equivalence.yaml`) is no longer part of the build; it runs at commit e94c823.

Figures of release 1.4 come from `make signoff` with `--record` in a clean clone of commit 762a1aa, which made every row of the table above except the placed cells, counted by `flow/placed_cells.py` on its final DEFs (the README's text is of a later commit, which changes no input of the build); those of release 1.3 from its whole runs with `--record` on the layouts of commit 2546e15, those of release 1.2 from its release runs of commit a901bd9, and those of release 1.1 from the layouts of commit 794b9c1, which release 1.1 (commit b6164bc) rebuilds unchanged.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model's self-test, the sign-off's lock, design and bench checks of both levels, with coverage and mutants at the top, for release 1.1's sources and for the patched copy of releases 1.2 to 1.4, the vector difference, the partition flow through global placement with its layout check and equivalence proof, and the early sign-off of both levels |
| `make eco-port`, `make eco-top` | the partition of release 1.4 by its own flow from the patched copy into `build/eco/port`, and the top's ECO on release 1.1's final top with that partition's views; `eco-port-abstract` holds the partition's abstract to release 1.1's, `eco-port-check` and `eco-port-equivalence` are its layout check and proof; `eco-top-trial` the top's spares alone, `eco-top-dry` its patch alone |
| `make signoff` | rebuilds release 1.1's partition and top where a key changed and checks them against their hashes, lays out the partition of release 1.4 from the patched copy and holds its abstract to release 1.1's, applies the top's ECO, proves the partition against the patched RTL and the top against release 1.1, runs the whole sign-off of each level, then side by side each level's power runs on the idle run (with and without held resets) and the clock report, the flat timing, the capture report and the project's own checks on the layouts (with the register request spacing), and last the idle ratios and the hand-off folder of release 1.4 |
| `make release` | the same, with each level's whole run under the release bars; run it from a clean checkout. Release 1.0 is rebuilt by `make release` in a clean clone of commit 526c442, release 1.1 in one of commit b6164bc, release 1.2 in one of commit e94c823; the lock is compared only where the locked limits lie beside the clone as beside the working checkout |
| `make port-place`, `make top-place` | one level through placement; other stages are `-cts`, `-route`, `-final`, `-gds` |
| `make top-ir-estimate` | the top grid's static drop under the partitions and banks alone, from its final DEF, for judging a grid change |
| `make handoff` | gathers each level's GDS, abstract, timing views at SS, TT and FF, netlist, extracted wires and each mode's constraints from the final layouts into `build/handoff`, with a manifest (`runs/handoff.rst`) |
| `make check-handoff` | reads that folder back: manifest and checksums, GDS, and each level linked at each corner with its wires and both modes' constraints; `make check-handoff-test` shows it failing on faulty copies |

The test command is `make ci`, which `.ci/run` calls. Results go to `build/`, which is never committed.

The flow needs the installed `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys, Verilator, KLayout and Python 3. The team's own synthesis, layout, simulation and equivalence tools, with their versions and the step that each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `port/` the partition, `top/` the top level, `common/` clock gate, clock mux and synchronizer wrappers, `macro/` the project's model of the bank |
| `tb/`, `model/`, `tests/` | testbench, reference model, directed-run vectors (`tests/cases/`, generated by `model/gen_cases.py`), scan shift and four-state checks |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | floorplan, grid, pins, macros, scan, placement, clock, routing and ECO scripts of each level, the top's ECO stage (`flow/eco/`, where release 1.2's partition stage stays, run at commit e94c823), and the layout checks |
| `eco/` | the patch sets of releases 1.2 to 1.4 (RTL, model, testbench), the changed registers, spare sites, release 1.1's hashes and the make files of the patched copy, its checks and proofs |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's own tools |
