# Arda-MLSE

Arda-MLSE is the eight-port OTU4 multilane skew emulator of a line-card tester ASIC, built in the ASAP7 kit. Each port takes one OTU4 as ten 10-bit receive lanes (OTL4.10), splits them into twenty logical lanes, aligns each on FAS while tracking its lane marker and MFAS, delays each lane by 0 to 4,800 bit times in one-bit steps through four SRAM banks at the top, rotates the lanes through a 20x20 crossbar, rewrites chosen marker bytes and sends the result on ten transmit lanes. Every port moves 100 bits per core cycle each way at 1.1181 GHz, 894 Gb/s for the block.

The design is one top level, `arda_mlse`, with eight copies of one hardened partition, `arda_port`. The top holds the 32 banks (`fakeram_256x128`) in eight bank groups, the APB3 register hub and the root clock region with its 17 regional clock gates.

![Routed top level](runs/top_route.png)

## Status

**Signed off, release 1.0 (commit 526c442).** A clean clone of commit 526c442 with an empty build folder was rebuilt by `make release`, which is `make signoff` with each level's whole run under the release bars. Both levels ended `SIGNOFF PASS` in both modes: `SIGNOFF PASS arda_port: 27 passed` and `SIGNOFF PASS arda_mlse: 29 passed`, each with its 22 recorded figures inside 2% of `runs/signoff.csv` (`runs/release_1_0.rst`). The rebuilt netlists, DEFs, abstracts and timing views equal those of the partition layout of commit 50b0192 and the top layout of commit d98fbff, byte for byte; the GDS files differ only in their time stamps. The project's flat timing meets both modes at SS, TT and FF, and every own check passes. `signoff/pending` is empty.

The RTL is frozen at commit 952f1e2, with the partition outline at 191.70 x 95.85 um (2:1, 52.0% at the start of placement, from the first synthesis at 8 event entries) and the die at 818.724 x 416.580 um. Figures on bank paths rest on the bank's typical-only timing view and are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload on all 8 ports | at least 894 Gb/s | 894.9 Gb/s | sign-off bench, `+test=workload` |
| setup at SS, 5% OCV, 27 ps, partition | slack at least 0 | +85.6 ps | `runs/release_1_0.rst`, whole sign-off |
| hold at SS and FF, partition | slack at least 0 | +27.4 ps SS, +13.5 ps FF | `runs/release_1_0.rst`, `runs/port_scan_junction.rst` |
| setup and hold at the top, both modes | slack at least 0 | func +85.8 ps SS setup, +40.7 ps SS hold, +11.8 ps FF hold; shift +3,814 ps SS setup, +11.8 ps FF hold (whole sign-off, 36 of 36 slack items) | `runs/release_1_0.rst`, `runs/top_signoff.rst` |
| flat timing across both levels, both modes, SS, TT, FF | slack at least 0 | func +79.6 ps SS setup, +13.4 ps FF hold; shift +4,256 ps SS setup, +13.4 ps FF hold | `runs/release_1_0.rst` (`make top-flat-timing`) |
| core_clk insertion, every flop and macro, SS with derate | at most 590 ps | 515.0 to 564.7 ps | `runs/release_1_0.rst` (`make top-clock-report`, flat) |
| core_clk skew across the block | at most 100 ps | 49.6 ps | `runs/release_1_0.rst` |
| rx_clk, tx_clk insertion and skew | 350 ps, 80 ps | at most 178.7 ps, spread at most 9.6 ps | `runs/release_1_0.rst` |
| idle standard-cell power, all ports disabled | at most 15% of full load | 0.94% (chip 3.137 mW idle against 332.6 mW; top 4.23%, partition 0.59%) | `runs/release_1_0.rst` (`make check-power-ratio`) |
| idle power, all ports disabled, receive and transmit resets held | at most 15% of full load | 0.94% (chip 3.136 mW idle against 332.6 mW) | `runs/release_1_0.rst` (`make check-power-ratio-held`) |
| SLVT share of cells | at most 28% | 1.98% (10,383 of 523,279 cells) | `make check-targets` |
| partition outline and starting utilization | 2:1, 52% | 191.70 x 95.85 um, 52.01% | `runs/port_floorplan.rst` |
| top channels | at most 12 um | 11.96 um | `make check-targets` |
| static IR drop per rail | 3% in all (1.0% partition, 2.0% top) | partition 0.405% VDD, 0.384% VSS; top 1.584% VDD, 0.838% VSS; 1.99% together | `runs/release_1_0.rst`, `make check-targets` |
| lines and branches covered | at least 90% | partition 99.4%, 99.1%; top 99.5%, 99.0% | `runs/release_1_0.rst` |
| mutants caught, all and control | 85%, 70% | partition 96.7% (29 of 30), 100% (20 of 20); top 100% (30 of 30), 95% (19 of 20) | `runs/release_1_0.rst`, `runs/mutant_tests.rst` |

