// ============================================================================
// jpb_lane_arbiter.sv : rotating-priority arbiter
// ============================================================================

module jpb_lane_arbiter #(
  parameter int REQUESTERS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  // The top priority steps to the next requester every cycle, whether or not
  // anyone was granted.  The order then comes from a register, and only the
  // requests themselves pass through the grant logic in the walk loop.
  logic [REQUESTERS-1:0] first;

  always_ff @(posedge clk) begin
    if (reset)
      first <= REQUESTERS'(1);
    else
      first <= {first[REQUESTERS-2:0], first[REQUESTERS-1]};
  end

  // Bit start of the mask is set when, with start first, other comes
  // before own.
  function automatic logic [REQUESTERS-1:0] order_mask(int other, int own);
    logic [REQUESTERS-1:0] mask;
    mask = '0;
    for (int start = 0; start < REQUESTERS; start++)
      mask[start] = (other - start + REQUESTERS) % REQUESTERS < (own - start + REQUESTERS) % REQUESTERS;
    return mask;
  endfunction

  for (genvar own = 0; own < REQUESTERS; own++) begin : g_grant
    logic [REQUESTERS-1:0] ahead;

    for (genvar other = 0; other < REQUESTERS; other++) begin : g_other
      assign ahead[other] = |(first & order_mask(other, own));
    end

    assign grant[own] = request[own] & ~|(request & ahead);
  end

endmodule
