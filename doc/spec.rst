=========================
Arda-MLSE specification
=========================

Design
======

Arda-MLSE is the multilane skew emulator of the line-card tester. It sits
between the instrument's OTU4 generators and the device under test, with the
SerDes outside the block. Each of its eight ports receives one OTU4 as ten
10-bit lanes (OTL4.10), separates the twenty logical lanes, finds the frame on
each, delays each lane by 0 to 4,800 bit times in one-bit steps, permutes the
lanes, corrupts or rewrites chosen marker bytes and sends the result out on
ten transmit lanes.

The block is one top level with eight copies of one hardened partition.

========== =============== =================== =======================================
level      module          instances           contents
========== =============== =================== =======================================
top        ``arda_mlse``   1                   clock root, register hub, 8 bank groups
                                               of 4 banks (32 banks in all)
partition  ``arda_port``   ``u_port0`` to      receive FIFO, lane split, 20 aligners,
                           ``u_port7``         gather, scatter, crossbar, marker
                                               rewriter, transmit FIFO, port registers
========== =============== =================== =======================================

The modes are functional (``func``) and full-scan shift (``shift``). Timing is
closed at the kit's SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF.

The pins, registers and bus protocols are defined in the interface
specification.

Size
----

The plan gave each partition 28,000 cells at 16 event entries and the top's
own logic 15,000, about 239,000 placed cells for the block with the hold
cells. The block has 396,715 placed cells in release 1.4, 1.7 times the plan,
against 386,093 in release 1.1 and 523,279 in release 1.0.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized, 1.0
     - placed, 1.0
     - synthesized
     - placed
   * - partition ``arda_port``
     - 28,000
     - 55,340
     - 61,203
     - 39,519
     - 44,398
   * - top's own logic
     - 15,000
     - 11,061
     - 33,655
     - 11,067
     - 30,909
   * - block, eight partitions and the top
     - 239,000
     - 453,781
     - 523,279
     - 327,219
     - 386,093
   * - partition ``arda_port``, release 1.2
     -
     -
     -
     - 39,525
     - 44,887
   * - top's own logic, release 1.2
     -
     -
     -
     - 11,074
     - 31,839
   * - block, release 1.2
     -
     -
     -
     - 327,274
     - 390,935
   * - partition ``arda_port``, release 1.3
     -
     -
     -
     - 41,332
     - 46,240
   * - top's own logic, release 1.3
     -
     -
     -
     - 11,074
     - 31,894
   * - block, release 1.3
     -
     -
     -
     - 341,730
     - 401,814
   * - partition ``arda_port``, release 1.4
     -
     -
     -
     - 40,632
     - 45,605
   * - top's own logic, release 1.4
     -
     -
     -
     -
     - 31,875
   * - block, release 1.4
     -
     -
     -
     -
     - 396,715

The synthesized counts are the sign-off's count of each level's synthesis
netlist (figure ``synth_cells`` in ``runs/signoff.csv``, for release 1.0
as that file stood at its commit), which leaves out
the top's 8 partitions and 32 banks, and the placed counts the standard
cells of each level's final DEF (``flow/placed_cells.py``), every component
but fillers, taps, decaps, banks and partitions. Release 1.0 is
commit 526c442; the other columns are the layouts of commit 794b9c1, which
release 1.1 (commit b6164bc) rebuilds unchanged. The rows of release 1.2 are
the released layouts of commit a901bd9, counted the same way. The sign-off's
synthesized counts of release 1.2 come from its release runs, those of
release 1.3 from the whole runs on the layouts of commit 2546e15, and the
partition's of release 1.4 from its whole run of ``make signoff`` in a clean
clone of commit 762a1aa. The top's synthesized count of release 1.4 is
11,074, as in release 1.3.

The event table is sized by ``EVENT_ENTRIES`` (8 to 32) after the first
synthesis, and throughput does not depend on it. The first synthesis gave
59,786 cells at 8 entries, 69,730 at 16 and 91,321 at 32, so we set 8
entries, the count nearest the plan. No setting in range reaches 28,000. The
rest of the difference comes from the kit's cells and from units wider than
planned:

* The kit's flops have neither an enable pin nor a true output. The wide
  words that load once a round (gather buffers, scatter tails and output
  words) are clocked through gates of their own, and a register that is read
  inverted is held as its complement, so the synthesized partition keeps
  3,039 hold multiplexers (AO32) and 3,162 polarity inverters, against
  9,768 and 10,084 in release 1.0.
* The synthesized partition holds 13,443 flops against the 10,600 on which
  the floorplan estimate rests. The 20 aligners hold 2,180 against 1,700,
  each with its 44-bit FAS history, its frame position and the expected LLM
  and MFAS of the +20 check. The gather holds 2,281 against the 2,000 of its
  buffers, with the write register W1 and the bank request registers. The
  scatter holds 5,282 against 4,000.
* Layout adds buffers and hold cells, about 4,900 cells in a partition and
  19,800 in the top. The top has 14,841 buffers, for the register bus and
  bank nets across up to 760 um, the clock trunk and a buffer at every
  switching port, and 4,418 hold cells, most of them on the partition to R1
  and R1 to bank paths.

Release 1.2 adds 4,842 placed cells to the block (1.3%), most of them spare
cells (section "Change of release 1.2"). The table lists what the ECO added
and removed, by instance name from release 1.1's and the ECO'd final DEFs of
commit 129f682, with the two hold cells that commit a901bd9 added at the top,
which agrees with the placed counts above. Area is the cells'
``area`` attribute. Leakage is taken from the kit's Liberty views at TT
(0.7 V, 25 C), each cell in the views of its own threshold voltage, and every
spare is RVT. Both are estimates from the views, not results of a power run.

.. list-table::
   :header-rows: 1

   * - cells of release 1.2
     - cells
     - area (um2)
     - leakage at TT (nW)
   * - one spare group
     - 14
     - 1.502
     - 1.47
   * - spares of a partition, 21 groups
     - 294
     - 31.54
     - 30.8
   * - spares of the eight partitions
     - 2,352
     - 252.29
     - 246.5
   * - spares of the top, 62 groups
     - 868
     - 93.11
     - 91.0
   * - spares of the block
     - 3,220
     - 345.40
     - 337.5
   * - partition's patch, added (146 RVT, 76 LVT)
     - 222
     - 19.22
     - 104.1
   * - partition's old cones, removed
     - 28
     - 3.88
     - 11.8
   * - partition's repair buffer
     - 1
     - 0.07
     - 0.14
   * - top's patch, added (58 RVT, 10 LVT)
     - 68
     - 5.34
     - 13.6
   * - top's old cones, removed
     - 43
     - 4.23
     - 6.6
   * - top's repair buffers
     - 35
     - 2.76
     - 5.6
   * - top's listed hold cells (HB1xp67, RVT)
     - 2
     - 0.12
     - 0.10
   * - block, added less removed
     - 4,842
     - 472.67
     - 1,090.3

