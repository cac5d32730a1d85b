// ============================================================================
// jpb_lane_ready_slot.sv : two-entry ready slot of hashed probes
// ============================================================================

module jpb_lane_ready_slot
  import jpb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  work_t       push_work,
  input  logic        take,
  input  logic        donate,

  output logic [1:0]  valid,
  output work_t       oldest,
  output work_t       youngest
);

  // A walker takes the older entry and a steal donates the younger, and both
  // can leave in one cycle.  The second-half flag is always 0 here and is not
  // stored.
  logic [WORK_BITS-2:0] older;
  logic [WORK_BITS-2:0] younger;
  logic                 keep_first;
  logic                 shift;
  logic                 first_after;

  assign keep_first = valid[0] & ~take & ~(donate & ~valid[1]);
  assign shift = take & valid[1] & ~donate;
  assign first_after = keep_first | shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid[0] <= first_after | push;
      valid[1] <= (push & first_after) | (valid[1] & ~take & ~donate);
    end
  end

  // ---------------------------------------------------------------- entries

  logic first_clk;
  logic second_clk;

  jpb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (shift | (push & ~first_after) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  jpb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((push & first_after) | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    older <= shift ? younger : push_work[WORK_BITS-2:0];
  end

  always_ff @(posedge second_clk) begin
    younger <= push_work[WORK_BITS-2:0];
  end

  assign oldest = {1'b0, older};
  assign youngest = {1'b0, valid[1] ? younger : older};

endmodule
