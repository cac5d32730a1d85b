// ============================================================================
// jpb_lane_hash.sv : three-stage multiplicative bucket hash
// ============================================================================

module jpb_lane_hash
  import jpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [KEY_BITS-1:0]   in_key,
  input  logic [ROW_BITS-1:0]   in_row,
  output logic                  in_ready,

  output logic                  out_valid,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic [KEY_BITS-1:0]   out_key,
  output logic [ROW_BITS-1:0]   out_row,
  output logic [7:0]            out_bucket,
  input  logic                  out_ready,

  output logic                  empty
);

  // The bucket is bits [31:24] of key * HASH_MULTIPLIER mod 2^32.  Stage 1
  // reduces one shifted key per set multiplier bit to a sum and a carry word
  // with 3:2 compressors.  Stages 2 and 3 add the two words in 16-bit halves,
  // so no stage holds a carry chain longer than 16 bits.

  // ---------------------------------------------------------------- compressor tree

  function automatic int count_rows();
    int rows;
    rows = 0;
    for (int position = 0; position < 32; position++)
      rows += int'(HASH_MULTIPLIER[position]);
    return rows;
  endfunction

  function automatic int row_shift(int row);
    int seen;
    seen = 0;
    for (int position = 0; position < 32; position++)
      if (HASH_MULTIPLIER[position]) begin
        if (seen == row)
          return position;
        seen++;
      end
    return 0;
  endfunction

  function automatic int rows_after(int levels);
    int rows;
    rows = count_rows();
    for (int level = 0; level < levels; level++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int count_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int ROWS   = count_rows();
  localparam int LEVELS = count_levels();

  // ---------------------------------------------------------------- flow

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_accept;
  logic stage2_accept;
  logic stage3_accept;

  assign stage3_accept = ~stage3_valid | out_ready;
  assign stage2_accept = ~stage2_valid | stage3_accept;
  assign stage1_accept = ~stage1_valid | stage2_accept;
  assign in_ready = stage1_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (stage1_accept)
        stage1_valid <= in_valid;
      if (stage2_accept)
        stage2_valid <= stage1_valid;
      if (stage3_accept)
        stage3_valid <= stage2_valid;
    end
  end

  assign empty = ~stage1_valid & ~stage2_valid & ~stage3_valid;

  // ---------------------------------------------------------------- stage 1

  logic [31:0] key_rows [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign key_rows[row] = in_key << row_shift(row);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_after(level);
    localparam int GROUPS  = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    logic [31:0] level_in  [INPUTS];
    logic [31:0] level_out [OUTPUTS];

    for (genvar slot = 0; slot < INPUTS; slot++) begin : g_in
      if (level == 0) begin : g_first
        assign level_in[slot] = key_rows[slot];
      end else begin : g_next
        assign level_in[slot] = g_level[level-1].level_out[slot];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;

      assign a = level_in[3*group];
      assign b = level_in[3*group+1];
      assign c = level_in[3*group+2];
      assign level_out[2*group] = a ^ b ^ c;
      assign level_out[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar slot = 2 * GROUPS; slot < OUTPUTS; slot++) begin : g_pass
      assign level_out[slot] = level_in[slot + GROUPS];
    end
  end

  logic                stage1_clk;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [KEY_BITS-1:0] stage1_key;
  logic [ROW_BITS-1:0] stage1_row;
  logic [31:0]         stage1_sum;
  logic [31:0]         stage1_carry;

  jpb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      ((in_valid & stage1_accept) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= in_tag;
    stage1_key <= in_key;
    stage1_row <= in_row;
    stage1_sum <= g_level[LEVELS-1].level_out[0];
    stage1_carry <= g_level[LEVELS-1].level_out[1];
  end

  // ---------------------------------------------------------------- stage 2

  logic                stage2_clk;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [KEY_BITS-1:0] stage2_key;
  logic [ROW_BITS-1:0] stage2_row;
  logic [15:0]         stage2_sum;
  logic [15:0]         stage2_carry;
  logic                stage2_carry_in;
  logic [16:0]         lower_sum;

  assign lower_sum = {1'b0, stage1_sum[15:0]} + {1'b0, stage1_carry[15:0]};

  jpb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((stage1_valid & stage2_accept) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_tag <= stage1_tag;
    stage2_key <= stage1_key;
    stage2_row <= stage1_row;
    stage2_sum <= stage1_sum[31:16];
    stage2_carry <= stage1_carry[31:16];
    stage2_carry_in <= lower_sum[16];
  end

  // ---------------------------------------------------------------- stage 3

  logic                stage3_clk;
  logic [15:0]         upper_sum;

  assign upper_sum = stage2_sum + stage2_carry + 16'(stage2_carry_in);

  jpb_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      ((stage2_valid & stage3_accept) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    out_tag <= stage2_tag;
    out_key <= stage2_key;
    out_row <= stage2_row;
    out_bucket <= upper_sum[15:8];
  end

  assign out_valid = stage3_valid;

endmodule
