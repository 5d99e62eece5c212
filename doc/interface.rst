=====================================
Arda-MLSE interface specification
=====================================

Arda-MLSE is seen from outside through eight receive and eight transmit
ports of ten 10-bit lanes, a core clock and reset, a 32-bit APB3 slave and the
scan pins. Inside, each partition meets the top through a bank write bus, a
bank read bus, a register bus and its clock and enable pins. The data path,
the derived figures and the reset lengths are given in the specification.

Top ports
=========

In the table n runs from 0 to 7. Budgets are at the die pins.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 32 30

   * - name
     - width
     - dir
     - clock
     - carries
     - timing budget
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 1.1181 GHz (0.894 ns)
     - insertion 590 ps at most, skew 100 ps at most
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
     - synchronized in the root region
   * - ``rx_clk``\ n
     - 1
     - in
     - 
     - receive clock of port n, core frequency, any phase
     - insertion 350 ps, skew 80 ps
   * - ``rx_rst_n``\ n
     - 1
     - in
     - async
     - receive reset of port n, active low
     - synchronized in partition n
   * - ``rx_data``\ n
     - 100
     - in
     - ``rx_clk``\ n
     - ten receive lanes, lane p at ``[10p+9:10p]``
     - changes 30 to 313 ps after ``rx_clk``\ n
   * - ``tx_clk``\ n
     - 1
     - in
     - 
     - transmit clock of port n, core frequency, any phase
     - insertion 350 ps, skew 80 ps
   * - ``tx_rst_n``\ n
     - 1
     - in
     - async
     - transmit reset of port n, active low
     - synchronized in partition n
   * - ``tx_data``\ n
     - 100
     - out
     - ``tx_clk``\ n
     - ten transmit lanes, lane p at ``[10p+9:10p]``
     - valid 313 ps before ``tx_clk``\ n, held 20 ps after
   * - ``apb_clk``
     - 1
     - in
     - 
     - APB clock, 100 MHz
     - 
   * - ``apb_presetn``
     - 1
     - in
     - ``apb_clk``
     - APB reset, active low
     - 5.0 ns, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_clk``
     - APB3 control
     - arrive 5.0 ns after ``apb_clk``
   * - ``apb_paddr``
     - 16
     - in
     - ``apb_clk``
     - byte address
     - arrive 5.0 ns after ``apb_clk``
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - write data
     - arrive 5.0 ns after ``apb_clk``
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - read data, zero outside a read's completing cycle
     - valid 5.0 ns before ``apb_clk``
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - ``apb_clk``
     - APB3 completion and error
     - valid 5.0 ns before ``apb_clk``
   * - ``scan_clk``
     - 1
     - in
     - 
     - shift clock, 100 MHz, shift mode only
     - 
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 selects ``scan_clk`` at every clock root
     - held 0 in functional mode
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - shift enable, also opens every clock gate
     - held 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - ``scan_clk``
     - chain 2p + c runs through a top segment near bank group p and chain
       c of partition p
     - 5.0 ns each way in shift mode

In shift mode (``test_mode`` high) every register of the block runs on ``scan_clk``, the register hub's
APB side included. The APB ports then keep their 5.0 ns windows, counted from ``scan_clk``, and
``rx_data``\ n and ``tx_data``\ n keep their functional windows against ``rx_clk``\ n and ``tx_clk``\ n.

Integration requirements
------------------------

* Each SerDes must deliver bit 10p+0 of a lane first in time, on receive and
  on transmit. A SerDes that orders its parallel word the other way needs the
  bits of each 10-bit group reversed at the block boundary.
* ``rx_clk``\ n and ``tx_clk``\ n must come from the core reference. Their
  phase can be anything and may differ after each start of the SerDes.
* A reset is seen only in its own clock domain, so its clock must run for the
  reset's minimum length.
* A SerDes may stop and restart while its port is enabled if its domain's
  reset is asserted while its clock runs and released at least 16 cycles after
  the clock restarts. Data then return as after that reset.
* The die pins of each port's receive group and transmit group sit next to
  the matching partition pins, with clock and data stubs matched within 10 ps.

Partition ports
===============

