// Ingress of one port, from the stream pins to the row bus. I0 is the input
// register with a one-flit skid behind a registered ready, I1 holds the
// destination and the drop decision of the open packet and tags each flit,
// and I2 drives the row bus while its destination has a credit. A full I2
// stalls I1 and I0, and a dropped flit leaves I1 without entering I2.
module xbar_ingress
  import xbar_pkg::*;
#(
  parameter int DEPTH = XP_DEPTH
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [PORTS-1:0]  cfg_port_enable,

  input  logic [DATA_W-1:0] s_axis_tdata,
  input  logic [KEEP_W-1:0] s_axis_tkeep,
  input  logic              s_axis_tlast,
  input  logic [PORT_W-1:0] s_axis_tdest,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  output logic              rb_out_valid,
  output logic [PORT_W-1:0] rb_out_dest,
  output logic [FLIT_W-1:0] rb_out_flit,
  input  logic [PORTS-1:0]  credit_in,

  output logic              stat_drop,
  output logic              idle
);

  // A beat is the flit without its tag: {last, keep, data}
  localparam int BEAT_W = 1 + KEEP_W + DATA_W;
  localparam int CREDIT_W = $clog2(DEPTH + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(DEPTH);

  logic                              tready_q;
  logic                              i0_valid;
  logic [BEAT_W-1:0]                 i0_beat;
  logic [PORT_W-1:0]                 i0_dest;
  logic                              skid_valid;
  logic [BEAT_W-1:0]                 skid_beat;
  logic [PORT_W-1:0]                 skid_dest;

  logic                              in_packet;
  logic                              i1_valid;
  logic [BEAT_W-1:0]                 i1_beat;
  logic [PORT_W-1:0]                 i1_dest;
  logic                              i1_drop;
  logic [TAG_W-1:0]                  tag;

  logic                              i2_valid;
  logic [FLIT_W-1:0]                 i2_flit;
  logic [PORT_W-1:0]                 i2_dest;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit;
  logic                              send_q;
  logic                              stat_drop_q;

  logic [BEAT_W-1:0]                 in_beat;
  logic                              accept;
  logic                              i0_load;
  logic                              i0_pop;
  logic                              skid_valid_next;
  logic [PORT_W-1:0]                 packet_dest;
  logic                              packet_drop;
  logic                              i1_take;
  logic                              i1_send;
  logic                              i2_take;
  logic                              i2_load;
  logic                              i2_valid_next;
  logic [PORT_W-1:0]                 i2_dest_next;
  logic                              send_next;
  logic [PORTS-1:0]                  credit_ready_next;
  logic [PORTS-1:0]                  spend;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit_kept;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit_raised;
  logic [PORTS-1:0][CREDIT_W-1:0]    credit_next;
  logic                              credits_home;

  // I0 input register and skid
  // The skid takes the flit that the registered ready let in while the head
  // stalled, and the ready drops for as long as the skid is full.
  assign in_beat = {s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign s_axis_tready = tready_q & !rst;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign i0_pop = i0_valid & i1_take;
  assign i0_load = !i0_valid | i1_take;
  assign skid_valid_next = skid_valid ? !i0_load : (accept & !i0_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      i0_valid <= 1'b0;
      i0_beat <= '0;
      i0_dest <= '0;
      skid_valid <= 1'b0;
      skid_beat <= '0;
      skid_dest <= '0;
    end else begin
      tready_q <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (i0_load) begin
        i0_valid <= skid_valid | accept;
      end
      if (i0_load && skid_valid) begin
        i0_beat <= skid_beat;
        i0_dest <= skid_dest;
      end else if (i0_load && accept) begin
        i0_beat <= in_beat;
        i0_dest <= s_axis_tdest;
      end
      if (!i0_load && accept) begin
        skid_beat <= in_beat;
        skid_dest <= s_axis_tdest;
      end
    end
  end

  // I1 destination hold, drop and tag
  // i1_dest and i1_drop keep the values of the open packet after the flit
  // has moved on, so that later flits of the packet take them from here.
  assign packet_dest = in_packet ? i1_dest : i0_dest;
  assign packet_drop = in_packet ? i1_drop : !cfg_port_enable[i0_dest];
  assign i1_take = !i1_valid | i1_drop | i2_take;
  assign i1_send = i1_valid & !i1_drop & i2_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      i1_valid <= 1'b0;
      i1_beat <= '0;
      i1_dest <= '0;
      i1_drop <= 1'b0;
      tag <= '0;
      stat_drop_q <= 1'b0;
    end else begin
      if (i0_pop) begin
        in_packet <= !i0_beat[BEAT_W-1];
        i1_valid <= 1'b1;
        i1_beat <= i0_beat;
        i1_dest <= packet_dest;
        i1_drop <= packet_drop;
      end else if (i1_take) begin
        i1_valid <= 1'b0;
      end
      if (i1_send) begin
        tag <= tag + 1'b1;
      end
      stat_drop_q <= i1_valid & i1_drop;
    end
  end

  // I2 row-bus register
  // The row-bus valid is a flop of its own, built a cycle ahead from the
  // next I2 content and the next credit state. The destination tile's clock
  // wake hangs on this output, which leaves the tile time for a flop and a
  // buffer only.
  assign i2_take = !i2_valid | send_q;
  assign i2_load = i2_take & i1_send;
  assign i2_valid_next = i2_take ? i1_send : i2_valid;
  assign i2_dest_next = i2_load ? i1_dest : i2_dest;
  assign send_next = i2_valid_next & credit_ready_next[i2_dest_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
      i2_flit <= '0;
      i2_dest <= '0;
      send_q <= 1'b0;
    end else begin
      i2_valid <= i2_valid_next;
      i2_dest <= i2_dest_next;
      send_q <= send_next;
      if (i2_load) begin
        i2_flit <= {tag, i1_beat};
      end
    end
  end

  assign rb_out_valid = send_q;
  assign rb_out_dest = i2_dest;
  assign rb_out_flit = i2_flit;

  // Credit counters, one per destination
  // A returned credit crosses the top in the same cycle, so it enters the
  // nonzero flag at the last gate.
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      spend[d] = send_q & (i2_dest == PORT_W'(d));
      credit_kept[d] = spend[d] ? credit[d] - 1'b1 : credit[d];
      credit_raised[d] = spend[d] ? credit[d] : credit[d] + 1'b1;
      credit_next[d] = credit_in[d] ? credit_raised[d] : credit_kept[d];
      credit_ready_next[d] = credit_in[d] | (credit_kept[d] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < PORTS; d++) begin
        credit[d] <= CREDIT_FULL;
      end
    end else begin
      credit <= credit_next;
    end
  end

  // Idle status
  always_comb begin
    credits_home = 1'b1;
    for (int d = 0; d < PORTS; d++) begin
      credits_home = credits_home & (credit[d] == CREDIT_FULL);
    end
  end

  assign idle = !i0_valid & !skid_valid & !i1_valid & !i2_valid & !stat_drop_q & credits_home;
  assign stat_drop = stat_drop_q;

  // A returned credit never lifts a counter above the depth, and the
  // row-bus valid is the I2 valid qualified by a credit for its destination
  for (genvar d = 0; d < PORTS; d++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst) credit_in[d] |-> credit[d] != CREDIT_FULL);
  end

  assert property (@(posedge clk) disable iff (rst) i2_valid |-> send_q == (credit[i2_dest] != '0));
  assert property (@(posedge clk) disable iff (rst) send_q |-> i2_valid);

endmodule
