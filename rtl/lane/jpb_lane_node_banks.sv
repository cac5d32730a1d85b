// ============================================================================
// jpb_lane_node_banks.sv : four node banks and their address select
// ============================================================================

module jpb_lane_node_banks
  import jpb_pkg::*;
#(
  parameter int WALKERS = 2
) (
  input  logic                        clk,

  // walker reads
  input  logic [WALKERS-1:0][3:0]     grant,
  input  logic [WALKERS-1:0][7:0]     address,
  output logic [3:0][63:0]            read_data,

  // table load
  input  logic                        load,
  input  logic [PTR_BITS-1:0]         load_index,
  input  logic [63:0]                 load_word
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic               write;
    logic [WALKERS-1:0] granted;
    logic [7:0]         granted_address [WALKERS];
    logic [7:0]         load_address;
    logic [7:0]         bank_address;

    assign write = load & (load_index[9:8] == 2'(bank));

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
      assign granted[walker] = grant[walker][bank];
      assign granted_address[walker] = address[walker] & {8{grant[walker][bank]}};
    end

    // Loads and walks never meet in a lane (the top holds a load until every
    // probe has retired), so the load address is simply ORed in.
    assign load_address = load_index[7:0] & {8{write}};

    always_comb begin
      bank_address = load_address;
      for (int walker = 0; walker < WALKERS; walker++)
        bank_address = bank_address | granted_address[walker];
    end

    jpb_sram_node u_bank (
      .clk        (clk),
      .enable     ((|granted) | write),
      .write      (write),
      .address    (bank_address),
      .write_data (load_word),
      .read_data  (read_data[bank])
    );

  end

endmodule