The kit's TT views give no ``cell_leakage_power`` for any cell (the library
default is 0). We take instead each cell's ``leakage_power`` entry without a
condition, which is the mean over the cell's input states. With every input
low, the state in which a spare stands, the state entries give 1.34 nW a
group, 9% less. The spares take 0.38% of the partition's standard-cell area
(8,315 um2 in its whole sign-off of release 1.1) and 2.1% of the top's own
(4,376 um2). The block's 337.5 nW of spare leakage is about 0.01% of the
chip's idle power of release 1.1 (2.944 mW). The partition's patch leaks more
than its 21 spare groups, because 76 of its cells are LVT as synthesis chose
them for the copied cones.

Data path
=========

Bit order
---------

All ordering follows from one rule. In ``rx_data[10p+9:10p]`` (physical lane
p, 0 to 9) bit 10p+0 is the first in time and bit 10p+9 the last. The same
holds for ``tx_data``.

* Logical lane 2p takes bits 10p+0, +2, +4, +6, +8 in that time order, and
  lane 2p+1 takes bits 10p+1, +3, +5, +7, +9.
* Inside a partition a lane moves as a group of 5 bits per cycle, bit 0 first
  in time. A 20-lane bus is 100 bits wide with lane i at ``[5i+4:5i]``.
* A 100-bit word of a lane holds 20 consecutive groups, with word bit 5c+j
  equal to bit j of group c, so word bit 0 is the earliest.
* Marker bytes are sent most significant bit first. FAS is F6 F6 F6 28 28
  (40 bits), byte 6 is LLM (0 to 239) and byte 7 is MFAS. Consecutive frames
  of a lane carry LLM + 20 mod 240 and MFAS + 20 mod 256.

On transmit, output lanes 2p and 2p+1 are interleaved back the same way
(``tx_data[10p+2j]`` is bit j of output lane 2p). Lane numbers are positions
in the port, not the logical lane identity carried in LLM.

Receive
-------

``rx_data`` is captured on the falling edge of the gated ``rx_clk`` and
written into an 8-entry mesochronous FIFO on the next rising edge. The writer
writes each cycle and ignores the read side. Its Gray pointer register
always holds the binary write pointer in Gray code, so it names the next entry
to be written.

On the core side the Gray pointer and the writer's active flag each pass two
synchronizer flops. The reader starts under one rule, the same in both FIFOs:

* It is idle after its reset, during a datapath clear and while the
  synchronized active flag is low. The transmit reader is also idle while
  the synchronized port enable (``tx_en``) is low.
* When idle with the active flag high, it counts the cycles in which the
  synchronized pointer differs from its value one cycle earlier.
* In the cycle in which it sees the fourth move, it loads its read pointer
  with the synchronized write pointer of that cycle less 3 and starts.
* From then on it reads the entry at its read pointer into its output
  register every cycle and advances the pointer by one. Because the
  synchronized pointer also advances by one a cycle, the read pointer trails
  it by 4 while it runs.

Waiting for four moves guarantees that the writer is really clocked and
running before the pointer is trusted. A disabled port's receive gate is shut,
so its pointer stands still and no start can happen against it. An idle
reader gives zero data with the valid flag low. When the writer's active flag
falls under a running reader, the reader stops and sends the aligners of its
port back to search.

Split and alignment
-------------------

The lane split register (stage S) holds the twenty 5-bit groups. Each lane
has an aligner, which works on the S groups.

* In search it compares the 40 FAS bits at each of the five bit offsets of
  each group. A match sets the frame position so that the first FAS bit is
  position 0, and the aligner enters confirm.
* In confirm it checks the next expected FAS, 130,560 bits later. A match
  enters in-frame, and a miss returns to search.
* In frame it checks each expected FAS. Five misses in a row return it to
  search and set the sticky loss flag.
* LLM (frame bits 40 to 47) and MFAS (48 to 55) are captured at the frame
  that the search finds and at each expected frame after it until the aligner
  returns to search, also where that frame's FAS check misses. The sticky
  marker-error flag is set by every capture whose LLM exceeds 239 and by every
  capture that does not step by 20 from the previous capture of the lock. The
  frame state does not change.

The delay, crossbar and transmit paths pass data whether or not a lane is in
frame. Only the rewriter needs the frame position.

Delay memory
------------

Each port owns four banks of 256 x 128 bits. A bank word holds 100 consecutive
lane bits and 10 parity bits (even parity over each 10-bit group). Bits 110 to
127 are written as zero and not read.

* Lane i lives in bank i/5, rows (i mod 5) x 51 to (i mod 5) x 51 + 50, as a
  ring of 51 words. Row 255 is not used.
* One slot counter, 0 to 19, advances each cycle and drives both schedules.
  In slot s the write scheduler writes lane s and the read scheduler reads
  lane (s + 10) mod 20.
* The gather buffer of lane i takes the S group of slot s at position
  (s - i) mod 20, so the word of lane i is complete in slot i.
* Each lane counts the words written since the last clear (its fill count,
  saturating at 63) and keeps a ring index, the word count mod 51. Both
  advance when the word is loaded into the write register W1. The first word
  after a clear is written at ring index 0.

The delay d of lane i is split into d = 100Q + R. In the lane's read slot, with
k the newest word written, the scheduler reads word k - Q. The word is joined
to the tail of the previous raw word of the lane by one shared funnel, so that
the output word takes its first R bits from the tail. The tails are held in
flops, one word per lane, and are not read again from the banks.

The bank model in the kit ORs a write into the old word and starts unknown,
so it cannot hold a ring. We use a project model of ``fakeram_256x128`` with the
same pins, a write that replaces the word, read data one cycle after the
address, a read-before-write order and unknown data while ``ce_in`` is low.

Fill rule
---------

Until the ring holds the word that a read needs, the read is empty.

* A read of lane i is empty when its fill count is below Q + 1.
* An empty read issues no bank access, gives out a zero word with no frame
  tag, skips the parity check and clears the tail.
* After a clear, the first word of every lane is written whatever it holds.

Seen from the outputs, each lane is a delay line that starts filled with
zeros at the last clear.

Delay changes
-------------

