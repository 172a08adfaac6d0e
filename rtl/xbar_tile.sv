// Port tile: the ingress of one port and the egress side of the same port.
// The ingress tags each flit and drives this source's row bus. The E0
// registers keep the flits that every source's row bus carries for this port,
// each is written into its source's crosspoint buffer at E1, and the arbiter
// sends one packet at a time to the egress skid, by bypass or from a buffer.
module xbar_tile
  import xbar_pkg::*;
#(
  parameter int DEPTH = XP_DEPTH
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PORT_W-1:0]              port_id,
  input  logic [PORTS-1:0]               cfg_port_enable,

  input  logic [DATA_W-1:0]              s_axis_tdata,
  input  logic [KEEP_W-1:0]              s_axis_tkeep,
  input  logic                           s_axis_tlast,
  input  logic [PORT_W-1:0]              s_axis_tdest,
  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,

  output logic [DATA_W-1:0]              m_axis_tdata,
  output logic [KEEP_W-1:0]              m_axis_tkeep,
  output logic                           m_axis_tlast,
  output logic                           m_axis_tvalid,
  input  logic                           m_axis_tready,

  output logic                           rb_out_valid,
  output logic [PORT_W-1:0]              rb_out_dest,
  output logic [FLIT_W-1:0]              rb_out_flit,

  input  logic [PORTS-1:0]               rb_in_valid,
  input  logic [PORTS-1:0][PORT_W-1:0]   rb_in_dest,
  input  logic [PORTS-1:0][FLIT_W-1:0]   rb_in_flit,

  output logic [PORTS-1:0]               credit_out,
  input  logic [PORTS-1:0]               credit_in,

  output logic                           stat_flit_out,
  output logic                           stat_pkt_out,
  output logic                           stat_bypass,
  output logic                           stat_drop,

  output logic                           tile_idle,

  input  logic                           scan_en,
  input  logic [CHAINS_PER_TILE-1:0]     scan_in,
  output logic [CHAINS_PER_TILE-1:0]     scan_out
);

  logic                         rst_local;

  logic [PORTS-1:0]             e0_valid;
  logic [PORTS-1:0][FLIT_W-1:0] e0_flit;

  logic [PORTS-1:0]             bypass_grant;
  logic [PORTS-1:0]             buffer_grant;
  logic [PORTS-1:0][FLIT_W-1:0] buffer_flit;
  logic [PORTS-1:0]             buffer_empty;
  logic [PORTS-1:0]             buffer_empty_next;
  logic                         room;
  logic                         grant_last;
  logic [TAG_W-1:0]             grant_tag;

  logic                         ingress_idle;
  logic                         egress_idle;

  // Local reset stage
  always_ff @(posedge clk) begin
    rst_local <= !rst_n;
  end

  // Ingress
  xbar_ingress #(
    .DEPTH (DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst_local),
    .cfg_port_enable (cfg_port_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .rb_out_valid    (rb_out_valid),
    .rb_out_dest     (rb_out_dest),
    .rb_out_flit     (rb_out_flit),
    .credit_in       (credit_in),
    .stat_drop       (stat_drop),
    .idle            (ingress_idle)
  );

  // E0 row-bus registers, flits for this port only
  always_ff @(posedge clk) begin
    if (rst_local) begin
      e0_valid <= '0;
      e0_flit <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        e0_valid[s] <= rb_in_valid[s] & (rb_in_dest[s] == port_id);
      end
      e0_flit <= rb_in_flit;
    end
  end

  // Crosspoint buffers, one per source
  for (genvar s = 0; s < PORTS; s++) begin : g_xp
    xbar_xpbuf #(
      .DEPTH (DEPTH)
    ) u_xpbuf (
      .clk        (clk),
      .rst        (rst_local),
      .scan_en    (scan_en),
      .wr_en      (e0_valid[s]),
      .wr_flit    (e0_flit[s]),
      .rd_en      (buffer_grant[s]),
      .rd_flit    (buffer_flit[s]),
      .retire     (bypass_grant[s]),
      .retire_tag (grant_tag),
      .empty      (buffer_empty[s]),
      .empty_next (buffer_empty_next[s]),
      .credit     (credit_out[s])
    );
  end

  // Output arbiter
  xbar_arbiter u_arbiter (
    .clk               (clk),
    .rst               (rst_local),
    .e0_valid          (e0_valid),
    .buffer_empty_next (buffer_empty_next),
    .room              (room),
    .grant_last        (grant_last),
    .bypass_grant      (bypass_grant),
    .buffer_grant      (buffer_grant)
  );

  // Select and egress skid
  xbar_egress u_egress (
    .clk           (clk),
    .rst           (rst_local),
    .bypass_grant  (bypass_grant),
    .buffer_grant  (buffer_grant),
    .e0_flit       (e0_flit),
    .buffer_flit   (buffer_flit),
    .grant_last    (grant_last),
    .grant_tag     (grant_tag),
    .room          (room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stat_flit_out (stat_flit_out),
    .stat_pkt_out  (stat_pkt_out),
    .stat_bypass   (stat_bypass),
    .idle          (egress_idle)
  );

  // Idle status
  // The E0 valid bits enter without a register stage, so that a flit that
  // has just arrived keeps the tile's clock running.
  assign tile_idle = ingress_idle & egress_idle & (&buffer_empty) & !(|credit_out) & !(|e0_valid);

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
