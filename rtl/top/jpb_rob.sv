// ============================================================================
// jpb_rob.sv : reorder buffer banks, retire and half merge
// ============================================================================

module jpb_rob
  import jpb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic [7:0]                    stage_valid,
  input  logic [6:0]                    stage_address [8],
  input  logic [1:0]                    stage_half [8],
  input  logic [7:0]                    stage_epoch,
  input  logic [ROW_BITS-1:0]           stage_row [8],
  input  logic [ROW_BITS-1:0]           stage_build [8],
  input  logic [7:0]                    stage_hit,

  input  logic                          rob_ready,
  input  logic                          egress_ready,
  output logic [TAG_BITS:0]             retire_tag,
  output logic                          retire_valid,
  output logic [ROW_BITS-1:0]           retire_row,
  output logic [ROW_BITS-1:0]           retire_build,
  output logic                          retire_hit
);

  localparam int BANKS = 8;

  // Entry layout
  //   [19:0]   probe row id
  //   [39:20]  first half build row id
  //   [40]     first half hit
  //   [41]     first half epoch
  //   [61:42]  second half build row id
  //   [62]     second half hit
  //   [63]     second half epoch
  localparam int FIRST_BUILD  = 20;
  localparam int FIRST_HIT    = 40;
  localparam int FIRST_EPOCH  = 41;
  localparam int SECOND_BUILD = 42;
  localparam int SECOND_HIT   = 62;
  localparam int SECOND_EPOCH = 63;

  localparam logic [63:0] ROW_MASK    = 64'h0000_0000_000F_FFFF;
  localparam logic [63:0] FIRST_MASK  = 64'h0000_03FF_FFF0_0000;
  localparam logic [63:0] SECOND_MASK = 64'hFFFF_FC00_0000_0000;

  logic [TAG_BITS:0]            head;
  logic                         reading;
  logic [63:0]                  read_data [BANKS];
  logic [63:0]                  entry;
  logic                         retire;
  logic [TAG_BITS:0]            next_tag;

  // ---------------------------------------------------------------- banks
  // A whole result writes zero into the second half's hit and build row; a
  // split half writes the probe row id and its own fields only.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_data = {stage_epoch[b],
                         stage_hit[b] && stage_half[b][1],
                         stage_build[b] & {ROW_BITS{stage_half[b][1]}},
                         stage_epoch[b],
                         stage_hit[b],
                         stage_build[b],
                         stage_row[b]};

    assign write_mask = ROW_MASK
                      | (stage_half[b][1] ? '0 : FIRST_MASK)
                      | (stage_half[b][0] ? '0 : SECOND_MASK);

    jpb_sram_rob u_sram (
      .clk           (core_clk),
      .write         (stage_valid[b]),
      .write_address (stage_address[b]),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read          (rob_ready && next_tag[2:0] == 3'(b)),
      .read_address  (next_tag[TAG_BITS-1:3]),
      .read_data     (read_data[b])
    );
  end

  // ---------------------------------------------------------------- retire
  // The head entry is read every cycle, and the next tag is read ahead when
  // the head retires. A read that meets a write of the same entry returns
  // the old word, and the head is simply read again.
  assign entry    = read_data[head[2:0]];
  assign retire   = reading && egress_ready && entry[FIRST_EPOCH] == head[TAG_BITS] && entry[SECOND_EPOCH] == head[TAG_BITS];
  assign next_tag = retire ? head + 1'b1 : head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head    <= '0;
      reading <= 1'b0;
    end else begin
      head    <= next_tag;
      reading <= rob_ready;
    end
  end

  assign retire_tag   = head;
  assign retire_valid = retire;
  assign retire_row   = entry[ROW_BITS-1:0];
  assign retire_hit   = entry[FIRST_HIT] || entry[SECOND_HIT];
  assign retire_build = entry[FIRST_HIT] ? entry[FIRST_BUILD +: ROW_BITS] : entry[SECOND_BUILD +: ROW_BITS];

endmodule