``DELAY[i]`` is sampled once a round for lane i, five cycles ahead of its read
slot, and Q and R change together at that read.

* If Q changes, the read of word k - Q with the new Q still takes place and
  loads the tail, but the output word is empty. A change of Q therefore costs
  one 100-bit word of zeros, after which the lane runs at the new delay.
* If only R changes, the new R applies at that read. The output repeats
  (larger R) or drops (smaller R) d_new - d_old bits at the word boundary,
  and nothing else changes.

Crossbar and rewriter
---------------------

The crossbar register (stage X) gives output lane j the data group, empty
flag, FAS tag and tag offset of input lane ``XBAR_SEL[j]``. A value of 20 or
more gives a zero lane with no tag. A change of ``XBAR_SEL`` takes effect
between two groups. The LLM and MFAS that the rewriter keys on are not
carried through the crossbar. Each entry's key is compared in the cycle
before a tag reaches stage X, using the entry as it will stand in the tag's
cycle and the aligner bytes of the input lane that ``XBAR_SEL`` names for the
entry's output lane in the cycle of the compare.

The scatter output marks the group that holds the first bit of FAS byte 1,
with the bit's offset in the group. A tag is given at each place where the
aligner expects FAS, found or missed, on a non-empty word of a lane that is in
frame when that group reaches stage O.

The rewriter holds ``EVENT_ENTRIES`` entries. Each names an output lane
position, a key (LLM or MFAS value), a byte (FAS byte 1 to 5, LLM or MFAS),
an operation (replace or XOR) and a value.

* An entry matches a tag on output lane j when it is enabled, its lane is j
  and its key equals the LLM or MFAS captured on the tag's input lane. These
  are the received values, so a rewrite of the MFAS byte does not change which
  entries match.
* Entries are sampled at the tag and act on the whole frame head after it.
* Byte b covers frame bits 8b to 8b + 7 after the FAS start (FAS bytes are
  b = 0 to 4, LLM b = 5, MFAS b = 6).
* Several matching entries on one byte apply in ascending entry order. A
  replace sets the byte to its value and an XOR flips it by its value, so the
  result is the last replace's value (or the received byte) XORed with every
  later XOR value.

The rewriter has two stages (M1 match, M2 apply) and a fixed data latency of
two cycles.

Transmit
--------

The transmit FIFO interleaves the rewriter's output onto the ten physical
lanes, writes one entry each core cycle and is read on the gated ``tx_clk``
under the start rule above. Its output register is the block's ``tx_data``.
It is loaded with zero whenever the reader is not running or the port is
disabled, so a disabled port sends zeros.

Sizes and margins
=================

All figures in this section are derived from the rules above. None of them
was measured.

Rates and frame
---------------

============================================ ==================================
quantity                                     value
============================================ ==================================
core period                                  0.894 ns (1.1181 GHz)
bits a port moves each cycle, each way       100
throughput, 8 ports x 100 bits x 1.1181 GHz  894 Gb/s
logical lane rate                            5.59 Gb/s, 178.9 ps a bit
lane bits per core cycle                     5
frame period on a lane                       130,560 bits = 26,112 cycles
                                             (23.35 us)
longest delay                                4,800 bits = 48 words = 960
                                             cycles (858.6 ns)
worst start of data                          one bit after a FAS start
first whole FAS                              130,559 bits after the start of
                                             data
end of the confirming FAS                    261,158 bits (52,232 cycles)
                                             after the start of data
receive pipeline to S and aligner's check    about 10 cycles (7 + δrx to S)
lock time, at most                           two frame periods and 20 core
                                             cycles (52,244 cycles, 46.7 us)
                                             after data with FAS starts at
                                             the receive pins
============================================ ==================================

A lane carries FAS once in 26,112 core cycles, so a testbench gives each
logical lane its own stream and places its first FAS early in the run.

Slot schedule and ring
----------------------

Take word w of lane i and let c be the cycle in slot i in which the word is
complete and selected by the write mux. Edge c + 1 ends that cycle. The
table lists the events of this word.

========================================================= ================
event                                                     edge or cycle
========================================================= ================
groups of word w at S                                     cycles c - 20 to
                                                          c - 1
W1 loaded, fill count and ring index advance              edge c + 1
partition write register (bank edge 0)                    edge c + 2
top request register R1 (bank edge 1)                     edge c + 3
bank writes the word (bank edge 2)                        edge c + 4
read slot of lane i, newest word k = w                    cycle c + 10
partition read address register (bank edge 0)             edge c + 11
R1                                                        edge c + 12
bank reads (bank edge 2)                                  edge c + 13
R3, R4, partition read register                           edges c + 14 to
                                                          c + 16
funnel register                                           edge c + 17
lane output register loaded                               edge c + 18
groups of the read word leave the scatter (stage O)       cycles c + 18 to
                                                          c + 37
========================================================= ================

At d = 0 a group at S in cycle n is at O in cycle n + 38, so the read side
trails the aligner by 190 lane bits, and by 190 + d bits at delay d.

The read of word k - Q reaches the bank at edge c + 13. That word was written
at edge c - 20Q + 4, and its row is written next by word k - Q + 51 at edge
c + 20(51 - Q) + 4.

========= ==== ============ =============== ======== =============== ==========
delay     Q    word read    its write       read     next write of   overwrite
                                            after    that row        after read
                                            write
========= ==== ============ =============== ======== =============== ==========
0         0    k            edge c + 4      9        edge c + 1024   1011
4,800     48   k - 48       edge c - 956    969      edge c + 64     51
========= ==== ============ =============== ======== =============== ==========

Margins are in core cycles. In general a read follows its write by 9 + 20Q
cycles and precedes the next write of its row by 20(51 - Q) - 9 cycles, so
both margins are positive for all Q from 0 to 48. A word is therefore not read
before its write, nor overwritten before its read. The testbench asserts both.

The schedule alone needs a ring of 49 words (48 back plus the newest), which
would leave 11 cycles at d = 4,800. The tail is held in flops and needs no
row. We use 51 words because five rings of 51 fill 255 of the 256 rows, and
the two spare words add 40 cycles of margin.

The read of a word enters the bank one cycle earlier in its pipeline than the
write, because the write passes W1 and the partition write register while the
read address comes from one register. At a given bank edge the write is
therefore for lane s and the read for lane (s + 11) mod 20. Lane s sits in
bank s/5 and lane s + 11 two or three banks further on (mod 4), so a write and
a read do not meet in one bank in operation.

Bank bus
--------

The partition registers the address at bank edge 0 and registers the read
data at edge 5, one cycle inside the six allowed. Each port's buses carry 242
wires.

