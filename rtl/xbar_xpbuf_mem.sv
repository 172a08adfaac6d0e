// Crosspoint buffer storage, DEPTH flits of flops with one clock gate per entry
module xbar_xpbuf_mem
  import xbar_pkg::*;
#(
  parameter int DEPTH = XP_DEPTH,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              scan_en,

  input  logic [DEPTH-1:0]  wr_en,
  input  logic [FLIT_W-1:0] wr_data,

  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [FLIT_W-1:0] rd_data
);

  logic [DEPTH-1:0]             entry_clk;
  logic [DEPTH-1:0][FLIT_W-1:0] entry;

  // Entries, no reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [FLIT_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= wr_data;
    end

    assign entry[i] = stored;
  end

  // Read port, zero unless enabled
  // The enable is applied last so that it folds into the AND-OR select of
  // the egress, and the address decode settles before the grant arrives.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_addr == ADDR_W'(i)) begin
        rd_data = rd_data | entry[i];
      end
    end
    rd_data = rd_data & {FLIT_W{rd_en}};
  end

endmodule