Every partition port except the clocks, the raw resets and the test pins is
registered inside the partition at its edge, and again at the top. For the
core-domain ports the partition keeps 35% of the period (313 ps) on its side,
and the top gets 65% (581 ps) for the channel, its hold cells and the skew
between the ``u_g_port``\ p and ``u_g_bank``\ p trunks. A core input must not
change earlier than 30 ps after ``core_clk`` at the partition pin.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 34 26

   * - name
     - width
     - dir
     - clock
     - carries
     - timing budget
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock after ``u_g_port``\ p
     - 230 ps insertion inside
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - core reset, active low, from the root pipeline
     - core input
   * - ``port_enable``
     - 1
     - in
     - ``core_clk``
     - datapath enable from the port sequencer
     - core input
   * - ``rx_clk``
     - 1
     - in
     - 
     - receive clock
     - 350 ps insertion
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - raw receive reset
     - one period to the synchronizer's first flop
   * - ``rx_data``
     - 100
     - in
     - ``rx_clk``
     - receive lanes
     - changes 20 to 323 ps after ``rx_clk`` at the partition pin
   * - ``tx_clk``
     - 1
     - in
     - 
     - transmit clock
     - 350 ps insertion
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - raw transmit reset
     - one period to the synchronizer's first flop
   * - ``tx_data``
     - 100
     - out
     - ``tx_clk``
     - transmit lanes, zero while the port is disabled
     - valid 323 ps before ``tx_clk``, held 20 ps
   * - ``bank_wr_en``
     - 1
     - out
     - ``core_clk``
     - bank write request
     - core output
   * - ``bank_wr_addr``
     - 10
     - out
     - ``core_clk``
     - {bank[1:0], row[7:0]}
     - core output
   * - ``bank_wr_data``
     - 110
     - out
     - ``core_clk``
     - [109:100] parity, [99:0] data
     - core output
   * - ``bank_rd_en``
     - 1
     - out
     - ``core_clk``
     - bank read request
     - core output
   * - ``bank_rd_addr``
     - 10
     - out
     - ``core_clk``
     - {bank[1:0], row[7:0]}
     - core output
   * - ``bank_rd_data``
     - 110
     - in
     - ``core_clk``
     - read word, 5 cycles after its address
     - core input
   * - ``cfg_req``
     - 1
     - in
     - ``core_clk``
     - one-cycle request
     - core input
   * - ``cfg_write``
     - 1
     - in
     - ``core_clk``
     - 1 for a write, valid with ``cfg_req``
     - core input
   * - ``cfg_addr``
     - 10
     - in
     - ``core_clk``
     - word address in the port window (byte offset / 4)
     - core input
   * - ``cfg_wdata``
     - 32
     - in
     - ``core_clk``
     - write data, valid with ``cfg_req``
     - core input
   * - ``cfg_ack``
     - 1
     - out
     - ``core_clk``
     - one-cycle acknowledge
     - core output
   * - ``cfg_rdata``
     - 32
     - out
     - ``core_clk``
     - read data with ``cfg_ack``, zero otherwise
     - core output
   * - ``scan_clk``
     - 1
     - in
     - 
     - shift clock
     - 
   * - ``test_mode``
     - 1
     - in
     - static
     - scan mux select
     - 
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - shift enable
     - shift mode only
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - ``scan_clk``
     - two chains of about 5,300 flops
     - shift mode only

The receive and transmit windows at the partition pins are the die windows
widened by the 10 ps that the top's stubs may add.

APB
===

The hub is an APB3 slave on ``apb_clk``. It takes one access at a time and
holds ``apb_pready`` low until the access is done. There are no byte strobes,
so a write always writes all 32 bits.

Address decode
--------------

==================== =====================================================
``apb_paddr``        target
==================== =====================================================
0x0000 to 0x0FFF     global registers
0x1000 to 0x8FFF     port n = ``apb_paddr[15:12]`` - 1, at offset
                     ``apb_paddr[11:0]``, ``cfg_addr`` = offset / 4
0x9000 to 0xFFFF     none, ``PSLVERR``
==================== =====================================================

An access ends with ``PSLVERR`` when the address is not aligned
(``apb_paddr[1:0]`` not zero), when it lies outside the maps below (the hub
knows ``EVENT_ENTRIES``), and when the core side is in reset. A write that ends
with ``PSLVERR`` has no effect, and a read that ends with it returns zero.

Access types:

* RO: read only. A write is accepted without error and ignored.
* RW: read and write.
* W1C: writing 1 to a bit clears it, writing 0 leaves it.
* WC: any write clears the whole register.

