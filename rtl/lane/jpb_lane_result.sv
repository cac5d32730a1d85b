// ============================================================================
// jpb_lane_result.sv : result arbitration and result port registers
// ============================================================================

module jpb_lane_result
  import jpb_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // walker result stores
  input  logic [WALKERS-1:0]                  walker_valid,
  input  logic [WALKERS-1:0][TAG_BITS-1:0]    walker_tag,
  input  logic [WALKERS-1:0][1:0]             walker_half,
  input  logic [WALKERS-1:0][ROW_BITS-1:0]    walker_row,
  input  logic [WALKERS-1:0][ROW_BITS-1:0]    walker_build,
  input  logic [WALKERS-1:0]                  walker_hit,
  output logic [WALKERS-1:0]                  walker_pop,

  // probes that need no walk
  input  logic                                miss_push,
  input  logic [TAG_BITS-1:0]                 miss_push_tag,
  input  logic [ROW_BITS-1:0]                 miss_push_row,
  output logic                                miss_room,

  // result port
  input  logic                                ready,
  output logic                                res_valid,
  output logic [TAG_BITS-1:0]                 res_tag,
  output logic [1:0]                          res_half,
  output logic [ROW_BITS-1:0]                 res_row,
  output logic [ROW_BITS-1:0]                 res_build,
  output logic                                res_hit
);

  localparam int SOURCES = WALKERS + 1;

  // ---------------------------------------------------------------- miss register

  logic                miss_valid;
  logic [TAG_BITS-1:0] miss_tag;
  logic [ROW_BITS-1:0] miss_row;
  logic                miss_clk;
  logic [SOURCES-1:0]  grant;

  jpb_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_push | reset),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_tag <= miss_push_tag;
    miss_row <= miss_push_row;
  end

  always_ff @(posedge clk) begin
    if (reset)
      miss_valid <= 1'b0;
    else
      miss_valid <= miss_push | (miss_valid & ~grant[WALKERS]);
  end

  assign miss_room = ~miss_valid;

  // ---------------------------------------------------------------- arbitration

  // Nothing is picked while the registered res_ready is low, so every result
  // sent has room in the top's input FIFO.
  jpb_lane_arbiter #(
    .REQUESTERS (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request ({miss_valid, walker_valid} & {SOURCES{ready}}),
    .grant   (grant)
  );

  assign walker_pop = grant[WALKERS-1:0];

  // ---------------------------------------------------------------- result port

  logic                port_clk;
  logic [TAG_BITS-1:0] pick_tag;
  logic [1:0]          pick_half;
  logic [ROW_BITS-1:0] pick_row;
  logic [ROW_BITS-1:0] pick_build;
  logic                pick_hit;

  logic [TAG_BITS-1:0] granted_tag   [WALKERS];
  logic [1:0]          granted_half  [WALKERS];
  logic [ROW_BITS-1:0] granted_row   [WALKERS];
  logic [ROW_BITS-1:0] granted_build [WALKERS];

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    assign granted_tag[walker] = walker_tag[walker] & {TAG_BITS{grant[walker]}};
    assign granted_half[walker] = walker_half[walker] & {2{grant[walker]}};
    assign granted_row[walker] = walker_row[walker] & {ROW_BITS{grant[walker]}};
    assign granted_build[walker] = walker_build[walker] & {ROW_BITS{grant[walker]}};
  end

  // A miss with no walk is a whole result with build row 0.
  logic                miss_granted;

  assign miss_granted = grant[WALKERS];

  always_comb begin
    pick_tag = miss_tag & {TAG_BITS{miss_granted}};
    pick_half = HALF_WHOLE;
    pick_row = miss_row & {ROW_BITS{miss_granted}};
    pick_build = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      pick_tag = pick_tag | granted_tag[walker];
      pick_half = pick_half | granted_half[walker];
      pick_row = pick_row | granted_row[walker];
      pick_build = pick_build | granted_build[walker];
    end
  end

  assign pick_hit = |(walker_hit & grant[WALKERS-1:0]);

  jpb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((|grant) | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_tag <= pick_tag;
    res_half <= pick_half;
    res_row <= pick_row;
    res_build <= pick_build;
    res_hit <= pick_hit;
  end

  always_ff @(posedge clk) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= |grant;
  end

endmodule
