# Arda-MLSE

Arda-MLSE is the eight-port OTU4 multilane skew emulator of a line-card tester ASIC, built in the ASAP7 kit. Each port takes one OTU4 as ten 10-bit receive lanes (OTL4.10), splits them into twenty logical lanes, aligns each on FAS while tracking its lane marker and MFAS, delays each lane by 0 to 4,800 bit times in one-bit steps through four SRAM banks at the top, rotates the lanes through a 20x20 crossbar, rewrites chosen marker bytes and sends the result on ten transmit lanes. Every port moves 100 bits per core cycle each way at 1.1181 GHz, 894 Gb/s for the block.

The design is one top level, `arda_mlse`, with eight copies of one hardened partition, `arda_port`. The top holds the 32 banks (`fakeram_256x128`) in eight bank groups, the APB3 register hub and the root clock region with its 17 regional clock gates.

![Routed top level](runs/top_route.png)

## Status

**Not signed off.** Both levels reach a routed layout and a GDS. The partition's whole sign-off on the frozen RTL passed every check but the mutant bar. The top's whole sign-off was stopped by the machine's memory limit at 35 GB after 68 minutes, with no verdict (`runs/top_signoff.rst`). Of the checks that ended, every functional-mode timing item passed at SS, TT and FF, and shift-mode timing, electrical, scan equivalence and crossings failed. What is open stands below and in `signoff/pending`. The figures come from the runs that each row names, on the RTL of commit 952f1e2, and were recorded at commits 9278631 (the top's clock and timing records) and 40020e9 (the partition's sign-off). Figures on bank paths rest on the bank's typical-only timing view and are estimates.

The RTL is frozen at commit 952f1e2, with the partition outline at 191.70 x 95.85 um (2:1, 52.0% at the start of placement, from the first synthesis at 8 event entries) and the die at 818.724 x 416.580 um.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload on all 8 ports | at least 894 Gb/s | 894.9 Gb/s | testbench `+test=workload`, RTL |
| setup at SS, 5% OCV, 27 ps, partition | slack at least 0 | +68.8 ps | `runs/port_signoff.rst`, whole sign-off |
| hold at SS and FF, partition | slack at least 0 | +38.6 ps SS, +14.0 ps FF | `runs/port_signoff.rst` |
| setup and hold at the top, routed, functional mode | slack at least 0 | +92.6 ps SS setup, +2.7 ps FF hold; flat with the partitions +65.0 ps and +3.0 ps | `runs/top_clock2.rst` |
| hold in shift mode, flat | slack at least 0 | -77.1 ps SS, -59.6 ps FF | `runs/top_clock2.rst` (open) |
| core_clk insertion, every flop and macro, SS with derate | at most 590 ps | 537.1 to 586.6 ps | `runs/top_clock2.rst` (clock report, flat) |
| core_clk skew across the block | at most 100 ps | 49.5 ps | `runs/top_clock2.rst` |
| rx_clk, tx_clk insertion and skew | 350 ps, 80 ps | 177 ps, 41 ps (rx); 138 ps, 28 ps (tx) | `runs/port_cts.rst`, SS derated |
| idle standard-cell power, all ports disabled | at most 15% of full load | not measured | open |
| SLVT share of cells | at most 28% | 1.5% partition, 0% top, 1.4% in all | `make check-targets` |
| partition outline and starting utilization | 2:1, 52% | 191.70 x 95.85 um, 52.01% | `runs/port_floorplan.rst` |
| top channels | at most 12 um | 11.96 um | `make check-targets` |
| static IR drop per rail | 3% in all (1.0% partition, 2.0% top) | partition 0.145%; top not yet measured | `runs/port_signoff.rst` |
| cells a partition (plan 28,000) | sign-off size bar 84,000 | 55,340 synthesized, 61,282 placed | `runs/port_synth.rst`, `runs/port_signoff.rst` |
| lines and branches covered | at least 90% | 99.4%, 99.1% | partition sign-off |
| mutants caught, all and control | 85%, 70% | 86.7%, 85% at the top (commit 50b7abe); 80%, 70% in the partition's own draw, before that commit | CI; partition sign-off (open) |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface specification (`doc/interface.rst`) and the design review table (`doc/design_review.rst`).
- The whole RTL at full size, the reference model (`model/`) and the self-checking top-level testbench with eleven runs (`tb/`, `tests/README.rst`).
- Constraints by level and mode (`constraints/`), synthesis, floorplan, pins, macro placement, root-region fence, power grid, scan swap and stitching, and placement of both levels, with placed timing inside 5% of the period at SS.
- Clock trees, routing, GDS and hand-off views of the partition; clock trunk, tree, routing and merged GDS of the top.
- The project's own checks: scan shift through every chain, the four-state reset check, the floorplan and SLVT shares, the per-region clock report.

Open (each with its figure in `signoff/pending` where the sign-off judges it):
- The partition's own mutant draw: 80% of 30 over all modules (bar 85%) in its last whole sign-off, which ran before the bench caught more at the top. Its survivors need better tests, or a new run on the current bench.
- Shift-mode hold, flat across both levels: -77.1 ps at SS (scan inputs into the first register of each chain) and -59.6 ps at FF (the partitions' `tx_data` outputs). The flow repairs hold in functional mode only.
- In the top's own shift-mode timing, `rx_data` into each partition misses setup by 642 ps at SS, because the 5 ns shift input budget leaves nothing before the falling edge that captures it.
- The idle-to-full-load power ratio (at most 15%) has no script yet. The testbench's idle runs exist and print their measurement window.
- The top's whole sign-off: it needs more memory than the machine gave it, or its checks run in groups. Routing, DRC, clocks, constraints, exceptions, levels and record did not run, and power and IR drop found no workload (the configuration named the run wrongly and now takes the default). The top's electrical misses (scan_en slew 430 ps at the hub's `cfg_wdata` flops, 884 ports without a buffer), the partitions' `scan_in` pins in the equivalence checks, and 101 crossings without an entry are listed in `signoff/pending`.
- A partition holds about twice the planned cells (section "Design" of the specification says why), which the outline and the die follow.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: the model's self-test, the sign-off's lock, design and bench checks of both levels, the partition flow through global placement with its layout check and equivalence proof, and the early sign-off of both levels |
| `make signoff` | rebuilds the partition and the top to GDS, runs the sign-off on each level, then the clock report and the project's own checks |
| `make port-place`, `make top-place` | one level through placement; other stages are `-cts`, `-route`, `-final`, `-gds` |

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
