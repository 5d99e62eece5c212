Placement of the port partition
===============================

.. image:: port_placed.png
   :width: 100%


The partition was placed through timing-driven global placement on the 191.70 x 95.85 um
floorplan, with the scan chains stitched by place after it, then repaired for slew and fan-out and
legalized. Timing is judged at the slow corner (SS) with the scan flops in place, the clock gates
and muxes of the RTL, 5% early and late derates on cells and nets, 27 ps of setup and 8 ps of hold
uncertainty, wires estimated from the placement and ideal clocks. Every endpoint is constrained
and no constraint is left without a match.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - first placement: 16 entries, 210.6 x 105.3 um
     - 8 entries, 191.70 x 95.85 um
   * - functional setup WNS
     - -12.3 ps
     - +54.5 ps
   * - functional setup TNS
     - -12.3 ps
     - 0
   * - functional hold WNS
     - +22.0 ps
     - +21.5 ps
   * - shift setup and hold WNS
     -
     - +797 ps, +21.5 ps
   * - cells after placement, taps aside
     -
     - 59,063
   * - cell area, utilization
     - 11,618 um2, 54%
     - 9,622 um2, 54%
   * - SLVT, LVT cells
     -
     - 696 (1.2%), 2,889 (4.9%)
   * - density overflow at the end of global placement
     - 0.100
     - 0.100

The first column is the same flow on the RTL before the event table was cut to 8 entries. Later
RTL changes at 16 entries moved its WNS between -15 and +20 ps. Its one failing path was the
register read multiplexer of ``port_regs``, from ``u_regs.addr_q[8]`` to ``u_regs.cfg_rdata[11]``
through 12 cells (855 ps against 843 ps). At 8 entries that path meets.

Worst paths
-----------

::

   u_scatter.tag_offset[26]$_DFF_P_/D      required 825.1   arrival 770.6   slack 54.5
   u_rx_fifo.rx_capture[52]$_DFF_N_/D      required 380.3   arrival 324.6   slack 55.7
   u_scatter.tag_offset[25]$_DFF_P_/D      required 825.9   arrival 763.6   slack 62.3
   u_scatter.tag_hit[8]$_DFF_P_/D          required 827.1   arrival 758.9   slack 68.3
   u_rewrite.flip_window[4]$_DFFE_PP_/D    required 824.1   arrival 736.9   slack 87.1

The worst starts at ``g_lane[8].u_align.al_pos[0]`` and runs through a carry chain of 14 full
adders (the frame position less the delay, modulo the frame) into ``u_scatter.tag_offset[26]``.
It is the path to pipeline if later stages lose more than its 54 ps. The rewriter's paths from the
event table to ``u_rewrite.flip_window``, which the synthesis estimate named, keep 87 ps. The
receive capture paths are the pin window (323 ps after rx_clk) against the falling edge, and gain
the receive tree's insertion once it is built. Crossings into synchronizers and the FIFO read
registers keep more than 530 ps of their one-period bound.

Scan and repair
---------------

Both chains run from ``scan_in[c]`` to ``scan_out[c]``: 6,863 flops in chain 0 (core and receive)
and 6,864 in chain 1 (core and transmit), with a lockup latch (DLLx1) at each of the four changes
of clock domain. Neither ends on a synchronizer's first stage. Timing-driven global placement added
3,822 buffers and inverters, the scan_en tree among them, and repair added 16 buffers for slew.

Two faults were found and mended on the way:

- The router's end check found the four lockup latches without supply connections, so the
  stitching now connects new cells to the grid.
- A chain ended at a flop in the middle of the partition whose output also fed the event table's
  critical path. The 14 fF wire to ``scan_out[1]`` made it the worst path of the design (WNS
  +19.0 ps). Each chain now ends at the flop nearest its scan pin that has 100 ps of slack to spare,
  chosen from all the chain's core flops, and the WNS rose to +54.5 ps.

Equivalence and early sign-off
------------------------------

The placed netlist, scan outputs taken off and scan_en held at 0, is equivalent to the RTL in
settled mode with registers free (15 s). A copy of it with one AND2 (``_056552_``) turned into an
OR2 did not pass: the proof ended inconclusive after 11.5 minutes with 11,203 outputs and register
inputs that differ, and the make target failed. The proof is now bounded to ten minutes. The early sign-off run on the placed DEF passed lock, taps,
exceptions and constrained, and failed ``sdc`` only because the configuration had no
``[[timing.port]]`` entries for the partition's ports. With entries that give the constraints'
budgets (rx_data 20 to 323 ps and tx_data -20 to 323 ps against the pin, core ports 30 to 581 ps in
and 0 to 581 ps out in func, 30 to 6,500 ps in shift, BUFx4_ASAP7_75t_R and 5 fF), the same run
ended SIGNOFF PARTIAL with all five checks passed.

Run times
---------

On four threads: synthesis 10 s, floorplan 3 s, placement 15 s, layout check 6 s, equivalence
15 s, the four views 8 s, early sign-off 2 min 45 s. A clean checkout ran from synthesis through
placement, the layout check, the equivalence proof and the views in 44 s.

Not checked
-----------

Clocks are ideal at this stage, so hold, the port budgets against the mean clock arrival, the
transmit output window (323 ps before tx_clk, with up to 350 ps of transmit tree still to come)
and clock gating checks are judged again after the clock tree. The views for the top have ideal
clocks too.
