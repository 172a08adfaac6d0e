// Output arbiter of one egress port. At a packet start it picks one source
// round-robin, and then holds the output for that source until its tlast.
// The sixteen requests reduce to one per source, because a bypass needs the
// source's buffer empty and a buffered request needs it not empty, so the
// request kind of each source is chosen a cycle ahead in registered
// eligibility flags and only the E0 valid bits arrive in the grant cycle.
module xbar_arbiter
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [PORTS-1:0] e0_valid,
  input  logic [PORTS-1:0] buffer_empty_next,
  input  logic             room,
  input  logic             grant_last,

  output logic [PORTS-1:0] bypass_grant,
  output logic [PORTS-1:0] buffer_grant
);

  // One order flop per pair of sources (k < s), set when k comes first
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  function automatic int pair(int first, int second);
    return first * (2 * PORTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic                        hold_q;
  logic [PORTS-1:0]            hold_source_q;
  logic [PORTS-1:0]            bypass_ok_q;
  logic [PORTS-1:0]            buffer_ok_q;
  logic [PAIRS-1:0]            order_q;

  logic [PORTS-1:0][PORTS-1:0] ahead;
  logic [PORTS-1:0]            request;
  logic [PORTS-1:0]            blocked;
  logic [PORTS-1:0]            winner;
  logic                        any_grant;
  logic                        packet_end;
  logic [PORTS-1:0]            first_next;

  logic                        hold_d;
  logic [PORTS-1:0]            hold_source_d;
  logic                        all_empty_d;
  logic [PORTS-1:0]            bypass_ok_d;
  logic [PORTS-1:0]            buffer_ok_d;
  logic [PAIRS-1:0]            order_d;

  // Requests and round-robin
  // A grant is a request with no earlier request in the current order, so no
  // priority encoder sits in the loop and the order is plain flops.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < PORTS; s++) begin
        if (k < s) begin
          ahead[k][s] = order_q[pair(k, s)];
        end else if (k > s) begin
          ahead[k][s] = !order_q[pair(s, k)];
        end else begin
          ahead[k][s] = 1'b0;
        end
      end
    end
  end

  assign request = buffer_ok_q | (bypass_ok_q & e0_valid);

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      blocked[s] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        blocked[s] = blocked[s] | (request[k] & ahead[k][s]);
      end
    end
  end

  assign winner = request & ~blocked & {PORTS{room}};
  assign bypass_grant = winner & bypass_ok_q;
  assign buffer_grant = winner & buffer_ok_q;

  // Packet hold
  assign any_grant = |winner;
  assign packet_end = any_grant & grant_last;
  assign hold_d = any_grant ? !grant_last : hold_q;
  assign hold_source_d = any_grant ? winner : hold_source_q;

  // Order after a packet end, starting at the next source
  assign first_next = {winner[PORTS-2:0], winner[PORTS-1]};

  always_comb begin
    order_d = order_q;
    if (packet_end) begin
      for (int k = 0; k < PORTS; k++) begin
        for (int s = k + 1; s < PORTS; s++) begin
          order_d[pair(k, s)] = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if ((k - p + PORTS) % PORTS < (s - p + PORTS) % PORTS) begin
              order_d[pair(k, s)] = order_d[pair(k, s)] | first_next[p];
            end
          end
        end
      end
    end
  end

  // Eligibility for the next cycle
  assign all_empty_d = &buffer_empty_next;
  assign bypass_ok_d = buffer_empty_next & (hold_d ? hold_source_d : {PORTS{all_empty_d}});
  assign buffer_ok_d = ~buffer_empty_next & (hold_d ? hold_source_d : {PORTS{1'b1}});

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      hold_source_q <= '0;
      bypass_ok_q <= '1;
      buffer_ok_q <= '0;
    end else begin
      hold_q <= hold_d;
      hold_source_q <= hold_source_d;
      bypass_ok_q <= bypass_ok_d;
      buffer_ok_q <= buffer_ok_d;
    end
  end

  // Source 0 comes first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      order_q <= '1;
    end else begin
      order_q <= order_d;
    end
  end

  // One grant at most, and a held output serves only its own source
  assert property (@(posedge clk) disable iff (rst) any_grant |-> $onehot(bypass_grant | buffer_grant));
  assert property (@(posedge clk) disable iff (rst) hold_q |-> ((bypass_grant | buffer_grant) & ~hold_source_q) == '0);

endmodule
