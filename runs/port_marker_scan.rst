Marker scan of the port partition
=================================

In release 1.0 the crossbar register carried each input lane's LLM and MFAS bytes to its output
lane, 16 bits of its 26 a lane, because the rewriter keys its entries on them. The rewriter reads
them only through its key scan, which visits two output lanes a cycle. A cone count of the
synthesized partition (each cell's area shared out to the registers that it drives) put 535 um2
of logic into ``u_xbar.xb_llm`` and ``u_xbar.xb_mfas`` and their 320 flops, about 6% of the
partition.

The crossbar now carries the data group, empty flag, tag and tag offset alone. The rewriter takes
the two output lanes of the next scan step through their ``XBAR_SEL`` values a cycle ahead and
registers their bytes in ``scan_llm`` and ``scan_mfas``. In every cycle these hold what the
crossbar's output register would have held for the two lanes: the step after the next edge is known
a cycle ahead, and the select and the aligner bytes are those of the cycle before, as the crossbar
register saw them. A select value of 20 or more gives zero, as in the crossbar. The crossbar events
run and the other eleven bench runs pass.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after (commit 794b9c1)
   * - registers
     - 13,731
     - 13,443
   * - synthesized area (um2)
     - 7,326.8
     - 6,833.3
   * - synthesized area with scan flops (um2)
     - 8,327.8
     - 7,813.2

The before column is a private synthesis of the RTL with every other change of this release in it.
The key scan's own registers add 32 flops, and the 320 of the crossbar go.
