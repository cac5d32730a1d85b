// ============================================================================
// scan_top_tb.sv : scan shift through the top and lane netlists
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  parameter int CHAINS = 32;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               done;

  // Both clock ports carry the 100 MHz shift clock
  always #5 clk = ~clk;

  jpb dut (
    .core_clk        (clk),
    .core_rst_n      (1'b1),
    .cfg_clk         (clk),
    .cfg_rst_n       (1'b1),
    .s_probe_tvalid  (1'b0),
    .s_probe_tready  (),
    .s_probe_tdata   (64'd0),
    .s_probe_tuser   (12'd0),
    .m_result_tvalid (),
    .m_result_tready (1'b0),
    .m_result_tdata  (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
