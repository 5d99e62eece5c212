.. Made by flow/pin_table.py from build/top/final.def (DEF, sha256 54be8723d1d5). Run the script again, do not edit.

``arda_mlse``, 758.244 x 401.460 um, 1756 signal pins. Positions are pin centres along the edge, in um, in die coordinates.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - position (um)
     - step (um)
   * - ``scan_en``
     - input
     - west
     - M4
     - 199.884
     - 
   * - ``test_mode``
     - input
     - west
     - M4
     - 200.172
     - 
   * - ``scan_clk``
     - input
     - west
     - M4
     - 200.460
     - 
   * - ``core_clk``
     - input
     - west
     - M4
     - 200.748
     - 
   * - ``core_rst_n``
     - input
     - west
     - M4
     - 201.036
     - 
   * - ``apb_clk``
     - input
     - west
     - M4
     - 201.324
     - 
   * - ``apb_presetn``
     - input
     - west
     - M4
     - 201.612
     - 
   * - ``apb_psel``
     - input
     - west
     - M4
     - 201.900
     - 
   * - ``apb_penable``
     - input
     - west
     - M4
     - 202.188
     - 
   * - ``apb_pwrite``
     - input
     - west
     - M4
     - 202.476
     - 
   * - ``apb_paddr[0]`` to ``[15]``
     - input
     - west
     - M4
     - 202.764 to 207.084
     - 0.288
   * - ``apb_prdata[0]`` to ``[31]``
     - output
     - west
     - M4
     - 207.372 to 216.300
     - 0.288
   * - ``apb_pwdata[0]`` to ``[31]``
     - input
     - west
     - M4
     - 216.588 to 225.516
     - 0.288
   * - ``apb_pready``
     - output
     - west
     - M4
     - 225.804
     - 
   * - ``apb_pslverr``
     - output
     - west
     - M4
     - 226.092
     - 
   * - ``rx_rst_n0``
     - input
     - north
     - M5
     - 15.084
     - 
   * - ``rx_clk0``
     - input
     - north
     - M5
     - 15.804
     - 
   * - ``rx_data0[0]`` to ``[99]``
     - input
     - north
     - M5
     - 16.524 to 89.196
     - 0.720 to 0.768
   * - ``tx_rst_n0``
     - input
     - north
     - M5
     - 103.404
     - 
   * - ``tx_clk0``
     - input
     - north
     - M5
     - 104.124
     - 
   * - ``tx_data0[0]`` to ``[99]``
     - output
     - north
     - M5
     - 104.844 to 177.516
     - 0.720 to 0.768
   * - ``scan_in[0]`` to ``[1]``
     - input
     - north
     - M5
     - 186.588 to 187.740
     - 1.152
   * - ``scan_out[0]`` to ``[1]``
     - output
     - north
     - M5
     - 187.164 to 188.316
     - 1.152
   * - ``rx_rst_n1``
     - input
     - north
     - M5
     - 203.628
     - 
   * - ``rx_clk1``
     - input
     - north
     - M5
     - 204.348
     - 
   * - ``rx_data1[0]`` to ``[99]``
     - input
     - north
     - M5
     - 205.068 to 277.740
     - 0.720 to 0.768
   * - ``tx_rst_n1``
     - input
     - north
     - M5
     - 291.948
     - 
   * - ``tx_clk1``
     - input
     - north
     - M5
     - 292.668
     - 
   * - ``tx_data1[0]`` to ``[99]``
     - output
     - north
     - M5
     - 293.388 to 366.060
     - 0.720 to 0.768
   * - ``scan_in[2]`` to ``[3]``
     - input
     - north
     - M5
     - 375.132 to 376.284
     - 1.152
   * - ``scan_out[2]`` to ``[3]``
     - output
     - north
     - M5
     - 375.708 to 376.860
     - 1.152
   * - ``rx_rst_n2``
     - input
     - north
     - M5
     - 392.172
     - 
   * - ``rx_clk2``
     - input
     - north
     - M5
     - 392.892
     - 
   * - ``rx_data2[0]`` to ``[99]``
     - input
     - north
     - M5
     - 393.612 to 466.284
     - 0.720 to 0.768
   * - ``tx_rst_n2``
     - input
     - north
     - M5
     - 480.492
     - 
   * - ``tx_clk2``
     - input
     - north
     - M5
     - 481.212
     - 
   * - ``tx_data2[0]`` to ``[99]``
     - output
     - north
     - M5
     - 481.932 to 554.604
     - 0.720 to 0.768
   * - ``scan_in[4]`` to ``[5]``
     - input
     - north
     - M5
     - 563.676 to 564.828
     - 1.152
   * - ``scan_out[4]`` to ``[5]``
     - output
     - north
     - M5
     - 564.252 to 565.404
     - 1.152
   * - ``rx_rst_n3``
     - input
     - north
     - M5
     - 580.716
     - 
   * - ``rx_clk3``
     - input
     - north
     - M5
     - 581.436
     - 
   * - ``rx_data3[0]`` to ``[99]``
     - input
     - north
     - M5
     - 582.156 to 654.828
     - 0.720 to 0.768
   * - ``tx_rst_n3``
     - input
     - north
     - M5
     - 669.036
     - 
   * - ``tx_clk3``
     - input
     - north
     - M5
     - 669.756
     - 
   * - ``tx_data3[0]`` to ``[99]``
     - output
     - north
     - M5
     - 670.476 to 743.148
     - 0.720 to 0.768
   * - ``scan_in[6]`` to ``[7]``
     - input
     - north
     - M5
     - 752.220 to 753.372
     - 1.152
   * - ``scan_out[6]`` to ``[7]``
     - output
     - north
     - M5
     - 752.796 to 753.948
     - 1.152
   * - ``rx_rst_n4``
     - input
     - south
     - M5
     - 15.084
     - 
   * - ``rx_clk4``
     - input
     - south
     - M5
     - 15.804
     - 
   * - ``rx_data4[0]`` to ``[99]``
     - input
     - south
     - M5
     - 16.524 to 89.196
     - 0.720 to 0.768
   * - ``tx_rst_n4``
     - input
     - south
     - M5
     - 103.404
     - 
   * - ``tx_clk4``
     - input
     - south
     - M5
     - 104.124
     - 
   * - ``tx_data4[0]`` to ``[99]``
     - output
     - south
     - M5
     - 104.844 to 177.516
     - 0.720 to 0.768
   * - ``scan_in[8]`` to ``[9]``
     - input
     - south
     - M5
     - 186.588 to 187.740
     - 1.152
   * - ``scan_out[8]`` to ``[9]``
     - output
     - south
     - M5
     - 187.164 to 188.316
     - 1.152
   * - ``rx_rst_n5``
     - input
     - south
     - M5
     - 203.628
     - 
   * - ``rx_clk5``
     - input
     - south
     - M5
     - 204.348
     - 
   * - ``rx_data5[0]`` to ``[99]``
     - input
     - south
     - M5
     - 205.068 to 277.740
     - 0.720 to 0.768
   * - ``tx_rst_n5``
     - input
     - south
     - M5
     - 291.948
     - 
   * - ``tx_clk5``
     - input
     - south
     - M5
     - 292.668
     - 
   * - ``tx_data5[0]`` to ``[99]``
     - output
     - south
     - M5
     - 293.388 to 366.060
     - 0.720 to 0.768
   * - ``scan_in[10]`` to ``[11]``
     - input
     - south
     - M5
     - 375.132 to 376.284
     - 1.152
   * - ``scan_out[10]`` to ``[11]``
     - output
     - south
     - M5
     - 375.708 to 376.860
     - 1.152
   * - ``rx_rst_n6``
     - input
     - south
     - M5
     - 392.172
     - 
   * - ``rx_clk6``
     - input
     - south
     - M5
     - 392.892
     - 
   * - ``rx_data6[0]`` to ``[99]``
     - input
     - south
     - M5
     - 393.612 to 466.284
     - 0.720 to 0.768
   * - ``tx_rst_n6``
     - input
     - south
     - M5
     - 480.492
     - 
   * - ``tx_clk6``
     - input
     - south
     - M5
     - 481.212
     - 
   * - ``tx_data6[0]`` to ``[99]``
     - output
     - south
     - M5
     - 481.932 to 554.604
     - 0.720 to 0.768
   * - ``scan_in[12]`` to ``[13]``
     - input
     - south
     - M5
     - 563.676 to 564.828
     - 1.152
   * - ``scan_out[12]`` to ``[13]``
     - output
     - south
     - M5
     - 564.252 to 565.404
     - 1.152
   * - ``rx_rst_n7``
     - input
     - south
     - M5
     - 580.716
     - 
   * - ``rx_clk7``
     - input
     - south
     - M5
     - 581.436
     - 
   * - ``rx_data7[0]`` to ``[99]``
     - input
     - south
     - M5
     - 582.156 to 654.828
     - 0.720 to 0.768
   * - ``tx_rst_n7``
     - input
     - south
     - M5
     - 669.036
     - 
   * - ``tx_clk7``
     - input
     - south
     - M5
     - 669.756
     - 
   * - ``tx_data7[0]`` to ``[99]``
     - output
     - south
     - M5
     - 670.476 to 743.148
     - 0.720 to 0.768
   * - ``scan_in[14]`` to ``[15]``
     - input
     - south
     - M5
     - 752.220 to 753.372
     - 1.152
   * - ``scan_out[14]`` to ``[15]``
     - output
     - south
     - M5
     - 752.796 to 753.948
     - 1.152

