// APB register hub with the core crossing, global registers and the register bus spine.
module reg_hub
  import arda_pkg::*;
#(
  parameter int EVENT_ENTRIES = 16
) (
  // APB
  input  logic                   apb_clk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // CORE CONTROL
  input  logic                   free_clk,
  input  logic                   top_clk,
  input  logic                   core_rst_n,
  output logic [PORTS-1:0]       port_enable_target,
  output logic [PORTS-1:0]       clock_request,
  output logic                   hub_busy,
  input  logic [PORTS-1:0]       port_enabled,
  input  logic [PORTS-1:0]       gates_open,

  // REGISTER BUS
  output logic [PORTS-1:0]       cfg_req,
  output logic [PORTS-1:0]       cfg_write,
  output logic [PORTS-1:0][9:0]  cfg_addr,
  output logic [PORTS-1:0][31:0] cfg_wdata,
  input  logic [PORTS-1:0]       cfg_ack,
  input  logic [PORTS-1:0][31:0] cfg_rdata,

  // TEST
  input  logic                   scan_clk,
  input  logic                   test_mode
);

  // GLOBAL MAP (word offsets)
  localparam logic [9:0]  REG_ID          = 10'h000;
  localparam logic [9:0]  REG_CONFIG      = 10'h001;
  localparam logic [9:0]  REG_PORT_ENABLE = 10'h004;
  localparam logic [9:0]  REG_PORT_STATE  = 10'h005;
  localparam logic [9:0]  REG_SCRATCH     = 10'h008;
  localparam logic [31:0] ID_VALUE        = 32'h4D4C5345;
  localparam logic [31:0] CONFIG_VALUE    = {16'd0, 8'(EVENT_ENTRIES), 8'(PORTS)};

  // PORT MAP (word offsets)
  localparam logic [9:0]  PORT_STATUS_END = 10'h006;
  localparam logic [9:0]  LANE_INFO_BASE  = 10'h010;
  localparam logic [9:0]  XBAR_SEL_BASE   = 10'h040;
  localparam logic [9:0]  DELAY_BASE      = 10'h080;
  localparam logic [9:0]  EVENT_BASE      = 10'h100;
  localparam logic [9:0]  LANE_COUNT      = 10'(LANES);
  localparam logic [9:0]  EVENT_COUNT     = 10'(EVENT_ENTRIES);

  // A port that misses its acknowledge ends the access with an error after this many cycles.
  localparam logic [4:0]  ACK_TIMEOUT     = 5'd31;

  typedef enum logic [1:0] {
    APB_IDLE    = 2'd0,
    APB_REQUEST = 2'd1,
    APB_WAIT    = 2'd2,
    APB_RESPOND = 2'd3
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE   = 2'd0,
    CORE_WAIT   = 2'd1,
    CORE_ACCESS = 2'd2,
    CORE_DONE   = 2'd3
  } core_state_t;

  // APB side
  logic                    apb_root;
  logic                    apb_rst_n;
  apb_state_t              apb_state;
  logic                    apb_req;
  logic [15:2]             cmd_addr;
  logic [31:0]             cmd_wdata;
  logic                    cmd_write;
  logic                    ack_sync;
  logic                    active_sync;
  logic                    ready_sync;
  logic [3:0]              paddr_block;
  logic [9:0]              paddr_word;
  logic                    global_hit;
  logic                    port_hit;
  logic                    access_error;

  // core side
  core_state_t             core_state;
  logic                    req_sync;
  logic                    core_ready;
  logic                    core_active;
  logic                    core_ack;
  logic [4:0]              wait_count;
  logic                    send_q;
  logic [15:2]             core_addr;
  logic [31:0]             core_wdata;
  logic                    core_write;
  logic                    core_global;
  logic [2:0]              core_port;
  logic [PORTS-1:0]        request_port;
  logic [31:0]             global_rdata;
  logic                    global_write;
  logic [31:0]             result_rdata;
  logic                    result_error;
  logic [31:0]             scratch;

  // spine
  logic                    spine_req_q;
  logic [2:0]              spine_port_q;
  logic                    spine_write_q;
  logic [9:0]              spine_addr_q;
  logic [31:0]             spine_wdata_q;
  logic [PORTS-1:0]        return_ack_q;
  logic [PORTS-1:0][31:0]  return_rdata_q;
  logic                    spine_ack;
  logic [31:0]             spine_rdata;
  logic [31:0]             return_rdata_or;

  // APB CLOCK ROOT
  clock_mux u_apb_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_root)
  );

  // APB RESET AND SYNCHRONIZERS
  reset_sync u_apb_reset_sync (
    .clk       (apb_root),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_rst_n)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_apb_sync (
    .clk (apb_root),
    .d   ({core_ack, core_active, core_ready}),
    .q   ({ack_sync, active_sync, ready_sync})
  );

  // ADDRESS DECODE
  assign paddr_block = apb_paddr[15:12];
  assign paddr_word  = apb_paddr[11:2];

  always_comb begin
    global_hit = 1'b0;
    case (paddr_word)
      REG_ID,
      REG_CONFIG,
      REG_PORT_ENABLE,
      REG_PORT_STATE,
      REG_SCRATCH: global_hit = 1'b1;
      default:     global_hit = 1'b0;
    endcase
  end

  assign port_hit = (paddr_word < PORT_STATUS_END)
                  | ((paddr_word >= LANE_INFO_BASE) & (paddr_word < LANE_INFO_BASE + LANE_COUNT))
                  | ((paddr_word >= XBAR_SEL_BASE) & (paddr_word < XBAR_SEL_BASE + LANE_COUNT))
                  | ((paddr_word >= DELAY_BASE) & (paddr_word < DELAY_BASE + LANE_COUNT))
                  | ((paddr_word >= EVENT_BASE) & (paddr_word < EVENT_BASE + EVENT_COUNT));

  assign access_error = (apb_paddr[1:0] != 2'd0)
                      | (paddr_block > 4'(PORTS))
                      | ((paddr_block == 4'd0) & !global_hit)
                      | ((paddr_block != 4'd0) & !port_hit);

  // APB CONTROL
  always_ff @(posedge apb_root) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      apb_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable) begin
            if (access_error || !ready_sync) begin
              apb_state   <= APB_RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              apb_state <= APB_REQUEST;
            end
          end
        end
        // A new request also waits for core_active to fall, so a core access left running by an APB reset is never answered twice.
        APB_REQUEST: begin
          if (!ready_sync) begin
            apb_state   <= APB_RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!ack_sync && !active_sync) begin
            apb_state <= APB_WAIT;
            apb_req   <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (ack_sync) begin
            apb_state   <= APB_RESPOND;
            apb_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= result_error;
            apb_prdata  <= result_rdata;
          end else if (!ready_sync) begin
            apb_state   <= APB_RESPOND;
            apb_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // The command is loaded with the request and has no reset, so it stays stable for the core side through an APB reset.
  always_ff @(posedge apb_root) begin
    if (apb_state == APB_REQUEST && ready_sync && !ack_sync && !active_sync) begin
      cmd_addr  <= apb_paddr[15:2];
      cmd_wdata <= apb_pwdata;
      cmd_write <= apb_pwrite;
    end
  end

  // CORE SYNCHRONIZER
  sync_2ff #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (free_clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // CORE CONTROL
  always_comb begin
    request_port = '0;
    for (int n = 0; n < PORTS; n++) begin
      request_port[n] = (core_addr[15:12] == 4'(n + 1));
    end
  end

  // core_ready rises only once the request is seen low, so a request left over from before a core reset is never taken.
  always_ff @(posedge free_clk) begin
    if (!core_rst_n) begin
      core_state    <= CORE_IDLE;
      core_ready    <= 1'b0;
      core_active   <= 1'b0;
      core_ack      <= 1'b0;
      hub_busy      <= 1'b0;
      clock_request <= '0;
      send_q        <= 1'b0;
      wait_count    <= '0;
      result_error  <= 1'b0;
    end else begin
      send_q <= 1'b0;
      if (!req_sync) begin
        core_ready <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (core_ready && req_sync) begin
            core_state    <= CORE_WAIT;
            core_active   <= 1'b1;
            hub_busy      <= 1'b1;
            wait_count    <= '0;
          end
        end
        CORE_WAIT: begin
          if (wait_count == 5'd0) begin
            clock_request <= request_port;
            wait_count    <= wait_count + 5'd1;
          end else if (wait_count == 5'd4) begin
            core_state <= CORE_ACCESS;
            send_q     <= 1'b1;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end
        CORE_ACCESS: begin
          wait_count <= wait_count + 5'd1;
          if (core_global || spine_ack || wait_count == ACK_TIMEOUT) begin
            core_state    <= CORE_DONE;
            core_ack      <= 1'b1;
            hub_busy      <= 1'b0;
            clock_request <= '0;
            result_error  <= !core_global && !spine_ack;
          end
        end
        default: begin
          if (!req_sync) begin
            core_state  <= CORE_IDLE;
            core_ack    <= 1'b0;
            core_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // CORE COMMAND AND RESULT
  always_ff @(posedge free_clk) begin
    if (core_state == CORE_IDLE && core_ready && req_sync) begin
      core_addr  <= cmd_addr;
      core_wdata <= cmd_wdata;
      core_write <= cmd_write;
    end
  end

  assign core_global = (core_addr[15:12] == 4'd0);
  assign core_port   = 3'(core_addr[15:12] - 4'd1);

  always_ff @(posedge free_clk) begin
    if (core_state == CORE_ACCESS) begin
      if (core_write || !(core_global || spine_ack)) begin
        result_rdata <= '0;
      end else if (core_global) begin
        result_rdata <= global_rdata;
      end else begin
        result_rdata <= spine_rdata;
      end
    end
  end

  // GLOBAL REGISTERS
  always_comb begin
    case (core_addr[11:2])
      REG_ID:          global_rdata = ID_VALUE;
      REG_CONFIG:      global_rdata = CONFIG_VALUE;
      REG_PORT_ENABLE: global_rdata = {24'd0, port_enable_target};
      REG_PORT_STATE:  global_rdata = {16'd0, gates_open, port_enabled};
      REG_SCRATCH:     global_rdata = scratch;
      default:         global_rdata = '0;
    endcase
  end

  assign global_write = send_q & core_write & core_global;

  always_ff @(posedge top_clk) begin
    if (!core_rst_n) begin
      port_enable_target <= '0;
      scratch            <= '0;
    end else if (global_write) begin
      if (core_addr[11:2] == REG_PORT_ENABLE) begin
        port_enable_target <= core_wdata[PORTS-1:0];
      end
      if (core_addr[11:2] == REG_SCRATCH) begin
        scratch <= core_wdata;
      end
    end
  end

  // REQUEST SPINE
  always_ff @(posedge top_clk) begin
    if (!core_rst_n) begin
      spine_req_q <= 1'b0;
      cfg_req     <= '0;
    end else begin
      spine_req_q <= send_q & !core_global;
      for (int n = 0; n < PORTS; n++) begin
        cfg_req[n] <= spine_req_q & (spine_port_q == 3'(n));
      end
    end
  end

  always_ff @(posedge top_clk) begin
    spine_port_q  <= core_port;
    spine_write_q <= core_write;
    spine_addr_q  <= core_addr[11:2];
    spine_wdata_q <= core_wdata;
    for (int n = 0; n < PORTS; n++) begin
      cfg_write[n] <= spine_write_q;
      cfg_addr[n]  <= spine_addr_q;
      cfg_wdata[n] <= spine_wdata_q;
    end
  end

  // RETURN SPINE
  // Every port drives zero read data outside its acknowledge, so the return is a plain OR.
  always_comb begin
    return_rdata_or = '0;
    for (int n = 0; n < PORTS; n++) begin
      return_rdata_or = return_rdata_or | return_rdata_q[n];
    end
  end

  always_ff @(posedge top_clk) begin
    if (!core_rst_n) begin
      return_ack_q <= '0;
      spine_ack    <= 1'b0;
    end else begin
      return_ack_q <= cfg_ack;
      spine_ack    <= |return_ack_q;
    end
  end

  always_ff @(posedge top_clk) begin
    for (int n = 0; n < PORTS; n++) begin
      return_rdata_q[n] <= cfg_rdata[n];
    end
    spine_rdata <= return_rdata_or;
  end

endmodule
