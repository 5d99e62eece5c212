# Arda-MLSE

Arda-MLSE is the eight-port OTU4 multilane skew emulator of a line-card tester ASIC, built in the ASAP7 kit. Each port takes one OTU4 as ten 10-bit receive lanes (OTL4.10), splits them into twenty logical lanes, aligns each on FAS while tracking its lane marker and MFAS, delays each lane by 0 to 4,800 bit times in one-bit steps through four SRAM banks at the top, rotates the lanes through a 20x20 crossbar, rewrites chosen marker bytes and sends the result on ten transmit lanes. Every port moves 100 bits per core cycle each way at 1.1181 GHz, 894 Gb/s for the block.

The design is one top level, `arda_mlse`, with eight copies of one hardened partition, `arda_port`. The top holds the 32 banks (`fakeram_256x128`) in eight bank groups, the APB3 register hub and the root clock region with its 17 regional clock gates.

![Routed top level](runs/top_route.png)

## Status

**Release 1.2, continuous parity injection (`PARITY_INJECT[9]`) and a revision field (`CONFIG[23:16]`, 0x01), is signed off as an ECO on the routed layouts of release 1.1.** From a clean clone of commit a901bd9 with an empty build folder, `make release` rebuilt release 1.1's databases and held them to the hashes in `eco/release_1_1.sha256` (26 of 26 files), applied the patch set in `eco/` to a copy in `build/eco/src`, ran the ECO stage of each level on release 1.1's final database, proved each ECO'd level equal to release 1.1's in functional mode, and signed off both ECO'd levels whole under the release bars with the lock compared: `SIGNOFF PASS arda_port_eco: 29 passed` and `SIGNOFF PASS arda_mlse_eco: 31 passed`, in both modes. `make release` then stopped at the clock comparison, which reads a report of release 1.1 that the rebuild did not write; commit 242224d writes it first, and the rest of `make signoff` ran by name in the same clone (`runs/release_1_2.rst`). The frozen check held ports, pins, pin order, outline, placement and clock tree to release 1.1's at both levels. The ECO copies in the resynthesized input cones of the changed registers, removes the gates they leave without a load, stitches the two new registers into partition chain 0, adds spare groups to both levels, places, repairs and routes only new cells, and at the top adds a hold cell at each endpoint listed in `eco/hold_cells_top.txt` (`runs/release_1_2_eco.rst`). The project's own checks passed on the released layouts: flat timing in both modes at SS, TT and FF, the per-region clock report beside release 1.1's, scan shift through every chain, the four-state reset check, `make eco-targets`, both idle ratios and the hand-off folder with its read-back. The top's whole run with `--record` on the released layout, with the bench checks added after the release (commit 6c7f33b), ended `SIGNOFF PASS arda_mlse_eco: 30 passed` (mutants 96.7% and 90%); the partition's run with `--record` is that of commit 129f682, whose layout the release keeps (`SIGNOFF PASS arda_port_eco: 28 passed`). Both levels' figures are in `runs/signoff.csv`.

| release 1.2 against release 1.1 | limit or bound | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| partition setup at SS, hold at SS and FF | slack at least 0 | +90.4, +25.6, +13.1 ps | +90.4, +25.9, +13.1 ps | release run of `signoff/arda_port_eco.toml` |
| top setup at SS, hold at SS and FF, functional | slack at least 0 | +90.5, +39.6, +2.1 ps | +75.1, +40.5, +9.0 ps | release run of `signoff/arda_mlse_eco.toml` |
| top shift setup at SS, hold at FF | slack at least 0 | +4,088, +2.1 ps | +4,087.8, +9.0 ps | the same |
| flat timing, functional, SS setup and FF hold | slack at least 0 | +86.8, +12.9 ps | +76.8, +12.9 ps | `make eco-flat-timing` in the release |
| core_clk insertion and skew | 590 ps, 100 ps | 511.7 to 563.6 ps, 51.9 ps | 514.1 to 563.1 ps, 49.0 ps, 103,801 sinks (+16, the new registers) | `make eco-clock-report` in the release |
| partition: cells moved, resized, removed, added, nets rerouted | 0, 0, 28, 530, 661 | | 0, 0, 28, 496, 457 | frozen check of the release run |
| top: cells moved, resized, removed, added, nets rerouted | 0, 0, 43, 952, 6,317 | | 0, 0, 43, 911, 369 | frozen check of the release run |
| static IR drop, partition and top, VDD | 1.0%, 2.0% | 0.587%, 1.275% | 0.587%, 1.275% | release runs |
| power on the workload's window, partition and top | | 26.21, 501.0 mW | 26.21, 501.1 mW | release runs |
| idle-to-full-load power, with and without held resets | 15% | 1.23%, 1.23% | 1.23%, 1.23% (chip 2.946 and 2.944 mW against 239.96 mW) | `make eco-power-ratio`, `eco-power-ratio-held` in the release |
| mutants caught, all and control, partition and top | 85%, 70% | 93.3%/90%, 90%/90% | 93.3%/90%, 93.3%/90% in the release; 100%/95%, 96.7%/90% with the bench checks added after the release | release runs; runs named in `runs/release_1_2_eco.rst` |

