`timescale 1ns/1ps

// Four-state reset check of xbar_top, started from X
module reset_xstate_tb;

  localparam int PORTS = 8;
  localparam int RESET_EDGES = 16;
  localparam int IDLE_EDGES = 150;
  localparam int DRAIN_EDGES = 250;
  localparam int EDGE_LIMIT = 2000;
  localparam int FORCE_EDGE = 100;
  localparam int FORCE_LENGTH = 5;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [PORTS-1:0][63:0] s_axis_tdata = '0;
  logic [PORTS-1:0][7:0] s_axis_tkeep = '0;
  logic [PORTS-1:0] s_axis_tlast = '0;
  logic [PORTS-1:0][2:0] s_axis_tdest = '0;
  logic [PORTS-1:0] s_axis_tvalid = '0;
  wire [PORTS-1:0] s_axis_tready;
  wire [PORTS-1:0][63:0] m_axis_tdata;
  wire [PORTS-1:0][7:0] m_axis_tkeep;
  wire [PORTS-1:0] m_axis_tlast;
  wire [PORTS-1:0] m_axis_tvalid;
  logic [PORTS-1:0] m_axis_tready = '1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  xbar_top dut (.*);

  // axil_clk is clk divided by two. Both change in one process, so their
  // rising edges fall in the same time step.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // outputs under check
  localparam int OUTPUTS = 10;
  string names[OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                            "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                            "s_axil_rvalid", "s_axil_rresp"};
  int unknown_count[OUTPUTS];
  int first_unknown[OUTPUTS];

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return $isunknown(m_axis_tvalid);
      2: return $isunknown(m_axis_tlast);
      3: return $isunknown(s_axil_awready);
      4: return $isunknown(s_axil_wready);
      5: return $isunknown(s_axil_bvalid);
      6: return $isunknown(s_axil_bresp);
      7: return $isunknown(s_axil_arready);
      8: return $isunknown(s_axil_rvalid);
      default: return $isunknown(s_axil_rresp);
    endcase
  endfunction

  int edge_now = 0;
  int release_edge = -1;
  int checked_edges = 0;
  int unknown_in_reset = 0;
  int flits_in = 0;
  int flits_out = 0;
  int writes_done = 0;
  int reads_done = 0;
  int error_responses = 0;
  logic [31:0] gate_status = 'x;
  bit [PORTS-1:0] taken = '0;
  bit write_accepted = 1'b0;
  bit read_accepted = 1'b0;

  // handshakes, at the edges where they happen
  always @(posedge clk) begin
    edge_now++;
    taken = s_axis_tvalid & s_axis_tready;
    flits_in += $countones(taken);
    flits_out += $countones(m_axis_tvalid & m_axis_tready);
    if (axil_clk) begin
      write_accepted = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      read_accepted = s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid && s_axil_bready) begin
        writes_done++;
        error_responses += (s_axil_bresp == 2'b10);
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_done == 0)
          gate_status = s_axil_rdata;
        reads_done++;
        error_responses += (s_axil_rresp == 2'b10);
      end
    end
  end

  // Every output is judged in the middle of each cycle, from the first edge
  // that samples both resets high. Unknown values before then show that the
  // run started from X.
  always @(negedge clk) begin
    if (release_edge < 0) begin
      for (int i = 0; i < OUTPUTS; i++)
        unknown_in_reset += unknown(i);
    end else if (edge_now >= release_edge) begin
      checked_edges++;
      for (int i = 0; i < OUTPUTS; i++)
        if (unknown(i)) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = edge_now - release_edge;
          unknown_count[i]++;
        end
    end
  end

  // packets: source, destination, flits
  typedef struct {
    int source;
    int destination;
    int length;
  } packet_t;
  packet_t packets[$];
  int flits_left[PORTS];
  bit [PORTS-1:0] busy = '0;

  task automatic offer(int source);
    s_axis_tvalid[source] = 1'b1;
    s_axis_tdata[source] = {$urandom, $urandom};
    s_axis_tkeep[source] = 8'hFF;
    s_axis_tlast[source] = (flits_left[source] == 1);
  endtask

  task automatic drive_streams();
    for (int s = 0; s < PORTS; s++) begin
      if (taken[s]) begin
        flits_left[s]--;
        s_axis_tvalid[s] = 1'b0;
        s_axis_tlast[s] = 1'b0;
        if (flits_left[s] == 0)
          busy[s] = 1'b0;
        else
          offer(s);
      end
    end
    for (int i = 0; i < packets.size(); i++) begin
      if (!busy[packets[i].source]) begin
        busy[packets[i].source] = 1'b1;
        flits_left[packets[i].source] = packets[i].length;
        s_axis_tdest[packets[i].source] = packets[i].destination[2:0];
        offer(packets[i].source);
        packets.delete(i);
        i--;
      end
    end
    // egress 4 stalls every third cycle
    m_axis_tready[4] = (edge_now % 3 != 0);
  endtask

  // AXI4-Lite master, one request at a time
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;
  request_t requests[$];
  bit request_open = 1'b0;
  bit waiting = 1'b0;

  task automatic drive_axil();
    if (write_accepted) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      write_accepted = 1'b0;
      waiting = 1'b1;
    end
    if (read_accepted) begin
      s_axil_arvalid = 1'b0;
      read_accepted = 1'b0;
      waiting = 1'b1;
    end
    if (waiting && !s_axil_bvalid && !s_axil_rvalid && !axil_clk) begin
      waiting = 1'b0;
      request_open = 1'b0;
    end
    if (!request_open && requests.size() > 0 && !axil_clk) begin
      request_t request = requests.pop_front();
      request_open = 1'b1;
      if (request.write) begin
        s_axil_awaddr = request.address;
        s_axil_wdata = request.data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end else begin
        s_axil_araddr = request.address;
        s_axil_arvalid = 1'b1;
      end
    end
  endtask

  task automatic wait_edges(int count);
    repeat (count) begin
      @(negedge clk);
      drive_streams();
      drive_axil();
    end
  endtask

  // an X forced on one output, to see the check fail
  initial begin
    string forced;
    if ($value$plusargs("force_x=%s", forced)) begin
      wait (release_edge >= 0 && edge_now >= release_edge + FORCE_EDGE);
      @(negedge clk);
      $display("XCHECK forcing %s to X for %0d cycles", forced, FORCE_LENGTH);
      case (forced)
        "s_axis_tready": force s_axis_tready[0] = 1'bx;
        "m_axis_tvalid": force m_axis_tvalid[0] = 1'bx;
        "m_axis_tlast": force m_axis_tlast[0] = 1'bx;
        "s_axil_awready": force s_axil_awready = 1'bx;
        "s_axil_wready": force s_axil_wready = 1'bx;
        "s_axil_bvalid": force s_axil_bvalid = 1'bx;
        "s_axil_bresp": force s_axil_bresp = 2'bx0;
        "s_axil_arready": force s_axil_arready = 1'bx;
        "s_axil_rvalid": force s_axil_rvalid = 1'bx;
        "s_axil_rresp": force s_axil_rresp = 2'bx0;
        default: $fatal(1, "XCHECK no output %s", forced);
      endcase
      repeat (FORCE_LENGTH) @(negedge clk);
      release s_axis_tready[0];
      release m_axis_tvalid[0];
      release m_axis_tlast[0];
      release s_axil_awready;
      release s_axil_wready;
      release s_axil_bvalid;
      release s_axil_bresp;
      release s_axil_arready;
      release s_axil_rvalid;
      release s_axil_rresp;
    end
  end

  initial begin
    for (int i = 0; i < OUTPUTS; i++)
      first_unknown[i] = -1;

    // Both resets low from time 0 with both clocks running, and released
    // together between edges.
    repeat (RESET_EDGES) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    release_edge = edge_now + 1;

    // idle, long enough for every tile's clock gate to close
    wait_edges(IDLE_EDGES);

    // A few transfers. GATE_STATUS is read first, with every tile gated by
    // now, then other registers, and packets with contention, to their own
    // port, to a disabled port and into a stalled egress.
    requests.push_back('{write: 1'b0, address: 12'h010, data: '0});
    requests.push_back('{write: 1'b0, address: 12'h000, data: '0});
    requests.push_back('{write: 1'b1, address: 12'h004, data: 32'h0000_007F});
    requests.push_back('{write: 1'b0, address: 12'h7F0, data: '0});
    requests.push_back('{write: 1'b1, address: 12'h010, data: 32'h0000_00FF});
    wait_edges(40);
    packets.push_back('{source: 0, destination: 3, length: 4});
    packets.push_back('{source: 1, destination: 4, length: 3});
    packets.push_back('{source: 2, destination: 4, length: 3});
    packets.push_back('{source: 5, destination: 5, length: 1});
    packets.push_back('{source: 6, destination: 0, length: 2});
    packets.push_back('{source: 3, destination: 7, length: 2});
    packets.push_back('{source: 1, destination: 2, length: 5});
    wait_edges(60);
    requests.push_back('{write: 1'b1, address: 12'h004, data: 32'h0000_00FF});
    requests.push_back('{write: 1'b0, address: 12'h140, data: '0});
    wait_edges(DRAIN_EDGES);

    for (int i = 0; i < OUTPUTS; i++)
      $display("XCHECK output %s unknown %0d first %0d", names[i], unknown_count[i], first_unknown[i]);
    $display("XCHECK transfers flits_in %0d flits_out %0d writes %0d reads %0d errors %0d",
             flits_in, flits_out, writes_done, reads_done, error_responses);
    $display("XCHECK start unknown %0d", unknown_in_reset);
    $display("XCHECK gate_status %h", gate_status);
    $display("XCHECK done checked %0d", checked_edges);
    $finish;
  end

  initial begin
    #(EDGE_LIMIT * 1.0);
    $display("XCHECK time-out at edge %0d", edge_now);
    $fatal(1, "XCHECK time-out");
  end

endmodule
