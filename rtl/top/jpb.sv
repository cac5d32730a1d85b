// ============================================================================
// jpb.sv : hash-join probe balancer top level
// ============================================================================

module jpb
  import jpb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  // probe stream in
  input  logic                    s_probe_tvalid,
  output logic                    s_probe_tready,
  input  logic [63:0]             s_probe_tdata,
  input  logic [11:0]             s_probe_tuser,

  // result stream out
  output logic                    m_result_tvalid,
  input  logic                    m_result_tready,
  output logic [63:0]             m_result_tdata,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
