// ============================================================================
// jpb_ingress.sv : probe stream port, beat FIFO and port flow control
// ============================================================================

module jpb_ingress
  import jpb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 ready_reset_n,
  input  logic                 scan_en,

  input  logic                 s_probe_tvalid,
  output logic                 s_probe_tready,
  input  logic [63:0]          s_probe_tdata,
  input  logic [11:0]          s_probe_tuser,

  input  logic                 run,
  input  logic [LANES-1:0]     lane_enable,
  input  logic                 result_sent,
  output logic                 probe_accepted,
  output logic [TAG_BITS:0]    in_flight,
  output logic                 barrier_closed,

  output logic                 beat_valid,
  output logic [LANES-1:0]     beat_enable,
  output logic [11:0]          beat_user,
  output logic [63:0]          beat_data,
  input  logic                 beat_pop
);

  // A beat taken at the port reaches the FIFO two edges after tready was
  // decided, so tready rises only with room for the beat in the port register
  // and one more.
  localparam int DEPTH = 3;
  localparam int WIDTH = LANES + 12 + 64;

  logic                 ready_q;
  logic                 take;
  logic                 take_load;
  logic                 peek_other;
  logic [LANES-1:0]     enable_q;
  logic                 port_valid;
  logic                 port_clk;
  logic [LANES-1:0]     port_enable;
  logic [11:0]          port_user;
  logic [63:0]          port_data;
  logic [1:0]           count_next;
  logic                 sent_q;
  logic [TAG_BITS:0]    in_flight_next;
  logic                 hold_next;

  // ---------------------------------------------------------------- port register
  // A beat keeps the lane enables that were in force when tready was decided,
  // so a probe taken before a write that disables its lanes still finds one.
  assign take      = s_probe_tvalid && ready_q;
  assign take_load = take && (s_probe_tuser[11:10] == KIND_DIR || s_probe_tuser[11:10] == KIND_NODE);

  jpb_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_enable <= enable_q;
    port_user   <= s_probe_tuser;
    port_data   <= s_probe_tdata;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      enable_q   <= '0;
    end else begin
      port_valid <= take;
      enable_q   <= lane_enable;
    end
  end

  assign probe_accepted = port_valid && port_user[11:10] == KIND_PROBE;

  // Assertions start once a reset has been held for four cycles, which
  // covers the lanes' own reset register and the registers between the
  // levels.  Every flop starts at random in gate-level runs, so only this
  // counter is given a start value.
  logic [2:0] reset_cycles;
  logic       checking;

  initial reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (!checking)
      reset_cycles <= (reset_cycles + 3'd1) & {3{!rst_n}};
  end

  assign checking = reset_cycles == 3'd4;

  always_ff @(posedge core_clk) begin
    if (rst_n && checking)
      assert (!probe_accepted || port_enable != '0);
  end

  // ---------------------------------------------------------------- beat FIFO
  jpb_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (port_valid),
    .push_data  ({port_enable, port_user, port_data}),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  ({beat_enable, beat_user, beat_data}),
    .count_next (count_next)
  );

  // ---------------------------------------------------------------- probes in flight
  // Probes taken at the port whose result has not been sent.
  always_comb begin
    in_flight_next = in_flight;
    if (probe_accepted && !sent_q)
      in_flight_next = in_flight + 1'b1;
    else if (sent_q && !probe_accepted)
      in_flight_next = in_flight - 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent_q    <= 1'b0;
      in_flight <= '0;
    end else begin
      sent_q    <= result_sent;
      in_flight <= in_flight_next;
    end
  end

  // ---------------------------------------------------------------- load barrier
  // A load beat taken behind probes closes the port until their results have
  // been sent. The same flag holds the load at the dispatcher.
  assign hold_next = (take_load || barrier_closed) && in_flight_next != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      barrier_closed <= 1'b0;
    else
      barrier_closed <= hold_next;
  end

  // ---------------------------------------------------------------- ready
  // With every lane disabled only a beat already waiting at the port and
  // known not to be a probe is let in. A cfg reset stops the port as well,
  // while the beats already taken stay.
  assign peek_other = s_probe_tvalid && !ready_q && s_probe_tuser[11:10] != KIND_PROBE;

  always_ff @(posedge core_clk) begin
    if (!ready_reset_n)
      ready_q <= 1'b0;
    else
      ready_q <= run
              && 3'(count_next) + 3'(ready_q) < 3'(DEPTH)
              && 12'(in_flight_next) + 12'(ready_q) < 12'd1024
              && !hold_next
              && (lane_enable != '0 || peek_other);
  end

  assign s_probe_tready = ready_q;

endmodule
