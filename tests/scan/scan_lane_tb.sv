// ============================================================================
// scan_lane_tb.sv : scan shift through the lane netlist
// ============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  parameter int CHAINS = 6;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               done;

  // Shift clock of 100 MHz
  always #5 clk = ~clk;

  jpb_lane dut (
    .core_clk            (clk),
    .core_rst_n          (1'b1),
    .dsp_valid           (1'b0),
    .dsp_kind            (2'd0),
    .dsp_id              (10'd0),
    .dsp_data            (64'd0),
    .dsp_ready           (),
    .stl_req             (),
    .stl_in_valid        (1'b0),
    .stl_in_work         (94'd0),
    .stl_in_nowork       (1'b0),
    .stl_grant           (1'b0),
    .stl_grant_split     (1'b0),
    .stl_don_valid       (),
    .stl_don_work        (),
    .stl_don_nowork      (),
    .res_valid           (),
    .res_tag             (),
    .res_half            (),
    .res_row             (),
    .res_build           (),
    .res_hit             (),
    .res_ready           (1'b0),
    .sts_level           (),
    .sts_offer_entry     (),
    .sts_offer_split     (),
    .sts_idle            (),
    .sts_node_reads      (),
    .ctl_enable          (1'b0),
    .ctl_queue_threshold (8'd0),
    .ctl_chain_threshold (11'd0),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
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
