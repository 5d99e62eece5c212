Scan junction into the falling-edge capture flops
=================================================

Flat timing of the last top layout (``make top-flat-timing``, layout of commit 8d283d7) met
every mode and corner but one: shift-mode hold at FF missed by 25.2 ps inside partitions 3 and 7.
The path ran from the negative-level lockup latch ``scan_lockup_0_0``, which ended the core side of
chain 0, into the scan input of ``u_rx_fifo.rx_capture[99]``, the first falling-edge flop of the
receive side. The latch opens on the falling edge on which that flop captures, so the hold margin
was only the skew between the partition's ``scan_clk`` path to the latch and to the flop, which
tap balance at the top cannot guarantee in eight copies at every corner.

Cause and fix
-------------

A lockup latch belongs between two rising-edge flops of different domains. Between a rising-edge
flop and a falling-edge one, launch and capture are already half a shift cycle apart, so the latch
adds nothing but the race. The stitching (``flow/port/scan_stitch.tcl``) now puts a latch only
where the clock domain changes between two rising-edge flops, stitches a rising-to-falling or
falling-to-rising junction directly, and stops on two falling-edge flops of different domains,
which would need a positive-level latch and which its order never makes. The junction is written
to ``scan_chains.txt``::

   chain 0 junction u_regs.lane_delay\[34\]$_DFFE_PP_ core_clk to u_rx_fifo.rx_capture\[99\]$_DFF_N_ rx_clk, half a cycle apart, no lockup
   chain 0 lockup scan_lockup_0_0 rx_clk to core_clk
   chain 1 lockup scan_lockup_1_1 core_clk to tx_clk
   chain 1 lockup scan_lockup_1_2 tx_clk to core_clk

Without the latch, the 100 falling-edge flops of chain 0 shift one cycle fewer than they count,
since the first of them takes its bit half a cycle after the rising-edge flop ahead of it and the
rising-edge flop after them takes it half a cycle after the last. Chain 0 now shifts in 6,864 cycles
through 6,865 flops, and the flop after the falling-edge run holds the same bit as the last of
them once a load ends, which test pattern generation must model. Chain 1 has no falling-edge flop.

Checks
------

- The scan structure check (``tests/scan_shift/scan_shift.py``, ``make check-scan-port``) fails a
  lockup latch that drives a falling-edge flop's scan input. On the partition netlist before the
  fix it failed with
  ``FAIL partition arda_port: lockup latch scan_lockup_0_0 drives the scan input of the falling-edge flop u_rx_fifo.rx_capture[99]$_DFF_N_``.
  The top has no falling-edge flop, and its chains' junctions are checked the same way, including a
  top latch ahead of a partition's first flop.
- The layout check (``flow/check_layout.py``, CI's ``make port-check``) fails the same junction on
  the placed partition. It was run once on a bad input, a placement of the present floorplan
  stitched by the scan stitching script of commit 42799a4 (the one before the fix), and failed with
  exit code 2::

     scan chain 0: 6865 flops from scan_in[0] to scan_out[0]
     FAIL scan: chain 0 has a lockup latch ahead of the falling-edge flop u_rx_fifo.rx_capture[99]$_DFF_N_
     layout check: 1 failures

- The shift simulation now expects each chain back after its shift cycles, counting half a cycle
  for each link between a rising-edge and a falling-edge flop. On the rebuilt partition::

     scan chain 0: pattern back after 6864 shifts, inverted, 0 of 256 bits wrong (limit 6864 shift cycles for 6865 flops as stitched, 256 bits, 0 wrong): pass
     scan chain 1: pattern back after 6866 shifts, not inverted, 0 of 256 bits wrong (limit 6866 shift cycles for 6866 flops as stitched, 256 bits, 0 wrong): pass

Partition rebuild and sign-off
------------------------------

The partition was rebuilt from placement (``make port-final port-views``, eight threads, 3 min 22 s)
and signed off whole with ``--record`` (six threads, 32 min)::

   SIGNOFF PASS arda_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit dc3b271 layout)
     - after (commit 50b0192 layout)
   * - setup slack, SS, functional
     - +68.8 ps
     - +85.6 ps
   * - hold slack, SS and FF
     - +38.6 ps, +14.0 ps
     - +27.4 ps, +13.5 ps
   * - shift setup slack, SS
     -
     - +807.5 ps
   * - static IR drop, VDD and VSS (limit 1.0%)
     - 0.456%, 0.420%
     - 0.405%, 0.384%
   * - power on the workload's throughput window, TT
     - 37.12 mW
     - 37.54 mW
   * - mutants caught, all and control
     - 86.7%, 70%
     - 86.7%, 70%
   * - lines and branches covered
     - 99.4%, 99.1%
     - 99.4%, 99.1%