Global registers
----------------

========= =============== ====== =============== ===========================================
offset    name            access reset           fields
========= =============== ====== =============== ===========================================
0x000     ``ID``          RO     0x4D4C5345      "MLSE"
0x004     ``CONFIG``      RO     0x00010808      [7:0] ports (8), [15:8] ``EVENT_ENTRIES``
                                                 (8 in the reset value shown), [23:16]
                                                 revision, 0x01 in releases 1.2 to 1.4
0x010     ``PORT_ENABLE`` RW     0x00000000      [7:0] enable of port n
0x014     ``PORT_STATE``  RO     0x00000000      [7:0] ``port_enable`` of port n, [15:8]
                                                 port n's gates open
0x020     ``SCRATCH``     RW     0x00000000      [31:0] free for software
========= =============== ====== =============== ===========================================

``PORT_STATE[15:8]`` reads 0xFF while the gates are held open during a core
reset and for 16 cycles after it, and shows a port's gates open during its
enable sequence and during each register access to it.

Port registers
--------------

Offsets are from the port's base, 0x1000 x (n + 1). Input lanes are positions
after the lane split (i = 0 to 19). Output lanes are positions after the
crossbar (j = 0 to 19). Entries are e = 0 to ``EVENT_ENTRIES`` - 1.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``PORT_STATUS``
     - RO
     - see below
     - [0] receive domain in reset, [1] transmit domain in reset, [2] datapath
       enabled, [3] receive FIFO reader running (0 while the port is
       disabled), [4] transmit FIFO reader running, [5] receive gate open,
       [6] transmit gate open
   * - 0x004
     - ``PARITY_COUNT``
     - RO, WC
     - 0
     - [15:0] words read with a parity error, saturating at 0xFFFF
   * - 0x008
     - ``PARITY_INJECT``
     - RW
     - 0
     - [4:0] input lane, [8] arm, [9] continuous. With [9] at 0 the arm clears
       itself when the word is written, and with [9] at 1 it stays set until
       software writes [8] to 0
   * - 0x00C
     - ``ALIGN_STATUS``
     - RO
     - 0
     - [19:0] input lane i in frame
   * - 0x010
     - ``LOSS_STATUS``
     - W1C
     - 0
     - [19:0] sticky, input lane i left in-frame after 5 misses, set at most
       8 core cycles after stage S holds the bit that decides it (bit 39 of
       the fifth missed FAS)
   * - 0x014
     - ``MARKER_ERROR``
     - W1C
     - 0
     - [19:0] sticky, input lane i captured an LLM above 239 or failed the
       +20 check of LLM or MFAS, set at most 8 core cycles after stage S holds
       the bit that decides it (bit 55 of the captured frame)
   * - 0x040 + 4i
     - ``LANE_INFO[i]``
     - RO
     - 0
     - [1:0] state (0 search, 1 confirm, 2 in frame), [15:8] last LLM, [23:16]
       last MFAS of input lane i
   * - 0x100 + 4j
     - ``XBAR_SEL[j]``
     - RW
     - j
     - [4:0] input lane sent to output lane j, 20 to 31 give a zero lane
   * - 0x200 + 4i
     - ``DELAY[i]``
     - RW
     - 0
     - [12:0] delay of input lane i in bits, a write above 4,800 stores 4,800
   * - 0x400 + 4e
     - ``EVENT[e]``
     - RW
     - 0
     - [31] enable, [28:24] output lane, [23] key type (1 MFAS, 0 LLM), [22:20]
       byte (0 to 4 FAS bytes 1 to 5, 5 LLM, 6 MFAS, 7 none), [19] operation
       (1 XOR, 0 replace), [15:8] key, [7:0] value

Every port register is reset by the core reset. Bits not listed read zero
and ignore writes. The receive and transmit bits of ``PORT_STATUS`` pass two
synchronizer flops into the core domain. After a core reset, once the port's
gates have closed, ``PORT_STATUS`` reads zero except for bits 0 and 1 while a
receive or transmit reset is held. A datapath clear and a receive reader stop
return ``ALIGN_STATUS[i]`` and ``LANE_INFO[i]`` to 0. While the port is
disabled both hold their last values.

Parity injection
----------------

``PARITY_INJECT`` inverts parity bit 100 of chosen words of one input lane, so
that software can test the parity check of the read side. The data bits of
the word are unchanged.

