// ============================================================================
// result_twin.sv : lane result stage beside its reset mutant
// ============================================================================

module result_twin
  import jpb_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                first_step,
  input  logic [WALKERS-1:0]                  walker_valid,
  input  logic [WALKERS-1:0][TAG_BITS-1:0]    walker_tag,
  input  logic [WALKERS-1:0][1:0]             walker_half,
  input  logic [WALKERS-1:0][ROW_BITS-1:0]    walker_row,
  input  logic [WALKERS-1:0][ROW_BITS-1:0]    walker_build,
  input  logic [WALKERS-1:0]                  walker_hit,
  input  logic [WALKERS-1:0]                  walker_pop,
  input  logic                                miss_push,
  input  logic [TAG_BITS-1:0]                 miss_push_tag,
  input  logic [ROW_BITS-1:0]                 miss_push_row,
  input  logic                                miss_room,
  input  logic                                ready,
  input  logic                                res_valid,
  input  logic [TAG_BITS-1:0]                 res_tag,
  input  logic [1:0]                          res_half,
  input  logic [ROW_BITS-1:0]                 res_row,
  input  logic [ROW_BITS-1:0]                 res_build,
  input  logic                                res_hit
);

  // ---------------------------------------------------------------- mutant

  logic [WALKERS-1:0]  mutant_pop;
  logic                mutant_room;
  logic                mutant_valid;
  logic [TAG_BITS-1:0] mutant_tag;
  logic [1:0]          mutant_half;
  logic [ROW_BITS-1:0] mutant_row;
  logic [ROW_BITS-1:0] mutant_build;
  logic                mutant_hit;

  jpb_lane_result_mutant #(
    .WALKERS (WALKERS)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .walker_valid  (walker_valid),
    .walker_tag    (walker_tag),
    .walker_half   (walker_half),
    .walker_row    (walker_row),
    .walker_build  (walker_build),
    .walker_hit    (walker_hit),
    .walker_pop    (mutant_pop),
    .miss_push     (miss_push),
    .miss_push_tag (miss_push_tag),
    .miss_push_row (miss_push_row),
    .miss_room     (mutant_room),
    .ready         (ready),
    .res_valid     (mutant_valid),
    .res_tag       (mutant_tag),
    .res_half      (mutant_half),
    .res_row       (mutant_row),
    .res_build     (mutant_build),
    .res_hit       (mutant_hit)
  );

  // ---------------------------------------------------------------- same start

  // The mutant powers up in the state of the stage it shadows, as both
  // designs would from one power-up.
  logic same_state;

  assign same_state = u_mutant.miss_valid == jpb_lane_result.miss_valid
                   && u_mutant.miss_tag == jpb_lane_result.miss_tag
                   && u_mutant.miss_row == jpb_lane_result.miss_row
                   && u_mutant.u_arbiter.first == jpb_lane_result.u_arbiter.first
                   && u_mutant.u_miss_gate.enable_latched == jpb_lane_result.u_miss_gate.enable_latched
                   && u_mutant.u_port_gate.enable_latched == jpb_lane_result.u_port_gate.enable_latched
                   && mutant_tag == res_tag
                   && mutant_half == res_half
                   && mutant_row == res_row
                   && mutant_build == res_build
                   && mutant_hit == res_hit;

  always_comb begin
    if (first_step)
      assume (same_state && mutant_valid == res_valid);
  end

  // ---------------------------------------------------------------- reset history

  logic [1:0] known = 2'b00;
  logic reset_before;
  logic ready_before;
  logic reset_earlier;
  logic fresh_reset;

  always_ff @(posedge clk) begin
    known <= {known[0], 1'b1};
    reset_before <= reset;
    ready_before <= ready;
    reset_earlier <= reset_before;
  end

  // the previous cycle was the first of a reset
  assign fresh_reset = known[1] && reset_before && !reset_earlier;

  // ---------------------------------------------------------------- checks

  always_comb begin
    // every other output and register unchanged
    assert (same_state);
    assert (mutant_pop == walker_pop);
    assert (mutant_room == miss_room);

    // res_valid only after a reset cycle with ready high, so only after
    // the first cycle of a reset
    if (known[0]) begin
      assert (mutant_valid == res_valid || (reset_before && ready_before));
      assert (!(reset_before && ready));
    end

    if (known[1])
      assert (mutant_valid == res_valid || fresh_reset);
  end

endmodule
