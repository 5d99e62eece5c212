Floorplan of the top
====================

.. image:: top_floorplan.png
   :width: 100%

The floorplan script places everything by query from the partition's abstract and the bank's
view, so the die follows the partition outline. The first cut used the planned 150 x 75 um outline
in a fixed 660 x 375 um die. The partition's first synthesis moved its outline to 207.36 x 103.68
um, and then, at 8 event entries, to 191.70 x 95.85 um, so the die is now derived: four partitions
and three channels across from x = 8 um with the same margin at the east edge, and the two
partition rows, two channels and the SRAM band up.

Coordinates
-----------

All in um, lower left corners, for the outline of 191.70 x 95.85 um. Partition n (0 to 3 north,
4 to 7 south) and its bank group lie at x + 203.664 (n mod 4).

.. list-table::
   :header-rows: 1

   * - object
     - x
     - y
     - size
     - orientation
   * - die
     - 0
     - 0
     - 818.724 x 416.580
     -
   * - ``u_port0`` to ``u_port3``
     - 8.016
     - 314.230
     - 191.700 x 95.850
     - R0, inner edge down
   * - ``u_port4`` to ``u_port7``
     - 8.016
     - 6.500
     - 191.700 x 95.850
     - MX, inner edge up
   * - north banks 0, 1, 2, 3 of group 0
     - 32.184, 62.964, 128.034, 158.814
     - 218.304
     - 16.72 x 84
     - MY, R0, MY, R0
   * - south banks 0, 1, 2, 3 of group 4
     - 32.184, 62.964, 128.034, 158.814
     - 114.312
     - 16.72 x 84
     - R180, MX, R180, MX
   * - spine
     - 0
     - 198.312
     - 818.724 x 19.992
     -
   * - root region (exclusive fence)
     - 2.160
     - 202.770
     - 7.99 x 10.80
     -
   * - trunk room (soft blockage)
     - 14.15
     - 206.94
     - 801.5 x 2.70
     -

Channels are 11.964 um between partitions and 11.93 to 11.96 um between a partition and the band.
The bank pairs sit under each partition's write half (banks 0 and 1, centred at a quarter of its
width) and read half (banks 2 and 3, at three quarters), with a pin channel of 14.06 um between
the two facing pin edges. Each bank's clock pin, and with it every pin, lies on an M4 track.

Pins
----

- ``rx_clk``\ n, ``rx_rst_n``\ n, ``rx_data``\ n and the transmit pins lie on the north or south
  die edge, on M5, straight out from the partition pin that each one feeds (1,632 pins).
- ``scan_in`` and ``scan_out`` of chains 2p and 2p+1 lie on the same edge, in the channel east of
  partition p.
- ``core_clk`` sits at mid-height of the west edge, at the spine's centre, on M4. The APB pins and
  ``core_rst_n`` follow to the north of it, ``scan_clk``, ``test_mode`` and ``scan_en`` to the south,
  six M4 tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - the top's own rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - rows and banks, dropping onto the banks' M4 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - rows and banks
   * - M7
     - vertical
     - 0.544
     - 10.8
     - everything, joining the partitions' M6 pins
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 21.6
     - everything; M9 carries the supply pins

M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um. Both supply nets pass the
grid's connection check after the grid and again after placement.

Utilization
-----------

The top's own cells take 4,011 um2 after placement, with taps, ties and repair buffers, in
132,300 um2 of free rows: 3.0%. Macros take 193,600 um2 of the 338,200 um2 core.

Not checked yet
---------------

- Routing congestion in the channels and at the mouths of the pin channels.
- Static IR drop, which needs the bump pattern.
- Whether the taps suit the 14 um pin channels beyond the early tap rule, which passes.
