// ============================================================================
// fakeram_256x64.v : behavioural model of the 256 x 64 single-port macro
// ============================================================================

// Own model: the kit's view either is an empty stub or ORs writes into the
// stored word.  A read registers the addressed word; other cycles hold rd_out.

module fakeram_256x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
