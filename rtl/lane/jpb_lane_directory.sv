// ============================================================================
// jpb_lane_directory.sv : bucket directory and directory stage
// ============================================================================

module jpb_lane_directory
  import jpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // table load
  input  logic                  load,
  input  logic [7:0]            load_bucket,
  input  logic [31:0]           load_word,
  input  logic                  table_loaded,

  // from the hash unit
  input  logic                  in_valid,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [KEY_BITS-1:0]   in_key,
  input  logic [ROW_BITS-1:0]   in_row,
  input  logic [7:0]            in_bucket,
  output logic                  in_ready,

  // to the ready slot, or straight to the results for an empty chain
  input  logic                  slot_room,
  input  logic                  miss_room,
  output logic                  walk_valid,
  output work_t                 walk_work,
  output logic                  miss_valid,

  output logic                  empty
);

  logic                stage_valid;
  logic [TAG_BITS-1:0] stage_tag;
  logic [KEY_BITS-1:0] stage_key;
  logic [ROW_BITS-1:0] stage_row;
  logic [31:0]         word;
  logic                move;
  logic                read;
  logic                no_walk;

  // ---------------------------------------------------------------- read

  assign move = stage_valid & slot_room & miss_room;
  assign in_ready = ~stage_valid | move;
  assign read = in_valid & in_ready;

  // Loads and probes never meet here, because the top holds a load until
  // every earlier probe has retired.
  jpb_sram_dir u_directory (
    .clk        (clk),
    .enable     (load | read),
    .write      (load),
    .address    (load ? load_bucket : in_bucket),
    .write_data (load_word),
    .read_data  (word)
  );

  // ---------------------------------------------------------------- stage

  logic stage_clk;

  jpb_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag <= in_tag;
    stage_key <= in_key;
    stage_row <= in_row;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else if (in_ready)
      stage_valid <= in_valid;
  end

  // ---------------------------------------------------------------- split by length

  // Before the first load the directory holds no table, so the word is ignored.
  assign no_walk = ~table_loaded | (word[DIR_LEN_LSB +: LEN_BITS] == '0);

  assign walk_valid = move & ~no_walk;
  assign miss_valid = move & no_walk;

  assign walk_work.second = 1'b0;
  assign walk_work.tag = stage_tag;
  assign walk_work.key = stage_key;
  assign walk_work.row = stage_row;
  assign walk_work.head = word[DIR_HEAD_LSB +: PTR_BITS];
  assign walk_work.mid = word[DIR_MID_LSB +: PTR_BITS];
  assign walk_work.length = word[DIR_LEN_LSB +: LEN_BITS];

  assign empty = ~stage_valid;

endmodule