* Each input lane has one word on the bank write bus in every 20 cycles while
  the port is enabled.
* A word is checked against ``PARITY_INJECT`` in the cycle before the
  partition drives it on the bank write bus, with the value that the register
  holds in that cycle.
* A write takes effect at the edge after the partition registers the request.
  In the cycles of the register bus table, where ``cfg_ack`` is at the
  partition pin in cycle 8, the word on the bank write bus in cycle 8 still
  follows the old value and the word in cycle 9 follows the new one.
* With [9] at 0 one word is inverted, and the arm clears at the end of the
  cycle in which that word is on the bank write bus.
* A word checked with [9] at 1 never clears the arm, even where a write whose
  ``cfg_ack`` comes while that word is on the bank write bus sets [9] to 0.
* With [9] at 1 every word of the lane is inverted while [8] is set.
* ``PARITY_COUNT`` counts every read of a word with a parity error, so a word
  read again after Q grows counts again. The read at a change of Q is not
  checked, although the last R bits of its word are sent in the next output
  word, and a read still in the pipeline when the port is disabled is not
  counted.

The outcomes where a write meets a word of the lane are listed under "Where
requests meet".

Access timing
-------------

The APB side acts in the access phase and holds ``apb_pready`` low for the
wait states below. The figures are derived from the hub's cycle counts, with
the first access-phase cycle counted as cycle 1. They hold at any phase of
``apb_clk`` against ``core_clk``, because each acknowledge reaches the APB
synchronizer at least 1 ns before an ``apb_clk`` edge.

====================================================== ==========================
access                                                 ``apb_pready`` high in
====================================================== ==========================
error found at decode, or core side not ready          cycle 2
global register                                        cycle 6
port register                                          cycle 7
port that gives no acknowledge within 31 core cycles   cycle 9, with
                                                       ``PSLVERR``
====================================================== ==========================

A testbench watchdog of 16 ``apb_clk`` cycles covers all cases. The last row
is a guard that does not occur in operation, because a port always
acknowledges two cycles after its request.

Crossing into the core
----------------------

The APB side and the core side of the hub exchange a four-phase request and
acknowledge, each level passing two synchronizer flops. The command is held
stable while the request is high, and the result while the acknowledge is
high.

* The APB side raises its request only while it sees the core side ready and
  the previous acknowledge low. An access that finds the core side not ready
  ends with ``PSLVERR`` and sends no request.
* The core side reports ready only once it has left reset and seen the request
  low, so a request left over from before a core reset is not taken.
* If the core side goes into reset during an access, the APB side sees it not
  ready, ends the access with ``PSLVERR`` and lowers its request.

Register bus
============

The hub reaches each port over a two-stage spine of the same depth for every
port. One register access is in flight at a time in the whole block.

* The hub raises the port's clock request 4 cycles before it launches
  ``cfg_req`` into the spine. The request opens ``u_g_port``\ p and
  ``u_g_bank``\ p through their enable registers, so the partition's
  ``core_clk`` runs from at least 4 cycles before ``cfg_req`` is high at its
  pin.
* ``cfg_req`` is high for one cycle. ``cfg_write``, ``cfg_addr`` and
  ``cfg_wdata`` are valid in that cycle.
* The partition registers the request in the next cycle and drives
  ``cfg_ack`` high for one cycle, 2 cycles after ``cfg_req`` at its pin. A
  read returns ``cfg_rdata`` in that cycle, and ``cfg_rdata`` is zero in every
  other cycle and for writes.
* A write has taken effect by the cycle in which ``cfg_ack`` is high. A read
  returns the value that the register holds in the cycle after ``cfg_req`` at
  the pin.
* The hub drops the clock request after the acknowledge has come back through
  the spine, so the partition's clock runs for at least 2 cycles after
  ``cfg_ack``.
* Two requests at one partition pin are at least 15 cycles apart, because the
  hub takes the next request only after the APB side has seen the
  acknowledge and lowered its request. The rewriter relies on this spacing.

================================== ======================
event                              core cycle
================================== ======================
hub raises clock request           0
gate enable registers open         1
first gated edge at the partition  2
hub launches the request           4
``cfg_req`` at the partition pin   6
partition registers the request    7
``cfg_ack`` at the partition pin   8
acknowledge back at the hub        10
hub drops the clock request        11
last gated edge at the partition   12
================================== ======================

