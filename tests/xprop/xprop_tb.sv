`timescale 1ns/1ps

// Four-state bench: control outputs of the top are known after the resets of minimum length.
module xprop_tb;

  localparam realtime CORE_PERIOD = 0.894ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int PORT_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int DISABLED_CYCLES = 300;
  localparam int ENABLED_CYCLES = 600;
  localparam int ENABLED_PORT = 3;

  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [7:0]       rx_clk = '0;
  logic [7:0]       rx_rst_n = '0;
  logic [7:0]       tx_clk = '0;
  logic [7:0]       tx_rst_n = '0;
  logic [99:0]      rx_data [8];
  wire  [99:0]      tx_data [8];
  logic             apb_clk = 1'b0;
  logic             apb_presetn = 1'b0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [15:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  wire  [31:0]      apb_prdata;
  wire              apb_pready;
  wire              apb_pslverr;
  logic             checking = 1'b0;
  logic             starting = 1'b1;
  int               samples = 0;
  int               unknown_at_start = 0;
  int               unknown [string];

  // Partition inputs that the top drives, read by name
  wire  [7:0]       port_enables = {dut.u_port7.port_enable, dut.u_port6.port_enable,
                                    dut.u_port5.port_enable, dut.u_port4.port_enable,
                                    dut.u_port3.port_enable, dut.u_port2.port_enable,
                                    dut.u_port1.port_enable, dut.u_port0.port_enable};

  arda_mlse dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_data0     (rx_data[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_data1     (rx_data[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_data2     (rx_data[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data3     (rx_data[3]),
    .rx_clk4      (rx_clk[4]),
    .rx_rst_n4    (rx_rst_n[4]),
    .rx_data4     (rx_data[4]),
    .rx_clk5      (rx_clk[5]),
    .rx_rst_n5    (rx_rst_n[5]),
    .rx_data5     (rx_data[5]),
    .rx_clk6      (rx_clk[6]),
    .rx_rst_n6    (rx_rst_n[6]),
    .rx_data6     (rx_data[6]),
    .rx_clk7      (rx_clk[7]),
    .rx_rst_n7    (rx_rst_n[7]),
    .rx_data7     (rx_data[7]),
    .tx_clk0      (tx_clk[0]),
    .tx_rst_n0    (tx_rst_n[0]),
    .tx_data0     (tx_data[0]),
    .tx_clk1      (tx_clk[1]),
    .tx_rst_n1    (tx_rst_n[1]),
    .tx_data1     (tx_data[1]),
    .tx_clk2      (tx_clk[2]),
    .tx_rst_n2    (tx_rst_n[2]),
    .tx_data2     (tx_data[2]),
    .tx_clk3      (tx_clk[3]),
    .tx_rst_n3    (tx_rst_n[3]),
    .tx_data3     (tx_data[3]),
    .tx_clk4      (tx_clk[4]),
    .tx_rst_n4    (tx_rst_n[4]),
    .tx_data4     (tx_data[4]),
    .tx_clk5      (tx_clk[5]),
    .tx_rst_n5    (tx_rst_n[5]),
    .tx_data5     (tx_data[5]),
    .tx_clk6      (tx_clk[6]),
    .tx_rst_n6    (tx_rst_n[6]),
    .tx_data6     (tx_data[6]),
    .tx_clk7      (tx_clk[7]),
    .tx_rst_n7    (tx_rst_n[7]),
    .tx_data7     (tx_data[7]),
    .apb_clk       (apb_clk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CLOCKS
  // Receive and transmit clocks share the core period with a phase of their own, as the SerDes give them.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  for (genvar port = 0; port < 8; port++) begin : g_port_clocks
    initial begin
      #(CORE_PERIOD * (port + 1) / 11);
      forever #(CORE_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
    end
    initial begin
      #(CORE_PERIOD * (port + 3) / 13);
      forever #(CORE_PERIOD / 2) tx_clk[port] = ~tx_clk[port];
    end
    always @(posedge rx_clk[port]) rx_data[port] <= {$urandom, $urandom, $urandom, $urandom};
  end

  // RESETS
  // Each reset is held for its minimum length in its own clock, all from the start.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    apb_presetn <= 1'b1;
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_resets
    initial begin
      repeat (PORT_RESET_CYCLES) @(posedge rx_clk[port]);
      rx_rst_n[port] <= 1'b1;
    end
    initial begin
      repeat (PORT_RESET_CYCLES) @(posedge tx_clk[port]);
      tx_rst_n[port] <= 1'b1;
    end
  end

  // CHECKS
  function automatic void check(string name, logic [127:0] value);
    if (starting) begin
      unknown_at_start += $isunknown(value);
    end else if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("xprop: %s unknown at %0.3f ns (%b)", name, $realtime, value);
        unknown[name] = 0;
      end
      unknown[name]++;
    end else if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
  endfunction

  // The first sample, before any reset has acted, only proves that the run starts unknown.
  always @(negedge core_clk) begin
    if (starting || checking) begin
      samples += !starting;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
      for (int port = 0; port < 8; port++) begin
        check($sformatf("tx_data%0d", port), tx_data[port]);
      end
      check("u_port0.bank_wr_en", dut.u_port0.bank_wr_en);
      check("u_port0.bank_rd_en", dut.u_port0.bank_rd_en);
      check("u_port0.cfg_ack", dut.u_port0.cfg_ack);
      check("u_port0.port_enable", dut.u_port0.port_enable);
      check("u_port1.bank_wr_en", dut.u_port1.bank_wr_en);
      check("u_port1.bank_rd_en", dut.u_port1.bank_rd_en);
      check("u_port1.cfg_ack", dut.u_port1.cfg_ack);
      check("u_port1.port_enable", dut.u_port1.port_enable);
      check("u_port2.bank_wr_en", dut.u_port2.bank_wr_en);
      check("u_port2.bank_rd_en", dut.u_port2.bank_rd_en);
      check("u_port2.cfg_ack", dut.u_port2.cfg_ack);
      check("u_port2.port_enable", dut.u_port2.port_enable);
      check("u_port3.bank_wr_en", dut.u_port3.bank_wr_en);
      check("u_port3.bank_rd_en", dut.u_port3.bank_rd_en);
      check("u_port3.cfg_ack", dut.u_port3.cfg_ack);
      check("u_port3.port_enable", dut.u_port3.port_enable);
      check("u_port4.bank_wr_en", dut.u_port4.bank_wr_en);
      check("u_port4.bank_rd_en", dut.u_port4.bank_rd_en);
      check("u_port4.cfg_ack", dut.u_port4.cfg_ack);
      check("u_port4.port_enable", dut.u_port4.port_enable);
      check("u_port5.bank_wr_en", dut.u_port5.bank_wr_en);
      check("u_port5.bank_rd_en", dut.u_port5.bank_rd_en);
      check("u_port5.cfg_ack", dut.u_port5.cfg_ack);
      check("u_port5.port_enable", dut.u_port5.port_enable);
      check("u_port6.bank_wr_en", dut.u_port6.bank_wr_en);
      check("u_port6.bank_rd_en", dut.u_port6.bank_rd_en);
      check("u_port6.cfg_ack", dut.u_port6.cfg_ack);
      check("u_port6.port_enable", dut.u_port6.port_enable);
      check("u_port7.bank_wr_en", dut.u_port7.bank_wr_en);
      check("u_port7.bank_rd_en", dut.u_port7.bank_rd_en);
      check("u_port7.cfg_ack", dut.u_port7.cfg_ack);
      check("u_port7.port_enable", dut.u_port7.port_enable);
    end
  end

  // APB
  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      $error("xprop: write of %h to %h ended with pslverr %b", data, address, apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    for (int port = 0; port < 8; port++) begin
      rx_data[port] = '0;
    end
    repeat (2) @(posedge core_clk);
    starting = 1'b0;
    if (unknown_at_start == 0) begin
      $error("xprop: every checked signal was known before reset, so the run did not start unknown");
    end
    $display("xprop: %0d checked signals unknown before reset", unknown_at_start);
    wait (core_rst_n && apb_presetn && &rx_rst_n && &tx_rst_n);
    checking = 1'b1;
    repeat (DISABLED_CYCLES) @(posedge core_clk);
    apb_write(16'h0010, 32'(1 << ENABLED_PORT));
    repeat (ENABLED_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // SUMMARY
    foreach (unknown[name]) begin
      $display("xprop %s: %0d unknown samples of %0d (limit 0)", name, unknown[name], samples);
      if (unknown[name] != 0) begin
        $error("xprop: %s was unknown after reset", name);
      end
    end
    if (port_enables[ENABLED_PORT] !== 1'b1) begin
      $error("xprop: port %0d did not raise port_enable", ENABLED_PORT);
    end
    $display("xprop: %0d samples, %0d signals", samples, unknown.num());
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "xprop: watchdog");
  end

endmodule
