// ============================================================================
// four_state_lane_tb.sv : unknown control outputs of the lane after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_lane_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         released = 1'b0;

  logic         dsp_ready;
  logic         stl_req;
  logic         stl_don_valid;
  logic [93:0]  stl_don_work;
  logic         stl_don_nowork;
  logic         res_valid;
  logic [9:0]   res_tag;
  logic [1:0]   res_half;
  logic [19:0]  res_row;
  logic [19:0]  res_build;
  logic         res_hit;
  logic [7:0]   sts_level;
  logic         sts_offer_entry;
  logic         sts_offer_split;
  logic         sts_idle;
  logic [2:0]   sts_node_reads;
  logic [5:0]   scan_out;

  always #0.625 core_clk = ~core_clk;

  // Idle inputs: valids low, results taken, controls at their register
  // reset values, data unknown
  jpb_lane dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dsp_valid           (1'b0),
    .dsp_kind            (2'bxx),
    .dsp_id              ({10{1'bx}}),
    .dsp_data            ({64{1'bx}}),
    .dsp_ready           (dsp_ready),
    .stl_req             (stl_req),
    .stl_in_valid        (1'b0),
    .stl_in_work         ({94{1'bx}}),
    .stl_in_nowork       (1'b0),
    .stl_grant           (1'b0),
    .stl_grant_split     (1'bx),
    .stl_don_valid       (stl_don_valid),
    .stl_don_work        (stl_don_work),
    .stl_don_nowork      (stl_don_nowork),
    .res_valid           (res_valid),
    .res_tag             (res_tag),
    .res_half            (res_half),
    .res_row             (res_row),
    .res_build           (res_build),
    .res_hit             (res_hit),
    .res_ready           (1'b1),
    .sts_level           (sts_level),
    .sts_offer_entry     (sts_offer_entry),
    .sts_offer_split     (sts_offer_split),
    .sts_idle            (sts_idle),
    .sts_node_reads      (sts_node_reads),
    .ctl_enable          (1'b1),
    .ctl_queue_threshold (8'd8),
    .ctl_chain_threshold (11'd4),
    .scan_en             (1'b0),
    .scan_in             (6'd0),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------- checks
  // Status outputs carry no valid, so they count as control. Result and
  // donation data are judged only while their valid is 1, and scan_out
  // carries shift data, so it is not judged.
  localparam int CONTROLS = 10;

  logic [CONTROLS-1:0] unknown;
  int                  samples [CONTROLS];
  int                  data_unknown;
  int                  valid_data_unknown;
  string               names [CONTROLS] = '{"dsp_ready", "stl_req", "stl_don_valid", "stl_don_nowork",
                                            "res_valid", "sts_level", "sts_offer_entry", "sts_offer_split",
                                            "sts_idle", "sts_node_reads"};

  initial begin
    data_unknown       = 0;
    valid_data_unknown = 0;
    for (int index = 0; index < CONTROLS; index++)
      samples[index] = 0;
  end

  always @(negedge core_clk) begin
    if (released) begin
      unknown[0] = ^dsp_ready === 1'bx;
      unknown[1] = ^stl_req === 1'bx;
      unknown[2] = ^stl_don_valid === 1'bx;
      unknown[3] = ^stl_don_nowork === 1'bx;
      unknown[4] = ^res_valid === 1'bx;
      unknown[5] = ^sts_level === 1'bx;
      unknown[6] = ^sts_offer_entry === 1'bx;
      unknown[7] = ^sts_offer_split === 1'bx;
      unknown[8] = ^sts_idle === 1'bx;
      unknown[9] = ^sts_node_reads === 1'bx;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (samples[index] == 0)
            $display("FOUR STATE %s is unknown at %0t ps", names[index], $time);
          samples[index]++;
        end
      end
      if ((res_valid === 1'b1 && ^{res_tag, res_half, res_row, res_build, res_hit} === 1'bx)
          || (stl_don_valid === 1'b1 && ^stl_don_work === 1'bx)) begin
        if (valid_data_unknown == 0)
          $display("FOUR STATE result or donation data is unknown while valid at %0t ps", $time);
        valid_data_unknown++;
      end
      if (^{res_tag, res_half, res_row, res_build, res_hit, stl_don_work} === 1'bx)
        data_unknown++;
    end
  end

  // ---------------------------------------------------------------- sequence
  // The top holds the lane's synchronous reset for the 40 ns minimum.
  int unsigned cycles;
  int          failed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2400;
    #40;
    core_rst_n = 1'b1;
    released   = 1'b1;
    repeat (cycles)
      @(posedge core_clk);
    #1;
    failed = valid_data_unknown;
    for (int index = 0; index < CONTROLS; index++)
      failed += samples[index];
    $display("FOUR STATE checked %0d core cycles after reset, %0d unknown control samples", cycles, failed);
    $display("FOUR STATE data unknown in %0d samples (allowed while not valid)", data_unknown);
    if (failed == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
