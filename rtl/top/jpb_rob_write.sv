// ============================================================================
// jpb_rob_write.sv : result write crossbar, bank staging and ROB clear
// ============================================================================

module jpb_rob_write
  import jpb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  head_valid,
  input  logic [TAG_BITS-1:0]               head_tag [LANES],
  input  logic [1:0]                        head_half [LANES],
  input  logic [ROW_BITS-1:0]               head_row [LANES],
  input  logic [ROW_BITS-1:0]               head_build [LANES],
  input  logic [LANES-1:0]                  head_hit,
  output logic [LANES-1:0]                  pop,

  input  logic [TAG_BITS:0]                 retire_tag,
  output logic                              rob_ready,

  output logic [7:0]                        stage_valid,
  output logic [6:0]                        stage_address [8],
  output logic [1:0]                        stage_half [8],
  output logic [7:0]                        stage_epoch,
  output logic [ROW_BITS-1:0]               stage_row [8],
  output logic [ROW_BITS-1:0]               stage_build [8],
  output logic [7:0]                        stage_hit
);

  localparam int BANKS = 8;

  logic                              clearing;
  logic                              clear_landed;
  logic [6:0]                        clear_address;
  logic [1:0]                        lane_priority;

  logic [LANES-1:0]                  lane_epoch;
  logic [LANES-1:0]                  grant [BANKS];
  logic [BANKS-1:0]                  bank_write;
  logic [1:0]                        lane;
  logic [6:0]                        bank_address [BANKS];
  logic [1:0]                        bank_half [BANKS];
  logic [BANKS-1:0]                  bank_epoch;
  logic [ROW_BITS-1:0]               bank_row [BANKS];
  logic [ROW_BITS-1:0]               bank_build [BANKS];
  logic [BANKS-1:0]                  bank_hit;

  // ---------------------------------------------------------------- clear after reset
  // Every entry gets the stale epoch (1, against head epoch 0) so that no
  // tag retires from old contents.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != 7'd127;
      clear_address <= clear_address + 1'b1;
    end
  end

  // The last clear write still sits in the staging register when clearing
  // falls, so retire waits one more cycle for it to reach the macros.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      clear_landed <= 1'b0;
    else
      clear_landed <= !clearing;
  end

  assign rob_ready = clear_landed;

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
      assert (!clearing || head_valid == '0);
  end

  // ---------------------------------------------------------------- tag epoch
  // Tags at or past the head carry the head's epoch, those below it the next.
  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_epoch[l] = retire_tag[TAG_BITS] ^ (head_tag[l] < retire_tag[TAG_BITS-1:0]);
  end

  // ---------------------------------------------------------------- bank arbitration
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      lane_priority <= '0;
    else
      lane_priority <= lane_priority + 1'b1;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      for (int offset = 0; offset < LANES; offset++) begin
        lane = 2'(lane_priority + 2'(offset));
        if (grant[b] == '0 && head_valid[lane] && head_tag[lane][2:0] == 3'(b))
          grant[b][lane] = 1'b1;
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++)
      pop = pop | grant[b];
  end

  // ---------------------------------------------------------------- bank select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b]   = |grant[b];
      bank_address[b] = '0;
      bank_half[b]    = '0;
      bank_epoch[b]   = 1'b0;
      bank_row[b]     = '0;
      bank_build[b]   = '0;
      bank_hit[b]     = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l]) begin
          bank_address[b] = bank_address[b] | head_tag[l][TAG_BITS-1:3];
          bank_half[b]    = bank_half[b] | head_half[l];
          bank_epoch[b]   = bank_epoch[b] | lane_epoch[l];
          bank_row[b]     = bank_row[b] | head_row[l];
          bank_build[b]   = bank_build[b] | head_build[l];
          bank_hit[b]     = bank_hit[b] | head_hit[l];
        end
      end
    end
  end

  // ---------------------------------------------------------------- staging registers
  // During the clear no lane is granted, so the selected fields are zero and
  // the staged word is a whole miss with the stale epoch.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= bank_write | {BANKS{clearing}};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    logic                 stage_clk;
    logic [6:0]           address;
    logic [1:0]           half;
    logic                 epoch;
    logic [ROW_BITS-1:0]  row;
    logic [ROW_BITS-1:0]  build;
    logic                 hit;

    jpb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_write[b] || clearing || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      address <= clearing ? clear_address : bank_address[b];
      half    <= bank_half[b];
      epoch   <= clearing || bank_epoch[b];
      row     <= bank_row[b];
      build   <= bank_build[b];
      hit     <= bank_hit[b];
    end

    assign stage_address[b] = address;
    assign stage_half[b]    = half;
    assign stage_epoch[b]   = epoch;
    assign stage_row[b]     = row;
    assign stage_build[b]   = build;
    assign stage_hit[b]     = hit;
  end

endmodule