========================= =========
signal                    wires
========================= =========
write enable, address     1 + 10
write data and parity     110
read enable, address      1 + 10
read data and parity      110
total for a port          242
total for 8 ports         1,936
========================= =========

Aligner margin
--------------

The rewriter keys on the LLM and MFAS that the aligner captured, and they must
belong to the frame whose FAS reaches the rewriter.

* The marker bytes end at frame bit 55, 56 bits after the FAS start.
* At d = 0 the FAS start reaches O 190 bits (38 cycles) after it passed S.
  At least 175 bits are needed, which leaves 15 bits to spare.
* The group holding bit 55 is at S at most 11 cycles after the group of the
  FAS start, so the aligner's capture pipeline has about 26 cycles before its
  values are sampled with the tag.
* At the longest delay the read side trails by 190 + 4,800 = 4,990 bits, far short of
  the next frame, so the captured values are still those of the tagged frame.

Latency
-------

The latency from the receive pins to the transmit pins is fixed up to the
phase of the two mesochronous FIFOs. We count it from the ``rx_clk`` edge
after which the SerDes drives a word to the ``tx_clk`` edge after which the
block drives the same word, at d = 0.

Let δrx be the time from the ``rx_clk`` edge that advances the receive write
pointer to the first core edge that samples the new pointer, and δtx the time
from the core edge that advances the transmit write pointer to the first
``tx_clk`` edge that samples it. Each lies in (0, 1] core cycle and is set by
the phase of its clock against ``core_clk`` at the FIFO, clock insertion
included.

======================================================= ===================
step                                                    time in core cycles
======================================================= ===================
SerDes drives the word at the receive pins              0
capture on the falling ``rx_clk`` edge                  0.5
FIFO entry written, Gray pointer advances               1
first synchronizer flop                                 1 + δrx
second synchronizer flop                                2 + δrx
read pointer reaches the entry (trails by 4)            5 + δrx
stage A (FIFO read register)                            6 + δrx
stage S (lane split)                                    7 + δrx
stage O (scatter output), 38 cycles after S             45 + δrx
stage X (crossbar)                                      46 + δrx
stage M1                                                47 + δrx
stage M2                                                48 + δrx
transmit FIFO entry written, Gray pointer advances      49 + δrx
first transmit synchronizer flop                        49 + δrx + δtx
second transmit synchronizer flop                       50 + δrx + δtx
read pointer reaches the entry                          53 + δrx + δtx
transmit output register drives the pins                54 + δrx + δtx
======================================================= ===================

The latency L at d = 0 is therefore 54 + δrx + δtx core cycles.

====================== ============================
unit                   window at d = 0
====================== ============================
core cycles            54 < L <= 56
lane bit times         270 < L <= 280
nanoseconds            48.3 < L <= 50.1
====================== ============================

At delay d the window moves by d lane bit times. Only δrx and δtx depend on
the clocks' phases, and the other 54 cycles are fixed counts. The window is
fixed from one start of the readers to the next. Where a core edge falls
within a few picoseconds of an ``rx_clk`` or ``tx_clk`` edge, the synchronizer
can resolve either way, so at that phase a restart can move the latency by one
cycle within the window. The SerDes on the transmit side samples the word one
``tx_clk`` period after the edge that launches it.

In each FIFO an entry is read 5 + δ cycles after it is written, so the read
comes at least 5 cycles after the write and at least 2 cycles before the entry
is written again 8 cycles later.

Clocks
======

============== ========= ============================== ==============================
clock          period    source                         what it clocks
============== ========= ============================== ==============================
``core_clk``   0.894 ns  instrument synthesizer, west   root region, then 17 regional
                         edge                           gates and one free branch
``rx_clk``\ n  0.894 ns  port n SerDes receiver, outer  receive capture and FIFO write
                         edge                           side of partition n
``tx_clk``\ n  0.894 ns  port n SerDes transmitter,     transmit FIFO read side and
                         outer edge                     output register of partition n
``apb_clk``    10 ns     board controller, west edge    APB side of the register hub
``scan_clk``   10 ns     test pin, west edge            every register in shift mode
============== ========= ============================== ==============================

All clocks are asynchronous to each other. The receive and transmit clocks
share the core reference, so their FIFOs never fill, but their phase is
unknown at reset.

Core clock trunk
----------------

The root region is a fence beside the ``core_clk`` pin at the west end of the
band. It contains the test clock mux (``test_mode`` selects ``scan_clk``), the
free branch, the 17 regional gates and their enable registers.

* ``u_g_port0`` to ``u_g_port7`` feed each partition's ``core_clk`` pin.
* ``u_g_bank0`` to ``u_g_bank7`` feed each port's bank group.
* ``u_g_top`` feeds the register hub's spine and global registers.
* The free branch clocks the enable registers, the reset synchronizers, the
  port sequencers and the hub's crossing.

