=====================
Design review
=====================

The plan was reviewed three times, each time by working concrete cases through
it. Every finding below held, and the design was changed as its
row says. Rows 1 to 9 come from the first review and rows 10 to 14 from the
second. Rows 15 to 17 record later changes, each with the case that called for it. Rows 18 to 22 come from
a review of the plan of release 1.1, the area and power recovery, against the records of release 1.0. Rows 23 to
28 come from a review of the plan of release 1.2, the ECO on release 1.1's routed layouts, and rows 29 and 30
were found while it was built. Rows 32 and 33 are the faults that release 1.3 mends, and row 34 was found while it
was built. Row 35 is the fault that release 1.4 mends. Bench runs are named by their ``+test=`` argument, and area, timing and clock rows
by the run record that carries their figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The kit's view of ``fakeram_256x128`` ORs a write into the old word and
       starts unknown. When lane 0 row 0 takes its second word, about 1,040
       cycles in, the read returns both words ORed with bad parity, so no run
       longer than one ring can pass.
     - high
     - A project model of the bank with the same pins, a write that replaces the word,
       read data one cycle later and unknown data while ``ce_in`` is low,
       used for RTL and netlist runs.
     - ``test=review`` (a row written twice reads back the second word),
       ``test=workload`` (runs many rings long)
   * - 2
     - On disable the top gate stops before the partition sees
       ``port_enable`` low, so its rx and tx gates stay open with every port
       disabled. A core reset released on a disabled port leaves the partition
       in reset until its next access, which is lost and hangs APB.
     - high
     - Port sequencer with K = 16 cycles in both directions. Gates held open
       during core reset and 16 cycles after. Core reset synchronized once and
       pipelined with a fixed depth. Clock request 4 cycles ahead of each
       access.
     - ``test=enable_seq`` (rx and tx gate enables fall after disable),
       ``test=resets`` (access in the first allowed cycle after a core reset
       with ports disabled, APB watchdog), ``test=idle``
   * - 3
     - Programming a disabled port clocks the tx FIFO writer while its reader
       is shut, so after enable the FIFO sits at the full point and drops
       words. A reset of one side alone makes its Gray pointer jump. Each
       lost word slips all 20 lanes by 5 bits.
     - high
     - Writers write every cycle. Readers start under one rule after their
       reset, after enable and after a writer restart. The datapath has its
       own gate on ``port_enable``, so register accesses clock only the port
       registers. Enable sends the aligners to search.
     - ``test=resets`` (each reset alone in mid-traffic), ``test=reset_min``
       (minimum lengths, in each cycle of a crossing), ``test=enable_seq``
       (configure while disabled, then enable), ``test=review`` (latency
       inside the specified window)
   * - 4
     - At d = 4,800 right after reset, the first reads ask for words not yet
       written for 960 cycles. After a re-enable the rows hold old traffic
       with good parity, which reaches the device under test.
     - medium
     - Fill count per lane. Reads before the needed word is written are
       empty, send zeros, skip the parity check and carry no frame tag.
     - ``test=delay`` (d = 0 and 4,800 after reset and after re-enable)
   * - 5
     - An event keyed on MFAS cannot act on FAS byte 1 of its frame, because
       MFAS passes 48 bits later and the crossbar carries no MFAS.
     - medium
     - The crossbar carries the aligner's LLM and MFAS with each lane. The
       read side trails the aligner by 190 + d bits, against the 56 bits to
       the end of MFAS.
     - ``test=xbar_events`` (events keyed on LLM and on MFAS, on each byte,
       after an ``XBAR_SEL`` change)
   * - 6
     - About 10,550 flops a partition at 140 x 70 um and 52% leave 0.072 um2
       for each other cell, less than a BUFx2.
     - high
     - Partition about 150 x 75 um, die about 660 x 375 um, two chains of
       about 5,300 flops. The first synthesis sizes the partition.
     - first synthesis and floorplan run record (cells, flops, area,
       utilization)
   * - 7
     - 330 + 240 ps of insertion becomes 598 ps with the 5% late derate, over
       590 ps. The trunk to ``u_port3`` would have to run at 0.35 ps/um.
     - high
     - 320 + 230 ps nominal (578 ps derated). Trunks on M7 with a double-width
       rule and LVT repeaters. Insertion reported with the derate.
     - clock tree run record of each level, with the per-region insertion and
       skew report at SS
   * - 8
     - About 2,600 registered paths cross each partition boundary between
       ``u_g_port``\ p and ``u_g_bank``\ p, which split at the root. Their
       hold slack at FF is 1 to 13 ps before skew, so 40 ps of skew costs a
       delay cell a path. A later bank clock for the 50 ps bank hold would
       take the same margin.
     - high
     - The two trunks run side by side with the same stages (about 20 ps
       between the ends of a path). Bank hold by delay cells on the R1
       outputs. About 2,600 hold cells reserved in the top's estimate.
     - clock tree and hold repair run record (flat hold at FF and SS, hold
       cell count)
   * - 9
     - A gate enable through three RVT OR3 gates needs about 323 ps against
       about 265 ps left after an RVT gate's enable setup of about 70 ps.
     - medium
     - Each enable register holds the final OR and drives its gate directly.
       The 17 registers and gates are LVT, side by side in the root region.
     - first clock tree run record (setup of the 17 clock-gating checks at
       SS)
   * - 10
     - On port enable the rx reader starts at W - 3 against a write pointer
       that rests at W behind a shut gate. It reaches W before the writer
       resumes, so read and write nearly coincide until the next restart, and
       one phase passes while another gives corrupt or old data.
     - high
     - The reader starts only after the writer reports active and the
       synchronized pointer has moved four times, in both FIFOs. The tx
       reader also idles while the port enable is low in its domain.
     - ``test=enable_seq`` (enable and re-enable at several rx and tx
       phases), ``test=review`` (latency inside the window after each start)
   * - 11
     - A delay change during traffic joins the wrong word's tail to the new
       word. A change of Q with a new R above 0 repeats 99 bits of an old
       word.
     - medium
     - Q and R are latched together at the lane's read. A change of Q sends
       one empty word while the tail loads. A change of R alone drops or
       repeats the difference.
     - ``test=delay`` (changes of Q, of R alone and of both during traffic)
   * - 12
     - The time order of the ten bits of a physical lane was not defined.
     - medium
     - Bit 10p+0 is first in time on receive and transmit, and the split, FAS
       search, delay and interleave follow from it. The SerDes integration
       must deliver that order.
     - ``test=align`` (lanes lock on streams in the specified order),
       ``test=workload``
   * - 13
     - Event entries had no rule for overlaps or for which lane number they
       use.
     - low
     - The entry's lane is the output position after the crossbar. Entries on
       one byte apply in ascending entry order.
     - ``test=xbar_events`` (overlapping replace and XOR entries on one byte,
       through a permuted crossbar)
   * - 14
     - Holding a disabled port's rx or tx reset kept its clock tree running,
       because each gate stayed open for the whole reset. That breaks the idle
       limit.
     - high
     - The rx and tx gates are held open only for the first 8 cycles of a
       reset and 16 cycles after it ends.
     - ``test=idle`` (with rx and tx resets held active), ``test=reset_min``
   * - 15
     - The 8-cycle window of row 14 counts from a register that has no known
       value at power-up. A receive reset held from power-up with that
       register at 8 leaves the gate shut, so the domain is never reset.
     - high
     - The partition's core reset is synchronized into the rx and tx roots.
       While it is seen there the gates are open and the windows restart, so
       the core reset after power-up reaches a held rx or tx reset.
     - the four-state reset check (``make check-xprop``), ``test=idle``
       with resets held
   * - 16
     - The first synthesis gave 59,786 cells a partition at 8 event entries
       (69,730 at 16), against 28,000 planned, so the partition could not
       keep 150 x 75 um at 52%.
     - high
     - Eight event entries, the count nearest the plan. Partition outline
       191.70 x 95.85 um (2:1, 52.0% at start), die 818.7 x 416.6 um, with
       the channels kept under 12 um. The trunk was rebuilt for the longer
       spine.
     - partition synthesis and floorplan run records, top clock tree run
       records (insertion 537 to 587 ps, skew 49.5 ps)
   * - 17
     - In shift mode the register hub's APB side takes ``scan_clk`` through
       its own test mux, nearly straight from the pin, while its core side
       takes it through the root mux and the core trunk, about 600 ps later.
       Hold between the two sides could not be met with data delay, which
       functional mode bounds to one core period.
     - medium
     - Delay buffers ahead of the hub mux's ``scan_clk`` input bring the APB
       side to the core side in shift mode; functional mode holds
       ``scan_clk`` low there. The APB ports count from ``scan_clk`` in shift
       mode.
     - top run record "Top level in both modes" (shift hold +41.5 ps at SS,
       +13.7 ps at FF in the top's own timing)
   * - 18
     - Clock gates on the partition's registers with an enable: release 1.0
       reached 564.7 ps of the 590 ps ``core_clk`` insertion, the partition's
       tree used its share, and a gate takes 35 to 53 ps from CLK to GCLK at
       SS, so a gate added as a level of its own breaks insertion.
     - high
     - Each gate takes the place of a buffer level and passes the edge about
       as fast: the layout moves the gates to SLVT ICGx4 or ICGx8DC before
       the tree. Gated sinks and each enable's slack were read on placed
       trials before the RTL changed. The port registers and the FIFO
       crossings get no gate.
     - partition run record "Clock gates in the port partition" (insertion
       180.7 to 235.9 ps on the final layout), ``make top-clock-report``
   * - 19
     - Registers that hold their complement, or synthesis without its
       same-polarity rule and register policy, to save polarity inverters:
       the equivalence proof and the sign-off's register check then fail.
     - high
     - Synthesis keeps both. A register holds the complement only where the
       RTL declares and resets it so, and inversions fold into the reader.
     - partition run record "Register polarity in the port partition", the
       partition's equivalence proof
   * - 20
     - The top's hold cells, planned from the first trunk's 8,647, are 4,713
       in release 1.0, and the second trunk's record gives two causes: the
       derates on about 480 ps of separate partition and bank chains, and a
       bank side about 35 ps late at FF.
     - medium
     - Both causes worked on after the partition's tree was settled, with
       the counts taken from the final DEFs.
     - top run record "Hold cells at the top"
   * - 21
     - An aim on the die area alone is met before any work (release 1.0 is
       at 341,064 um2 against 341,065), and an outline drawn from the final
       cell area would not follow the 52% rule.
     - medium
     - The aims are on the synthesized area with scan flops; the outline
       follows 52% of it, and the die follows the outline.
     - ``make check-targets``, partition run record "Clock gates in the port
       partition"
   * - 22
     - An RTL assertion to catch the top gate's enable stuck at 1: mutants
       are drawn from the RTL without assertions, and an assertion that the
       gate stays shut while a port is disabled fires in the bench runs that
       program a disabled port.
     - medium
     - Not built. The mutant stays listed as uncaught, with its reason.
     - README, open items
   * - 23
     - The locked register vectors expect ``CONFIG`` to read 0x00000808 and
       ``PARITY_INJECT`` 0x0000011F after a write of all ones, which the
       patched RTL cannot give, and the locked vectors may not change.
     - high
     - The ECO's bench reads vectors that the patched model writes anew in the
       build copy. A difference check lets them differ from the locked ones
       only in the read-back records of the revision bits and of bit 9.
     - ``make eco-vector-diff`` (10 records differ, ``CONFIG`` twice and
       ``PARITY_INJECT`` once a port, printed in the run record of release
       1.2),
       ``make eco-vector-diff-test`` (ten faulty copies fail)
   * - 24
     - The scan checks compare every scan flop with the chains. Each spare
       group adds a scan flop on no chain, and the patch adds two flops to
       partition chain 0, so both checks would fail on the ECO'd layouts.
     - high
     - Spare cells are named ``spare_*`` with their inputs tied low, and both
       checks leave them out by name but fail on an untied spare. The new
       flops are swapped to scan flops and stitched into chain 0 ahead of
       ``u_regs.inject_arm``, and the ECO writes the partition's chain record
       two flops longer.
     - ``make check-scan-port-eco``, ``check-scan-top-eco`` and
       ``check-layout-eco`` on the ECO'd layouts, ``make check-spares-test``
       (each check fails on an untied spare)
   * - 25
     - The ECO's incremental route moves neighbouring wires and trunk wires,
       while the top's hold slack at FF is +2.1 ps in release 1.1.
     - high
     - Repair of setup and hold on every endpoint in both modes at SS and FF
       after the patch, with start cells untouched. The per-region clock
       report of the ECO'd top is set beside release 1.1's and fails where a
       region's sinks change other than by the new registers. The router's
       timing reads some bank-group scan inputs 10 to 13 ps better at FF than
       the sign-off does, so the top's ECO adds a hold cell ahead of each
       endpoint listed in ``eco/hold_cells_top.txt``.
     - whole sign-off of both ECO levels (the top's on the layout routed
       from M2 missed FF hold by 0.7 ps at ``u_bank_group1.wr_data_q[104]``
       before the list), ``make eco-clock-report`` (103,785 to 103,801
       ``core_clk`` sinks, insertion and skew unchanged)
   * - 26
     - Goals on the frozen figures (cells added, removed, moved and resized,
       nets rerouted) that one extra hold buffer or rerouted net would fail.
     - high
     - Start cells are locked and never resized or moved. The bounds were
       derived before the first full round from the patch alone, the spares
       and a trial of the spares on release 1.1's layouts, with two hold
       buffers allowed at each endpoint that the patch changes.
     - the frozen check in the whole runs of both ECO levels
   * - 27
     - No committed figure of release 1.1 to compare the rebuild with, so
       nothing shows that the ECO starts from release 1.1's databases.
     - medium
     - Hashes of both levels' netlists, DEFs, databases, views, wires, chain
       records and GDS are committed from the clean rebuild of b6164bc, the
       GDS with its time stamps zeroed.
     - ``make release-1-1-check`` against ``eco/release_1_1.sha256``,
       ``make release-1-1-check-test`` (a changed byte, a renamed or cut GDS,
       a missing file or entry fail, changed GDS dates pass)
   * - 28
     - The proof that nothing else changed fails in shift mode, because the
       new flops are stitched into the scan input of ``u_regs.inject_arm``.
     - medium
     - Proved in functional mode, with the new registers held at 0, the
       revision's bit 0 taken low, the scan outputs off both sides and the
       partitions' scan inputs at the top held at 0. Shift is covered by the
       scan shift checks of row 24.
     - ``make eco-proof-port`` and ``eco-proof-top`` (equivalent),
       ``make eco-proof-test`` (not equivalent with the change let through)
   * - 29
     - A single shot written while a continuous word of another lane is being
       checked was cleared by that word, since the arm cleared on every
       checked word.
     - high
     - A second register, ``inject_cont_hit``, holds ``inject_cont`` of the
       cycle before. A checked word clears the arm only where both are 0.
     - ``test=registers`` (the continuous-injection checks write a single
       shot in each of the 20 cycles of a round)
   * - 30
     - The sign-off takes twelve bench runs at most, and release 1.1 uses all
       twelve, so the continuous-injection checks have no run of their own.
     - medium
     - The continuous-injection checks run inside the register map's run,
       ahead of its regenerated vectors and with the bench's state cleared
       between them.
     - ``test=registers`` in the bench check of both ECO levels
   * - 31
     - The ECO's route at the top started at M1, as release 1.1's last route
       did, and tied each spare group's inputs to its tie cell there.
     - high
     - The ECO's nets are routed from M2 at both levels.
     - the DRC of the top's whole sign-off (11 markers of V0.M1.AUX.3, all in
       spare groups, with the route from M1, and none from M2)
   * - 32
     - An ``EVENT`` or ``XBAR_SEL`` write that lands shortly before a tag
       meets a key compare made up to ten cycles earlier, for the old table
       or crossbar: the new key is missed, the old key's hit drives the new
       action, or the old lane's bytes decide for the new lane.
     - high
     - Each entry's key is compared in the cycle before stage X, from the
       table of the tag's cycle and the bytes of the lane that the crossbar
       takes into the entry's lane then. The interface specification gives
       the last ``cfg_ack`` cycle that reaches a tag.
     - ``test=xbar_events`` (83 trials at every landing from u - 12 to
       u + 2), ``test=event_landing`` alone
   * - 33
     - A found frame with an LLM above 239 does not set ``MARKER_ERROR``,
       because the range test waits for a previous capture.
     - medium
     - The range test applies at every capture.
     - ``test=align`` (LLM 240 to 255 at the found frame on 16 lanes),
       ``test=llm_range`` alone
   * - 34
     - The first form of the compare made the partition 7,026 um2, 53.17% of
       release 1.1's outline, outside the 52% +- 1 rule, so the top's routed
       layout could not stay.
     - high
     - Indexed selects and a write strobe decoded a cycle ahead from the bus
       pins take the compare's path off the address decode: 6,986 um2,
       52.90%.
     - ``make eco-port-check`` (layout check), ``runs/release_1_3.rst``
   * - 35
     - An ``EVENT`` write that moves an entry to another output lane, or
       writes it to 0, after the tag of the head that the entry matched on
       its old lane lets the next tag on the new lane reload the entry's only
       window, so the old head's LLM or MFAS byte leaves unrewritten.
     - high
     - Each entry keeps one window, and a write hands it to one spare window
       that finishes the old head. Requests at a partition pin are at least
       15 cycles apart and a handed window ends within 12, so one spare
       serves every write.
     - ``test=xbar_events`` (79 trials, cfg_ack from u_b + 2 to u_c + 1 at
       spacings 1 to 9), ``test=entry_move`` alone; ``make
       eco-cfg-req-spacing`` (closest requests 89 cycles)
