// ============================================================================
// jpb_reg_cfg.sv : register port, cfg_clk side
// ============================================================================

module jpb_reg_cfg
  import jpb_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   cfg_reset_n,
  input  logic                   link_reset_n,
  input  logic                   scan_en,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [LEN_BITS-1:0]    reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic [LANES-1:0]       lane_enable,
  output logic [LEVEL_BITS-1:0]  queue_threshold,
  output logic [LEN_BITS-1:0]    chain_threshold,
  output logic [2:0]             snapshot_select,
  output logic                   request_toggle,
  input  logic                   ack_toggle,
  input  logic [31:0]            snapshot
);

  localparam logic [11:0] LANE_ENABLE     = 12'h000;
  localparam logic [11:0] QUEUE_THRESHOLD = 12'h001;
  localparam logic [11:0] CHAIN_THRESHOLD = 12'h002;
  localparam logic [11:0] STATUS          = 12'h010;
  localparam logic [11:0] NODE_READ_COUNT = 12'h015;

  typedef enum logic [1:0] {
    COPY,
    IDLE,
    WAIT,
    DRAIN
  } state_t;

  state_t                state;
  logic                  req_q;
  logic                  we_q;
  logic [11:0]           addr_q;
  logic [LEN_BITS-1:0]   wdata_q;
  logic                  ack_sync;
  logic                  handshake_done;
  logic                  core_read;
  logic                  write_lane_enable;
  logic                  write_queue_threshold;
  logic                  write_chain_threshold;
  logic                  write_config;
  logic                  start_transfer;
  logic [31:0]           local_data;
  logic                  lane_enable_clk;
  logic                  queue_threshold_clk;
  logic                  chain_threshold_clk;

  // ---------------------------------------------------------------- port registers
  always_ff @(posedge cfg_clk) begin
    if (!link_reset_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge cfg_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // ---------------------------------------------------------------- decode
  assign core_read             = !we_q && addr_q >= STATUS && addr_q <= NODE_READ_COUNT;
  assign write_lane_enable     = state == IDLE && req_q && we_q && addr_q == LANE_ENABLE;
  assign write_queue_threshold = state == IDLE && req_q && we_q && addr_q == QUEUE_THRESHOLD;
  assign write_chain_threshold = state == IDLE && req_q && we_q && addr_q == CHAIN_THRESHOLD;
  assign write_config          = write_lane_enable || write_queue_threshold || write_chain_threshold;
  assign start_transfer        = write_config || (state == IDLE && req_q && core_read);

  always_comb begin
    case (addr_q)
      LANE_ENABLE:     local_data = 32'(lane_enable);
      QUEUE_THRESHOLD: local_data = 32'(queue_threshold);
      CHAIN_THRESHOLD: local_data = 32'(chain_threshold);
      default:         local_data = '0;
    endcase
  end

  // ---------------------------------------------------------------- crossing to core_clk
  // Every transfer carries all three registers. The core side takes them,
  // and a snapshot of the selected counter, when the toggle arrives.
  jpb_sync_bit u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (link_reset_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign handshake_done  = ack_sync == request_toggle;
  assign snapshot_select = addr_q[2:0];

  // ---------------------------------------------------------------- request sequence
  // Reset leaves the request toggle at 1 against the core side's 0, so every
  // reset is followed by a copy of all registers before the port is served.
  // The port registers still hold a finished request in the cycle after its
  // ack, so DRAIN lasts two cycles.
  always_ff @(posedge cfg_clk) begin
    if (!link_reset_n) begin
      state          <= COPY;
      request_toggle <= 1'b1;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      if (start_transfer)
        request_toggle <= !request_toggle;
      case (state)
        COPY: begin
          if (handshake_done)
            state <= IDLE;
        end
        IDLE: begin
          if (start_transfer) begin
            state <= WAIT;
          end else if (req_q) begin
            state     <= DRAIN;
            reg_ack   <= 1'b1;
            reg_rdata <= we_q ? '0 : local_data;
          end
        end
        WAIT: begin
          if (handshake_done) begin
            state     <= DRAIN;
            reg_ack   <= 1'b1;
            reg_rdata <= we_q ? '0 : snapshot;
          end
        end
        DRAIN: begin
          if (!reg_ack)
            state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- registers
  jpb_clock_gate u_lane_enable_gate (
    .clk         (cfg_clk),
    .enable      (write_lane_enable || !cfg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (lane_enable_clk)
  );

  always_ff @(posedge lane_enable_clk) begin
    if (!cfg_reset_n)
      lane_enable <= 4'hF;
    else
      lane_enable <= wdata_q[LANES-1:0];
  end

  jpb_clock_gate u_queue_threshold_gate (
    .clk         (cfg_clk),
    .enable      (write_queue_threshold || !cfg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (queue_threshold_clk)
  );

  always_ff @(posedge queue_threshold_clk) begin
    if (!cfg_reset_n)
      queue_threshold <= 8'd8;
    else
      queue_threshold <= wdata_q[LEVEL_BITS-1:0];
  end

  jpb_clock_gate u_chain_threshold_gate (
    .clk         (cfg_clk),
    .enable      (write_chain_threshold || !cfg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (chain_threshold_clk)
  );

  always_ff @(posedge chain_threshold_clk) begin
    if (!cfg_reset_n)
      chain_threshold <= 11'd4;
    else
      chain_threshold <= wdata_q[LEN_BITS-1:0];
  end

endmodule