Each gate's enable comes straight from its own register, which holds the
final value (sequencer state, the hub's clock request or the reset hold)
because there is no time for logic between register and gate. The 17
registers and gates are LVT and are placed side by side in the root region.
The gates' test enable is ``scan_en``, so shift mode always passes the clock.

From the root, the trunk runs east along the spine in the middle of the band
on M7 with a double-width rule and LVT repeaters, and branches north and
south to each partition pin and into each bank group. The trunks are matched
in length, so the west partitions are padded to the east ones. The trunks of
``u_g_port``\ p and ``u_g_bank``\ p run side by side with the same stages,
because about 2,600 registered paths cross each partition boundary between
these two branches and their hold slack at FF is only 1 to 13 ps before skew.
The longest trunk, to ``u_port3`` and ``u_port7``, is about 670 um. With about
90 ps in the mux, gate and root buffers it must carry the clock at about
0.35 ps/um (estimate).

Clock budgets
-------------

These are the budgets for each region at SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - region
     - nominal
     - derated
     - skew
   * - root to partition pin
     - 320 ps
     - 336 ps
     -
   * - inside a partition
     - 230 ps
     - 242 ps
     -
   * - partition leaves, total
     - 550 ps
     - 578 ps
     - 100 ps across the block
   * - bank groups (SRAM clock pins, R1, R3, R4)
     - 550 ps
     - 578 ps
     - about 20 ps to the matching partition's boundary registers
   * - top logic and free branch
     - 550 ps
     - 578 ps
     - balanced to the partition leaves
   * - ``rx_clk`` and ``tx_clk`` trees
     - 350 ps at most
     -
     - 80 ps

The derated insertion of 578 ps leaves 12 ps against the limit of 590 ps.
Each figure on a path into or out of a bank rests on the bank's typical-only
timing view and is an estimate.

The gate enable path is the tightest one-cycle path of the trunk. Its
register is a leaf of the free branch and launches after the full trunk delay,
while the gate captures near the root.

=========================================== =========
term                                        value
=========================================== =========
period                                      894 ps
capture clock at the gate, early derated    +48 ps
launch clock at the register, late derated  -578 ps
setup uncertainty                           -27 ps
gate enable setup, LVT, kit SS view         -50 ps
left for clock-to-output and wire           287 ps
=========================================== =========

One LVT register and a short wire fit easily. Three RVT OR3 gates after an RVT
register need about 323 ps with the derate and do not fit.

Partition clocks
----------------

The partition's ``core_clk`` pin is already gated at the top and is the
partition's free domain (port registers and boundary registers). The
datapath sits behind a second gate inside the partition.

* The datapath clock is gated by the registered port enable, or while core
  reset is active and for 16 cycles after it ends.
* A datapath clear is asserted while core reset is active and for the first 4
  datapath cycles after the registered port enable rises. It sends the
  aligners to search, clears the slot counter, the gather and scatter state
  and the fill counts, and restarts the core sides of both FIFOs.
* The receive root is a scan mux of ``rx_clk`` and ``scan_clk``, followed by a
  gate. On the free side of the gate, ``rx_rst_n`` and the port enable are
  each synchronized by two flops.
* The receive gate is open while the synchronized port enable is high, for the
  first 8 cycles of a receive reset, and for 16 cycles after the reset ends.
  A receive reset held longer than 8 cycles on a disabled port leaves the gate
  shut.
* The partition's core reset is also synchronized into the receive root. While
  it is seen there, the receive gate is open and the 8-cycle window restarts.
  The window counter has no known value at power-up, so a receive reset held
  from power-up reaches its domain only through this path, and the core reset
  that follows power-up must therefore overlap it.
* The transmit clock has the same structure. Its gate stays open for one more
  cycle after the synchronized enable falls, so the transmit reader and output
  register see the enable low.

Enable and disable
------------------

A small sequencer for each port in the root region orders the gates and the
partition's ``port_enable``, with K = 16 cycles.

* On enable, the port and bank gates open at t and ``port_enable`` rises at
  t + 16. The partition's datapath gate then opens, the datapath clear runs
  for 4 cycles, and the receive and transmit gates open once the enable has
  crossed into their domains.
* On disable, ``port_enable`` falls at t and the port and bank gates close at
  t + 16, after the partition has stopped its bank requests and closed its
  receive and transmit gates.
* A change of ``PORT_ENABLE`` during a sequence is acted on when the sequence
  ends.

K must cover the longest chain of registers behind one gate that has to see a
change before the gate closes.

.. list-table::
   :header-rows: 1

   * - chain
     - cycles
   * - disable, bank path: partition enable register, bank request registers
       cleared, R1, bank sees no access
     - 4
   * - disable, receive and transmit: partition enable register, two
       synchronizer flops and phase, gate enable register, extra transmit cycle
     - 6
   * - disable, status: the same, then two flops back into ``PORT_STATUS``
     - 9
   * - core reset released on a disabled port: last reset pipeline stage,
       partition input register, hold counter, datapath gate enable, first
       cleared edge
     - 7

K = 16 leaves at least 7 cycles of margin and fits a 4-bit counter.

Resets
======

Each clock domain has one active-low reset: ``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n7``, ``tx_rst_n0`` to ``tx_rst_n7`` and ``apb_presetn``. Each is
synchronized by two flops in its own domain and then acts synchronously,
because no scan flop of the kit has an asynchronous reset. ``core_rst_n`` is
synchronized once in the root region and reaches the hub, the bank groups and
every partition through the same three-stage pipeline. The receive and
transmit resets enter their partition raw and are synchronized there on the
free side of their gates.

Minimum lengths
---------------

====================== ================ ==================================================
reset                  minimum          what it must cover
====================== ================ ==================================================
``core_rst_n``         64 ``core_clk``  6 cycles to reach every core register (2
                       cycles           synchronizer flops, 3 pipeline stages, the
                                        partition input register), about 34 cycles for
                                        the APB side to see the core side not ready (3
                                        ``apb_clk`` cycles), 11 cycles for it to end an
                                        access in flight and lower its request, and 3
                                        cycles for the core side to see the request low.
                                        Total 54.
``rx_rst_n``\ n        16 ``rx_clk``    2 for the synchronizer, 2 for the gate enable
                       cycles           register and the gate, 8 clocked cycles in reset,
                                        and 4 in which the core side sees the writer
                                        inactive (2 flops, phase, reader state). Total 16.
``tx_rst_n``\ n        16 ``tx_clk``    The same as the receive reset, with the transmit
                       cycles           reader in place of the writer.
``apb_presetn``        4 ``apb_clk``    2 for the synchronizer, 1 to clear the APB side
                       cycles           state and 1 for ``PREADY`` and ``PSLVERR`` to
                                        settle low.
====================== ================ ==================================================

Core reset alone
----------------

* Every core register returns to its reset value, including ``PORT_ENABLE``.
  Every port is therefore disabled after a core reset and must be enabled
  again by software. ``port_enable`` falls at once, without the disable
  sequence.
* All 17 gates and the datapath gate of each partition are held open during the
  reset and for 16 cycles after it, so a disabled port still resets and
  leaves reset.
* The datapath clear runs in each partition. The aligners return to search,
  the fill counts clear and both FIFOs restart. The transmit writer reports
  inactive, so a transmit reader that is still clocked stops.
* The receive and transmit domains are not reset. Their gates are held open
  while the core reset is seen in their domain, close once the low port enable
  reaches them, and ``tx_data`` goes to zero.
* Bank contents are kept. The fill counts make them unreadable.
* APB accesses during the reset, and until the APB side sees the core side
  ready again, end with ``PSLVERR`` and have no effect.

Receive reset alone
-------------------

* The receive domain of that port clears its write pointer and its active
  flag, and its gate opens for the first 8 cycles of the reset.
* The core-side reader sees the writer inactive, stops and sends the port's
  aligners to search. Zero groups enter the lanes, so after the pipeline and
  the delay the port sends zeros on all lanes.
* After the reset ends, the gate stays open for 16 cycles (longer if the port
  is enabled), the writer runs and the reader starts under the start rule.
  Data then returns with a latency inside the window.
* Core registers, other ports and the bank contents are not affected.
  ``PORT_STATUS`` shows the receive domain in reset.

Transmit reset alone
--------------------

* The transmit reader stops and the output register drives zero. The gate
  opens for the first 8 cycles of the reset.
* The core side keeps running and keeps writing the transmit FIFO.
* After the reset ends, the reader starts under the start rule and data
  returns with a latency inside the window.
* ``PORT_STATUS`` shows the transmit domain in reset.

APB reset alone
---------------

* The APB side of the hub returns to idle and lowers its request. An access
  that the core side has already taken is completed there, and its result is
  dropped.
* The next access waits until the APB side sees the previous acknowledge low.
* No core register changes.

Floorplan
=========

Partition
---------

The partition is about 150 x 75 um (2:1) at 52% starting utilization, routed
on M1 to M6 with power pins on M6. Data flows through it in a U: receive from
the outer long edge to the inner long edge in the west half, and transmit back
from the inner edge to the outer edge in the east half. The gather buffers,
write mux and crossbar carry 100 to 200 bits between twenty lanes, so the
placement keeps them in bands along that flow.

========================= ================================================
edge                      pins
========================= ================================================
outer, west half          ``rx_clk``, ``rx_rst_n``, ``rx_data``
outer, east half          ``tx_clk``, ``tx_rst_n``, ``tx_data``
inner, west half          bank write bus
inner, east half          bank read bus
inner, middle             ``core_clk``, ``core_rst_n``, ``port_enable``,
                          register bus, test
========================= ================================================

North copies are placed R0 with the inner edge down. South copies are mirrored
about X so that their inner edge faces up.

The flops dominate the area. The floorplan rests on about 10,600 flops a
partition.

=============================================== =========
group                                           flops
=============================================== =========
gather buffers, 20 x 100                        2,000
scatter tails, 20 x 100                         2,000
scatter output words, 20 x 100                  2,000
FIFO entries, 2 x 8 x 100                       1,600
aligners, 20 x about 85                         1,700
boundary, pipeline and table registers          1,300
total                                           10,600
=============================================== =========

As scan flops of 1.35 x 0.27 um (0.36 um2) they take about 3,860 um2. At 52%
of 150 x 75 um the cells may occupy 5,850 um2, which leaves about 0.11 um2
for each of the other 17,400 cells.

A count from the unit rules in this document gives more. The crossbar
register with the carried LLM and MFAS holds about 520 flops, the port
registers about 860, the per-lane delay state (Q, R, ring index, fill count)
about 500, the boundary registers about 520 and the other pipeline stages
about 700, and each aligner needs its previous or expected LLM and MFAS for
the +20 check. That gives about 12,700 flops. With the same mix of other
cells the partition would grow to about 157 x 78 um and the die to about
680 x 382 um (estimate). The first synthesis counts the flops, and the
floorplan follows its count.

Top
---

The die is about 660 x 375 um.

* Four partitions stand on the north edge and four on the south edge, from
  x = 8 um, with channels of at most 12 um between partitions and between a
  partition and the band. ``u_port0`` to ``u_port3`` are north and
  ``u_port4`` to ``u_port7`` south, each row from west to east.
* The SRAM band fills the middle and is about 190 um high. It holds the north
  ports' bank row (84 um), a spine of about 20 um for the trunk and the
  register bus, and the south ports' bank row.
* The west end of the spine holds the root region, the register hub and the
  reset synchronizers, beside the ``core_clk``, ``scan_clk`` and APB pins at
  mid-height of the west edge.
* Each bank group lies under its partition, one bank pair under the write-bus
  half and one under the read-bus half. A pair is a bank mirrored about Y, a
  pin channel of about 14 um and a bank unmirrored, so that both pin edges
  face the channel. North banks have their clock and address pins at the top,
  and south banks are mirrored about X to put them at the bottom. R3 and the
  tie cells sit in the pin channel, and R1 and R4 at the band edge under the
  matching partition pins.
* The top routes signals on M1 to M7 and keeps M8 and M9 for supply.

Hold into the banks is about 50 ps at every corner. We meet it with the wire
from R1 and delay cells on the R1 outputs, because a later bank clock would
take the same margin from the partition to R1 paths. About 2,600 hold cells
are reserved in the top's cell estimate for these and the boundary paths.

Power grid
----------

Each partition has M1 rails and M5 and M6 straps. The top has an M7 to M9 mesh
over everything and M5 straps over the banks down to their M4 rails, and is
fed from a bump array on M9. The static IR-drop limit of 3% per rail is split
into 1.0% inside a partition and 2.0% at the top, because the drops of the two
levels add. Each active bank is taken at 5 mW.

With all ports disabled the partition and bank gates are closed and the
receive and transmit trees are gated in each partition. What remains is the
free branch, the hub and leakage, which is how the idle power stays within
15% of full load.

Test
----

Scan chain 2p + c passes a segment of the top's flops near bank group p and
then chain c of partition p, 16 chains in all. In release 1.4 partition chain
0 holds 6,590 flops and chain 1 holds 6,591, stitched by location as in
release 1.1, against 6,632 and 6,633 in release 1.3, 6,723 and 6,722 in
release 1.2, 6,721 and 6,722 in
release 1.1 and 6,865 and 6,866 in release 1.0. The top stitches no flop of
its own. The top's spare flops are tied and stand on no chain (section
"Change of release 1.2"). A lockup latch stands where a chain passes from a
rising-edge flop of one clock to a rising-edge flop of another.
Where a rising-edge flop feeds a falling-edge flop, or the reverse, the two
are stitched directly, because launch and capture are already half a shift
cycle apart. Such a chain shifts half a cycle fewer at each of these links.

