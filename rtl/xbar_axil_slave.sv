// AXI4-Lite slave with one write and one read at a time. We look at the
// request channels on one edge, capture the address and data, and raise the
// registered readies for exactly one cycle, so the transfer is taken on the
// following edge. Writes and reads then reach the register block over a plain
// word-addressed bus, and the response is loaded on the accepting edge and held
// until the master takes it.
module xbar_axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic [1:0]  wr_strb,
  input  logic        wr_error,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_error
);

  logic write_ready_q;
  logic read_ready_q;
  logic write_seen;
  logic read_seen;
  logic write_accept;
  logic read_accept;
  logic write_error_q;
  logic read_error_q;

  // request seen with the response channel free after this edge
  assign write_seen = s_axil_awvalid & s_axil_wvalid & ~write_ready_q & (~s_axil_bvalid | s_axil_bready);
  assign read_seen = s_axil_arvalid & ~read_ready_q & (~s_axil_rvalid | s_axil_rready);

  // one-cycle readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end
    else begin
      write_ready_q <= write_seen;
      read_ready_q <= read_seen;
    end
  end

  assign s_axil_awready = write_ready_q & rst_n;
  assign s_axil_wready = write_ready_q & rst_n;
  assign s_axil_arready = read_ready_q & rst_n;

  assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
  assign read_accept = s_axil_arvalid & s_axil_arready;

  // AXI holds a channel's payload still until its handshake, so the copies
  // taken here equal what the pins show on the accepting edge. No register
  // has a writable bit above 15, so the upper two bytes are not kept.
  always_ff @(posedge clk) begin
    if (write_seen) begin
      wr_addr <= s_axil_awaddr[11:2];
      wr_data <= s_axil_wdata[15:0];
      wr_strb <= s_axil_wstrb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen)
      rd_addr <= s_axil_araddr[11:2];
  end

  assign wr_en = write_accept;

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      write_error_q <= 1'b0;
    end
    else if (write_accept) begin
      s_axil_bvalid <= 1'b1;
      write_error_q <= wr_error;
    end
    else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = {write_error_q, 1'b0};

  // read response, with the data as it stood before the accepting edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      read_error_q <= 1'b0;
    end
    else if (read_accept) begin
      s_axil_rvalid <= 1'b1;
      read_error_q <= rd_error;
    end
    else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept)
      s_axil_rdata <= rd_data;
  end

  assign s_axil_rresp = {read_error_q, 1'b0};

endmodule
