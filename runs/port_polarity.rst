Register polarity in the port partition
=======================================

The kit's flops give only QN, and synthesis keeps every register of the RTL with the value that the
RTL gives it, since the equivalence proof and the sign-off's register check pair registers by name
and value. So a register that the logic reads true gets an inverter behind its QN. Release 1.0 had
10,084 such inverters in the synthesized partition and 12,422 inverters in all (554 um2).

Where the reader can take the complement, the RTL now declares the register as the complement, with
``_n`` in its name and a comment, resets it as the complement, and inverts where it is read. The
synthesis then reads QN directly. Synthesis keeps ``--same-polarity`` and the register policy that
keeps registers, and the equivalence proof of the placed netlist passes.

.. list-table::
   :header-rows: 1

   * - registers
     - held as
     - reader
   * - gather buffers ``buffer_n``
     - complement
     - the write mux
   * - scatter tails ``tail_n``
     - complement
     - the tail mux
   * - output words ``out_word_n``
     - complement
     - the group select
   * - write word ``w1_data_n``
     - complement
     - the parity tree and the bank write register
   * - aligner history ``history_store``
     - every other group of five bits inverted
     - the next group of the shift

A shift register whose every stage is read by the next one alternates its polarity from group to
group, so each stage reads the QN of the one above it. The history's compare with the FAS pattern
takes each bit in both polarities, so about half of its inverters stay.

Two trials went the other way and were not kept, each by the synthesized area on the same RTL
otherwise: the crossbar data held inverted (+18.6 um2) and the tag windows held inverted for the
subtraction (+0.3 um2, so the RTL keeps the plain form).

Before and after
----------------

From the synthesis of commit 526c442 (release 1.0) and of commit 794b9c1. The count of inverters
behind a flop pairs each INVx1 with the flop whose QN drives it. The change in inverters comes from
the polarity changes and from the gates of record "Clock gates in the port partition", which took
out the hold multiplexers' feedback.

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - 794b9c1
   * - inverters behind a flop
     - 10,084
     - 3,162
   * - inverters in all, synthesized
     - 12,422 (554.2 um2)
     - 5,001 (224.4 um2)
   * - inverters placed, final layout
     - 14,278
     - 6,759

What remains
------------

Of the 3,162 inverters behind a flop, the largest groups are the history compare (536), the port
registers (``lane_delay`` 260, ``event_table`` 176, ``xbar_sel`` 100), the aligners' frame counters
(222), the tag windows' subtraction (124), the FIFOs' output registers (``tx_data`` and ``rx_word``,
100 each), the aligners' one-hot offset select (100), the crossbar data (100) and the bank write
register (71), which drives the partition's pins. The port registers and the FIFO crossings were
left as they are, as in record "Clock gates in the port partition". The others are read in both
polarities, or read by ports and arithmetic that the synthesis builds better from the true value.