Change of release 1.4
=====================

Release 1.4 mends the rewriter's windows, so that a frame head whose tag has
passed finishes with the entry as it stood at its tag, as section "Crossbar
and rewriter" gives, whatever later writes do to that entry. The interface
specification gives the boundary (section "Where requests meet").

* The change is a third set of patches in ``eco/`` (``rtl_1_4.patch``,
  ``tb_1_4.patch``), applied after those of release 1.3. The model and the
  vectors do not change.
* Each entry keeps one window of 20 flops: its output lane, the byte's place,
  the value in transmit order and the replace flag. The place starts at
  8b + offset + 8 bits after the first bit of the tagged group and falls by
  5 each cycle, and bit k of a group takes value bit k + 8 - place while the
  place lies from k + 1 to k + 8. Every tag on the entry's lane loads the
  window, matched or not, and an unmatched load carries a zero value.
* A write to an entry hands the entry's window, with a load of the same
  cycle, to one spare window and empties the entry's own, so that the old
  head finishes from the spare while tags on the entry's new lane load the
  new entry. The latest byte (MFAS at offset 4) starts at place 60, so a
  handed window ends within 12 cycles. Requests at a partition pin are at
  least 15 cycles apart (interface specification, section "Register bus"),
  so one spare serves every write.
* The windows of release 1.1 (lane, wait count and 12-bit flip and clear
  windows, 33 flops an entry) are gone. The entry windows and the spare take
  180 flops a partition in place of 264, and the rewriter takes the event
  table's write strobes of release 1.3 as an input.