Releases 1.0 (commit 526c442) and 1.1 (commit b6164bc), the area and power recovery, are signed off. Release 1.1 was rebuilt from a clean clone of b6164bc with an empty build folder by `make release`: its partition's whole run under the release bars ended `SIGNOFF PASS arda_port: 28 passed` and the top's `SIGNOFF PASS arda_mlse: 30 passed`, in both modes, with the lock compared, and the rebuild reproduced the layouts of commit 794b9c1, on which both levels were also signed off whole with `--record` (`runs/release_1_1.rst`). The project's flat timing meets both modes at SS, TT and FF, and every own check passes on those layouts. `signoff/pending` is empty.

Release 1.1 keeps the function of 1.0: the testbench and its vectors are locked, and the twelve runs pass unchanged. The partition gates its wide words instead of holding them through multiplexers, holds registers as their complement where they are read inverted, reads its output words through a group select and takes the rewriter's key bytes through `XBAR_SEL` (`runs/port_clock_gates.rst`, `runs/port_polarity.rst`, `runs/port_marker_scan.rst`). Its synthesized area with scan flops fell from 9,231 to 7,813 um2, so the outline is 176.58 x 88.29 um and the die 758.244 x 401.460 um. Figures on bank paths rest on the bank's typical-only timing view and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload on all 8 ports | at least 894 Gb/s | 894.9 Gb/s | sign-off bench, `+test=workload` |
| setup at SS, 5% OCV, 27 ps, partition | slack at least 0 | +90.4 ps | `runs/port_signoff.rst`, whole sign-off on 794b9c1 |
| hold at SS and FF, partition | slack at least 0 | +25.6 ps SS, +13.1 ps FF | `runs/port_signoff.rst` |
| setup and hold at the top, both modes | slack at least 0 | func +90.5 ps SS setup, +39.6 ps SS hold, +2.1 ps FF hold; shift +4,088 ps SS setup, +2.1 ps FF hold (whole sign-off, 36 of 36 slack items) | `runs/top_signoff.rst` |
| flat timing across both levels, both modes, SS, TT, FF | slack at least 0 | func +86.8 ps SS setup, +12.9 ps FF hold; shift +4,410 ps SS setup, +12.9 ps FF hold | `make top-flat-timing` on 794b9c1 |
| core_clk insertion, every flop and macro, SS with derate | at most 590 ps | 511.7 to 563.6 ps | `make top-clock-report` on 794b9c1, flat |
| core_clk skew across the block | at most 100 ps | 51.9 ps | `make top-clock-report` |
| rx_clk, tx_clk insertion and skew | 350 ps, 80 ps | at most 175.5 ps, spread at most 8.8 ps | `make top-clock-report` |
| idle standard-cell power, all ports disabled | at most 15% of full load | 1.23% (chip 2.944 mW idle against 239.9 mW; top 4.35%, partition 0.78%) | `make check-power-ratio` |
| idle power, all ports disabled, receive and transmit resets held | at most 15% of full load | 1.23% (chip 2.943 mW idle against 239.9 mW) | `make check-power-ratio-held` |
| SLVT share of cells | at most 28% | 3.23% (12,458 of 386,093 cells) | `make check-targets` |
| partition outline and starting utilization | 2:1, 52% | 176.58 x 88.29 um, 51.98% (7,813 of 15,032 um2) | `make check-targets`: the logic cells of the floorplan's DEF, scan flops in, over its rows |
| top channels | at most 12 um | 11.96 um | `make check-targets` |
| static IR drop per rail | 3% in all (1.0% partition, 2.0% top) | partition 0.587% VDD, 0.476% VSS; top 1.275% VDD, 1.146% VSS; 1.86% VDD, 1.62% VSS together | `runs/port_signoff.rst`, `runs/top_signoff.rst`, `make check-targets` |
| lines and branches covered | at least 90% | partition 99.4%, 99.0%; top 99.5%, 99.0% | `runs/port_signoff.rst`, `runs/top_signoff.rst` |
| mutants caught, all and control | 85%, 70% | partition 93.3% (28 of 30), 90% (18 of 20); top 90% (27 of 30), 90% (18 of 20) | `runs/port_signoff.rst`, `runs/top_signoff.rst` |

