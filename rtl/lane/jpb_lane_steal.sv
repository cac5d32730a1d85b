// ============================================================================
// jpb_lane_steal.sv : steal request, reservation and donation
// ============================================================================

module jpb_lane_steal
  import jpb_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // thief side
  input  logic                       idle,
  input  logic [WALKERS-1:0]         available,
  input  logic                       arrive,
  input  logic                       nowork,
  output logic                       stl_req,
  output logic [WALKERS-1:0]         reserved,
  output logic [WALKERS-1:0]         load_donated,

  // victim side
  input  logic                       grant,
  input  logic                       grant_split,
  input  logic                       slot_filled,
  input  work_t                      slot_youngest,
  input  logic [WALKERS-1:0]         splittable,
  input  work_t [WALKERS-1:0]        half_work,
  output logic                       donate_entry,
  output logic [WALKERS-1:0]         split,
  output logic                       stl_don_valid,
  output work_t                      stl_don_work,
  output logic                       stl_don_nowork
);

  // ---------------------------------------------------------------- thief

  logic               request;
  logic [WALKERS-1:0] reserve;

  // The walker reserved with the request stays out of local work until the
  // donation or the no-work reply, so the donation always finds it free.
  assign request = idle & ~(|reserved);

  always_comb begin
    reserve = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--)
      if (available[walker])
        reserve = WALKERS'(1) << walker;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stl_req <= 1'b0;
      reserved <= '0;
    end else begin
      stl_req <= request;
      if (request)
        reserved <= reserve;
      else if (arrive | nowork)
        reserved <= '0;
    end
  end

  assign load_donated = reserved & {WALKERS{arrive}};

  // ---------------------------------------------------------------- victim

  logic   donating;
  work_t  split_work;

  assign donate_entry = grant & ~grant_split & slot_filled;

  always_comb begin
    split = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--)
      if (splittable[walker])
        split = WALKERS'(1) << walker;
    split = split & {WALKERS{grant & grant_split}};
  end

  logic [WORK_BITS-1:0] split_part [WALKERS];

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_split
    assign split_part[walker] = half_work[walker] & {WORK_BITS{split[walker]}};
  end

  always_comb begin
    split_work = '0;
    for (int walker = 0; walker < WALKERS; walker++)
      split_work = split_work | split_part[walker];
  end

  assign donating = donate_entry | (|split);

  // ---------------------------------------------------------------- donation register

  logic donation_clk;

  jpb_clock_gate u_gate (
    .clk         (clk),
    .enable      (donating | reset),
    .test_enable (scan_en),
    .gated_clk   (donation_clk)
  );

  always_ff @(posedge donation_clk) begin
    stl_don_work <= donate_entry ? slot_youngest : split_work;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stl_don_valid <= 1'b0;
      stl_don_nowork <= 1'b0;
    end else begin
      stl_don_valid <= donating;
      stl_don_nowork <= grant & ~donating;
    end
  end

endmodule
