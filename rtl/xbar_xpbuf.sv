// Crosspoint buffer of one source at this egress port. Every flit of the
// source for this port is written at E1, and the entry is freed again either
// by a read of the head (buffered grant) or, on the same edge as its write,
// by a retire when the flit cut through. Each freed entry returns one credit.
module xbar_xpbuf
  import xbar_pkg::*;
#(
  parameter int DEPTH = XP_DEPTH
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              wr_en,
  input  logic [FLIT_W-1:0] wr_flit,

  input  logic              rd_en,
  output logic [FLIT_W-1:0] rd_flit,

  input  logic              retire,
  input  logic [TAG_W-1:0]  retire_tag,

  output logic              empty,
  output logic              empty_next,
  output logic              credit
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);

  logic [ADDR_W-1:0]  wr_ptr;
  logic [ADDR_W-1:0]  rd_ptr;
  logic [COUNT_W-1:0] count;
  logic               occupied_q;
  logic               credit_q;

  logic               free;
  logic               single;
  logic [DEPTH-1:0]   wr_entry;

  // Memory
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wr_entry[i] = wr_en & (wr_ptr == ADDR_W'(i));
    end
  end

  xbar_xpbuf_mem #(
    .DEPTH (DEPTH)
  ) u_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_entry),
    .wr_data (wr_flit),
    .rd_en   (rd_en),
    .rd_addr (rd_ptr),
    .rd_data (rd_flit)
  );

  // Occupancy
  // The grant arrives late, so the empty flag for the next cycle is built
  // with the free term last.
  assign free = rd_en | retire;
  assign single = (count == COUNT_W'(1));
  assign empty_next = wr_en ? (!occupied_q & free) : (!occupied_q | (single & free));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      occupied_q <= 1'b0;
    end else begin
      if (wr_en) begin
        wr_ptr <= (wr_ptr == LAST_ADDR) ? '0 : wr_ptr + 1'b1;
      end
      if (free) begin
        rd_ptr <= (rd_ptr == LAST_ADDR) ? '0 : rd_ptr + 1'b1;
      end
      count <= count + COUNT_W'(wr_en) - COUNT_W'(free);
      occupied_q <= !empty_next;
    end
  end

  // Credit return, one pulse per freed entry
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= free;
    end
  end

  assign empty = !occupied_q;
  assign credit = credit_q;

  // Credits keep the buffer from overflowing, and a retire frees the copy
  // written on the same edge, which must carry the tag of the bypassed flit.
  // Each check is an implication, so that it holds vacuously in the cycles
  // before the reset reaches the tile.
  assert property (@(posedge clk) disable iff (rst) wr_en |-> count != COUNT_W'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) rd_en |-> occupied_q && !retire);
  assert property (@(posedge clk) disable iff (rst) retire |-> !occupied_q && wr_en && (retire_tag == wr_flit[FLIT_W-1 -: TAG_W]));
  assert property (@(posedge clk) disable iff (rst) occupied_q |-> count != '0);

endmodule