The aims of release 1.1, against release 1.0:

| aim | 1.0 | 1.1 | run |
|---|---|---|---|
| partition synthesized area with scan flops, at least 10% less | 9,231 um2 | 7,813 um2 (-15.4%) | `runs/port_clock_gates.rst` |
| top's own standard-cell area, at least 15% less | 4,553 um2 | 4,376 um2 (-3.9%), **missed**, three attempts in `runs/top_buffers.rst` | `runs/top_buffers.rst` |
| chip standard-cell power on the workload's window, at least 5% less | 332.6 mW | 239.9 mW (-27.9%) | `make check-power-ratio` |
| idle ratio at most 15%, with and without held resets | 0.94%, 0.94% | 1.23%, 1.23% | `make check-power-ratio`, `make check-power-ratio-held` |

**Size.** The block has 386,093 placed standard cells, 1.6 times the first estimate of 239,000 (523,279 in release 1.0). Each partition has 44,398 against the planned 28,000, and the top's own logic 30,909 against 15,000; synthesis gave 39,519 and 11,067. The placed counts come from the final DEFs by `flow/placed_cells.py`, leaving out fillers, taps, decaps and macros. The kit's flops have no enable pin and only an inverted output; with the gates and the complements a partition keeps 3,039 hold multiplexers and 3,162 polarity inverters, against 9,768 and 10,084 in release 1.0. The aligners and the gather are also wider than planned, and the layout adds buffers and hold cells, most of them at the top: 14,841 buffers and 4,418 hold cells, on long bank and register-bus nets that the floorplan sets (`runs/top_buffers.rst`, `runs/top_hold_cells.rst`). This is a finding, set out in the specification (section "Design", "Size"), and the outline and the die follow it.

## Closed and open