.. list-table::
   :header-rows: 1

   * - layer
     - pin shape (um)
     - pins
   * - M4
     - 0.084 x 0.024
     - 92
   * - M5
     - 0.024 x 0.084
     - 1664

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
     - M9
     - vertical
     - 35
     - 1.600
     - y = 1.071 to 400.149
     - x = 17.280 to 751.680
     - 21.600
   * - ``VDD``
     - M9
     - vertical
     - 2
     - 1.600
     - y = 1.071 to 104.480
     - x = 2.836 to 563.956
     - 561.120
   * - ``VDD``
     - M9
     - vertical
     - 2
     - 1.600
     - y = 297.280 to 400.149
     - x = 2.836 to 563.956
     - 561.120
   * - ``VDD``
     - M9
     - vertical
     - 1
     - 1.600
     - y = 1.071 to 115.280
     - x = 377.796
     - 
   * - ``VDD``
     - M9
     - vertical
     - 1
     - 1.600
     - y = 286.480 to 400.149
     - x = 377.796
     - 
   * - ``VSS``
     - M9
     - vertical
     - 35
     - 1.600
     - y = 1.071 to 400.149
     - x = 6.480 to 740.880
     - 21.600
   * - ``VSS``
     - M9
     - vertical
     - 3
     - 1.600
     - y = 1.071 to 115.280
     - x = 194.276 to 755.316
     - 186.160 to 374.880
   * - ``VSS``
     - M9
     - vertical
     - 3
     - 1.600
     - y = 286.480 to 400.149
     - x = 194.276 to 755.316
     - 186.160 to 374.880
