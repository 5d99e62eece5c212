Hold cells at the top
=====================

Release 1.0 placed 4,713 hold cells (HB1xp67 to HB4xp67) in the top. Their ends, by following each
hold cell to the first register, bank or partition pin behind it, on run 3 of record "Buffers at
the top" (4,362 hold cells placed, 4,511 cells counting the repair's hold buffers):

.. list-table::
   :header-rows: 1

   * - end
     - cells
     - path
   * - ``u_bank_group``\ n\ ``.wr_data_q`` D
     - 2,088
     - partition's bank write register to R1
   * - bank ``wd_in``
     - 1,552
     - R1 to the bank, whose view asks 50 ps of hold
   * - R3 and R4 multiplexers
     - 248
     - bank to R3
   * - register hub and R1 address
     - about 600
     - register bus and the partition's read address

The record "Core clock trunk of the top, second design" gives two causes on the partition-to-R1
paths: the 5% derates on about 480 ps of separate partition and bank chains, and a bank side that is
about 35 ps later than the partition's flops at FF. The partition's gates (record "Clock gates in
the port partition") left its tree about as long as before, 180.7 to 235.9 ps on the final layout.

The chains behind ``g_port``\ p and ``g_bank``\ p leave two different regional gates, and the plan
puts every regional gate in the root region beside the clock pin, so the two sides share nothing but
the root buffer and the trunk cannot share more of them. The runs below tried the other cause and
the bank hold, each on run 3's flow with one change:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - area (um2)
     - setup SS (ps)
     - hold FF (ps)
   * - 3
     - the flow now
     - 4,362
     - 4,360
     - 76.3
     - 13.7
   * - 4
     - the tap pads in RVT instead of LVT, whose delay falls more from SS to FF (0.50 against 0.53 of
       the SS delay in the kit's tables), so that the bank side speeds up as the partition's tree does
     - 5,083
     - 4,441
     - 8.3
     - 13.6
   * - 5
     - as 4, with the hold repair after the tree at a 0 ps margin instead of 2 ps
     - 5,134
     - 4,464
     - 9.2
     - 13.6
   * - 6
     - R1 and the bank clock pins take the clock a buffer level ahead of the rest of their group, so
       that the tree rather than delay cells gives R1 its hold from the partition and the banks
       their 50 ps
     - 5,063
     - 4,443
     - 67.4
     - 13.9

None of them helped. The RVT pads made each pad 25.9 ps at SS against 19.2, the taps were balanced
with fewer of them, and the hold repair then found more ends at FF. The early request register took
hold margin from R1 to the banks as fast as it gave it to the partition's paths: the bank pins'
share rose from 1,552 to 2,653 cells and R1's from 2,088 to 2,425. No run measured the two sides' FF
arrival apart, which the next attempt needs.

The top keeps run 3's flow: 4,418 hold cells on the final layout of commit 794b9c1 (4,362 in run 3)
against 4,713 in release 1.0, 6% fewer. The hold cells are
no aim of their own; they count in the top's area (record "Buffers at the top").
