// Gyulani-XBAR top: eight port tiles and the spine logic between them. Each
// source's row bus passes one repeater register and reaches all eight tiles,
// and credits return from tile to tile on plain wires. The spine also holds
// the reset stages, one idle detector and root clock gate per tile, the event
// counters, and the AXI4-Lite slave with the configuration registers.
module xbar_top (
  input  logic                   clk,
  input  logic                   axil_clk,
  input  logic                   rst_n,
  input  logic                   axil_rst_n,

  input  logic [7:0][63:0]       s_axis_tdata,
  input  logic [7:0][7:0]        s_axis_tkeep,
  input  logic [7:0]             s_axis_tlast,
  input  logic [7:0][2:0]        s_axis_tdest,
  input  logic [7:0]             s_axis_tvalid,
  output logic [7:0]             s_axis_tready,

  output logic [7:0][63:0]       m_axis_tdata,
  output logic [7:0][7:0]        m_axis_tkeep,
  output logic [7:0]             m_axis_tlast,
  output logic [7:0]             m_axis_tvalid,
  input  logic [7:0]             m_axis_tready,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  input  logic                   scan_en,
  input  logic [xbar_pkg::CHAINS-1:0] scan_in,
  output logic [xbar_pkg::CHAINS-1:0] scan_out
);

  localparam int PORTS = xbar_pkg::PORTS;
  localparam int PORT_W = xbar_pkg::PORT_W;
  localparam int FLIT_W = xbar_pkg::FLIT_W;
  localparam int CHAINS_PER_TILE = xbar_pkg::CHAINS_PER_TILE;

  // register reset values, as in xbar_regs
  localparam logic [PORTS-1:0] PORT_ENABLE_RESET = '1;
  localparam logic GATE_ENABLE_RESET = 1'b1;
  localparam logic [15:0] IDLE_THRESHOLD_RESET = 16'h0010;

  // reset stages
  logic                           core_rst_sync_n;
  logic [PORTS-1:0]               tile_rst_n;
  logic                           spine_rst_n;
  logic                           axil_rst_sync_n;
  logic                           axil_local_rst_n;

  // tile clocks and status
  logic [PORTS-1:0]               tile_clk;
  logic [PORTS-1:0]               clock_enable;
  logic [PORTS-1:0]               gate_status;
  logic [PORTS-1:0]               tile_tready;
  logic [PORTS-1:0]               tile_idle;

  // row bus, before and after the repeaters
  logic [PORTS-1:0]               rb_out_valid;
  logic [PORTS-1:0][PORT_W-1:0]   rb_out_dest;
  logic [PORTS-1:0][FLIT_W-1:0]   rb_out_flit;
  logic [PORTS-1:0]               rb_in_valid;
  logic [PORTS-1:0][PORT_W-1:0]   rb_in_dest;
  logic [PORTS-1:0][FLIT_W-1:0]   rb_in_flit;

  // flits on their way to each tile, indexed [tile][source]
  logic [PORTS-1:0][PORTS-1:0]    source_flit;
  logic [PORTS-1:0][PORTS-1:0]    repeater_flit;

  // credits, credit_out indexed [tile][source] and credit_in [tile][destination]
  logic [PORTS-1:0][PORTS-1:0]    credit_out;
  logic [PORTS-1:0][PORTS-1:0]    credit_in;

  // counter events
  logic [PORTS-1:0]               stat_flit_out;
  logic [PORTS-1:0]               stat_pkt_out;
  logic [PORTS-1:0]               stat_bypass;
  logic [PORTS-1:0]               stat_drop;
  logic [4*PORTS-1:0][31:0]       count;

  // configuration, in the axil_clk domain and its clk-domain copy
  logic [PORTS-1:0]               reg_port_enable;
  logic                           reg_gate_enable;
  logic [15:0]                    reg_idle_threshold;
  logic [PORTS-1:0]               cfg_port_enable;
  logic                           cfg_gate_enable;
  logic [15:0]                    cfg_idle_threshold;

  // register bus
  logic                           wr_en;
  logic [9:0]                     wr_addr;
  logic [15:0]                    wr_data;
  logic [1:0]                     wr_strb;
  logic                           wr_error;
  logic [9:0]                     rd_addr;
  logic [31:0]                    rd_data;
  logic                           rd_error;

  // core reset
  xbar_sync u_core_rst_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_sync_n)
  );

  // One spine stage per tile, and one for the counters and configuration
  // copy. The stages hold equal values and must be kept apart in synthesis.
  always_ff @(posedge clk) begin
    tile_rst_n <= {PORTS{core_rst_sync_n}};
    spine_rst_n <= core_rst_sync_n;
  end

  // AXI4-Lite reset
  xbar_sync u_axil_rst_sync (
    .clk      (axil_clk),
    .data_in  (axil_rst_n),
    .data_out (axil_rst_sync_n)
  );

  always_ff @(posedge axil_clk) begin
    axil_local_rst_n <= axil_rst_sync_n;
  end

  // port tiles
  for (genvar t = 0; t < PORTS; t++) begin : g_tile
    xbar_tile u_tile (
      .clk             (tile_clk[t]),
      .rst_n           (tile_rst_n[t]),
      .port_id         (PORT_W'(t)),
      .cfg_port_enable (cfg_port_enable),
      .s_axis_tdata    (s_axis_tdata[t]),
      .s_axis_tkeep    (s_axis_tkeep[t]),
      .s_axis_tlast    (s_axis_tlast[t]),
      .s_axis_tdest    (s_axis_tdest[t]),
      .s_axis_tvalid   (s_axis_tvalid[t]),
      .s_axis_tready   (tile_tready[t]),
      .m_axis_tdata    (m_axis_tdata[t]),
      .m_axis_tkeep    (m_axis_tkeep[t]),
      .m_axis_tlast    (m_axis_tlast[t]),
      .m_axis_tvalid   (m_axis_tvalid[t]),
      .m_axis_tready   (m_axis_tready[t]),
      .rb_out_valid    (rb_out_valid[t]),
      .rb_out_dest     (rb_out_dest[t]),
      .rb_out_flit     (rb_out_flit[t]),
      .rb_in_valid     (rb_in_valid),
      .rb_in_dest      (rb_in_dest),
      .rb_in_flit      (rb_in_flit),
      .credit_out      (credit_out[t]),
      .credit_in       (credit_in[t]),
      .stat_flit_out   (stat_flit_out[t]),
      .stat_pkt_out    (stat_pkt_out[t]),
      .stat_bypass     (stat_bypass[t]),
      .stat_drop       (stat_drop[t]),
      .tile_idle       (tile_idle[t]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[CHAINS_PER_TILE*t +: CHAINS_PER_TILE]),
      .scan_out        (scan_out[CHAINS_PER_TILE*t +: CHAINS_PER_TILE])
    );

    // a tile that is clock-gated takes no flit
    assign s_axis_tready[t] = tile_tready[t] & clock_enable[t];
  end

  // Credits go from tile d's credit_out[s] to tile s's credit_in[d] with no
  // register, so the credit loop stays four edges long.
  for (genvar s = 0; s < PORTS; s++) begin : g_credit
    for (genvar d = 0; d < PORTS; d++) begin : g_dest
      assign credit_in[s][d] = credit_out[d][s];
    end
  end

  // row-bus repeaters, each clocked by its source tile's gated clock
  for (genvar s = 0; s < PORTS; s++) begin : g_rep
    xbar_rowbus_repeater u_repeater (
      .clk       (tile_clk[s]),
      .rst_n     (tile_rst_n[s]),
      .in_valid  (rb_out_valid[s]),
      .in_dest   (rb_out_dest[s]),
      .in_flit   (rb_out_flit[s]),
      .out_valid (rb_in_valid[s]),
      .out_dest  (rb_in_dest[s]),
      .out_flit  (rb_in_flit[s])
    );
  end

  // flits for each tile at the sources' I2 registers and in the repeaters
  always_comb begin
    for (int t = 0; t < PORTS; t++) begin
      for (int s = 0; s < PORTS; s++) begin
        source_flit[t][s] = rb_out_valid[s] & (rb_out_dest[s] == PORT_W'(t));
        repeater_flit[t][s] = rb_in_valid[s] & (rb_in_dest[s] == PORT_W'(t));
      end
    end
  end

  // idle detectors and root clock gates
  for (genvar t = 0; t < PORTS; t++) begin : g_idle
    xbar_idle_ctrl u_idle_ctrl (
      .clk             (clk),
      .rst_n           (tile_rst_n[t]),
      .core_rst_sync_n (core_rst_sync_n),
      .gate_enable     (cfg_gate_enable),
      .idle_threshold  (cfg_idle_threshold),
      .scan_en         (scan_en),
      .tile_idle       (tile_idle[t]),
      .ingress_valid   (s_axis_tvalid[t]),
      .source_flit     (source_flit[t]),
      .repeater_flit   (repeater_flit[t]),
      .gclk            (tile_clk[t]),
      .clock_enable    (clock_enable[t]),
      .clock_stopped   (gate_status[t])
    );
  end

  // event counters
  xbar_counters u_counters (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .stat_flit_out (stat_flit_out),
    .stat_pkt_out  (stat_pkt_out),
    .stat_bypass   (stat_bypass),
    .stat_drop     (stat_drop),
    .count         (count)
  );

  // AXI4-Lite slave and registers
  xbar_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .rst_n          (axil_local_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_error       (wr_error),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_error       (rd_error)
  );

  // Counters and gate status come straight from clk-domain registers. The
  // two clocks share rising edges, so these paths are timed, not synchronized.
  xbar_regs u_regs (
    .clk            (axil_clk),
    .rst_n          (axil_local_rst_n),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_error       (wr_error),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_error       (rd_error),
    .count          (count),
    .counters_rst_n (spine_rst_n),
    .gate_status    (gate_status),
    .port_enable    (reg_port_enable),
    .gate_enable    (reg_gate_enable),
    .idle_threshold (reg_idle_threshold)
  );

  // clk-domain copy of the configuration for the tiles and idle detectors
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      cfg_port_enable <= PORT_ENABLE_RESET;
      cfg_gate_enable <= GATE_ENABLE_RESET;
      cfg_idle_threshold <= IDLE_THRESHOLD_RESET;
    end
    else begin
      cfg_port_enable <= reg_port_enable;
      cfg_gate_enable <= reg_gate_enable;
      cfg_idle_threshold <= reg_idle_threshold;
    end
  end

endmodule
