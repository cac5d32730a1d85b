// ============================================================================
// jpb_steal_arbiter.sv : victim choice for steal requests
// ============================================================================

module jpb_steal_arbiter
  import jpb_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,

  input  logic [LANES-1:0]                   stl_req,
  input  logic [LEVEL_BITS-1:0]              sts_level [LANES],
  input  logic [LANES-1:0]                   sts_offer_entry,
  input  logic [LANES-1:0]                   sts_offer_split,
  input  logic [LANES-1:0]                   stl_reply,

  output logic [LANES-1:0]                   stl_grant,
  output logic [LANES-1:0]                   stl_grant_split,
  output logic [1:0]                         thief_of [LANES],
  output logic [LANES-1:0]                   nowork
);

  logic [LANES-1:0]                   donating;
  logic [1:0]                         victim_priority;
  logic [1:0]                         thief_priority;

  logic [LANES-1:0]                   offer;
  logic [LEVEL_BITS+2:0]              rank [LANES];
  logic [LANES-1:0]                   better [LANES];
  logic [LANES-1:0]                   available;
  logic [LANES-1:0]                   options;
  logic [LANES-1:0]                   pick;
  logic [1:0]                         thief;
  logic [LANES-1:0]                   grant_next;
  logic [1:0]                         thief_next [LANES];

  // ---------------------------------------------------------------- victim ranking
  // Entry offers rank above split offers and by queue level among themselves.
  // The low bits give the rotating priority, so every rank is distinct.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      offer[v] = (sts_offer_entry[v] || sts_offer_split[v]) && !donating[v];
      rank[v]  = {sts_offer_entry[v], sts_offer_entry[v] ? sts_level[v] : '0, ~2'(2'(v) - victim_priority)};
    end
    for (int v = 0; v < LANES; v++) begin
      for (int w = 0; w < LANES; w++)
        better[v][w] = rank[v] > rank[w];
    end
  end

  // ---------------------------------------------------------------- allocation
  // Thieves are served one after another from the rotating thief priority,
  // each taking the best victim still free.
  always_comb begin
    available  = offer;
    grant_next = '0;
    nowork     = '0;
    for (int v = 0; v < LANES; v++)
      thief_next[v] = thief_of[v];
    for (int slot = 0; slot < LANES; slot++) begin
      thief   = 2'(thief_priority + 2'(slot));
      options = available & ~(LANES'(1) << thief);
      for (int v = 0; v < LANES; v++) begin
        pick[v] = options[v];
        for (int w = 0; w < LANES; w++) begin
          if (w != v && options[w] && better[w][v])
            pick[v] = 1'b0;
        end
      end
      if (stl_req[thief]) begin
        available     = available & ~pick;
        grant_next    = grant_next | pick;
        nowork[thief] = ~|pick;
        for (int v = 0; v < LANES; v++) begin
          if (pick[v])
            thief_next[v] = thief;
        end
      end
    end
  end

  // ---------------------------------------------------------------- grant registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stl_grant       <= '0;
      stl_grant_split <= '0;
      donating        <= '0;
      victim_priority <= '0;
      thief_priority  <= '0;
    end else begin
      stl_grant       <= grant_next;
      stl_grant_split <= grant_next & ~sts_offer_entry;
      donating        <= grant_next | (donating & ~stl_reply);
      if (|grant_next)
        victim_priority <= victim_priority + 1'b1;
      if (|stl_req)
        thief_priority <= thief_priority + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int v = 0; v < LANES; v++) begin
      if (!rst_n)
        thief_of[v] <= '0;
      else
        thief_of[v] <= thief_next[v];
    end
  end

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
      assert ((stl_reply & ~donating) == '0);
  end

endmodule
