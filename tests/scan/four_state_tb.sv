// ============================================================================
// four_state_tb.sv : unknown control outputs of the top after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         released = 1'b0;

  logic         s_probe_tready;
  logic         m_result_tvalid;
  logic [63:0]  m_result_tdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  always #0.625 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // Idle inputs: valids low, the result sink ready, data unknown
  jpb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_probe_tvalid  (1'b0),
    .s_probe_tready  (s_probe_tready),
    .s_probe_tdata   ({64{1'bx}}),
    .s_probe_tuser   ({12{1'bx}}),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (1'b1),
    .m_result_tdata  (m_result_tdata),
    .reg_req         (1'b0),
    .reg_we          (1'bx),
    .reg_addr        ({12{1'bx}}),
    .reg_wdata       ({32{1'bx}}),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- checks
  // Control outputs are s_probe_tready, m_result_tvalid and reg_ack.
  // m_result_tdata is judged only while m_result_tvalid is 1. reg_rdata is
  // judged in every cycle, because the interface gives it as 0 outside the
  // ack cycle. scan_out carries shift data, so it is not judged.
  int unknown_tready;
  int unknown_tvalid;
  int unknown_ack;
  int unknown_result;
  int unknown_read;
  int data_unknown_cycles;

  initial begin
    unknown_tready      = 0;
    unknown_tvalid      = 0;
    unknown_ack         = 0;
    unknown_result      = 0;
    unknown_read        = 0;
    data_unknown_cycles = 0;
  end

  always @(negedge core_clk) begin
    if (released) begin
      if (^s_probe_tready === 1'bx) begin
        if (unknown_tready == 0)
          $display("FOUR STATE s_probe_tready is %b at %0t ps", s_probe_tready, $time);
        unknown_tready++;
      end
      if (^m_result_tvalid === 1'bx) begin
        if (unknown_tvalid == 0)
          $display("FOUR STATE m_result_tvalid is %b at %0t ps", m_result_tvalid, $time);
        unknown_tvalid++;
      end
      if (m_result_tvalid === 1'b1 && ^m_result_tdata === 1'bx) begin
        if (unknown_result == 0)
          $display("FOUR STATE m_result_tdata is unknown while valid at %0t ps", $time);
        unknown_result++;
      end
      if (^m_result_tdata === 1'bx)
        data_unknown_cycles++;
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      if (^reg_ack === 1'bx) begin
        if (unknown_ack == 0)
          $display("FOUR STATE reg_ack is %b at %0t ps", reg_ack, $time);
        unknown_ack++;
      end
      if (^reg_rdata === 1'bx) begin
        if (unknown_read == 0)
          $display("FOUR STATE reg_rdata is unknown at %0t ps", $time);
        unknown_read++;
      end
    end
  end

  // ---------------------------------------------------------------- sequence
  // Both resets are held for their minimum of 40 ns from the first edge, with
  // every flop unknown, then the inputs stay idle.
  int unsigned cycles;
  int          failed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2400;
    #40;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    released   = 1'b1;
    repeat (cycles)
      @(posedge core_clk);
    #1;
    failed = unknown_tready + unknown_tvalid + unknown_ack + unknown_result + unknown_read;
    $display("FOUR STATE checked %0d core and %0d cfg cycles after reset", cycles, cycles / 8);
    $display("FOUR STATE s_probe_tready %0d, m_result_tvalid %0d, reg_ack %0d, reg_rdata %0d unknown samples",
             unknown_tready, unknown_tvalid, unknown_ack, unknown_read);
    $display("FOUR STATE final s_probe_tready %b, m_result_tvalid %b, reg_ack %b",
             s_probe_tready, m_result_tvalid, reg_ack);
    $display("FOUR STATE m_result_tdata unknown in %0d samples (allowed while not valid)", data_unknown_cycles);
    if (failed == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
