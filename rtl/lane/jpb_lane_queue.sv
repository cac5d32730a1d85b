// ============================================================================
// jpb_lane_queue.sv : probe queue with bypass when empty
// ============================================================================

module jpb_lane_queue
  import jpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // probe beats from the dispatch register
  input  logic                  push,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [KEY_BITS-1:0]   push_key,
  input  logic [ROW_BITS-1:0]   push_row,

  // to the hash unit
  output logic                  pop_valid,
  output logic [TAG_BITS-1:0]   pop_tag,
  output logic [KEY_BITS-1:0]   pop_key,
  output logic [ROW_BITS-1:0]   pop_row,
  input  logic                  pop_ready,

  output logic [LEVEL_BITS-1:0] level,
  output logic                  empty
);

  // ---------------------------------------------------------------- state

  // entries in the macro, and one held on its output
  logic [6:0]            write_address;
  logic [6:0]            read_address;
  logic [LEVEL_BITS-1:0] stored;
  logic                  held;

  logic                  nothing_stored;
  logic                  bypass;
  logic                  write;
  logic                  read;
  logic [63:0]           macro_data;

  assign nothing_stored = (stored == '0);

  // ---------------------------------------------------------------- access

  // The single port serves a write first, and a read waits for a cycle
  // without one.  A write cannot wait because dispatch beats are not held.
  assign bypass = push & nothing_stored & ~held & pop_ready;
  assign write = push & ~bypass;
  assign read = ~nothing_stored & ~write & (~held | pop_ready);

  jpb_sram_queue u_queue (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data ({2'b00, push_tag, push_row, push_key}),
    .read_data  (macro_data)
  );

  // ---------------------------------------------------------------- output

  assign pop_valid = held | (push & nothing_stored);
  assign pop_tag = held ? macro_data[ROW_BITS+KEY_BITS +: TAG_BITS] : push_tag;
  assign pop_row = held ? macro_data[KEY_BITS +: ROW_BITS] : push_row;
  assign pop_key = held ? macro_data[KEY_BITS-1:0] : push_key;

  // ---------------------------------------------------------------- pointers

  logic queue_clk;

  jpb_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | read | (held & pop_ready) | reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      held <= 1'b0;
    end else begin
      write_address <= write_address + 7'(write);
      read_address <= read_address + 7'(read);
      stored <= stored + LEVEL_BITS'(write) - LEVEL_BITS'(read);
      held <= read | (held & ~pop_ready);
    end
  end

  assign level = stored + LEVEL_BITS'(held);
  assign empty = nothing_stored & ~held;

endmodule
