`timescale 1ns/1ps

// Shift bench of the partition's stitched netlist.
module port_shift_tb;

  localparam int CHAINS = 2;
  localparam int MAX_STEPS = 65536;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  string             pattern_file;
  string             capture_file;
  int                steps;
  int                capture;

  arda_port dut (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .port_enable  (1'b0),
    .rx_clk       (1'b0),
    .rx_rst_n     (1'b1),
    .rx_data      ('0),
    .tx_clk       (1'b0),
    .tx_rst_n     (1'b1),
    .tx_data      (),
    .bank_wr_en   (),
    .bank_wr_addr (),
    .bank_wr_data (),
    .bank_rd_en   (),
    .bank_rd_addr (),
    .bank_rd_data ('0),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .scan_clk     (scan_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT
  // In test mode the top feeds scan_clk to the partition's core_clk pin.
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
