// Egress of one port: the select of the granted flit and the two-entry skid
// that drives m_axis. The granted flit is picked from the E0 registers
// (bypass) or from a crosspoint buffer read port by an AND-OR over one-hot
// grants, and enters the output entry or, behind a stalled flit, the spare
// entry. The room flag is the spare entry's empty state after the edge, so
// m_axis_tready moves the skid and never reaches the grant logic.
module xbar_egress
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [PORTS-1:0]             bypass_grant,
  input  logic [PORTS-1:0]             buffer_grant,
  input  logic [PORTS-1:0][FLIT_W-1:0] e0_flit,
  input  logic [PORTS-1:0][FLIT_W-1:0] buffer_flit,
  output logic                         grant_last,
  output logic [TAG_W-1:0]             grant_tag,
  output logic                         room,

  output logic [DATA_W-1:0]            m_axis_tdata,
  output logic [KEEP_W-1:0]            m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,

  output logic                         stat_flit_out,
  output logic                         stat_pkt_out,
  output logic                         stat_bypass,
  output logic                         idle
);

  localparam int BEAT_W = 1 + KEEP_W + DATA_W;

  logic [FLIT_W-1:0] granted;
  logic              push;
  logic              pop;

  logic              out_valid;
  logic [BEAT_W-1:0] out_beat;
  logic              spare_valid;
  logic [BEAT_W-1:0] spare_beat;
  logic              stat_flit_q;
  logic              stat_pkt_q;
  logic              stat_bypass_q;

  // Select
  // Buffer read data is already zero unless its grant is set.
  always_comb begin
    granted = '0;
    for (int s = 0; s < PORTS; s++) begin
      granted = granted | (e0_flit[s] & {FLIT_W{bypass_grant[s]}}) | buffer_flit[s];
    end
  end

  assign push = |(bypass_grant | buffer_grant);
  assign grant_last = granted[BEAT_W-1];
  assign grant_tag = granted[FLIT_W-1 -: TAG_W];

  // Skid, the output entry drives the pins
  // A push never meets a full skid, because every grant needs the room flag.
  // The valid is masked by the local reset like the ingress ready, so that no
  // flit leaves on the edge that clears the tile.
  assign m_axis_tvalid = out_valid & !rst;
  assign pop = m_axis_tvalid & m_axis_tready;
  assign room = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_beat <= '0;
      spare_valid <= 1'b0;
      spare_beat <= '0;
    end else begin
      if (!out_valid || pop) begin
        out_valid <= spare_valid | push;
        if (spare_valid) begin
          out_beat <= spare_beat;
        end else if (push) begin
          out_beat <= granted[BEAT_W-1:0];
        end
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
        spare_beat <= granted[BEAT_W-1:0];
      end
    end
  end

  assign {m_axis_tlast, m_axis_tkeep, m_axis_tdata} = out_beat;

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_flit_q <= 1'b0;
      stat_pkt_q <= 1'b0;
      stat_bypass_q <= 1'b0;
    end else begin
      stat_flit_q <= pop;
      stat_pkt_q <= pop & out_beat[BEAT_W-1];
      stat_bypass_q <= |bypass_grant;
    end
  end

  assign stat_flit_out = stat_flit_q;
  assign stat_pkt_out = stat_pkt_q;
  assign stat_bypass = stat_bypass_q;

  assign idle = !out_valid & !spare_valid & !stat_flit_q & !stat_pkt_q & !stat_bypass_q;

  assert property (@(posedge clk) disable iff (rst) push |-> !spare_valid);
  assert property (@(posedge clk) disable iff (rst) spare_valid |-> out_valid);

endmodule
