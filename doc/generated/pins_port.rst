.. Made by flow/pin_table.py from build/port/arda_port.lef (LEF, sha256 ec191f16171a). Run the script again, do not edit.

``arda_port``, 176.580 x 88.290 um, 533 signal pins. Positions are pin centres along the edge, in um, in the block's own frame, origin at its lower left corner.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - step (um)
   * - ``bank_wr_en``
     - output
     - bottom
     - M5
     - 15.900
     - 
   * - ``bank_wr_addr[0]`` to ``[9]``
     - output
     - bottom
     - M5
     - 16.332 to 20.604
     - 0.432 to 0.480
   * - ``bank_wr_data[0]`` to ``[109]``
     - output
     - bottom
     - M5
     - 21.036 to 72.396
     - 0.432 to 0.480
   * - ``core_clk``
     - input
     - bottom
     - M5
     - 75.948
     - 
   * - ``core_rst_n``
     - input
     - bottom
     - M5
     - 76.188
     - 
   * - ``port_enable``
     - input
     - bottom
     - M5
     - 76.476
     - 
   * - ``cfg_ack``
     - output
     - bottom
     - M5
     - 76.764
     - 
   * - ``cfg_addr[0]`` to ``[9]``
     - input
     - bottom
     - M5
     - 77.052 to 79.644
     - 0.288
   * - ``cfg_rdata[0]`` to ``[31]``
     - output
     - bottom
     - M5
     - 79.932 to 88.812
     - 0.240 to 0.288
   * - ``cfg_req``
     - input
     - bottom
     - M5
     - 89.100
     - 
   * - ``cfg_wdata[0]`` to ``[31]``
     - input
     - bottom
     - M5
     - 89.388 to 98.316
     - 0.288
   * - ``cfg_write``
     - input
     - bottom
     - M5
     - 98.604
     - 
   * - ``scan_clk``
     - input
     - bottom
     - M5
     - 98.892
     - 
   * - ``test_mode``
     - input
     - bottom
     - M5
     - 99.180
     - 
   * - ``scan_en``
     - input
     - bottom
     - M5
     - 99.468
     - 
   * - ``scan_in[0]`` to ``[1]``
     - input
     - bottom
     - M5
     - 99.756 to 100.044
     - 0.288
   * - ``scan_out[0]`` to ``[1]``
     - output
     - bottom
     - M5
     - 100.332 to 100.620
     - 0.288
   * - ``bank_rd_en``
     - output
     - bottom
     - M5
     - 104.220
     - 
   * - ``bank_rd_addr[0]`` to ``[9]``
     - output
     - bottom
     - M5
     - 104.652 to 108.924
     - 0.432 to 0.480
   * - ``bank_rd_data[0]`` to ``[109]``
     - input
     - bottom
     - M5
     - 109.356 to 160.668
     - 0.432 to 0.480
   * - ``rx_rst_n``
     - input
     - top
     - M5
     - 7.068
     - 
   * - ``rx_clk``
     - input
     - top
     - M5
     - 7.788
     - 
   * - ``rx_data[0]`` to ``[99]``
     - input
     - top
     - M5
     - 8.508 to 81.180
     - 0.720 to 0.768
   * - ``tx_rst_n``
     - input
     - top
     - M5
     - 95.388
     - 
   * - ``tx_clk``
     - input
     - top
     - M5
     - 96.108
     - 
   * - ``tx_data[0]`` to ``[99]``
     - output
     - top
     - M5
     - 96.828 to 169.500
     - 0.720 to 0.768

.. list-table::
   :header-rows: 1

   * - layer
     - pin shape (um)
     - pins
   * - M5
     - 0.024 x 0.240
     - 533

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - direction
     - straps
     - width (um)
     - length (um)
     - centres (um)
     - pitch (um)
   * - ``VDD``
     - M6
     - horizontal
     - 16
     - 0.288
     - x = 1.026 to 175.554
     - y = 1.977 to 82.977
     - 5.400
   * - ``VSS``
     - M6
     - horizontal
     - 16
     - 0.288
     - x = 1.026 to 175.554
     - y = 1.593 to 82.593
     - 5.400