* The partition is laid out anew by its own flow as in release 1.3, with
  release 1.1's settings, outline, pins and floorplan, and its abstract equals
  release 1.1's. It starts placement at 52.56% utilization.

Change of release 1.3
=====================

Release 1.3 changes the rewriter's key compare and the aligner's marker
check, which now work as sections "Crossbar and rewriter" and "Split and
alignment" give. The interface specification gives the last ``cfg_ack``
cycle that reaches a tag (section "Where requests meet").

* The change is a second set of patches in ``eco/`` (``rtl_1_3.patch``,
  ``model_1_3.patch``, ``tb_1_3.patch``), applied after those of release 1.2.
* Each entry's key is compared in the cycle before the tag reaches stage X,
  from ``event_next``, the table of the next cycle, which the register file
  forms from a write strobe decoded a cycle ahead from the bus pins. The
  entry's source lane is indexed through ``XBAR_SEL`` and the LLM or MFAS
  through the source lane, so the compare's path starts at a register. The
  key scan's 160 result flops, its step and scanned bytes (36 flops) and its
  ten clock gates are gone, and eight result flops and eight write strobes
  are new.
* An ECO of release 1.2's partition would have had to remove 188 flops from
  the scan chains and ten gates from the clock tree, so the partition is laid
  out anew by its own flow, with release 1.1's settings, outline, pins and
  floorplan, in ``build/eco/port``. Its abstract must equal release 1.1's
  byte for byte (``make eco-port-abstract``), which keeps release 1.1's
  routed top and the top's ECO of release 1.2 (section "Change of release
  1.2"), now run on the new partition's views.
* The partition starts placement at 52.90% utilization in that outline.
* The new partition carries no spare groups. Release 1.2 added them in its
  ECO stage, which the partition's own flow does not have.

Change of release 1.2
=====================

Release 1.2 adds continuous parity injection, ``PARITY_INJECT[9]``, and a
revision field in ``CONFIG[23:16]`` (interface specification, sections
"Global registers", "Parity injection" and "Where requests meet"). We make it
as an ECO on the routed databases of release 1.1 (commit b6164bc), so that the
pins, outlines, placed cells and clock trees of release 1.1 stay and only the
cones of the changed registers, the spare cells and the nets that they touch
are new.

Taking the change
-----------------

The folders of the frozen design (``rtl/``, ``constraints/``, ``model/``,
``tb/`` and ``tests/cases/``) do not change, and the lock still compares them.
The change is a set of patches to the RTL, the model and the bench in
``eco/``. ``make eco-source`` copies the frozen folders into the build
folder, applies each patch to the copy without fuzz and writes the directed
vectors anew with the patched generator. A patch that does not apply exactly
stops the build.

* Each level's patched RTL is synthesized by the rules of its release 1.1
  flow, with the same script, constraints, libraries and settings. The same
  rules on the frozen sources give release 1.1's netlists byte for byte
  (``make eco-synth-check``).
* The ECO stage starts from release 1.1's final database of the level. make
  rebuilds release 1.1's levels only where a key changed and holds them to
  the hashes committed from the clean rebuild of b6164bc.
* The change lists name the registers whose next state the change alters.
  The stage copies their input cones from the resynthesized netlist into the
  database. Copied cells are named ``eco_N``, and named cells such as the
  revision's tie cells keep their RTL names.
* Gates left without a load are swept. The new flops are created as scan
  flops, clocked and scan-enabled like ``u_regs.inject_arm``, and stitched
  into chain 0 just ahead of it. The ECO writes the partition's chain record
  two flops longer.
* The spare groups are added. New cells start at the middle of their
  neighbours and are legalized with every start cell locked.
* Repair of slew, setup and hold follows, in both modes at SS and FF, with
  the start cells untouched, so no start cell is resized or moved. Hold
  repair pads only the endpoints that miss the margin.
* At the top, a hold cell then goes ahead of each endpoint listed in
  ``eco/hold_cells_top.txt``. The router's timing reads two bank-group scan
  inputs 10 to 13 ps better at FF than the sign-off's extraction, so its
  repair leaves them alone, and the sign-off found one of them 0.7 ps short
  on the layout before the list (``runs/release_1_2_eco.rst``).
* The ECO's nets are routed from M2 at both levels. Tied on M1, the spares'
  inputs broke V0.M1.AUX.3 at the top.
* The touched nets are rerouted incrementally and the rows filled. The stage
  writes the database, DEF, netlist and GDS, and for the partition the
  abstract and the SS, TT and FF timing views, by release 1.1's scripts.
* The top takes the ECO'd partition's views and its own patch.

.. list-table::
   :header-rows: 1

   * - level
     - changed registers
     - cells added by the patch
     - cells removed
     - nets touched
   * - partition
     - ``u_regs.inject_arm``, ``u_regs.cfg_rdata[9]``, new
       ``u_regs.inject_cont`` (``PARITY_INJECT[9]``) and
       ``u_regs.inject_cont_hit``
     - 222 (220 gates, 2 flops)
     - 28
     - 320
   * - top
     - ``u_reg_hub.result_rdata[16]`` to ``[23]``
     - 68 (60 gates, 8 tie cells)
     - 43
     - 153

``u_regs.inject_cont_hit`` holds ``inject_cont`` of the cycle before and is
cleared by the core reset. The arm clears on a word only where both are 0, so
a word checked in a continuous run does not clear a single shot written in
the cycle of its check.

Bounds
------

The sign-off's frozen check compares each ECO'd level with release 1.1's
final layout. It keeps the ports, pins, pin order, outline, placement and
clock tree, except the new registers, the spare flops (which stand on no
clock) and the gates of the old cones, which it names one by one. Its goals
bound the change of each level.

We wrote the bounds before the first full round, from the patch alone
(``make eco-port-dry``, ``make eco-top-dry``) and from a trial of the spares
alone on release 1.1's layout (``make eco-port-trial``, ``make
eco-top-trial``). Hold repair may add two buffers at each endpoint that the
patch changes, five in the partition and eight at the top. The partition's
trial rerouted 39 nets, 18 of them neighbours of the 21 new nets, and the
bound allows neighbours at that rate. The top's trial rerouted 6,011 nets, of
which 5,949 are unchanged nets to which the router's incremental pass adds M1
patches at pins that release 1.1's final top lacks.

