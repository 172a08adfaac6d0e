// Row-bus repeater register of one source
module xbar_rowbus_repeater (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [xbar_pkg::PORT_W-1:0]      in_dest,
  input  logic [xbar_pkg::FLIT_W-1:0]      in_flit,
  output logic                             out_valid,
  output logic [xbar_pkg::PORT_W-1:0]      out_dest,
  output logic [xbar_pkg::FLIT_W-1:0]      out_flit
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // dest and flit are only read with out_valid, so they need no reset
  always_ff @(posedge clk) begin
    out_dest <= in_dest;
    out_flit <= in_flit;
  end

endmodule
