`timescale 1ns/1ps

// Shift bench of the top's stitched netlist with the partitions' own netlists.
module top_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_STEPS = 65536;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  string             pattern_file;
  string             capture_file;
  int                steps;
  int                capture;

  arda_mlse dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .rx_clk0      (1'b0),
    .rx_rst_n0    (1'b1),
    .rx_data0     ('0),
    .rx_clk1      (1'b0),
    .rx_rst_n1    (1'b1),
    .rx_data1     ('0),
    .rx_clk2      (1'b0),
    .rx_rst_n2    (1'b1),
    .rx_data2     ('0),
    .rx_clk3      (1'b0),
    .rx_rst_n3    (1'b1),
    .rx_data3     ('0),
    .rx_clk4      (1'b0),
    .rx_rst_n4    (1'b1),
    .rx_data4     ('0),
    .rx_clk5      (1'b0),
    .rx_rst_n5    (1'b1),
    .rx_data5     ('0),
    .rx_clk6      (1'b0),
    .rx_rst_n6    (1'b1),
    .rx_data6     ('0),
    .rx_clk7      (1'b0),
    .rx_rst_n7    (1'b1),
    .rx_data7     ('0),
    .tx_clk0      (1'b0),
    .tx_rst_n0    (1'b1),
    .tx_data0     (),
    .tx_clk1      (1'b0),
    .tx_rst_n1    (1'b1),
    .tx_data1     (),
    .tx_clk2      (1'b0),
    .tx_rst_n2    (1'b1),
    .tx_data2     (),
    .tx_clk3      (1'b0),
    .tx_rst_n3    (1'b1),
    .tx_data3     (),
    .tx_clk4      (1'b0),
    .tx_rst_n4    (1'b1),
    .tx_data4     (),
    .tx_clk5      (1'b0),
    .tx_rst_n5    (1'b1),
    .tx_data5     (),
    .tx_clk6      (1'b0),
    .tx_rst_n6    (1'b1),
    .tx_data6     (),
    .tx_clk7      (1'b0),
    .tx_rst_n7    (1'b1),
    .tx_data7     (),
    .apb_clk       (1'b0),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is read 1 ns after each falling edge of the 10 ns scan_clk.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("steps=%d", steps) || steps > MAX_STEPS) begin
      $fatal(1, "scan shift: +patterns, +capture and +steps are needed");
    end
    $readmemh(pattern_file, pattern, 0, steps - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $fatal(1, "scan shift: cannot write %s", capture_file);
    end
    for (int step = 0; step < steps; step++) begin
      #1;
      $fwrite(capture, "%b\n", scan_out);
      scan_in = pattern[step];
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $fclose(capture);
    $finish;
  end

endmodule