Bank bus
========

Each port has one write and one read bus to its four banks. Both carry an
address of the form {bank[1:0], row[7:0]}, with bank = lane / 5 and row =
(lane mod 5) x 51 + ring index. Row 255 is not addressed. A word is 100
data bits and 10 parity bits, ``bank_wr_data[100+g]`` being the XOR of
``bank_wr_data[10g+9:10g]`` (even parity over each 10-bit group). The bank
group writes bits 110 to 127 of the bank word as zero.

==== =================================================== ===================
edge register                                            place
==== =================================================== ===================
0    partition request registers (enable, address, data) partition inner edge
1    R1 in the bank group                                band edge
2    bank takes the write or the read address            bank
3    R3, 2:1 of a bank pair                              pin channel
4    R4, 2:1 of the two pairs                            band edge
5    partition read data register                        partition inner edge
==== =================================================== ===================

* A write is launched at edge 0 and written at edge 2.
* A read is launched at edge 0 and its word is registered in the partition at
  edge 5, one cycle inside the 6 that the budget allows.
* Each bus carries at most one request a cycle. A write and a read in one
  cycle to different banks both proceed.
* The partition drives both enables low while its port is disabled.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - a write and a read to one bank at one bank edge
     - The write takes the bank. The read returns the old word of the row
       being written, and the bank keeps the new one. This does not occur in
       operation, because at each bank edge the write is for lane s and the
       read for lane s + 11, which lie in different banks, and no read is
       issued before a lane's first word is written after a clear.
   * - APB access to a disabled port
     - Served. The hub's clock request opens the port's clock for the access,
       which clocks only the port registers and the boundary registers.
   * - APB access while the core side is in reset, or before the APB side sees
       it ready again
     - ``PSLVERR``, no effect. The APB side sees the core side ready at most 6
       core cycles and 3 ``apb_clk`` cycles (36 ns) after ``core_rst_n``
       rises.
   * - APB access to a port whose receive or transmit domain is in reset
     - Served, because the port registers are in the core domain.
       ``PORT_STATUS`` shows the reset.
   * - APB access during an APB reset
     - None is accepted. The first access after ``apb_presetn`` rises is served
       once the APB side sees the previous acknowledge low.
   * - unmapped or unaligned address
     - ``PSLVERR``, no effect.
   * - write to an RO register
     - Accepted without error and ignored.
   * - write of ``DELAY[i]`` while lane i carries traffic
     - The new value is sampled at the lane's next read, five cycles ahead of
       its read slot, and Q and R change together there. A change of Q gives
       one empty 100-bit word. A change of R alone repeats or drops the
       difference in bits at the word boundary. Where the change cuts a frame
       head or repeats bits of it, each bit of that head may show its
       entries' rewrite or not.
   * - write of ``XBAR_SEL[j]`` during traffic
     - Takes effect between two 5-bit groups of output lane j. Several output
       lanes may take the same input lane. Let u be the core cycle in which
       stage O holds the group with the first bit of FAS byte 1 of a frame
       head, whose tag is at stage X in cycle u + 1. Stage X takes that group
       through the select of cycle u, so a write whose ``cfg_ack`` is in cycle
       u or earlier sends the new lane's group of cycle u on output lane j,
       and the head that leaves on lane j is matched against its own lane's
       LLM and MFAS.
   * - write of ``EVENT[e]`` during traffic
     - Entries are sampled at each frame tag. With u as in the row above, a
       write whose ``cfg_ack`` is in cycle u + 1 or earlier reaches the tag
       that stage O holds in cycle u, and the whole frame head uses the new
       entry. A write whose ``cfg_ack`` is in cycle u + 2 or later does not,
       and the head finishes with the old entry, also where the write moves
       the entry to another output lane or disables it. The new lane's heads
       take the written entry by the same boundary.
   * - several entries on one byte of one frame
     - Applied in ascending entry order (replace sets, XOR flips).
   * - write of ``PARITY_INJECT`` with [8] set and [9] at 0
     - The first word of the named input lane on the bank write bus after the
       cycle of ``cfg_ack`` gets parity bit 100 inverted and the arm clears.
       The word's data is unchanged, and ``PARITY_COUNT`` counts each read
       of it. A write whose ``cfg_ack`` comes in the
       cycle after that word lands in the cycle in which the arm clears and
       takes precedence, so its arm stands for the following word.
   * - write of ``PARITY_INJECT`` with [8] and [9] set
     - Every word of the named input lane on the bank write bus after the
       cycle of ``cfg_ack`` gets parity bit 100 inverted, one in every 20
       cycles, until a write clears [8]. ``PARITY_COUNT`` rises by one for
       each of them as it is read back, and saturates at 0xFFFF.
   * - write of ``PARITY_INJECT`` while a word of the armed lane is on the
       bank write bus in the cycle of ``cfg_ack``
     - That word follows the old value, so it is inverted.
       The new value applies from the next word of its lane, 20 cycles later.
       The word's clear removes the written arm only when the old and the
       written [9] are both 0. So a single shot written while a continuous run
       inverts that word stands for the next word of its lane. A single shot
       written while an earlier single shot inverts that word is cleared at
       the end of that cycle and reads 0, as in release 1.1, so the write must
       be repeated to inject.
   * - write of a new lane into ``PARITY_INJECT[4:0]`` while [8] is set
     - Words on the bank write bus up to and including the cycle of
       ``cfg_ack`` are checked against the old lane, and words after it
       against the new lane. In a continuous run, with [9] set before and
       after the write, the old lane's last inverted word is its last word on
       the bus up to that cycle, and the new lane's first inverted word is its
       first word after it. With the written [9] at 0 the new lane's first word
       after that cycle is inverted and the arm then clears, also when a word
       of the old lane's continuous run is on the bus in the cycle of
       ``cfg_ack``. Only where that word is the old lane's single shot does its
       clear remove the new arm (row above). ``PARITY_COUNT`` counts the reads of
       inverted words of either lane.
   * - write of [8] to 0 while [8] and [9] are set
     - The last inverted word is the lane's last word on the bank write bus up
       to and including the cycle of ``cfg_ack``, and no later word is
       inverted. ``PARITY_COUNT`` goes on rising until that word has been read
       back, one lane delay later, and then holds. [9] reads as written.
   * - write of ``PARITY_INJECT`` with [9] set and [8] at 0
     - No word is inverted and ``PARITY_COUNT`` does not change. The register
       reads back [9] and [4:0] as written, with [8] at 0. A write always
       writes all bits, so a continuous run starts with one write of [8] and
       [9] together.
   * - core reset during an injection, with either value of [9]
     - The reset clears ``PARITY_INJECT`` and ``PARITY_COUNT``, so both read 0
       and no word is inverted after it. Words inverted before the reset stay
       in the banks, where the cleared fill counts make them unreadable, so
       they are never read back and never counted.
   * - write to ``PARITY_COUNT`` in the cycle of a parity error
     - The count is cleared and the error is counted, so it reads 1.
   * - W1C write in the cycle in which the same bit is set
     - The bit stays set.
   * - write of ``PORT_ENABLE`` during a port's enable or disable sequence
     - The sequence finishes, and the sequencer then follows the register.
   * - ``port_enable`` rising while traffic is present
     - The aligners return to search, the fill counts clear and both FIFO
       readers restart. The port sends zeros until each lane's ring holds its
       delay.

Software sequence
=================

* After a core reset every port is disabled and its registers hold their
  reset values. Wait at least 40 ns after releasing ``core_rst_n``, or until
  ``ID`` reads without error, before the first access.
* Program ``DELAY``, ``XBAR_SEL`` and ``EVENT`` while the port is disabled.
  Each access opens the port's clock by itself.
* Set the port's bit in ``PORT_ENABLE``. The port is enabled when its bit of
  ``PORT_STATE[7:0]`` reads 1, and its FIFOs run when ``PORT_STATUS[3]`` and
  ``PORT_STATUS[4]`` read 1.
* A lane is in frame, shown in ``ALIGN_STATUS``, at most two frame periods and
  20 core cycles (52,244 cycles, 46.7 us) after data with FAS starts at the
  receive pins. Clear ``LOSS_STATUS`` and ``MARKER_ERROR`` once all lanes are
  in frame.
* Delays, crossbar and events may be changed during traffic with the outcomes
  above.
* Clear the port's bit in ``PORT_ENABLE`` to disable it. ``tx_data`` goes to
  zero and the port's clocks stop 16 cycles later.
