// Four banks of one port with the request register and the read return pipeline.
module bank_group
  import arda_pkg::*;
(
  input  logic                 clk,           // g_bank of this port
  input  logic                 rst_n,
  input  logic                 bank_wr_en,
  input  logic [9:0]           bank_wr_addr,
  input  logic [BANK_BITS-1:0] bank_wr_data,
  input  logic                 bank_rd_en,
  input  logic [9:0]           bank_rd_addr,
  output logic [BANK_BITS-1:0] bank_rd_data
);

  logic                       wr_en_q;
  logic [9:0]                 wr_addr_q;
  logic [BANK_BITS-1:0]       wr_data_q;
  logic                       rd_en_q;
  logic [9:0]                 rd_addr_q;
  logic [3:0]                 wr_sel;
  logic [3:0]                 rd_sel;
  logic [3:0]                 bank_ce;
  logic [3:0][7:0]            bank_addr;
  logic [3:0][BANK_BITS-1:0]  bank_rdata;
  logic [1:0]                 rd_bank_q2;    // bank read at the macro edge
  logic                       rd_bank_q3;    // pair read at the R3 edge
  logic [1:0][BANK_BITS-1:0]  pair_data_q;   // R3

  // R1 REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= bank_wr_en;
      rd_en_q <= bank_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= bank_wr_addr;
    wr_data_q <= bank_wr_data;
    rd_addr_q <= bank_rd_addr;
  end

  // BANK DECODE
  // A write and a read of one bank in one cycle never occur in operation. The write then takes the bank and the read returns the old word of the written row.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_sel[b]    = wr_en_q & (wr_addr_q[9:8] == 2'(b));
      rd_sel[b]    = rd_en_q & (rd_addr_q[9:8] == 2'(b));
      bank_ce[b]   = wr_sel[b] | rd_sel[b];
      bank_addr[b] = wr_sel[b] ? wr_addr_q[7:0] : rd_addr_q[7:0];
    end
  end

  // BANKS
  bank_sram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (wr_sel[0]),
    .addr  (bank_addr[0]),
    .wdata (wr_data_q),
    .rdata (bank_rdata[0])
  );

  bank_sram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (wr_sel[1]),
    .addr  (bank_addr[1]),
    .wdata (wr_data_q),
    .rdata (bank_rdata[1])
  );

  bank_sram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (wr_sel[2]),
    .addr  (bank_addr[2]),
    .wdata (wr_data_q),
    .rdata (bank_rdata[2])
  );

  bank_sram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (wr_sel[3]),
    .addr  (bank_addr[3]),
    .wdata (wr_data_q),
    .rdata (bank_rdata[3])
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    rd_bank_q2     <= rd_addr_q[9:8];
    rd_bank_q3     <= rd_bank_q2[1];
    pair_data_q[0] <= rd_bank_q2[0] ? bank_rdata[1] : bank_rdata[0];
    pair_data_q[1] <= rd_bank_q2[0] ? bank_rdata[3] : bank_rdata[2];
    bank_rd_data   <= rd_bank_q3 ? pair_data_q[1] : pair_data_q[0];
  end

endmodule