.. list-table::
   :header-rows: 1

   * - figure
     - partition bound
     - top bound
     - top, measured
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells removed
     - 28
     - 43
     - 43
   * - cells added
     - 530
     - 952
     - 911
   * - nets rerouted
     - 661
     - 6,317
     - 369

The top's figures come from the frozen check of its release run (commit
a901bd9). Routed from M1 (commit 129f682) the same check counted 909 cells
added and 5,719 nets rerouted, most of them unchanged nets whose pins the
router patched on M1. The partition's figures on its final layout come from
its release run, equal to those of its whole sign-off with ``--record`` on
commit 129f682 (496 cells added, 28 removed, none moved or resized, 457 nets
rerouted). An earlier
run on the partition, before the slew repair of its new nets that commit
129f682 added, gave 495 cells added, 28 removed, none moved or resized and 482
nets rerouted. The partition's patch was revised once after the bounds were
written, for ``u_regs.inject_cont_hit``, and stays inside them.

Revision
--------

``CONFIG[23:16]`` reads the revision, 0x01 in releases 1.2 to 1.4 and 0 in
releases 1.0 and 1.1. Releases 1.3 and 1.4 keep the value, so software cannot
tell them from release 1.2 by this field. Each bit comes from a kit tie cell of its own, instantiated in
the RTL behind the wrapper ``tie_cell`` as the clock gates stand behind
theirs, so that synthesis and layout keep it as a cell under its RTL name.

======== ====================== ===================================================
bit      cell                   instance
======== ====================== ===================================================
0        TIEHIx1_ASAP7_75t_R    ``u_reg_hub.g_revision[0].u_tie.g_high.u_cell``
1 to 7   TIELOx1_ASAP7_75t_R    ``u_reg_hub.g_revision[k].u_tie.g_low.u_cell``
======== ====================== ===================================================

A later revision is set in metal alone. For each bit that changes, the loads
of the bit's net are rewired to the tie-high or tie-low cell of a spare group
nearby (the hub holds 20 groups), and the bit's own tie cell is left with its
output open. The tie cells feed the read data cones of
``u_reg_hub.result_rdata[16]`` to ``[23]`` directly, so a new revision needs
no gate.

Spare cells
-----------

The top carries groups of 14 spare cells for later changes in metal. The
partition of release 1.2 carried them too, and those of releases 1.3 and 1.4
carry none (section "Change of release 1.3").

========================= ======= ===========================================
cell (all _ASAP7_75t_R)   count   use
========================= ======= ===========================================
TIELOx1                   1       the group's tie, which holds every input
SDFHx1                    1       a register bit, a scan flop so that it can
                                  join a chain
INVx1                     2       an inverted enable or select
NAND2x1, NOR2x1           2 each  a changed decode or enable condition
AOI21x1, OAI21x1          1 each  a decode with a term added or taken out
AO22x1                    1       a read-data bit with a select
XOR2x1                    1       an inversion under a condition
BUFx2                     1       a long or heavily loaded net
TIEHIx1                   1       a constant 1, such as a revision bit
========================= ======= ===========================================

We set the mix from the gates that this ECO used and from the small fixes that
a block like this usually needs.

* The partition's cone copy used INVx1 59, AND2x2 56, OR2x2 23, OA332x1 18,
  NAND2x1 12, AND3x1 8, OR3x1 5, NOR2x1 5, AO32x1 5, AO21x1 5 and a few of
  others. The top's used INVx1 30, AO332x1 8, the 8 tie cells, AND4x1 5,
  AO32x1 4, AND2x2 4 and AO331x1 3. Synthesis builds a whole cone anew, so
  these counts are larger than a change needs.
* By hand in metal the same change needs a scan flop, two inverters, a NAND2
  and NOR2 pair for the arm's clear condition and an AO22 or AOI21 for the
  read bit. One group holds that.
* The usual small fixes are an inverted enable (INVx1, or XOR2x1 where the
  inversion has a condition), a changed decode (NAND2x1, NOR2x1, AOI21x1,
  OAI21x1), a register bit (SDFHx1 with AO22x1 for its read), a weak net
  (BUFx2) and a constant (TIEHIx1 or the group's TIELOx1). AND and OR are made
  from a NAND or NOR and an inverter of the group.

The groups are spread so that every register of a level (flop, latch and
clock gate) has a group within 30 um in the partition and within 60 um at the
top, counted as Manhattan distance from the register to the group's site.
``flow/eco/spare_sites.py`` reads the register positions of release 1.1's
final DEF, covers them region by region with grid sites, each taking the most
registers still out of reach, and sets each group at the middle of the
registers that it takes where they all stay in reach. The sites are committed
with their generator.

.. list-table::
   :header-rows: 1

   * - level and region
     - groups
     - cells
   * - partition
     - 21
     - 294
   * - top, register hub
     - 20
     - 280
   * - top, root region
     - 9
     - 126
   * - top, bank groups 0 to 7
     - 4, 4, 4, 4, 5, 3, 4, 4
     - 448
   * - top, beside the top-level lockup latch
     - 1
     - 14
   * - top in all
     - 62
     - 868

Legalization moves a group's cells into free rows around its site. Read from
the ECO'd final DEFs of commit 129f682, the nearest cell of each kind lies at
most 31.1 um from a register of the partition and 64.3 um from a register of
the top. The stated distance therefore holds at the sites and not for every
cell, and no project check measures it on a final layout.

* Each group has its own TIELOx1, and its net holds every input of the group,
  the spare flop's D, SE, SI and CLK included. No spare output is connected,
  and the TIEHIx1 stays open for use.
* Spare cells are named ``spare_<group>_<cell>_<n>``, for example
  ``spare_core0_nand2x1_1``, so that the checks know them by name.
* The ECO marks them do-not-touch before repair, so the repair keeps them as
  they were added.
* Spare flops are tied and stand on no chain. With CLK tied low they never
  capture. The frozen check lists them among its exceptions, since they stand
  on no clock.
* The scan shift check and the layout check leave ``spare_*`` out by name and
  fail on a spare input off a tie cell's net, a spare flop's SE or SI not tied
  low, or a spare output that drives anything (document "Tests", section
  "Checks of release 1.2").

The area and leakage of the spares and of the patch are estimated in section
"Size".
