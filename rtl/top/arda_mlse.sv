// Eight-port multilane skew emulator top with its clock root, register hub and bank groups.
module arda_mlse
  import arda_pkg::*;
(
  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // RECEIVE
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [99:0]  rx_data0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [99:0]  rx_data1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [99:0]  rx_data2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [99:0]  rx_data3,
  input  logic         rx_clk4,
  input  logic         rx_rst_n4,
  input  logic [99:0]  rx_data4,
  input  logic         rx_clk5,
  input  logic         rx_rst_n5,
  input  logic [99:0]  rx_data5,
  input  logic         rx_clk6,
  input  logic         rx_rst_n6,
  input  logic [99:0]  rx_data6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n7,
  input  logic [99:0]  rx_data7,

  // TRANSMIT
  input  logic         tx_clk0,
  input  logic         tx_rst_n0,
  output logic [99:0]  tx_data0,
  input  logic         tx_clk1,
  input  logic         tx_rst_n1,
  output logic [99:0]  tx_data1,
  input  logic         tx_clk2,
  input  logic         tx_rst_n2,
  output logic [99:0]  tx_data2,
  input  logic         tx_clk3,
  input  logic         tx_rst_n3,
  output logic [99:0]  tx_data3,
  input  logic         tx_clk4,
  input  logic         tx_rst_n4,
  output logic [99:0]  tx_data4,
  input  logic         tx_clk5,
  input  logic         tx_rst_n5,
  output logic [99:0]  tx_data5,
  input  logic         tx_clk6,
  input  logic         tx_rst_n6,
  output logic [99:0]  tx_data6,
  input  logic         tx_clk7,
  input  logic         tx_rst_n7,
  output logic [99:0]  tx_data7,

  // APB
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic                          free_clk;
  logic                          top_clk;
  logic [PORTS-1:0]              port_clk;
  logic [PORTS-1:0]              bank_clk;
  logic                          hub_rst_n;
  logic [PORTS-1:0]              bank_rst_n;
  logic [PORTS-1:0]              port_rst_n;

  // port control
  logic [PORTS-1:0]              port_enable_target;
  logic [PORTS-1:0]              port_enable;
  logic [PORTS-1:0]              gates_open;
  logic [PORTS-1:0]              clock_request;
  logic                          hub_busy;

  // register bus
  logic [PORTS-1:0]              cfg_req;
  logic [PORTS-1:0]              cfg_write;
  logic [PORTS-1:0][9:0]         cfg_addr;
  logic [PORTS-1:0][31:0]        cfg_wdata;
  logic [PORTS-1:0]              cfg_ack;
  logic [PORTS-1:0][31:0]        cfg_rdata;

  // bank buses
  logic [PORTS-1:0]              bank_wr_en;
  logic [PORTS-1:0][9:0]         bank_wr_addr;
  logic [PORTS-1:0][BANK_BITS-1:0] bank_wr_data;
  logic [PORTS-1:0]              bank_rd_en;
  logic [PORTS-1:0][9:0]         bank_rd_addr;
  logic [PORTS-1:0][BANK_BITS-1:0] bank_rd_data;

  // CLOCK ROOT
  clock_root u_clock_root (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .port_enable_target (port_enable_target),
    .clock_request      (clock_request),
    .hub_busy           (hub_busy),
    .free_clk           (free_clk),
    .port_clk           (port_clk),
    .bank_clk           (bank_clk),
    .top_clk            (top_clk),
    .hub_rst_n          (hub_rst_n),
    .bank_rst_n         (bank_rst_n),
    .port_rst_n         (port_rst_n),
    .port_enable        (port_enable),
    .gates_open         (gates_open)
  );

  // REGISTER HUB
  reg_hub #(
    .EVENT_ENTRIES (PORT_EVENT_ENTRIES)
  ) u_reg_hub (
    .apb_clk            (apb_clk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .free_clk           (free_clk),
    .top_clk            (top_clk),
    .core_rst_n         (hub_rst_n),
    .port_enable_target (port_enable_target),
    .clock_request      (clock_request),
    .hub_busy           (hub_busy),
    .port_enabled       (port_enable),
    .gates_open         (gates_open),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode)
  );

  // PORT PARTITIONS
  arda_port u_port0 (
    .core_clk     (port_clk[0]),
    .core_rst_n   (port_rst_n[0]),
    .port_enable  (port_enable[0]),
    .rx_clk       (rx_clk0),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .tx_clk       (tx_clk0),
    .tx_rst_n     (tx_rst_n0),
    .tx_data      (tx_data0),
    .bank_wr_en   (bank_wr_en[0]),
    .bank_wr_addr (bank_wr_addr[0]),
    .bank_wr_data (bank_wr_data[0]),
    .bank_rd_en   (bank_rd_en[0]),
    .bank_rd_addr (bank_rd_addr[0]),
    .bank_rd_data (bank_rd_data[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  arda_port u_port1 (
    .core_clk     (port_clk[1]),
    .core_rst_n   (port_rst_n[1]),
    .port_enable  (port_enable[1]),
    .rx_clk       (rx_clk1),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .tx_clk       (tx_clk1),
    .tx_rst_n     (tx_rst_n1),
    .tx_data      (tx_data1),
    .bank_wr_en   (bank_wr_en[1]),
    .bank_wr_addr (bank_wr_addr[1]),
    .bank_wr_data (bank_wr_data[1]),
    .bank_rd_en   (bank_rd_en[1]),
    .bank_rd_addr (bank_rd_addr[1]),
    .bank_rd_data (bank_rd_data[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  arda_port u_port2 (
    .core_clk     (port_clk[2]),
    .core_rst_n   (port_rst_n[2]),
    .port_enable  (port_enable[2]),
    .rx_clk       (rx_clk2),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .tx_clk       (tx_clk2),
    .tx_rst_n     (tx_rst_n2),
    .tx_data      (tx_data2),
    .bank_wr_en   (bank_wr_en[2]),
    .bank_wr_addr (bank_wr_addr[2]),
    .bank_wr_data (bank_wr_data[2]),
    .bank_rd_en   (bank_rd_en[2]),
    .bank_rd_addr (bank_rd_addr[2]),
    .bank_rd_data (bank_rd_data[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  arda_port u_port3 (
    .core_clk     (port_clk[3]),
    .core_rst_n   (port_rst_n[3]),
    .port_enable  (port_enable[3]),
    .rx_clk       (rx_clk3),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .tx_clk       (tx_clk3),
    .tx_rst_n     (tx_rst_n3),
    .tx_data      (tx_data3),
    .bank_wr_en   (bank_wr_en[3]),
    .bank_wr_addr (bank_wr_addr[3]),
    .bank_wr_data (bank_wr_data[3]),
    .bank_rd_en   (bank_rd_en[3]),
    .bank_rd_addr (bank_rd_addr[3]),
    .bank_rd_data (bank_rd_data[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  arda_port u_port4 (
    .core_clk     (port_clk[4]),
    .core_rst_n   (port_rst_n[4]),
    .port_enable  (port_enable[4]),
    .rx_clk       (rx_clk4),
    .rx_rst_n     (rx_rst_n4),
    .rx_data      (rx_data4),
    .tx_clk       (tx_clk4),
    .tx_rst_n     (tx_rst_n4),
    .tx_data      (tx_data4),
    .bank_wr_en   (bank_wr_en[4]),
    .bank_wr_addr (bank_wr_addr[4]),
    .bank_wr_data (bank_wr_data[4]),
    .bank_rd_en   (bank_rd_en[4]),
    .bank_rd_addr (bank_rd_addr[4]),
    .bank_rd_data (bank_rd_data[4]),
    .cfg_req      (cfg_req[4]),
    .cfg_write    (cfg_write[4]),
    .cfg_addr     (cfg_addr[4]),
    .cfg_wdata    (cfg_wdata[4]),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  arda_port u_port5 (
    .core_clk     (port_clk[5]),
    .core_rst_n   (port_rst_n[5]),
    .port_enable  (port_enable[5]),
    .rx_clk       (rx_clk5),
    .rx_rst_n     (rx_rst_n5),
    .rx_data      (rx_data5),
    .tx_clk       (tx_clk5),
    .tx_rst_n     (tx_rst_n5),
    .tx_data      (tx_data5),
    .bank_wr_en   (bank_wr_en[5]),
    .bank_wr_addr (bank_wr_addr[5]),
    .bank_wr_data (bank_wr_data[5]),
    .bank_rd_en   (bank_rd_en[5]),
    .bank_rd_addr (bank_rd_addr[5]),
    .bank_rd_data (bank_rd_data[5]),
    .cfg_req      (cfg_req[5]),
    .cfg_write    (cfg_write[5]),
    .cfg_addr     (cfg_addr[5]),
    .cfg_wdata    (cfg_wdata[5]),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  arda_port u_port6 (
    .core_clk     (port_clk[6]),
    .core_rst_n   (port_rst_n[6]),
    .port_enable  (port_enable[6]),
    .rx_clk       (rx_clk6),
    .rx_rst_n     (rx_rst_n6),
    .rx_data      (rx_data6),
    .tx_clk       (tx_clk6),
    .tx_rst_n     (tx_rst_n6),
    .tx_data      (tx_data6),
    .bank_wr_en   (bank_wr_en[6]),
    .bank_wr_addr (bank_wr_addr[6]),
    .bank_wr_data (bank_wr_data[6]),
    .bank_rd_en   (bank_rd_en[6]),
    .bank_rd_addr (bank_rd_addr[6]),
    .bank_rd_data (bank_rd_data[6]),
    .cfg_req      (cfg_req[6]),
    .cfg_write    (cfg_write[6]),
    .cfg_addr     (cfg_addr[6]),
    .cfg_wdata    (cfg_wdata[6]),
    .cfg_ack      (cfg_ack[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  arda_port u_port7 (
    .core_clk     (port_clk[7]),
    .core_rst_n   (port_rst_n[7]),
    .port_enable  (port_enable[7]),
    .rx_clk       (rx_clk7),
    .rx_rst_n     (rx_rst_n7),
    .rx_data      (rx_data7),
    .tx_clk       (tx_clk7),
    .tx_rst_n     (tx_rst_n7),
    .tx_data      (tx_data7),
    .bank_wr_en   (bank_wr_en[7]),
    .bank_wr_addr (bank_wr_addr[7]),
    .bank_wr_data (bank_wr_data[7]),
    .bank_rd_en   (bank_rd_en[7]),
    .bank_rd_addr (bank_rd_addr[7]),
    .bank_rd_data (bank_rd_data[7]),
    .cfg_req      (cfg_req[7]),
    .cfg_write    (cfg_write[7]),
    .cfg_addr     (cfg_addr[7]),
    .cfg_wdata    (cfg_wdata[7]),
    .cfg_ack      (cfg_ack[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // BANK GROUPS
  bank_group u_bank_group0 (
    .clk          (bank_clk[0]),
    .rst_n        (bank_rst_n[0]),
    .bank_wr_en   (bank_wr_en[0]),
    .bank_wr_addr (bank_wr_addr[0]),
    .bank_wr_data (bank_wr_data[0]),
    .bank_rd_en   (bank_rd_en[0]),
    .bank_rd_addr (bank_rd_addr[0]),
    .bank_rd_data (bank_rd_data[0])
  );

  bank_group u_bank_group1 (
    .clk          (bank_clk[1]),
    .rst_n        (bank_rst_n[1]),
    .bank_wr_en   (bank_wr_en[1]),
    .bank_wr_addr (bank_wr_addr[1]),
    .bank_wr_data (bank_wr_data[1]),
    .bank_rd_en   (bank_rd_en[1]),
    .bank_rd_addr (bank_rd_addr[1]),
    .bank_rd_data (bank_rd_data[1])
  );

  bank_group u_bank_group2 (
    .clk          (bank_clk[2]),
    .rst_n        (bank_rst_n[2]),
    .bank_wr_en   (bank_wr_en[2]),
    .bank_wr_addr (bank_wr_addr[2]),
    .bank_wr_data (bank_wr_data[2]),
    .bank_rd_en   (bank_rd_en[2]),
    .bank_rd_addr (bank_rd_addr[2]),
    .bank_rd_data (bank_rd_data[2])
  );

  bank_group u_bank_group3 (
    .clk          (bank_clk[3]),
    .rst_n        (bank_rst_n[3]),
    .bank_wr_en   (bank_wr_en[3]),
    .bank_wr_addr (bank_wr_addr[3]),
    .bank_wr_data (bank_wr_data[3]),
    .bank_rd_en   (bank_rd_en[3]),
    .bank_rd_addr (bank_rd_addr[3]),
    .bank_rd_data (bank_rd_data[3])
  );

  bank_group u_bank_group4 (
    .clk          (bank_clk[4]),
    .rst_n        (bank_rst_n[4]),
    .bank_wr_en   (bank_wr_en[4]),
    .bank_wr_addr (bank_wr_addr[4]),
    .bank_wr_data (bank_wr_data[4]),
    .bank_rd_en   (bank_rd_en[4]),
    .bank_rd_addr (bank_rd_addr[4]),
    .bank_rd_data (bank_rd_data[4])
  );

  bank_group u_bank_group5 (
    .clk          (bank_clk[5]),
    .rst_n        (bank_rst_n[5]),
    .bank_wr_en   (bank_wr_en[5]),
    .bank_wr_addr (bank_wr_addr[5]),
    .bank_wr_data (bank_wr_data[5]),
    .bank_rd_en   (bank_rd_en[5]),
    .bank_rd_addr (bank_rd_addr[5]),
    .bank_rd_data (bank_rd_data[5])
  );

  bank_group u_bank_group6 (
    .clk          (bank_clk[6]),
    .rst_n        (bank_rst_n[6]),
    .bank_wr_en   (bank_wr_en[6]),
    .bank_wr_addr (bank_wr_addr[6]),
    .bank_wr_data (bank_wr_data[6]),
    .bank_rd_en   (bank_rd_en[6]),
    .bank_rd_addr (bank_rd_addr[6]),
    .bank_rd_data (bank_rd_data[6])
  );

  bank_group u_bank_group7 (
    .clk          (bank_clk[7]),
    .rst_n        (bank_rst_n[7]),
    .bank_wr_en   (bank_wr_en[7]),
    .bank_wr_addr (bank_wr_addr[7]),
    .bank_wr_data (bank_wr_data[7]),
    .bank_rd_en   (bank_rd_en[7]),
    .bank_rd_addr (bank_rd_addr[7]),
    .bank_rd_data (bank_rd_data[7])
  );

endmodule