**Size.** The block has 523,279 placed standard cells, 2.2 times the first estimate of 239,000. Each partition has 61,203 against the planned 28,000, and the top's own logic 33,655 against 15,000; synthesis gave 55,316 and 11,056 (`runs/port_synth.rst`, `runs/top_synth.rst`). The placed counts come from the final DEFs by `flow/placed_cells.py`, leaving out fillers, taps, decaps and macros. The kit's flops have no enable pin and only an inverted output, so each register needs a polarity inverter and each register with an enable a hold multiplexer, about 11,700 and 9,800 in a partition. The aligners and the gather are also wider than planned, with 2,180 and 2,281 flops against 1,700 and 2,000, and the layout adds buffers and hold cells, most of them at the top. This is a finding, set out in the specification (section "Design", "Size"), and the outline and the die follow it.

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`), with pin tables generated from the layouts.
- The whole RTL at full size, the reference model (`model/`) and the self-checking top-level testbench with twelve runs (`tb/`, `tests/README.rst`).
- Constraints by level and mode (`constraints/`), synthesis, floorplan, pins, macro placement, root-region fence, power grid, scan swap and stitching, and placement of both levels.
- The partition's layout and whole sign-off, with its scan chain 0 stitched straight from a rising-edge flop into the falling-edge receive-capture flops, where a lockup latch had left only clock skew as hold (`runs/port_scan_junction.rst`).
- The top's clock trunk, tree, routing and merged GDS; repair, repair on global routes and ECO in both modes; a buffer at every switching port; the register hub's APB side balanced to its core side in shift mode; the grid over the partitions rebuilt at the supply pins' pitch (`runs/top_grid_ir.rst`).
- Both levels' whole sign-off, `SIGNOFF PASS` under the release bars from a clean rebuild, and release 1.0 (`runs/release_1_0.rst`).
- The project's own checks: scan shift through every chain of both levels (which fails a lockup latch ahead of a falling-edge flop, as does the layout check), the four-state reset check, the floorplan and SLVT shares, the per-region clock report, flat timing across both levels in both modes, the idle-to-full-load power ratio with and without held resets, the hand-off folder and its read-back (`runs/handoff.rst`).
- Tests for the mutant survivors of both draws (`runs/mutant_tests.rst`).

Open or listed:
- Two mutants of the draws stay uncaught. The top gate's enable stuck at 1 changes no output (the registers behind it reload their own values), and the sign-off refuses a bench that looks inside the design, so the gate cannot be observed. The transmit FIFO's `wgray_last[1]` stuck at 0 delays the reader's start by at most one cycle, which the reader's idle reload hides at the specified clocks. Both draws pass their bars.
- Capture with `scan_clk` is no mode of the specification and is reported only (`make top-capture-report`): at FF, hold misses by up to 27.5 ps on the transmit FIFO's core-to-tx crossings of partitions 3 and 7, which test pattern generation must mask (`runs/top_closure.rst`, `doc/integration.rst`).
- Partition chain 0 shifts one cycle fewer than its 6,865 flops, since its falling-edge flops follow a rising-edge one with no latch; test pattern generation must model it.
- DRC ran on the sign-off's sample of windows (40 of 200 in the partition, 689 of 3,444 at the top), and the kit has no LVS deck, so LVS traced metal and vias to the pins.
- Figures on bank paths and the banks' power rest on the bank's typical-only view and are estimates.

Figures come from release 1.0, commit 526c442 (layouts equal to those of commits 50b0192 and d98fbff), and the runs that each row names.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model's self-test, the sign-off's lock, design and bench checks of both levels, the partition flow through global placement with its layout check and equivalence proof, and the early sign-off of both levels |
| `make signoff` | rebuilds the partition and the top to GDS, runs the sign-off on each level and each level's power runs on the idle run (with and without held resets), then the clock report, the flat timing, the capture report and the project's own checks |
| `make release` | the same, with each level's whole run under the release bars; run it from a clean checkout |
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
| `flow/` | floorplan, grid, pins, macros, scan, placement, clock, routing and ECO scripts of each level, and the layout checks |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's own tools |
