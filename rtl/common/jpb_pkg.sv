// ============================================================================
// jpb_pkg.sv : shared widths, beat kinds and record layouts
// ============================================================================

package jpb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TAG_BITS       = 10;
  localparam int KEY_BITS       = 32;
  localparam int ROW_BITS       = 20;
  localparam int PTR_BITS       = 10;   // {bank[1:0], address[7:0]}
  localparam int LEN_BITS       = 11;   // 0 .. 1024 nodes
  localparam int LEVEL_BITS     = 8;    // queue level 0 .. 128
  localparam int LANES          = 4;
  localparam int LANE_SCAN      = 6;    // scan chains per lane
  localparam int TOP_CORE_SCAN  = 7;    // top chains on core_clk
  localparam int TOP_CFG_SCAN   = 1;    // top chains on cfg_clk
  localparam int SCAN_CHAINS    = LANES * LANE_SCAN + TOP_CORE_SCAN + TOP_CFG_SCAN;

  // ------------------------------------------------------- beat kinds
  // s_probe_tuser[11:10] and dsp_kind
  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_DIR   = 2'd1;
  localparam logic [1:0] KIND_NODE  = 2'd2;
  localparam logic [1:0] KIND_NONE  = 2'd3;   // accepted and dropped

  // ------------------------------------------------------ result halves
  localparam logic [1:0] HALF_WHOLE  = 2'd0;
  localparam logic [1:0] HALF_FIRST  = 2'd1;
  localparam logic [1:0] HALF_SECOND = 2'd2;

  // ------------------------------------------------- directory word
  // [9:0] head pointer, [19:10] mid-chain pointer, [30:20] length, [31] spare
  localparam int DIR_HEAD_LSB = 0;
  localparam int DIR_MID_LSB  = 10;
  localparam int DIR_LEN_LSB  = 20;

  // ------------------------------------------------------ node word
  // [31:0] key, [51:32] build row id, [61:52] next pointer, [63:62] spare
  localparam int NODE_KEY_LSB  = 0;
  localparam int NODE_ROW_LSB  = 32;
  localparam int NODE_NEXT_LSB = 52;

  // --------------------------------------------------- work record
  // A ready-slot entry, and the unit that a steal donates.
  typedef struct packed {
    logic                  second;   // second half of a split chain, never split again
    logic [TAG_BITS-1:0]   tag;
    logic [KEY_BITS-1:0]   key;
    logic [ROW_BITS-1:0]   row;
    logic [PTR_BITS-1:0]   head;
    logic [PTR_BITS-1:0]   mid;
    logic [LEN_BITS-1:0]   length;
  } work_t;

  localparam int WORK_BITS = $bits(work_t);   // 94

  // ------------------------------------------------- result beat
  // m_result_tdata: [19:0] probe row id, [39:20] build row id, [40] hit, [63:41] zero
  localparam int RES_ROW_LSB   = 0;
  localparam int RES_BUILD_LSB = 20;
  localparam int RES_HIT_BIT   = 40;

  // ------------------------------------------------------ hash
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

endpackage
