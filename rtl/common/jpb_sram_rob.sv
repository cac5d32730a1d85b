// ============================================================================
// jpb_sram_rob.sv : 128 x 64 two-port reorder-buffer bank wrapper
// ============================================================================

// One write port with a bit mask and one read port, both on core_clk.
// A read and a write of one address in one cycle return the old word.

module jpb_sram_rob (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