Closed:
- Release 1.2 as an ECO on release 1.1's routed layouts, signed off from a clean clone of commit a901bd9 by `make release` with both ECO'd levels at `SIGNOFF PASS` under the release bars and release 1.1's databases rebuilt to their hashes (`runs/release_1_2.rst`): the patch set in `eco/` (RTL, model, testbench), the patched copy and its synthesis, release 1.1's hashes and their check, the ECO stage of both levels with spare groups and listed hold cells, the ECO sign-off configurations with bounds written before the first full round, the proofs that the ECO changes nothing else in functional mode (`make eco-proof-port`, `make eco-proof-top`), the vector difference (`make eco-vector-diff`), and the flat timing, per-region clock report beside release 1.1's, scan shift, four-state check, targets, power ratios and hand-off folder on the released layouts (`runs/release_1_2_eco.rst`).
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`, with the review of release 1.1) and the integration notes (`doc/integration.rst`), with pin tables generated from the layouts.
- The whole RTL at full size, the reference model (`model/`) and the self-checking top-level testbench with twelve runs (`tb/`, `tests/README.rst`).
- Constraints by level and mode (`constraints/`), synthesis, floorplan, pins, macro placement, root-region fence, power grid, scan swap and stitching, and placement of both levels.
- The partition's layout and whole sign-off; its clock gates, each in place of a buffer level of the tree and swapped to a fast cell before the tree, with the scan stitch keeping each gate's flops together (`runs/port_clock_gates.rst`).
- The top's clock trunk, tree, routing and merged GDS; repair, repair on global routes and ECO in both modes; a buffer at every switching port; the grid over the partitions at the supply pins' pitch (`runs/top_grid_ir.rst`); placement that keeps none of the placer's own buffers (`runs/top_buffers.rst`).
- Release 1.0: both levels' whole sign-off, `SIGNOFF PASS` under the release bars from a clean rebuild (`runs/release_1_0.rst`).
- Release 1.1: the same from a clean clone of commit b6164bc, with the lock compared; the rebuild equals the layouts of commit 794b9c1 file for file, the GDS apart from time stamps (`runs/release_1_1.rst`).
- Both levels' whole sign-off with `--record` on the layouts of release 1.1 (commit 794b9c1), the flat timing at SS, TT and FF, the per-region clock report, scan shift, the four-state check, `make check-targets`, both power ratios and the hand-off folder with its read-back (`runs/handoff.rst`).
- The project's own checks: scan shift through every chain of both levels, the four-state reset check, the floorplan and SLVT shares, the per-region clock report, flat timing across both levels in both modes, the idle-to-full-load power ratio with and without held resets, the hand-off folder and its read-back.

Open or listed:
- Figures of release 1.2 worse than release 1.1's: the top's setup slack (+75.1 against +90.5 ps) and the flat functional setup (+76.8 against +86.8 ps). The top's worst path runs from `u_reg_hub.core_addr[2]`, whose output now also drives the copied read-data cones, and the flat one ends at a partition's `u_regs.cfg_rdata[9]`, behind its copied read multiplexer. Both keep more than 75 ps. The capture report on `scan_clk` (no mode of the specification, report only) misses FF hold by 15.8 ps against 11.0 ps, on the Gray pointer crossings of partition 3's transmit FIFO; test pattern generation masks them, and we did not trace which wire of the ECO's route moved them.
- Mutants uncaught: the release runs' draws (bench of commit a901bd9) caught 93.3% and 90% at both levels. Three bench checks added to the register map's run after the release commit catch the partition's survivors 6, 15 and 90 and the top's 22, each seen failing on its mutant by hand; with them the draws give 100%/95% and 96.7%/90% (`--only` runs on the bench of commit d5bf030). The survivors left, the partition's 109 and the top's 8, 96 and 107, change no output, each with its reason in `runs/release_1_2_eco.rst` (107 and 109 also by a two-copy induction proof of the aligner).
- The router's timing reads some bank-group scan inputs at the top 10 to 13 ps better at FF than the sign-off does. The ECO's hold repair therefore left one 0.7 ps short, and the ECO now adds hold cells at the endpoints listed in `eco/hold_cells_top.txt`, which we took from the sign-off's report. A later ECO must read the sign-off's hold report again; the cause of the difference was not traced.
- The interface specification (section "Where requests meet") says that the next tag after an `EVENT` write uses the new entry, but the key compare visits each lane once in 10 core cycles, so a write that lands closer to a tag than that can miss it. This comes from reading the RTL; the reference model works a frame at a time and cannot show it, and no run has tried it. The bench's event write check stays 11 cycles or more ahead of the tag.
- The spare distance rule (30 um in the partition, 60 um at the top) holds at the group sites; after legalization the nearest cell of a kind lies up to 31.1 and 64.3 um from a register, and no check measures it. The spare checks accept a spare tied to any tie cell, a functional one too.
- The four-state check cannot see whether the two new registers are reset, since they reach outputs only while the arm is set; the bench's register map run reads them after a core reset.
- On release 1.1's top, an incremental route that starts at M1 finds some 3,000 M1 spacing markers and adds pin patches to about 5,900 unchanged nets, although the top's own last route reported no markers. The top's bound on rerouted nets (6,317) was derived from a trial that routed from M1; routed from M2 the ECO reroutes 369, so the bound is loose by that difference.
- The top's area aim of 15% is missed at 3.9%: the buffers and hold cells sit on bank and register-bus nets that the floorplan makes long (the request register at the band edge feeding four banks across the partition, the hub at the west end), and moving them changes the plan (`runs/top_buffers.rst`). The top's hold cells fell 6% (4,713 to 4,418); the trunk cannot share more chain between a partition and its bank group, and three attempts on the FF speed-up and the bank hold gave more cells (`runs/top_hold_cells.rst`).
- Figures worse than in release 1.0: the top's hold slack at FF in its whole sign-off (+2.1 ps against +11.8 ps, on the scan link from `u_clock_root.bank_rst_n[1]` into `u_bank_group1.wr_data_q[104]`), the partition's IR drop (0.587% against 0.405% VDD, inside its 1.0% share) and the two levels' VSS drop (1.62% against 1.22%), the partition's hold slack (+13.1 ps against +13.5 ps at FF, +25.6 against +27.4 at SS), the flat FF hold (+12.9 against +13.4 ps), the idle ratio (1.23% against 0.94%, since the full load fell more than the idle power) and the mutant draws (partition control 90% against 100%, top 90% and 90% against 100% and 95%). The draws are new because the RTL changed, and the locked bench takes no new tests; each survivor and its reason are in `runs/port_signoff.rst` and `runs/top_signoff.rst`. The area and power they come with are set out in the aims above.
- Mutants uncaught in release 1.1's draws: the top gate's enable stuck at 1 (no output differs), the transmit FIFO's `wgray_last[1]` stuck at 0, an event entry's key hit stuck at 1 on one lane, the key scan's wrap stuck at 0 and an aligner's miss-count condition, each explained in the records above; the explanations of `wgray_last[1]` and of the miss-count condition were wrong (`runs/release_1_2_eco.rst`), and release 1.2's bench catches the first.
- The simulator warns that `u_rewrite.key_hit` is written by several `always_ff` blocks, one for each scan step, each writing its own bits. Synthesis, the sign-off's RTL check and both simulators agree on the result; rewriting it with a variable for each block is left for after release 1.1.
- Capture with `scan_clk` is no mode of the specification and is reported only (`make top-capture-report`, `make eco-capture-report`): at FF, hold misses by up to 11.0 ps in release 1.1 and 15.8 ps in release 1.2 on the transmit FIFO's core-to-tx crossings, most in partitions 3 and 7, which test pattern generation must mask (`doc/integration.rst`).
- Partition chain 0 shifts one cycle fewer than its 6,723 flops (6,721 in release 1.1), since its falling-edge flops follow a rising-edge one with no latch; test pattern generation must model it.
- DRC ran on the sign-off's sample of windows, and the kit has no LVS deck, so LVS traced metal and vias to the pins.
- Figures on bank paths and the banks' power rest on the bank's typical-only view and are estimates.

Figures of release 1.2 come from the release runs of commit a901bd9 (layouts equal to the working build's) and the runs that each row names; those of release 1.1 from the layouts of commit 794b9c1, which release 1.1 (commit b6164bc) rebuilds unchanged; the 1.0 columns from release 1.0, commit 526c442.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model's self-test, the sign-off's lock, design and bench checks of both levels, with coverage and mutants at the top, for release 1.1's sources and for the patched copy of release 1.2, the vector difference, the partition flow through global placement with its layout check and equivalence proof, and the early sign-off of both levels |
| `make eco-port`, `make eco-top` | the ECO stage of each level on release 1.1's final database; `eco-port-trial`, `eco-top-trial` the spares alone, `eco-port-dry`, `eco-top-dry` the patch alone |
| `make signoff` | rebuilds release 1.1's partition and top where a key changed and checks them against their hashes, applies the ECO of release 1.2 (patched copy, synthesis, ECO stage of each level), proves it against release 1.1, runs the whole sign-off of each ECO'd level and each level's power runs on the idle run (with and without held resets), then the clock report, the flat timing, the capture report, the project's own checks and the hand-off folder on the ECO'd layouts |
| `make release` | the same, with each level's whole run under the release bars; run it from a clean checkout. Release 1.0 is rebuilt by `make release` in a clean clone of commit 526c442, release 1.1 in one of commit b6164bc; the lock is compared only where the locked limits lie beside the clone as beside the working checkout |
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
| `flow/` | floorplan, grid, pins, macros, scan, placement, clock, routing and ECO scripts of each level, the ECO stages of release 1.2 (`flow/eco/`), and the layout checks |
| `eco/` | the patch set of release 1.2 (RTL, model, testbench), the changed registers, spare sites, release 1.1's hashes and the make files of the patched copy, its checks and proofs |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's own tools |
