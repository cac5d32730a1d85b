// ============================================================================
// jpb_dispatch.sv : probe tagging, lane choice and load barrier
// ============================================================================

module jpb_dispatch
  import jpb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     beat_valid,
  input  logic [LANES-1:0]         beat_enable,
  input  logic [11:0]              beat_user,
  input  logic [63:0]              beat_data,
  output logic                     beat_pop,

  input  logic [LANES-1:0]         lane_ready,
  input  logic                     barrier_closed,
  output logic                     table_loaded,

  output logic [LANES-1:0]         dsp_valid,
  output logic [1:0]               dsp_kind,
  output logic [9:0]               dsp_id,
  output logic [63:0]              dsp_data
);

  logic [LANES-1:0]     ready_q;
  logic [TAG_BITS-1:0]  sequence_q;
  logic [1:0]           last_lane;

  logic [1:0]           kind;
  logic [LANES-1:0]     candidates;
  logic                 lane_found;
  logic [1:0]           lane;
  logic                 probe_go;
  logic                 load_go;
  logic                 dispatch_clk;

  // ---------------------------------------------------------------- lane ready
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      ready_q <= '0;
    else
      ready_q <= lane_ready;
  end

  // ---------------------------------------------------------------- lane choice
  assign candidates = beat_enable & ready_q;

  always_comb begin
    lane_found = 1'b0;
    lane       = last_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!lane_found && candidates[2'(last_lane + 2'(offset))]) begin
        lane_found = 1'b1;
        lane       = 2'(last_lane + 2'(offset));
      end
    end
  end

  // ---------------------------------------------------------------- beat decision
  // The port admits at most 1,024 probes in flight, so a tag is always free
  // and its epoch is left to the reorder buffer.
  assign kind = beat_user[11:10];

  assign probe_go = beat_valid && kind == KIND_PROBE && lane_found;
  assign load_go  = beat_valid && (kind == KIND_DIR || kind == KIND_NODE) && &ready_q && !barrier_closed;
  assign beat_pop = probe_go || load_go || (beat_valid && kind == KIND_NONE);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sequence_q   <= '0;
      last_lane    <= '0;
      table_loaded <= 1'b0;
      dsp_valid    <= '0;
    end else begin
      if (probe_go) begin
        sequence_q <= sequence_q + 1'b1;
        last_lane  <= lane;
      end
      if (load_go)
        table_loaded <= 1'b1;
      dsp_valid <= load_go ? '1 : LANES'(probe_go) << lane;
    end
  end

  // ---------------------------------------------------------------- dispatch register
  jpb_clock_gate u_dispatch_gate (
    .clk         (core_clk),
    .enable      (probe_go || load_go || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dsp_kind <= kind;
    dsp_id   <= probe_go ? sequence_q : beat_user[9:0];
    dsp_data <= beat_data;
  end

endmodule
