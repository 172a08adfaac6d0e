// Per-port flit, packet, bypass and drop counters
module xbar_counters (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [xbar_pkg::PORTS-1:0]          stat_flit_out,
  input  logic [xbar_pkg::PORTS-1:0]          stat_pkt_out,
  input  logic [xbar_pkg::PORTS-1:0]          stat_bypass,
  input  logic [xbar_pkg::PORTS-1:0]          stat_drop,
  output logic [4*xbar_pkg::PORTS-1:0][31:0]  count
);

  localparam int COUNTERS = 4 * xbar_pkg::PORTS;

  logic [COUNTERS-1:0] event_q;

  // The tiles' event pulses cross the spine, so we register them once here
  // before they fan out to the counter enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end
    else begin
      for (int p = 0; p < xbar_pkg::PORTS; p++) begin
        event_q[4*p]   <= stat_flit_out[p];
        event_q[4*p+1] <= stat_pkt_out[p];
        event_q[4*p+2] <= stat_bypass[p];
        event_q[4*p+3] <= stat_drop[p];
      end
    end
  end

  // counters in register-map order
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n)
        count[i] <= '0;
      else if (event_q[i])
        count[i] <= count[i] + 32'd1;
    end
  end

endmodule
