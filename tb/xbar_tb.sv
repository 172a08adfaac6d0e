`timescale 1ns/1ps

// Self-checking testbench of xbar_top
module xbar_tb;

  import xbar_tb_pkg::*;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int edge_limit = 20000;
  bit verbose = 1'b0;

  // clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // streams
  logic [7:0][63:0] s_axis_tdata = '0;
  logic [7:0][7:0] s_axis_tkeep = '0;
  logic [7:0] s_axis_tlast = '0;
  logic [7:0][2:0] s_axis_tdest = '0;
  logic [7:0] s_axis_tvalid = '0;
  wire [7:0] s_axis_tready;
  wire [7:0][63:0] m_axis_tdata;
  wire [7:0][7:0] m_axis_tkeep;
  wire [7:0] m_axis_tlast;
  wire [7:0] m_axis_tvalid;
  logic [7:0] m_axis_tready = '1;

  // AXI4-Lite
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

  // scan held off
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  xbar_top dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The design's assertions hold from the first reset on. Before it every
  // flop holds its power-up value, which the netlist simulation draws at
  // random, so the checks start once both resets have been held for 16
  // edges, long enough to reach every register.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b1 && axil_rst_n === 1'b1);
    $asserton(0, dut);
  end

  // axil_clk is clk divided by two, and both change in this one process so that
  // their coincident rising edges land in the same time step without a race.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Bench state

  // Loops run to this variable rather than to PORTS, because a simulator that
  // unrolls constant loops would otherwise copy their large bodies many times.
  int port_count = PORTS;

  int edge_now = 0;
  int axil_edge_now = 0;
  bit axil_edge = 1'b0;

  // random streams: one for the sequencer, one for the per-cycle drivers
  longint unsigned stimulus_state = 64'd0;
  longint unsigned cycle_state = 64'd0;

  // Per-port queues are associative arrays of queues: a fixed-size array of
  // queues miscompiles in at least one simulator when indexed by a variable.
  function automatic int pair(int source, int destination);
    return source * PORTS + destination;
  endfunction

  // sources
  packet_plan_t source_queue[int][$];
  packet_plan_t source_plan[PORTS];
  bit source_active[PORTS];
  int source_index[PORTS];
  int source_packet[PORTS];
  int source_next_packet[PORTS];
  int source_gap[PORTS];
  int source_quiet[PORTS];
  int source_fate[PORTS];
  bit source_accepted_now[PORTS];
  bit source_abandoned_now[PORTS];
  int source_accepted[PORTS];
  int last_accept_edge[PORTS];
  bit ingress_open[PORTS];

  // scoreboard, one queue per source and destination
  expected_flit_t expected[int][$];
  logic [63:0] last_delivered[PORTS][PORTS];
  bit last_delivered_valid[PORTS][PORTS];
  packet_record_t records[int];
  egress_start_t egress_starts[int][$];
  bit egress_open[PORTS];
  int egress_source[PORTS];
  int egress_packet[PORTS];
  bit egress_stalled[PORTS];
  logic [63:0] stalled_data[PORTS];
  logic [7:0] stalled_keep[PORTS];
  logic stalled_last[PORTS];
  int rr_pointer[PORTS];
  bit rr_known[PORTS];
  int pair_flits[PORTS][PORTS];

  // counts since the last core reset, for the counters
  int flits_out_count[PORTS];
  int packets_out_count[PORTS];
  int drops_count[PORTS];
  int flit_log[int][$];
  int packet_log[int][$];
  int drop_log[int][$];

  // processes that run beside the sequencer
  bit background_stop = 1'b0;
  bit background_done = 1'b1;

  // draining
  bit traffic_drained = 1'b1;
  int drain_deadline = NEVER;
  bit leftovers_due = 1'b0;

  // latency
  int timed_flits = 0;
  int max_timed_latency = 0;
  bit defer_latency_errors = 1'b0;
  int latency_errors = 0;
  string first_latency_error = "";

  // measurement window
  int window_from = NEVER;
  int window_to = NEVER;
  int window_flits[PORTS];
  int window_accepts[PORTS];
  int window_pair_accepts[PORTS][PORTS];

  // sinks
  int sink_mode[PORTS];
  int sink_single_permille[PORTS];
  int sink_long_permille[PORTS];
  int sink_long_max[PORTS];
  int sink_low_left[PORTS];
  int sink_low_from[int][$];
  int sink_low_to[int][$];

  // ready history
  bit ready_sampled[PORTS];
  int ready_fall[PORTS];
  int ready_rise[PORTS];

  // resets, X0 and Y0 as the interface document counts them
  bit rst_sampled = 1'b1;
  int core_x0 = NEVER;
  int core_y0 = NEVER;
  bit core_ready_once = 1'b0;
  int reset_end_threshold = 16;
  bit port_quiet[PORTS];
  bit axil_rst_sampled = 1'b1;
  int axil_x0 = NEVER;
  int axil_y0 = NEVER;
  int axil_x0_clk = NEVER;
  int axil_y0_clk = NEVER;
  bit axil_ready_once = 1'b0;

  // steady streams beside idle tiles, -1 where a source is silent
  int stream_route[PORTS];

  // protocol-model cases
  string case_title = "";
  int case_base = 0;
  int case_keys[$];
  int case_intake[PORTS];

  // register model
  register_change_t register_history[int][$];
  register_change_t enable_history[$];
  int depth = 6;

  // AXI4-Lite master
  axil_request_t write_queue[$];
  axil_request_t read_queue[$];
  axil_result_t axil_results[int];
  int axil_next_id = 0;
  bit write_issue_busy = 1'b0;
  axil_request_t write_issue;
  int aw_delay = 0;
  int w_delay = 0;
  bit write_wait_busy = 1'b0;
  int write_wait_id = 0;
  int bready_hold = 0;
  logic [1:0] write_expect_response = RESP_OKAY;
  bit read_issue_busy = 1'b0;
  axil_request_t read_issue;
  bit read_wait_busy = 1'b0;
  int read_wait_id = 0;
  int rready_hold = 0;
  logic [1:0] read_expect_response = RESP_OKAY;
  logic [31:0] read_expect_data = '0;
  logic [31:0] read_expect_mask = '0;
  bit axil_abandon = 1'b0;

  // AXI4-Lite protocol history
  bit seen_awvalid = 1'b0;
  bit seen_wvalid = 1'b0;
  bit seen_arvalid = 1'b0;
  bit prev_awready = 1'b0;
  bit prev_arready = 1'b0;
  bit expect_write_accept = 1'b0;
  bit expect_read_accept = 1'b0;
  bit write_accepted_last = 1'b0;
  bit read_accepted_last = 1'b0;
  bit bvalid_waiting = 1'b0;
  logic [1:0] bresp_waiting = '0;
  bit rvalid_waiting = 1'b0;
  logic [31:0] rdata_waiting = '0;
  logic [1:0] rresp_waiting = '0;

  initial begin
    for (int p = 0; p < port_count; p++) begin
      source_queue[p] = {};
      egress_starts[p] = {};
      flit_log[p] = {};
      packet_log[p] = {};
      drop_log[p] = {};
      sink_low_from[p] = {};
      sink_low_to[p] = {};
      for (int q = 0; q < port_count; q++)
        expected[pair(p, q)] = {};
      source_active[p] = 1'b0;
      source_index[p] = 0;
      source_packet[p] = 0;
      source_next_packet[p] = 0;
      source_gap[p] = 0;
      source_quiet[p] = 1000;
      source_fate[p] = FATE_DELIVER;
      source_accepted_now[p] = 1'b0;
      source_abandoned_now[p] = 1'b0;
      source_accepted[p] = 0;
      last_accept_edge[p] = NEVER;
      ingress_open[p] = 1'b0;
      egress_open[p] = 1'b0;
      egress_source[p] = 0;
      egress_packet[p] = 0;
      egress_stalled[p] = 1'b0;
      stalled_data[p] = '0;
      stalled_keep[p] = '0;
      stalled_last[p] = 1'b0;
      rr_pointer[p] = 0;
      rr_known[p] = 1'b0;
      flits_out_count[p] = 0;
      packets_out_count[p] = 0;
      drops_count[p] = 0;
      window_flits[p] = 0;
      window_accepts[p] = 0;
      for (int q = 0; q < PORTS; q++)
        window_pair_accepts[p][q] = 0;
      sink_mode[p] = SINK_ON;
      sink_single_permille[p] = 0;
      sink_long_permille[p] = 0;
      sink_long_max[p] = 2;
      sink_low_left[p] = 0;
      ready_sampled[p] = 1'b0;
      ready_fall[p] = NEVER;
      ready_rise[p] = NEVER;
      port_quiet[p] = 1'b1;
      for (int q = 0; q < port_count; q++) begin
        last_delivered[p][q] = '0;
        last_delivered_valid[p][q] = 1'b0;
        pair_flits[p][q] = 0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      register_history[i] = {};
      register_history[i].push_back('{edge_number: NEVER, value: reset_value(i)});
    end
    enable_history.push_back('{edge_number: NEVER, value: RESET_PORT_ENABLE});
    write_issue = '{id: 0, write: 1'b1, address: '0, data: '0, strobe: '0, lead: 0, hold: 0,
                    not_before: 0, overlap: 1'b0};
    read_issue = write_issue;
  end

  // Random numbers (splitmix64), identical in every simulator

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned stimulus_random();
    stimulus_state = stimulus_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(stimulus_state) >> 32;
  endfunction

  function automatic int unsigned cycle_random();
    cycle_state = cycle_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(cycle_state) >> 32;
  endfunction

  function automatic int stimulus_range(int low, int high);
    return low + int'(stimulus_random() % (high - low + 1));
  endfunction

  function automatic int cycle_range(int low, int high);
    return low + int'(cycle_random() % (high - low + 1));
  endfunction

  function automatic bit stimulus_chance(int percent);
    return stimulus_range(0, 99) < percent;
  endfunction

  // Failure and end of run

  // Some simulators stop at the first $error, so the verdict line goes out before it.
  task automatic fail(string message);
    $display("edge %0d: %s", edge_now, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic latency_error(string message);
    if (!defer_latency_errors)
      fail(message);
    if (latency_errors == 0)
      first_latency_error = message;
    latency_errors++;
  endtask

  // Per-edge work: monitors first, then the drivers for the next edge

  always @(posedge clk) begin
    edge_now = edge_now + 1;
    axil_edge = axil_clk;
    if (axil_edge)
      axil_edge_now = axil_edge_now + 1;
    for (int p = 0; p < port_count; p++) begin
      source_accepted_now[p] = 1'b0;
      source_abandoned_now[p] = 1'b0;
    end
    track_core_reset();
    if (axil_edge)
      track_axil_reset();
    check_core_outputs();
    monitor_egress();
    monitor_ingress();
    if (axil_edge)
      axil_step();
    drive_sources();
    drive_sinks();
    track_drain();
    if (edge_now >= edge_limit)
      fail($sformatf("watchdog: run %s did not finish within %0d edges", test_name, edge_limit));
  end

  function automatic bit core_in_reset(int edge_number);
    return core_x0 != NEVER && edge_number >= core_x0 + 4 &&
           (core_y0 < core_x0 || edge_number <= core_y0 + 4);
  endfunction

  function automatic bit axil_reset_blocks(int axil_edge_number);
    return axil_x0 != NEVER && axil_edge_number >= axil_x0 + 3 &&
           (axil_y0 < axil_x0 || axil_edge_number <= axil_y0 + 3);
  endfunction

  function automatic bit axil_reset_near(int axil_edge_number);
    return axil_x0 != NEVER && axil_edge_number >= axil_x0 &&
           (axil_y0 < axil_x0 || axil_edge_number <= axil_y0 + 3);
  endfunction

  function automatic logic [31:0] model_value(int index);
    return register_history[index][register_history[index].size() - 1].value;
  endfunction

  function automatic logic [31:0] model_value_before(int index, int limit);
    logic [31:0] value;
    value = reset_value(index);
    for (int i = 0; i < register_history[index].size(); i++)
      if (register_history[index][i].edge_number < limit)
        value = register_history[index][i].value;
    return value;
  endfunction

  task automatic track_core_reset();
    if (rst_n === 1'b0 && rst_sampled)
      core_x0 = edge_now;
    if (rst_n === 1'b1 && !rst_sampled) begin
      core_y0 = edge_now;
      reset_end_threshold = int'(model_value(2));
      for (int p = 0; p < port_count; p++)
        port_quiet[p] = 1'b1;
    end
    rst_sampled = (rst_n === 1'b1);

    if (core_in_reset(edge_now)) begin
      for (int p = 0; p < port_count; p++) begin
        if (s_axis_tready[p] !== 1'b0)
          fail($sformatf("s_axis_tready[%0d] is %b at edge X0+%0d of the core reset, and no transfer may be accepted from X0+4",
                         p, s_axis_tready[p], edge_now - core_x0));
        if (m_axis_tvalid[p] !== 1'b0)
          fail($sformatf("m_axis_tvalid[%0d] is %b at edge X0+%0d of the core reset, after the flits in the block were dropped at X0+4",
                         p, m_axis_tvalid[p], edge_now - core_x0));
      end
    end
    if (edge_now == core_x0 + 4)
      purge_for_core_reset();

    if (core_y0 > core_x0) begin
      if (edge_now == core_y0 + 5) begin
        for (int p = 0; p < port_count; p++)
          if (s_axis_tready[p] !== 1'b1)
            fail($sformatf("s_axis_tready[%0d] is %b at edge Y0+5; it must rise after edge Y0+4 of the core reset",
                           p, s_axis_tready[p]));
        core_ready_once = 1'b1;
      end else if (edge_now > core_y0 + 5 && edge_now <= core_y0 + 2 + reset_end_threshold) begin
        for (int p = 0; p < port_count; p++)
          if (port_quiet[p] && s_axis_tready[p] !== 1'b1)
            fail($sformatf("s_axis_tready[%0d] fell at edge Y0+%0d, before tile %0d can have been idle for IDLE_THRESHOLD (%0d) cycles after the core reset",
                           p, edge_now - core_y0, p, reset_end_threshold));
      end
    end
    for (int p = 0; p < port_count; p++) begin
      if (s_axis_tvalid[p])
        port_quiet[p] = 1'b0;
      if (s_axis_tready[p] === 1'b0 && ready_sampled[p])
        ready_fall[p] = edge_now;
      if (s_axis_tready[p] === 1'b1 && !ready_sampled[p])
        ready_rise[p] = edge_now;
      ready_sampled[p] = (s_axis_tready[p] === 1'b1);
    end
  endtask

  task automatic purge_for_core_reset();
    int key;
    for (int s = 0; s < port_count; s++) begin
      for (int q = 0; q < port_count; q++) begin
        while (expected[pair(s, q)].size() > 0) begin
          key = packet_key(s, expected[pair(s, q)][0].packet);
          records[key].state = PACKET_CUT;
          void'(expected[pair(s, q)].pop_front());
        end
        last_delivered_valid[s][q] = 1'b0;
      end
      // the MAC is reset with rst_n: it abandons its open frame and what it had planned
      source_queue[s].delete();
      source_abandoned_now[s] = 1'b1;
      if (source_active[s]) begin
        key = packet_key(s, source_packet[s]);
        records[key].state = PACKET_CUT;
        source_active[s] = 1'b0;
      end
      ingress_open[s] = 1'b0;
      egress_open[s] = 1'b0;
      egress_stalled[s] = 1'b0;
      rr_pointer[s] = 0;
      rr_known[s] = 1'b1;
      flits_out_count[s] = 0;
      packets_out_count[s] = 0;
      drops_count[s] = 0;
      flit_log[s].delete();
      packet_log[s].delete();
      drop_log[s].delete();
    end
  endtask

  task automatic track_axil_reset();
    if (axil_rst_n === 1'b0 && axil_rst_sampled) begin
      axil_x0 = axil_edge_now;
      axil_x0_clk = edge_now;
    end
    if (axil_rst_n === 1'b1 && !axil_rst_sampled) begin
      axil_y0 = axil_edge_now;
      axil_y0_clk = edge_now;
    end
    axil_rst_sampled = (axil_rst_n === 1'b1);

    if (axil_x0 != NEVER && axil_edge_now == axil_x0 + 3) begin
      for (int i = 0; i < 3; i++)
        register_history[i].push_back('{edge_number: edge_now, value: reset_value(i)});
      enable_history.push_back('{edge_number: edge_now, value: RESET_PORT_ENABLE});
      enable_changed(RESET_PORT_ENABLE);
    end
    if (axil_reset_blocks(axil_edge_now)) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready is high (aw %b, w %b, ar %b) at axil_clk edge X0+%0d of the AXI4-Lite reset",
                       s_axil_awready, s_axil_wready, s_axil_arready, axil_edge_now - axil_x0));
    end
    if (axil_x0 != NEVER && axil_edge_now >= axil_x0 + 4 &&
        (axil_y0 < axil_x0 || axil_edge_now <= axil_y0 + 4)) begin
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("s_axil_bvalid %b, s_axil_rvalid %b at axil_clk edge X0+%0d; both must be low from X0+3",
                       s_axil_bvalid, s_axil_rvalid, axil_edge_now - axil_x0));
    end
    if (axil_y0 > axil_x0 && axil_edge_now == axil_y0 + 4)
      axil_ready_once = 1'b1;
  endtask

  task automatic check_core_outputs();
    if (!core_ready_once || core_in_reset(edge_now))
      return;
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
      fail($sformatf("unknown stream control output: s_axis_tready %b, m_axis_tvalid %b",
                     s_axis_tready, m_axis_tvalid));
    for (int q = 0; q < port_count; q++)
      if (m_axis_tvalid[q] === 1'b1 &&
          ($isunknown(m_axis_tdata[q]) || $isunknown(m_axis_tkeep[q]) || $isunknown(m_axis_tlast[q])))
        fail($sformatf("egress %0d is valid with unknown data, keep or last", q));
  endtask

  // Egress monitor and scoreboard

  // Nothing is judged before the first reset has acted, because a netlist may
  // start from any state.
  task automatic monitor_egress();
    if (core_x0 == NEVER || edge_now < core_x0 + 4)
      return;
    for (int q = 0; q < port_count; q++) begin
      if (core_in_reset(edge_now)) begin
        egress_stalled[q] = 1'b0;
        continue;
      end
      if (egress_stalled[q] &&
          (m_axis_tvalid[q] !== 1'b1 || m_axis_tdata[q] !== stalled_data[q] ||
           m_axis_tkeep[q] !== stalled_keep[q] || m_axis_tlast[q] !== stalled_last[q]))
        fail($sformatf("egress %0d changed its flit while m_axis_tready was low (valid %b, data %h, was %h)",
                       q, m_axis_tvalid[q], m_axis_tdata[q], stalled_data[q]));
      egress_stalled[q] = 1'b0;
      if (m_axis_tvalid[q] === 1'b1) begin
        if (m_axis_tready[q]) begin
          egress_flit(q);
        end else begin
          egress_stalled[q] = 1'b1;
          stalled_data[q] = m_axis_tdata[q];
          stalled_keep[q] = m_axis_tkeep[q];
          stalled_last[q] = m_axis_tlast[q];
        end
      end
    end
  endtask

  function automatic string flit_name(int source, int packet, int index);
    return $sformatf("source %0d packet %0d flit %0d", source, packet, index);
  endfunction

  task automatic resolve_dropped_flit(int source, int destination);
    expected_flit_t head;
    int key;
    head = expected[pair(source, destination)].pop_front();
    key = packet_key(source, head.packet);
    drops_count[source]++;
    drop_log[source].push_back(head.accept_edge);
    records[key].flits_dropped++;
    if (head.last)
      records[key].state = PACKET_DROPPED;
  endtask

  task automatic egress_flit(int q);
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    int source;
    int packet;
    int index;
    int key;
    int latency;
    expected_flit_t head;

    data = m_axis_tdata[q];
    keep = m_axis_tkeep[q];
    last = m_axis_tlast[q];
    source = data_source(data);
    packet = data_packet(data);
    index = data_index(data);

    if (data_destination(data) != q)
      fail($sformatf("egress %0d sent %s, which was addressed to egress %0d",
                     q, flit_name(source, packet, index), data_destination(data)));

    // whole packets only
    if (index == 0 && egress_open[q])
      fail($sformatf("egress %0d started %s while %s was still open (interleaving or a lost tlast)",
                     q, flit_name(source, packet, 0), flit_name(egress_source[q], egress_packet[q], 0)));
    if (index != 0 && (!egress_open[q] || egress_source[q] != source || egress_packet[q] != packet))
      fail($sformatf("egress %0d sent %s, which is not part of the open packet (%s)", q,
                     flit_name(source, packet, index),
                     egress_open[q] ? flit_name(egress_source[q], egress_packet[q], 0) : "none open"));

    // packets that were dropped whole, as far as this flit shows
    while (expected[pair(source, q)].size() > 0 && expected[pair(source, q)][0].packet != packet &&
           (expected[pair(source, q)][0].fate == FATE_DROP ||
            (expected[pair(source, q)][0].fate == FATE_EITHER &&
             records[packet_key(source, expected[pair(source, q)][0].packet)].flits_out == 0)))
      resolve_dropped_flit(source, q);

    if (expected[pair(source, q)].size() == 0) begin
      if (last_delivered_valid[source][q] && last_delivered[source][q] === data)
        fail($sformatf("egress %0d repeated %s", q, flit_name(source, packet, index)));
      fail($sformatf("egress %0d sent %s, but nothing from source %0d to egress %0d is outstanding",
                     q, flit_name(source, packet, index), source, q));
    end

    head = expected[pair(source, q)][0];
    if (head.data === data && head.fate == FATE_DROP)
      fail($sformatf("egress %0d delivered %s, whose destination was disabled when its first flit was accepted",
                     q, flit_name(source, packet, index)));
    if (head.data !== data || head.keep !== keep || head.last !== last) begin
      for (int i = 1; i < expected[pair(source, q)].size(); i++)
        if (expected[pair(source, q)][i].data === data)
          fail($sformatf("egress %0d sent %s, but %0d earlier flits from source %0d are missing, first %s accepted at edge %0d",
                         q, flit_name(source, packet, index), i, source,
                         flit_name(source, head.packet, head.index), head.accept_edge));
      if (last_delivered_valid[source][q] && last_delivered[source][q] === data)
        fail($sformatf("egress %0d repeated %s", q, flit_name(source, packet, index)));
      fail($sformatf("egress %0d: expected %s (data %h keep %h last %0d), got data %h keep %h last %0d",
                     q, flit_name(source, head.packet, head.index), head.data, head.keep, head.last,
                     data, keep, last));
    end
    void'(expected[pair(source, q)].pop_front());
    last_delivered[source][q] = data;
    last_delivered_valid[source][q] = 1'b1;

    latency = edge_now - head.accept_edge;
    if (head.timed) begin
      timed_flits++;
      if (latency > max_timed_latency)
        max_timed_latency = latency;
      if (latency != BYPASS_LATENCY)
        latency_error($sformatf("%s met no contention but left egress %0d %0d edges after acceptance (%0d expected)",
                                flit_name(source, packet, index), q, latency, BYPASS_LATENCY));
    end

    key = packet_key(source, packet);
    if (records[key].flits_out == 0)
      records[key].first_out = edge_now;
    records[key].flits_out++;
    records[key].last_out = edge_now;
    if (last)
      records[key].state = PACKET_DELIVERED;

    flits_out_count[q]++;
    flit_log[q].push_back(edge_now);
    pair_flits[source][q]++;
    if (edge_now > window_from && edge_now <= window_to)
      window_flits[q]++;
    if (index == 0) begin
      egress_open[q] = 1'b1;
      egress_source[q] = source;
      egress_packet[q] = packet;
      egress_starts[q].push_back('{source: source, packet: packet, first_edge: edge_now});
    end
    if (last) begin
      if (verbose)
        $display("edge %0d: egress %0d sent source %0d packet %0d, accepted %0d to %0d, sent %0d to %0d",
                 edge_now, q, source, packet, records[key].first_accept, records[key].last_accept,
                 records[key].first_out, edge_now);
      egress_open[q] = 1'b0;
      packets_out_count[q]++;
      packet_log[q].push_back(edge_now);
      rr_pointer[q] = (source + 1) % PORTS;
      rr_known[q] = 1'b1;
    end
  endtask

  // Ingress: acceptance and the enable that a packet sees

  // A PORT_ENABLE change at edge H binds packets whose first flit is accepted at
  // H+4 or later. Earlier packets may see either value, with no bound on how much
  // earlier, because the enable is read when the first flit moves on inside. So a
  // change frees every packet that has not yet shown itself at egress, and the
  // scoreboard then only asks that it goes whole or is dropped whole.
  function automatic int enable_fate(int destination, int accept_edge);
    logic [31:0] settled;
    bit either;
    settled = RESET_PORT_ENABLE;
    either = 1'b0;
    foreach (enable_history[i])
      if (enable_history[i].edge_number + 4 <= accept_edge)
        settled = enable_history[i].value;
    foreach (enable_history[i])
      if (enable_history[i].edge_number > accept_edge - 4 &&
          enable_history[i].value[destination] != settled[destination])
        either = 1'b1;
    if (either)
      return FATE_EITHER;
    return settled[destination] ? FATE_DELIVER : FATE_DROP;
  endfunction

  task automatic enable_changed(logic [31:0] value);
    int key;
    int fate;
    for (int s = 0; s < port_count; s++) begin
      for (int q = 0; q < port_count; q++)
        for (int i = 0; i < expected[pair(s, q)].size(); i++) begin
          key = packet_key(s, expected[pair(s, q)][i].packet);
          fate = expected[pair(s, q)][i].fate;
          if (fate != FATE_EITHER && records[key].flits_out == 0 && value[q] != (fate == FATE_DELIVER))
            expected[pair(s, q)][i].fate = FATE_EITHER;
        end
      if (source_active[s] && source_index[s] > 0 && source_fate[s] != FATE_EITHER) begin
        key = packet_key(s, source_packet[s]);
        if (records[key].flits_out == 0 && value[source_plan[s].destination] != (source_fate[s] == FATE_DELIVER))
          source_fate[s] = FATE_EITHER;
      end
    end
  endtask

  task automatic monitor_ingress();
    for (int s = 0; s < port_count; s++)
      if (s_axis_tvalid[s] && s_axis_tready[s] === 1'b1)
        accept_flit(s);
  endtask

  task automatic accept_flit(int s);
    int key;
    expected_flit_t entry;

    key = packet_key(s, source_packet[s]);
    if (!source_active[s])
      fail($sformatf("ingress %0d accepted a flit that the bench had abandoned", s));
    if (source_index[s] == 0) begin
      source_fate[s] = enable_fate(source_plan[s].destination, edge_now);
      records[key].first_accept = edge_now;
    end
    records[key].flits_accepted++;
    records[key].last_accept = edge_now;

    entry.data = s_axis_tdata[s];
    entry.keep = s_axis_tkeep[s];
    entry.last = s_axis_tlast[s];
    entry.accept_edge = edge_now;
    entry.timed = source_plan[s].timed;
    entry.fate = source_fate[s];
    entry.packet = source_packet[s];
    entry.index = source_index[s];
    expected[pair(s, source_plan[s].destination)].push_back(entry);

    source_accepted[s]++;
    last_accept_edge[s] = edge_now;
    ingress_open[s] = !s_axis_tlast[s];
    source_accepted_now[s] = 1'b1;
    if (edge_now > window_from && edge_now <= window_to) begin
      window_accepts[s]++;
      window_pair_accepts[s][source_plan[s].destination]++;
    end

    if (s_axis_tlast[s]) begin
      source_active[s] = 1'b0;
      source_quiet[s] = 0;
    end else begin
      source_index[s]++;
      source_gap[s] = source_plan[s].flit_gap > 0 ? cycle_range(0, source_plan[s].flit_gap) : 0;
      if (source_index[s] == source_plan[s].pause_at)
        source_gap[s] = source_plan[s].pause_length;
    end
  endtask

  // Drivers

  task automatic present_flit(int s);
    packet_plan_t plan;
    int index;
    bit last;
    logic [7:0] keep;
    plan = source_plan[s];
    index = source_index[s];
    last = (index == plan.length - 1);
    keep = 8'hFF;
    if (plan.random_keep)
      keep = 8'(cycle_range(1, 255));
    else if (last && !plan.full_keep)
      keep = 8'hFF >> cycle_range(0, 7);
    s_axis_tdata[s] <= flit_data(s, plan.destination, source_packet[s], index, cycle_random());
    s_axis_tkeep[s] <= keep;
    s_axis_tlast[s] <= last;
    if (index == 0 || (!plan.noisy_dest && plan.later_dest < 0))
      s_axis_tdest[s] <= 3'(plan.destination);
    else if (plan.later_dest >= 0)
      s_axis_tdest[s] <= 3'(plan.later_dest);
    else
      s_axis_tdest[s] <= 3'(cycle_range(0, 7));
    s_axis_tvalid[s] <= 1'b1;
  endtask

  task automatic start_packet(int s);
    int key;
    source_plan[s] = source_queue[s].pop_front();
    source_active[s] = 1'b1;
    source_index[s] = 0;
    source_gap[s] = 0;
    source_packet[s] = source_next_packet[s];
    source_next_packet[s] = (source_next_packet[s] + 1) % 65536;
    source_fate[s] = FATE_DELIVER;
    key = packet_key(s, source_packet[s]);
    records[key].first_offer = edge_now + 1;
    present_flit(s);
  endtask

  task automatic drive_sources();
    for (int s = 0; s < port_count; s++) begin
      if (s_axis_tvalid[s] && !source_accepted_now[s] && !source_abandoned_now[s])
        continue;
      if (source_active[s]) begin
        if (source_gap[s] > 0) begin
          source_gap[s]--;
          s_axis_tvalid[s] <= 1'b0;
        end else begin
          present_flit(s);
        end
      end else if (source_queue[s].size() > 0 && source_queue[s][0].start_edge <= edge_now + 1 &&
                   source_quiet[s] >= source_queue[s][0].idle_before) begin
        start_packet(s);
      end else begin
        s_axis_tvalid[s] <= 1'b0;
        source_quiet[s]++;
      end
    end
  endtask

  task automatic drive_sinks();
    bit ready;
    for (int q = 0; q < port_count; q++) begin
      ready = 1'b1;
      while (sink_low_to[q].size() > 0 && sink_low_to[q][0] < edge_now + 1) begin
        void'(sink_low_from[q].pop_front());
        void'(sink_low_to[q].pop_front());
      end
      if (sink_low_to[q].size() > 0 && edge_now + 1 >= sink_low_from[q][0]) begin
        ready = 1'b0;
      end else if (sink_mode[q] == SINK_OFF) begin
        ready = 1'b0;
      end else if (sink_mode[q] == SINK_RANDOM) begin
        if (sink_low_left[q] > 0) begin
          sink_low_left[q]--;
          ready = 1'b0;
        end else if (cycle_range(0, 999) < sink_single_permille[q]) begin
          ready = 1'b0;
        end else if (cycle_range(0, 999) < sink_long_permille[q]) begin
          sink_low_left[q] = cycle_range(2, sink_long_max[q]) - 1;
          ready = 1'b0;
        end
      end
      m_axis_tready[q] <= ready;
    end
  endtask

  // AXI4-Lite master and its protocol checks, on axil_clk edges

  task automatic axil_deadline(int id);
    if (edge_now - axil_results[id].issue_edge > 400)
      fail($sformatf("AXI4-Lite request to 0x%03h (write %0d) got no response within 400 edges",
                     axil_results[id].address, axil_results[id].write));
  endtask

  task automatic axil_step();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    bit checking;
    int index;
    logic [31:0] value;
    logic [9:0] word;

    aw_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
    w_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
    ar_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
    b_handshake = s_axil_bvalid === 1'b1 && s_axil_bready;
    r_handshake = s_axil_rvalid === 1'b1 && s_axil_rready;
    checking = axil_ready_once && !axil_reset_near(axil_edge_now);

    if (checking) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown AXI4-Lite control output");

      // write address and data
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("s_axil_awready (%b) and s_axil_wready (%b) differ; they rise together",
                       s_axil_awready, s_axil_wready));
      if (aw_handshake && !(seen_awvalid && seen_wvalid))
        fail("a write was accepted before both s_axil_awvalid and s_axil_wvalid had been seen high");
      if (aw_handshake && s_axil_bvalid === 1'b1)
        fail("a write was accepted while the previous write response waited");
      if (expect_write_accept && !aw_handshake)
        fail("a write was not accepted in the cycle after s_axil_awvalid and s_axil_wvalid were seen high");
      if (s_axil_awready === 1'b1 && prev_awready)
        fail("s_axil_awready was high for two cycles in a row");

      // read address
      if (ar_handshake && !seen_arvalid)
        fail("a read was accepted before s_axil_arvalid had been seen high");
      if (ar_handshake && s_axil_rvalid === 1'b1)
        fail("a read was accepted while the previous read data waited");
      if (expect_read_accept && !ar_handshake)
        fail("a read was not accepted in the cycle after s_axil_arvalid was seen high");
      if (s_axil_arready === 1'b1 && prev_arready)
        fail("s_axil_arready was high for two cycles in a row");

      // responses
      if (s_axil_bvalid === 1'b1 && !write_wait_busy)
        fail("s_axil_bvalid is high with no write outstanding");
      if (write_accepted_last && s_axil_bvalid !== 1'b1)
        fail("s_axil_bvalid did not rise on the edge that accepted the write");
      if (bvalid_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bresp_waiting))
        fail("the write response changed before s_axil_bready took it");
      if (s_axil_rvalid === 1'b1 && !read_wait_busy)
        fail("s_axil_rvalid is high with no read outstanding");
      if (read_accepted_last && s_axil_rvalid !== 1'b1)
        fail("s_axil_rvalid did not rise on the edge that accepted the read");
      if (rvalid_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== rdata_waiting ||
                             s_axil_rresp !== rresp_waiting))
        fail("the read data changed before s_axil_rready took it");
    end

    // time-outs
    if (write_queue.size() > 0)
      axil_deadline(write_queue[0].id);
    if (read_queue.size() > 0)
      axil_deadline(read_queue[0].id);
    if (write_issue_busy)
      axil_deadline(write_issue.id);
    if (write_wait_busy)
      axil_deadline(write_wait_id);
    if (read_issue_busy)
      axil_deadline(read_issue.id);
    if (read_wait_busy)
      axil_deadline(read_wait_id);

    // completed responses
    if (b_handshake && write_wait_busy) begin
      axil_results[write_wait_id].done = 1'b1;
      axil_results[write_wait_id].response = s_axil_bresp;
      axil_results[write_wait_id].response_edge = edge_now;
      if (verbose)
        $display("edge %0d: write 0x%03h response %b", edge_now, axil_results[write_wait_id].address,
                 s_axil_bresp);
      if (s_axil_bresp !== write_expect_response)
        fail($sformatf("write to 0x%03h answered %b, expected %b", axil_results[write_wait_id].address,
                       s_axil_bresp, write_expect_response));
      write_wait_busy = 1'b0;
    end
    if (r_handshake && read_wait_busy) begin
      axil_results[read_wait_id].done = 1'b1;
      axil_results[read_wait_id].response = s_axil_rresp;
      axil_results[read_wait_id].data = s_axil_rdata;
      axil_results[read_wait_id].response_edge = edge_now;
      if (verbose)
        $display("edge %0d: read 0x%03h accepted at %0d returned %h, response %b", edge_now,
                 axil_results[read_wait_id].address, axil_results[read_wait_id].accept_edge, s_axil_rdata,
                 s_axil_rresp);
      if (s_axil_rresp !== read_expect_response)
        fail($sformatf("read of 0x%03h answered %b, expected %b", axil_results[read_wait_id].address,
                       s_axil_rresp, read_expect_response));
      if ($isunknown(s_axil_rdata))
        fail($sformatf("read of 0x%03h returned unknown bits %h", axil_results[read_wait_id].address,
                       s_axil_rdata));
      if ((s_axil_rdata & read_expect_mask) !== (read_expect_data & read_expect_mask))
        fail($sformatf("read of 0x%03h returned %h, expected %h (bits %h)", axil_results[read_wait_id].address,
                       s_axil_rdata, read_expect_data, read_expect_mask));
      read_wait_busy = 1'b0;
    end

    // accepted requests
    if (aw_handshake && w_handshake && write_issue_busy) begin
      axil_results[write_issue.id].accept_edge = edge_now;
      if (verbose)
        $display("edge %0d: write 0x%03h data %h strobe %b accepted", edge_now, write_issue.address,
                 write_issue.data, write_issue.strobe);
      index = writable_index(write_issue.address);
      write_expect_response = index >= 0 ? RESP_OKAY : RESP_SLVERR;
      if (index >= 0) begin
        value = merge_write(index, model_value(index), write_issue.data, write_issue.strobe);
        register_history[index].push_back('{edge_number: edge_now, value: value});
        if (index == 0) begin
          enable_history.push_back('{edge_number: edge_now, value: value});
          enable_changed(value);
        end
      end
      write_wait_busy = 1'b1;
      write_wait_id = write_issue.id;
      bready_hold = write_issue.hold;
      write_issue_busy = 1'b0;
    end
    if (ar_handshake && read_issue_busy) begin
      axil_results[read_issue.id].accept_edge = edge_now;
      word = read_issue.address[11:2];
      index = writable_index(read_issue.address);
      read_expect_response = is_mapped(read_issue.address) ? RESP_OKAY : RESP_SLVERR;
      read_expect_data = '0;
      read_expect_mask = '1;
      if (index >= 0)
        read_expect_data = model_value_before(index, edge_now);
      else if (word == 10'h000) begin
        read_expect_data = ID_FIXED_VALUE;
        read_expect_mask = ID_FIXED_MASK;
      end else if (word == 10'h004)
        read_expect_mask = 32'hFFFF_FF00;
      else if (is_mapped(read_issue.address))
        read_expect_mask = '0;
      read_wait_busy = 1'b1;
      read_wait_id = read_issue.id;
      rready_hold = read_issue.hold;
      read_issue_busy = 1'b0;
    end

    // history for the next edge's checks
    expect_write_accept = s_axil_awvalid && s_axil_wvalid && !aw_handshake && s_axil_bvalid !== 1'b1 &&
                          !axil_reset_near(axil_edge_now) && !axil_reset_near(axil_edge_now + 1);
    expect_read_accept = s_axil_arvalid && !ar_handshake && s_axil_rvalid !== 1'b1 &&
                         !axil_reset_near(axil_edge_now) && !axil_reset_near(axil_edge_now + 1);
    seen_awvalid = s_axil_awvalid;
    seen_wvalid = s_axil_wvalid;
    seen_arvalid = s_axil_arvalid;
    prev_awready = (s_axil_awready === 1'b1);
    prev_arready = (s_axil_arready === 1'b1);
    write_accepted_last = aw_handshake;
    read_accepted_last = ar_handshake;
    bvalid_waiting = (s_axil_bvalid === 1'b1) && !b_handshake;
    bresp_waiting = s_axil_bresp;
    rvalid_waiting = (s_axil_rvalid === 1'b1) && !r_handshake;
    rdata_waiting = s_axil_rdata;
    rresp_waiting = s_axil_rresp;

    // the master is reset with axil_rst_n and forgets what it had outstanding
    if (axil_abandon) begin
      if (write_issue_busy)
        axil_results[write_issue.id].abandoned = 1'b1;
      if (write_wait_busy)
        axil_results[write_wait_id].abandoned = 1'b1;
      if (read_issue_busy)
        axil_results[read_issue.id].abandoned = 1'b1;
      if (read_wait_busy)
        axil_results[read_wait_id].abandoned = 1'b1;
      write_issue_busy = 1'b0;
      write_wait_busy = 1'b0;
      read_issue_busy = 1'b0;
      read_wait_busy = 1'b0;
      bvalid_waiting = 1'b0;
      rvalid_waiting = 1'b0;
      axil_abandon = 1'b0;
    end

    // next write
    if (!write_issue_busy && write_queue.size() > 0 && write_queue[0].not_before <= edge_now + 2 &&
        (!write_wait_busy || write_queue[0].overlap)) begin
      write_issue = write_queue.pop_front();
      write_issue_busy = 1'b1;
      aw_delay = write_issue.lead < 0 ? -write_issue.lead : 0;
      w_delay = write_issue.lead > 0 ? write_issue.lead : 0;
    end
    if (write_issue_busy) begin
      s_axil_awaddr <= write_issue.address;
      s_axil_wdata <= write_issue.data;
      s_axil_wstrb <= write_issue.strobe;
      s_axil_awvalid <= (aw_delay == 0);
      s_axil_wvalid <= (w_delay == 0);
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
    end else begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
    end
    if (write_wait_busy && bready_hold > 0) begin
      s_axil_bready <= 1'b0;
      if (s_axil_bvalid === 1'b1)
        bready_hold--;
    end else begin
      s_axil_bready <= 1'b1;
    end

    // next read
    if (!read_issue_busy && read_queue.size() > 0 && read_queue[0].not_before <= edge_now + 2 &&
        (!read_wait_busy || read_queue[0].overlap)) begin
      read_issue = read_queue.pop_front();
      read_issue_busy = 1'b1;
    end
    if (read_issue_busy) begin
      s_axil_araddr <= read_issue.address;
      s_axil_arvalid <= 1'b1;
    end else begin
      s_axil_arvalid <= 1'b0;
    end
    if (read_wait_busy && rready_hold > 0) begin
      s_axil_rready <= 1'b0;
      if (s_axil_rvalid === 1'b1)
        rready_hold--;
    end else begin
      s_axil_rready <= 1'b1;
    end
  endtask

  // Sequencer tasks, all on falling clk edges

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int edge_number);
    while (edge_now < edge_number)
      @(negedge clk);
  endtask

  function automatic packet_plan_t plan(int destination, int length);
    packet_plan_t p;
    p.destination = destination;
    p.length = length;
    p.start_edge = 0;
    p.idle_before = 0;
    p.flit_gap = 0;
    p.timed = 1'b0;
    p.noisy_dest = 1'b1;
    p.later_dest = -1;
    p.random_keep = 1'b0;
    p.full_keep = 1'b0;
    p.pause_at = -1;
    p.pause_length = 0;
    return p;
  endfunction

  // returns the packet number the source will give this packet
  function automatic int send(int source, packet_plan_t p);
    int number;
    number = (source_next_packet[source] + source_queue[source].size()) % 65536;
    source_queue[source].push_back(p);
    records[packet_key(source, number)] = '{source: source, destination: p.destination, length: p.length,
                                            first_offer: NEVER, first_accept: NEVER, last_accept: NEVER,
                                            first_out: NEVER, last_out: NEVER, flits_accepted: 0,
                                            flits_out: 0, flits_dropped: 0, timed: p.timed,
                                            state: PACKET_OPEN};
    return number;
  endfunction

  function automatic int backlog(int source);
    return source_queue[source].size() + (source_active[source] ? 1 : 0);
  endfunction

  function automatic bit sources_idle();
    for (int s = 0; s < port_count; s++)
      if (backlog(s) > 0 || s_axis_tvalid[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int deliverable_outstanding();
    int count;
    count = 0;
    for (int s = 0; s < port_count; s++)
      for (int q = 0; q < port_count; q++)
        for (int i = 0; i < expected[pair(s, q)].size(); i++)
          if (expected[pair(s, q)][i].fate == FATE_DELIVER ||
              records[packet_key(s, expected[pair(s, q)][i].packet)].flits_out > 0)
            count++;
    return count;
  endfunction

  function automatic string first_outstanding();
    expected_flit_t entry;
    for (int s = 0; s < port_count; s++)
      for (int q = 0; q < port_count; q++)
        for (int i = 0; i < expected[pair(s, q)].size(); i++) begin
          entry = expected[pair(s, q)][i];
          if (entry.fate == FATE_DELIVER || records[packet_key(s, entry.packet)].flits_out > 0)
            return $sformatf("%s to egress %0d, accepted at edge %0d", flit_name(s, entry.packet, entry.index),
                             q, entry.accept_edge);
        end
    return "none";
  endfunction

  task automatic track_drain();
    traffic_drained = sources_idle() && deliverable_outstanding() == 0;
    if (!traffic_drained && drain_deadline != NEVER && edge_now > drain_deadline)
      fail($sformatf("traffic did not drain in time: %0d flits lost or stuck, first %s",
                     deliverable_outstanding(), first_outstanding()));
    if (leftovers_due) begin
      resolve_leftovers();
      leftovers_due = 1'b0;
    end
  endtask

  task automatic resolve_leftovers();
    for (int s = 0; s < port_count; s++)
      for (int q = 0; q < port_count; q++)
        while (expected[pair(s, q)].size() > 0) begin
          if (expected[pair(s, q)][0].fate == FATE_DELIVER ||
              records[packet_key(s, expected[pair(s, q)][0].packet)].flits_out > 0)
            fail($sformatf("%s to egress %0d, accepted at edge %0d, never left (lost)",
                           flit_name(s, expected[pair(s, q)][0].packet, expected[pair(s, q)][0].index), q,
                           expected[pair(s, q)][0].accept_edge));
          resolve_dropped_flit(s, q);
        end
  endtask

  // The per-edge block does the scanning and the time-outs, so that these waits
  // stay small wherever they are used.
  task automatic wait_drained(int limit = 3000, int settle = 20);
    drain_deadline = edge_now + limit;
    @(negedge clk);
    while (!traffic_drained)
      @(negedge clk);
    drain_deadline = NEVER;
    // room for packets that may have been dropped or delivered
    wait_edges(settle);
    leftovers_due = 1'b1;
    @(negedge clk);
  endtask

  task automatic set_sinks(int mode, int single_permille = 0, int long_permille = 0, int long_max = 2);
    for (int q = 0; q < port_count; q++) begin
      sink_mode[q] = mode;
      sink_single_permille[q] = single_permille;
      sink_long_permille[q] = long_permille;
      sink_long_max[q] = long_max;
      sink_low_left[q] = 0;
    end
  endtask

  // m_axis_tready[q] is low at edges first .. first + count - 1
  task automatic sink_low(int q, int first, int count);
    sink_low_from[q].push_back(first);
    sink_low_to[q].push_back(first + count - 1);
  endtask

  task automatic axil_issue(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            int lead, int hold, int not_before, bit overlap, output int id);
    axil_request_t request;
    id = axil_next_id;
    axil_next_id++;
    request = '{id: id, write: write, address: address, data: data, strobe: strobe, lead: lead,
                hold: hold, not_before: not_before, overlap: overlap};
    axil_results[id] = '{done: 1'b0, abandoned: 1'b0, write: write, address: address, issue_edge: edge_now,
                         accept_edge: NEVER, response_edge: NEVER, response: 2'b11, data: '0};
    if (write)
      write_queue.push_back(request);
    else
      read_queue.push_back(request);
  endtask

  task automatic axil_wait(int id);
    while (!axil_results[id].done && !axil_results[id].abandoned)
      @(negedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    axil_issue(1'b1, address, data, strobe, 0, 0, 0, 1'b0, id);
    axil_wait(id);
  endtask

  // returns the edge at which s_axil_bvalid rose
  task automatic write_register_at(logic [11:0] address, logic [31:0] data, output int accept_edge);
    int id;
    axil_issue(1'b1, address, data, 4'hF, 0, 0, 0, 1'b0, id);
    axil_wait(id);
    accept_edge = axil_results[id].accept_edge;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output int accept_edge);
    int id;
    axil_issue(1'b0, address, '0, '0, 0, 0, 0, 1'b0, id);
    axil_wait(id);
    data = axil_results[id].data;
    accept_edge = axil_results[id].accept_edge;
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected_value, string what);
    logic [31:0] data;
    int accept_edge;
    read_register(address, data, accept_edge);
    if (data !== expected_value)
      fail($sformatf("%s: read 0x%03h returned %h, expected %h", what, address, data, expected_value));
  endtask

  task automatic read_id();
    logic [31:0] id_value;
    int accept_edge;
    read_register(REG_ID, id_value, accept_edge);
    depth = int'(id_value[15:8]);
    if (depth < 4 || depth > 8)
      fail($sformatf("ID reports a crosspoint depth of %0d, outside 4 to 8", depth));
  endtask

  // ready history, as sampled at the edges
  function automatic bit all_ready_low();
    for (int p = 0; p < port_count; p++)
      if (ready_sampled[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_gated(int limit = 200);
    int start;
    int steady;
    start = edge_now;
    steady = 0;
    while (steady < 3) begin
      if (edge_now - start > limit)
        fail($sformatf("the tiles did not all stop their clocks within %0d idle edges (s_axis_tready %b)",
                       limit, s_axis_tready));
      @(negedge clk);
      steady = all_ready_low() ? steady + 1 : 0;
    end
  endtask

  task automatic wait_record(int key, int limit = 400);
    int start;
    start = edge_now;
    while (records[key].state == PACKET_OPEN) begin
      if (edge_now - start > limit)
        fail($sformatf("source %0d packet %0d did not complete within %0d edges", key / 65536,
                       key % 65536, limit));
      @(negedge clk);
    end
  endtask

  // Common steps of the runs

  task automatic release_resets();
    wait_edges(16);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_edges(1);
  endtask

  task automatic start_run();
    release_resets();
    wait_until(core_y0 + 6);
    read_id();
  endtask

  // every egress port carries one short timed packet from every source
  task automatic probe_all_pairs();
    packet_plan_t p;
    int unused;
    for (int shift = 0; shift < port_count; shift++) begin
      for (int s = 0; s < port_count; s++) begin
        p = plan((s + shift) % PORTS, 1 + (s + shift) % 3);
        p.timed = 1'b1;
        p.start_edge = edge_now + 2;
        unused = send(s, p);
      end
      wait_drained(400);
    end
  endtask

  task automatic check_counters(bit all_timed, bit expect_buffered);
    logic [31:0] flits;
    logic [31:0] packets;
    logic [31:0] bypassed;
    logic [31:0] drops;
    int accept_edge;
    wait_edges(24);
    for (int q = 0; q < port_count; q++) begin
      read_register(counter_address(q, FLITS_OUT), flits, accept_edge);
      read_register(counter_address(q, PACKETS_OUT), packets, accept_edge);
      read_register(counter_address(q, BYPASS), bypassed, accept_edge);
      read_register(counter_address(q, DROPS), drops, accept_edge);
      if (flits != flits_out_count[q])
        fail($sformatf("FLITS_OUT[%0d] reads %0d, the scoreboard counted %0d", q, flits, flits_out_count[q]));
      if (packets != packets_out_count[q])
        fail($sformatf("PACKETS_OUT[%0d] reads %0d, the scoreboard counted %0d", q, packets,
                       packets_out_count[q]));
      if (drops != drops_count[q])
        fail($sformatf("DROPS[%0d] reads %0d, the scoreboard counted %0d", q, drops, drops_count[q]));
      if (bypassed > flits)
        fail($sformatf("BYPASS[%0d] reads %0d, more than the %0d flits sent", q, bypassed, flits));
      if (all_timed && bypassed != flits)
        fail($sformatf("BYPASS[%0d] reads %0d, but all %0d flits met no contention and cut through",
                       q, bypassed, flits));
      if (expect_buffered && bypassed >= flits)
        fail($sformatf("BYPASS[%0d] reads %0d of %0d flits; many-to-one bursts must have buffered some",
                       q, bypassed, flits));
    end
  endtask

  task automatic finish_run(bit all_timed = 1'b0, bit expect_buffered = 1'b0);
    set_sinks(SINK_ON);
    wait_drained();
    check_counters(all_timed, expect_buffered);
    $display("run %s: %0d flits delivered, %0d of them timed, largest timed latency %0d",
             test_name, total_delivered(), timed_flits, max_timed_latency);
    $display("FIGURE cycles %0d", edge_now);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int total_delivered();
    int total;
    total = 0;
    for (int s = 0; s < port_count; s++)
      for (int q = 0; q < port_count; q++)
        total += pair_flits[s][q];
    return total;
  endfunction

  task automatic shuffle(ref int order[PORTS]);
    int j;
    int swap;
    for (int i = PORTS - 1; i > 0; i--) begin
      j = stimulus_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  // Runs

  function automatic int single_flit(int source, int destination, int start_edge);
    packet_plan_t p;
    p = plan(destination, 1);
    p.timed = 1'b1;
    p.start_edge = start_edge;
    return packet_key(source, send(source, p));
  endfunction

  task automatic print_window(string name, int edges_back = 0);
    $display("FIGURE %s %0d", name, $rtoi($realtime - edges_back * period_ns));
  endtask

  // Every input must take one flit on every edge of the window.
  task automatic check_line_rate(int edges);
    int total;
    real throughput;
    total = 0;
    for (int s = 0; s < port_count; s++) begin
      total += window_accepts[s];
      $display("FIGURE accepted_flits_port%0d %0d", s, window_accepts[s]);
    end
    throughput = real'(total) * 64.0 / (real'(edges) * period_ns);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    for (int s = 0; s < port_count; s++)
      if (window_accepts[s] < edges)
        fail($sformatf("ingress %0d took %0d flits in the %0d-edge window, below line rate",
                       s, window_accepts[s], edges));
  endtask

  // Full load: every input takes a flit on every edge, and every source writes
  // every crosspoint buffer. Traffic comes in slots of 8 * B edges, with B from
  // 2 to 4 and the same for every source, so the slots stay aligned. In each
  // slot every source sends one B-flit packet to each output: first to the
  // slot's hot output, an eight-to-one burst, then to the others in a rotation
  // that is a permutation at every step. Every output gets one slot's worth,
  // so about B flits stay queued at each output. With B of 5 or more the
  // burst outlasts the credits and the sources stall.
  task automatic run_workload();
    packet_plan_t p;
    int start;
    int stop;
    int hot;
    int rotation;
    int destination;
    int length;
    int planned;
    int unused;
    int window_edges = 3000;
    start_run();

    // Traffic runs on past the window, so that no input is idle inside it. The
    // window's end is set once the first flit is in.
    window_from = edge_now;
    window_to = edge_now + 2 * window_edges;
    planned = 0;
    hot = stimulus_range(0, PORTS - 1);
    while (planned < window_edges + 40) begin
      length = stimulus_range(2, 4);
      rotation = stimulus_range(0, PORTS - 1);
      for (int s = 0; s < port_count; s++) begin
        p = plan(hot, length);
        p.random_keep = stimulus_chance(10);
        unused = send(s, p);
        for (int i = 0; i < PORTS; i++) begin
          destination = (s + i + rotation) % PORTS;
          if (destination != hot) begin
            p = plan(destination, length);
            p.random_keep = stimulus_chance(10);
            unused = send(s, p);
          end
        end
      end
      planned += PORTS * length;
      hot = (hot + 1 + stimulus_range(0, PORTS - 2)) % PORTS;
    end

    // the window opens at the edge that takes the first flit
    while (source_accepted[0] == 0)
      wait_edges(1);
    print_window("traffic_start_ns", 1);
    start = edge_now - 1;
    stop = start + window_edges;
    window_to = stop;
    wait_until(stop);
    print_window("traffic_end_ns");
    wait_drained();
    check_line_rate(stop - start);
    for (int s = 0; s < port_count; s++)
      for (int q = 0; q < port_count; q++)
        if (window_pair_accepts[s][q] == 0)
          fail($sformatf("the workload sent nothing from source %0d to egress %0d in its window", s, q));
    finish_run(1'b0, 1'b1);
  endtask

  // two ports at a quarter of line rate, the others idle
  task automatic run_partial();
    int destination;
    packet_plan_t p;
    int start;
    int stop;
    int unused;
    int active_ports[$] = '{2, 5};
    start_run();
    print_window("traffic_start_ns");
    start = edge_now;
    stop = start + 3000;
    while (edge_now < stop) begin
      foreach (active_ports[i])
        while (backlog(active_ports[i]) < 1) begin
          destination = stimulus_range(0, PORTS - 1);
          p = plan(destination, stimulus_range(4, 12));
          p.idle_before = 3 * p.length;
          unused = send(active_ports[i], p);
        end
      wait_edges(1);
    end
    print_window("traffic_end_ns");
    foreach (active_ports[i])
      if (source_accepted[active_ports[i]] < 600 || source_accepted[active_ports[i]] > 900)
        fail($sformatf("ingress %0d took %0d flits in 3000 edges, not a quarter of line rate",
                       active_ports[i], source_accepted[active_ports[i]]));
    finish_run();
  endtask

  // links up, no traffic
  task automatic run_idle();
    int stop;
    start_run();
    print_window("traffic_start_ns");
    stop = edge_now + 3000;
    wait_edges(60);
    while (edge_now < stop) begin
      if (!all_ready_low())
        fail($sformatf("with no traffic for %0d edges a tile runs its clock (s_axis_tready %b)",
                       edge_now - core_y0, s_axis_tready));
      if (m_axis_tvalid !== '0)
        fail($sformatf("m_axis_tvalid is %b with no traffic", m_axis_tvalid));
      wait_edges(1);
    end
    print_window("traffic_end_ns");
    read_check(REG_GATE_STATUS, 32'h0000_00FF, "every tile idle");
    finish_run(1'b1);
  endtask

  // every input to a distinct output at line rate
  task automatic run_permutation();
    int order[PORTS];
    packet_plan_t p;
    int stop;
    int total;
    int unused;
    real throughput;
    defer_latency_errors = 1'b1;
    start_run();
    for (int i = 0; i < port_count; i++)
      order[i] = i;
    shuffle(order);
    window_from = edge_now + 100;
    window_to = window_from + 2000;
    stop = window_to + 20;
    while (edge_now < stop) begin
      for (int s = 0; s < port_count; s++)
        while (backlog(s) < 2) begin
          p = plan(order[s], stimulus_range(1, 32));
          p.timed = 1'b1;
          unused = send(s, p);
        end
      if (edge_now == window_from)
        print_window("traffic_start_ns");
      if (edge_now == window_to)
        print_window("traffic_end_ns");
      wait_edges(1);
    end
    wait_drained();
    total = 0;
    for (int q = 0; q < port_count; q++)
      total += window_flits[q];
    throughput = real'(total) * 64.0 / (2000.0 * period_ns);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    for (int q = 0; q < port_count; q++)
      if (window_flits[q] != 2000 || window_accepts[q] != 2000)
        fail($sformatf("port %0d took %0d and sent %0d flits in the 2000-edge window, one per cycle expected",
                       q, window_accepts[q], window_flits[q]));
    if (latency_errors > 0)
      fail($sformatf("%0d flits missed the bypass latency, first: %s", latency_errors, first_latency_error));
    finish_run(1'b1);
  endtask

  // traffic without contention, so every flit must cut through
  task automatic run_latency();
    int order[PORTS];
    packet_plan_t p;
    int start;
    int unused;
    int rounds = 40;
    defer_latency_errors = 1'b1;
    start_run();
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < port_count; i++)
        order[i] = (i + round) % PORTS;
      if (round >= PORTS)
        shuffle(order);
      for (int s = 0; s < port_count; s++) begin
        if (round >= PORTS && !stimulus_chance(75))
          continue;
        start = edge_now + stimulus_range(2, 5);
        repeat (stimulus_range(1, 3)) begin
          p = plan(order[s], stimulus_range(1, 24));
          p.timed = 1'b1;
          p.start_edge = start;
          p.flit_gap = stimulus_chance(30) ? stimulus_range(1, 3) : 0;
          p.idle_before = stimulus_chance(50) ? 0 : stimulus_range(1, 4);
          p.random_keep = stimulus_chance(20);
          unused = send(s, p);
        end
      end
      // short pauses keep the clocks running, long ones let the tiles sleep
      wait_drained(600, stimulus_chance(40) ? 30 : 2);
    end
    $display("FIGURE bypass_latency_cycles %0d", max_timed_latency);
    if (max_timed_latency > LATENCY_LIMIT)
      fail($sformatf("bypass latency %0d is above the limit of %0d", max_timed_latency, LATENCY_LIMIT));
    if (latency_errors > 0)
      fail($sformatf("%0d flits missed the bypass latency, first: %s", latency_errors, first_latency_error));
    finish_run(1'b1);
  endtask

  // m_axis_tready drops inside cut-through packets
  task automatic run_backpressure();
    int destination;
    int holders[$] = '{1, 4, 7, 0};
    int egresses[$] = '{3, 4, 2, 6};
    int waiters[$] = '{6, 0, 5, 2};
    packet_plan_t p;
    int holder;
    int waiter;
    int first;
    int start;
    int stop;
    int q;
    int unused;
    start_run();

    // a single-cycle drop, then a longer one, while a second source waits
    foreach (holders[c]) begin
      q = egresses[c];
      p = plan(q, 24);
      p.start_edge = edge_now + 2;
      holder = packet_key(holders[c], send(holders[c], p));
      while (records[holder].first_accept == NEVER)
        wait_edges(1);
      first = records[holder].first_accept;
      sink_low(q, first + 6 + 5, 1);
      sink_low(q, first + 6 + 12, 4);
      p = plan(q, 6);
      p.start_edge = first + 3;
      waiter = packet_key(waiters[c], send(waiters[c], p));
      wait_drained(400);
      if (records[holder].first_out - records[holder].first_accept != BYPASS_LATENCY)
        fail($sformatf("the first flit of source %0d to idle egress %0d left after %0d edges",
                       holders[c], q, records[holder].first_out - records[holder].first_accept));
      if (records[waiter].first_out <= records[holder].last_out)
        fail($sformatf("egress %0d started the waiting packet before the held one ended", q));
    end

    // random drops, single and long, under many-to-one traffic
    for (int port = 0; port < port_count; port++) begin
      sink_mode[port] = SINK_RANDOM;
      sink_single_permille[port] = port < 4 ? 150 : 60;
      sink_long_permille[port] = port < 4 ? 0 : 15;
      sink_long_max[port] = 30;
    end
    start = edge_now;
    stop = start + 2500;
    while (edge_now < stop) begin
      for (int s = 0; s < port_count; s++)
        while (backlog(s) < 2) begin
          destination = stimulus_chance(30) ? ((edge_now - start) / 300) % PORTS : stimulus_range(0, PORTS - 1);
          p = plan(destination, stimulus_range(1, 24));
          unused = send(s, p);
        end
      wait_edges(1);
    end
    set_sinks(SINK_ON);
    wait_drained();
    probe_all_pairs();
    finish_run();
  endtask

  // register reads that run through a core reset
  task automatic reset_reader();
    logic [31:0] data;
    int accept;
    int count;
    logic [11:0] address;
    bit counter;
    background_done = 1'b0;
    count = 0;
    while (!background_stop) begin
      counter = (count % 4 != 3);
      address = counter ? counter_address((count / 4) % PORTS, count % 4) : REG_GATE_STATUS;
      read_register(address, data, accept);
      if (counter && accept >= core_x0 + 4 && (core_y0 < core_x0 || accept <= core_y0 + 8) && data != 0)
        fail($sformatf("counter 0x%03h read %0d at edge X0+%0d of the core reset, 0 expected",
                       address, data, accept - core_x0));
      if (!counter && accept >= core_x0 + 3 && (core_y0 < core_x0 || accept <= core_y0 + 2) && data != 0)
        fail($sformatf("GATE_STATUS read %h at edge X0+%0d of the core reset, 0 expected",
                       data, accept - core_x0));
      count++;
    end
    background_done = 1'b1;
  endtask

  function automatic int count_open(bit egress_side);
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++)
      count += egress_side ? egress_open[p] : ingress_open[p];
    return count;
  endfunction

  // the core reset alone, with packets open at both sides
  task automatic run_reset_core();
    int destination;
    int held_sources[$] = '{0, 1, 2, 3, 4, 7};
    int held_destinations[$] = '{1, 2, 3, 4, 5, 3};
    int held_keys[$];
    packet_plan_t p;
    int stop;
    int x0;
    int y0;
    int unused;
    int reset_count = 2;
    int capacity = -1;
    start_run();
    write_register(REG_PORT_ENABLE, 32'h0000_00DF);
    write_register(REG_IDLE_THRESHOLD, 32'd12);

    for (int round = 0; round < reset_count; round++) begin
      for (int q = 0; q < port_count / 2; q++) begin
        sink_mode[q] = SINK_RANDOM;
        sink_single_permille[q] = 50;
        sink_long_permille[q] = 40;
        sink_long_max[q] = 12;
      end
      stop = edge_now + 250;
      while (edge_now < stop || count_open(1'b0) < 2 || count_open(1'b1) < 2) begin
        if (edge_now > stop + 400)
          fail("setup: no packets were open at both sides before the core reset");
        // random frames from six ports first, then a permutation from all eight,
        // so that credits are on their way back on every flowing pair
        for (int s = 0; s < port_count; s++)
          while ((round > 0 || s < 6) && backlog(s) < 2) begin
            destination = round == 0 ? stimulus_range(0, 6) : (s + 2) % PORTS;
            unused = send(s, plan(destination, stimulus_range(10, 40)));
          end
        wait_edges(1);
      end
      if (round == 0 && ready_sampled[7])
        fail("setup: tile 7 should have stopped its clock before the core reset");

      background_stop = 1'b0;
      fork
        reset_reader();
      join_none
      wait_edges(3);
      rst_n = 1'b0;
      x0 = edge_now + 1;
      wait_until(x0 + 4);

      // the MACs restart, ready at egress and with fresh frames offered during the reset
      set_sinks(SINK_ON);
      for (int s = 0; s < port_count; s++)
        source_queue[s].delete();
      held_keys.delete();
      foreach (held_sources[i]) begin
        p = plan(held_destinations[i], stimulus_range(3, 6));
        p.start_edge = x0 + 6;
        held_keys.push_back(packet_key(held_sources[i], send(held_sources[i], p)));
      end
      wait_edges(16 + 7 * round);
      rst_n = 1'b1;
      y0 = edge_now + 1;
      wait_until(y0 + 6);
      foreach (held_sources[i])
        if (records[held_keys[i]].first_accept != y0 + 5)
          fail($sformatf("ingress %0d held its flit valid across the end of the core reset, and it was accepted at edge Y0+%0d, Y0+5 expected",
                         held_sources[i], records[held_keys[i]].first_accept - y0));

      // sources 2 and 7 met at egress 3, where the search starts at source 0
      wait_record(held_keys[5]);
      if (records[held_keys[2]].first_out != y0 + 5 + BYPASS_LATENCY ||
          records[held_keys[5]].first_out <= records[held_keys[2]].last_out)
        fail("after the core reset, egress 3 did not serve source 2 before source 7");
      background_stop = 1'b1;
      while (!background_done)
        wait_edges(1);

      // the configuration survives the core reset
      read_check(REG_PORT_ENABLE, 32'h0000_00DF, "PORT_ENABLE after the core reset");
      read_check(REG_IDLE_THRESHOLD, 32'd12, "IDLE_THRESHOLD after the core reset");
      read_check(REG_GATE_CTRL, 32'd1, "GATE_CTRL after the core reset");
      stop = edge_now + 200;
      while (edge_now < stop) begin
        for (int s = 0; s < 6; s++)
          while (backlog(s) < 1) begin
            destination = stimulus_range(0, 6);
            unused = send(s, plan(destination, stimulus_range(2, 12)));
          end
        wait_edges(1);
      end
      wait_drained();
    end
    write_register(REG_PORT_ENABLE, 32'h0000_00FF);
    credit_audit(capacity);
    probe_all_pairs();
    finish_run();
  endtask

  task automatic background_traffic(logic [7:0] sources, logic [7:0] destinations);
    packet_plan_t p;
    int destination;
    int unused;
    background_done = 1'b0;
    while (!background_stop) begin
      for (int s = 0; s < port_count; s++)
        if (sources[s])
          while (backlog(s) < 2) begin
            destination = stimulus_range(0, PORTS - 1);
            while (!destinations[destination])
              destination = stimulus_range(0, PORTS - 1);
            p = plan(destination, stimulus_range(2, 16));
            unused = send(s, p);
          end
      wait_edges(1);
    end
    background_done = 1'b1;
  endtask

  // the AXI4-Lite reset alone, during accesses and with streams flowing
  task automatic run_reset_axil();
    int write_id;
    int read_id_number;
    int held_write;
    int held_read;
    int previous_x0;
    int x0_clk;
    int reset_count = 3;
    start_run();
    write_register(REG_PORT_ENABLE, 32'h0000_007F);
    write_register(REG_GATE_CTRL, 32'd0);
    write_register(REG_IDLE_THRESHOLD, 32'd9);

    background_stop = 1'b0;
    fork
      background_traffic(8'b1011_1111, 8'b1011_1111);
    join_none
    repeat (120) begin
      wait_edges(1);
      if (!ready_sampled[6])
        fail("tile 6 stopped its clock while GATE_CTRL.enable was 0");
    end

    for (int round = 0; round < reset_count; round++) begin
      if (round == 0) begin
        // a write whose data follows its address, and read data left waiting
        axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'h33, 4'hF, -3, 0, 0, 1'b0, write_id);
        axil_issue(1'b0, counter_address(0, FLITS_OUT), '0, '0, 0, 40, 0, 1'b0, read_id_number);
        while (axil_results[read_id_number].accept_edge == NEVER)
          wait_edges(1);
      end else if (round == 1) begin
        // a write response left waiting, and a read in flight
        axil_issue(1'b1, REG_PORT_ENABLE, 32'h7F, 4'hF, 0, 40, 0, 1'b0, write_id);
        while (axil_results[write_id].accept_edge == NEVER)
          wait_edges(1);
        axil_issue(1'b0, REG_ID, '0, '0, 0, 0, 0, 1'b0, read_id_number);
        wait_edges(1);
      end else begin
        // A write and a read first seen at axil_clk edge X0+2, the last edge at
        // which a slave that ignores the reset would still raise its readies.
        // axil_clk rises on odd clk edges.
        x0_clk = edge_now + (edge_now % 2 == 1 ? 2 : 1);
        axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'h44, 4'hF, 0, 0, x0_clk + 4, 1'b0, write_id);
        axil_issue(1'b0, REG_PORT_ENABLE, '0, '0, 0, 0, x0_clk + 4, 1'b0, read_id_number);
      end
      previous_x0 = axil_x0;
      axil_rst_n = 1'b0;
      while (axil_x0 == previous_x0)
        wait_edges(1);
      if (round == 2 && axil_x0_clk != x0_clk)
        fail("setup: the AXI4-Lite reset was not sampled at the planned edge");
      x0_clk = axil_x0_clk;

      // the master keeps its requests up to X0+4, then is reset itself
      wait_until(x0_clk + 8);
      axil_abandon = 1'b1;
      wait_edges(2);
      axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'd5 + round, 4'hF, 0, 0, 0, 1'b0, held_write);
      axil_issue(1'b0, REG_PORT_ENABLE, '0, '0, 0, 0, 0, 1'b0, held_read);
      wait_edges(10);
      axil_rst_n = 1'b1;
      axil_wait(held_write);
      axil_wait(held_read);
      if (axil_results[held_write].accept_edge != axil_y0_clk + 8 ||
          axil_results[held_read].accept_edge != axil_y0_clk + 8)
        fail($sformatf("requests held valid across the end of the AXI4-Lite reset were accepted at clk edges Y0+%0d (write) and Y0+%0d (read), Y0+8 (axil_clk edge Y0+4) expected",
                       axil_results[held_write].accept_edge - axil_y0_clk,
                       axil_results[held_read].accept_edge - axil_y0_clk));

      // reset values reached the core: gating is back on
      read_check(REG_GATE_CTRL, 32'd1, "GATE_CTRL after the AXI4-Lite reset");
      read_check(REG_IDLE_THRESHOLD, 32'd5 + round, "IDLE_THRESHOLD written right after the AXI4-Lite reset");
      wait_edges(1);
      while (ready_sampled[6]) begin
        if (edge_now > axil_y0_clk + 100)
          fail("tile 6 kept its clock after the AXI4-Lite reset restored GATE_CTRL.enable");
        wait_edges(1);
      end
      if (round < reset_count - 1) begin
        write_register(REG_GATE_CTRL, 32'd0);
        wait_edges(40);
      end
    end
    background_stop = 1'b1;
    while (!background_done)
      wait_edges(1);
    wait_drained();
    probe_all_pairs();
    finish_run();
  endtask

  // Credits: with every egress port blocked, each source streams into a distinct
  // one, and every source and destination pair must take in the same number of
  // flits. A credit gained or lost anywhere shows as a pair that differs. On odd
  // shifts the MACs leave a cycle between flits, which must not change the count.
  task automatic credit_audit(inout int capacity);
    int keys[PORTS];
    int taken;
    packet_plan_t p;
    for (int shift = 0; shift < port_count; shift++) begin
      set_sinks(SINK_OFF);
      for (int s = 0; s < port_count; s++) begin
        p = plan((s + shift) % PORTS, 40);
        p.noisy_dest = 1'b0;
        p.flit_gap = shift % 2;
        p.start_edge = edge_now + 2;
        keys[s] = packet_key(s, send(s, p));
      end
      wait_edges(2);
      for (int s = 0; s < port_count; s++)
        while (records[keys[s]].first_accept == NEVER || edge_now - last_accept_edge[s] < 30) begin
          if (edge_now > p.start_edge + 400)
            fail("setup: the credit audit did not settle");
          wait_edges(1);
        end
      for (int s = 0; s < port_count; s++) begin
        taken = records[keys[s]].flits_accepted;
        if (capacity < 0)
          capacity = taken;
        if (taken != capacity)
          fail($sformatf("source %0d took %0d flits for blocked egress %0d, other pairs took %0d",
                         s, taken, (s + shift) % PORTS, capacity));
      end
      set_sinks(SINK_ON);
      wait_drained(600, 2);
    end
    if (capacity != depth + 6)
      fail($sformatf("a blocked egress port took %0d flits from one source, depth %0d", capacity, depth));
  endtask

  // The holder's MAC pauses in mid-packet while another source's packet waits in its
  // buffer at the same egress, which has drained. Tile q holds flits in a buffer and
  // the waiter's tile has credits out, so neither may stop its clock in the pause.
  task automatic pause_in_held_packet(int holder, int waiter, int q);
    packet_plan_t p;
    int held;
    int waiting;
    int pause = 160;
    int resume;
    int from;
    int reads_from;
    logic [31:0] status;
    logic [31:0] expected_status;
    int accept;
    wait_gated(100);
    p = plan(q, 10);
    p.pause_at = 4;
    p.pause_length = pause;
    p.start_edge = edge_now + 2;
    held = packet_key(holder, send(holder, p));
    p = plan(q, 5);
    p.start_edge = edge_now + 5;
    waiting = packet_key(waiter, send(waiter, p));
    while (records[held].flits_out < 4 || records[waiting].flits_accepted < 5) begin
      if (edge_now > p.start_edge + 100)
        fail($sformatf("setup: source %0d's packet for egress %0d did not start", holder, q));
      wait_edges(1);
    end
    if (records[held].flits_accepted != 4 || records[waiting].flits_out != 0 ||
        records[waiting].first_accept <= records[held].first_accept)
      fail($sformatf("setup: egress %0d, holder %0d and waiter %0d not in the planned state", q, holder, waiter));

    // the holder's next flit is offered after edge resume
    resume = records[held].last_accept + pause;
    from = records[waiting].last_accept + 1;
    reads_from = records[held].last_out + int'(model_value(2)) + 10;
    expected_status = 32'h0000_00FF & ~(32'd1 << q) & ~(32'd1 << waiter);
    wait_until(reads_from);
    while (edge_now + 30 < resume) begin
      read_register(REG_GATE_STATUS, status, accept);
      if (status !== expected_status)
        fail($sformatf("GATE_STATUS read %h with source %0d's packet paused at egress %0d and source %0d's waiting in its buffer, %h expected",
                       status, holder, q, waiter, expected_status));
      wait_edges(stimulus_range(4, 16));
    end
    wait_until(resume);
    if (ready_fall[q] >= from || ready_fall[waiter] >= from)
      fail($sformatf("tile %0d or %0d stopped its clock (s_axis_tready fell at edges %0d and %0d) while a packet waited in a buffer of egress %0d, in the pause of %0d to %0d",
                     q, waiter, ready_fall[q], ready_fall[waiter], q, from, resume));

    wait_record(held);
    wait_record(waiting);
    if (records[waiting].first_out != records[held].last_out + 1)
      fail($sformatf("egress %0d sent the waiting packet from edge %0d, the paused one ended at edge %0d",
                     q, records[waiting].first_out, records[held].last_out));
    wait_drained(200, 2);
  endtask

  task automatic stream_traffic();
    packet_plan_t p;
    int unused;
    background_done = 1'b0;
    while (!background_stop) begin
      for (int s = 0; s < port_count; s++)
        if (stream_route[s] >= 0)
          while (backlog(s) < 2)
            unused = send(s, plan(stream_route[s], stimulus_range(8, 32)));
      wait_edges(1);
    end
    background_done = 1'b1;
  endtask

  // Every tile outside the busy ports must stop its clock while they stream to each
  // other at line rate. The idle detector of such a tile sees a flit for a busy port
  // in every cycle, so a destination bit that it reads wrongly keeps the tile awake.
  // Each rotation pairs every busy source with another busy destination.
  task automatic gating_beside_traffic(logic [7:0] busy);
    int members[$];
    int change;
    int from;
    int stop;
    string routes;
    for (int t = 0; t < port_count; t++)
      if (busy[t])
        members.push_back(t);
    for (int shift = 0; shift < members.size(); shift++) begin
      routes = "";
      for (int s = 0; s < port_count; s++)
        stream_route[s] = -1;
      foreach (members[i]) begin
        stream_route[members[i]] = members[(i + shift) % members.size()];
        routes = {routes, $sformatf(" %0d to %0d", members[i], stream_route[members[i]])};
      end

      // all clocks running, then gating enabled with the streams flowing
      write_register(REG_GATE_CTRL, 32'd0);
      background_stop = 1'b0;
      fork
        stream_traffic();
      join_none
      wait_edges(30);
      write_register_at(REG_GATE_CTRL, 32'd1, change);
      wait_until(change + 4 + int'(model_value(2)) + 8);
      from = edge_now;
      for (int t = 0; t < port_count; t++)
        if (!busy[t] && ready_sampled[t])
          fail($sformatf("tile %0d, which neither sends nor receives, kept its clock %0d edges after gating was enabled, with traffic from%s",
                         t, edge_now - change, routes));
      stop = edge_now + 60;
      while (edge_now < stop) begin
        read_check(REG_GATE_STATUS, {24'h0, ~busy}, $sformatf("traffic from%s", routes));
        wait_edges(stimulus_range(4, 12));
      end
      for (int t = 0; t < port_count; t++)
        if (!busy[t] && (ready_sampled[t] || ready_rise[t] >= from))
          fail($sformatf("tile %0d, which neither sends nor receives, opened its clock during traffic from%s",
                         t, routes));

      background_stop = 1'b1;
      while (!background_done)
        wait_edges(1);
      wait_drained(600, 2);
    end
  endtask

  // clock gating: sleep, wake, thresholds, GATE_STATUS and the DR-4 and DR-5 cases
  task automatic run_gating();
    int source;
    int capacity_before = -1;
    int capacity_after = -1;
    int thresholds[$] = '{4, 9, 20, 1};
    int source_delay[$];
    int egress_delay[$];
    int first_sources[$] = '{1, 2, 4};
    int second_sources[$] = '{1, 6, 0};
    int meeting_ports[$] = '{5, 3, 4};
    int gap_count = 16;
    int single_count = 24;
    logic [7:0] busy_sets[$] = '{8'h0F, 8'hF0, 8'h33, 8'hCC, 8'h55, 8'hAA};
    int key;
    int second;
    int change;
    int unused;
    packet_plan_t p;
    start_run();

    wait_gated(100);
    read_check(REG_GATE_STATUS, 32'h0000_00FF, "all tiles idle");
    credit_audit(capacity_before);
    $display("a blocked egress port takes %0d flits from one source (depth %0d)", capacity_before, depth);

    // a flit offered at a gated port is accepted two edges after tvalid rises
    for (int s = 0; s < port_count; s++) begin
      wait_gated(100);
      key = single_flit(s, (3 * s + 1) % PORTS, edge_now + 2);
      wait_record(key);
      if (records[key].first_accept != records[key].first_offer + 1)
        fail($sformatf("a flit offered at gated port %0d was accepted %0d edges after s_axis_tvalid rose, 2 expected",
                       s, records[key].first_accept - records[key].first_offer + 1));
    end

    // GATE_STATUS with two tiles busy
    wait_gated(100);
    for (int i = 0; i < single_count / 2; i++) begin
      p = plan(6, 20);
      p.timed = 1'b1;
      unused = send(2, p);
    end
    wait_edges(60);
    read_check(REG_GATE_STATUS, 32'h0000_00BB, "tiles 2 and 6 busy");
    wait_drained();

    // the gate closes IDLE_THRESHOLD cycles after the last activity, at least 4
    foreach (thresholds[i]) begin
      write_register(REG_IDLE_THRESHOLD, thresholds[i]);
      wait_gated(100);
      key = single_flit(1, 4, edge_now + 2);
      wait_record(key);
      while (ready_fall[1] <= records[key].first_accept || ready_fall[4] <= records[key].last_out) begin
        if (edge_now > records[key].last_out + 200)
          fail("tiles 1 and 4 did not stop their clocks after a single flit");
        wait_edges(1);
      end
      if (ready_rise[4] < records[key].first_offer)
        fail("tile 4 did not open its clock for the flit addressed to it");
      source_delay.push_back(ready_fall[1] - records[key].first_accept);
      egress_delay.push_back(ready_fall[4] - records[key].last_out);
      if (source_delay[i] < int'(model_value(2)) + 1 || egress_delay[i] < int'(model_value(2)) + 1)
        fail($sformatf("at IDLE_THRESHOLD %0d a tile stopped its clock %0d edges after its last ingress flit and %0d after its last egress flit",
                       model_value(2), source_delay[i], egress_delay[i]));
    end
    $display("at IDLE_THRESHOLD 4 the source tile stops %0d edges after its last flit, the egress tile %0d",
             source_delay[0], egress_delay[0]);
    foreach (thresholds[i])
      if (source_delay[i] - source_delay[0] != int'(merge_write(2, 0, thresholds[i], 4'hF)) - 4 ||
          egress_delay[i] - egress_delay[0] != int'(merge_write(2, 0, thresholds[i], 4'hF)) - 4)
        fail($sformatf("IDLE_THRESHOLD %0d moved the gate by %0d and %0d edges against threshold 4",
                       thresholds[i], source_delay[i] - source_delay[0], egress_delay[i] - egress_delay[0]));

    // a new threshold applies to an idle count in progress
    write_register(REG_IDLE_THRESHOLD, 32'd100);
    key = single_flit(1, 4, edge_now + 2);
    wait_record(key);
    wait_until(records[key].last_out + 30);
    if (!ready_sampled[1] || !ready_sampled[4])
      fail("a tile stopped its clock 30 idle cycles into a threshold of 100");
    write_register_at(REG_IDLE_THRESHOLD, 32'd20, change);
    wait_until(change + 8);
    if (ready_fall[1] <= change || ready_fall[1] > change + 6 || ready_fall[4] <= change || ready_fall[4] > change + 6)
      fail($sformatf("with an idle count past the new threshold of 20, tiles 1 and 4 stopped at edges H+%0d and H+%0d of the write, within H+6 expected",
                     ready_fall[1] - change, ready_fall[4] - change));

    // GATE_CTRL.enable
    write_register_at(REG_GATE_CTRL, 32'd0, change);
    wait_until(change + 6);
    repeat (100) begin
      if (s_axis_tready !== 8'hFF)
        fail($sformatf("with GATE_CTRL.enable 0, s_axis_tready is %b", s_axis_tready));
      wait_edges(1);
    end
    read_check(REG_GATE_STATUS, 32'd0, "GATE_CTRL.enable 0");
    write_register(REG_IDLE_THRESHOLD, 32'd4);
    write_register_at(REG_GATE_CTRL, 32'd1, change);
    wait_gated(40);

    // DR-4: a flit reaches a source's I2 as the destination's idle count completes
    foreach (first_sources[c])
      for (int gap = 0; gap <= gap_count; gap++) begin
        wait_gated(100);
        key = single_flit(first_sources[c], meeting_ports[c], edge_now + 2);
        while (records[key].first_accept == NEVER)
          wait_edges(1);
        second = single_flit(second_sources[c], meeting_ports[c], records[key].first_accept + 1 + gap);
        wait_drained(200, 2);
      end

    // DR-5: single flits after idle at the minimum threshold
    for (int i = 0; i < single_count; i++) begin
      wait_gated(100);
      source = stimulus_range(0, PORTS - 1);
      key = single_flit(source, stimulus_range(0, PORTS - 1), edge_now + 2);
      wait_drained(200, 2);
    end

    // a paused packet holds its egress while another waits in a buffer there
    write_register(REG_IDLE_THRESHOLD, 32'd12);
    pause_in_held_packet(2, 7, 5);
    pause_in_held_packet(4, 0, 4);
    pause_in_held_packet(6, 3, 3);

    // idle tiles beside traffic, each source's tdest bits against each idle tile
    foreach (busy_sets[i])
      gating_beside_traffic(busy_sets[i]);
    write_register(REG_IDLE_THRESHOLD, 32'd4);

    // no credit was gained or lost
    credit_audit(capacity_after);
    if (capacity_after != capacity_before)
      fail($sformatf("a blocked egress port took %0d flits before the gating tests and %0d after",
                     capacity_before, capacity_after));
    finish_run();
  endtask

  // A counter read at edge A returns the count of events up to A - 1 - delay, for
  // one fixed internal delay. We find the delays that fit every read. The delay can
  // be negative, because a cut-through is counted before the flit leaves egress.
  task automatic check_counter_reads(string name, int log[$], int read_edges[$], int read_values[$]);
    int fits_first;
    int fits_count;
    int count;
    bit fits;
    fits_first = NEVER;
    fits_count = 0;
    for (int delay = -3; delay <= 16; delay++) begin
      fits = 1'b1;
      foreach (read_edges[i]) begin
        count = 0;
        foreach (log[j])
          if (log[j] <= read_edges[i] - 1 - delay)
            count++;
        if (count != read_values[i])
          fits = 1'b0;
      end
      if (fits) begin
        if (fits_first == NEVER)
          fits_first = delay;
        fits_count++;
      end
    end
    if (fits_count == 0) begin
      foreach (read_edges[i])
        $display("%s read at edge %0d: %0d", name, read_edges[i], read_values[i]);
      if (verbose)
        foreach (log[j])
          $display("%s event at edge %0d", name, log[j]);
      fail($sformatf("%s read during traffic does not follow its events with one fixed delay", name));
    end
    $display("%s reads follow their events by %0d to %0d edges", name, fits_first, fits_first + fits_count - 1);
  endtask

  task automatic counters_while_counting();
    int edges[int][$];
    int values[int][$];
    int drop_edges[$];
    int drop_values[$];
    logic [31:0] data;
    int accept;
    int change;
    int kind;
    int unused;
    int packets = 30;
    int reads = 18;
    packet_plan_t p;
    for (int i = 0; i < 3; i++) begin
      edges[i] = {};
      values[i] = {};
    end

    // egress counters of port 6 under a steady stream from port 3
    for (int i = 0; i < packets; i++) begin
      p = plan(6, stimulus_range(1, 20));
      p.timed = 1'b1;
      unused = send(3, p);
    end
    wait_edges(20);
    for (int i = 0; i < reads; i++) begin
      kind = i % 3;
      read_register(counter_address(6, kind), data, accept);
      edges[kind].push_back(accept);
      values[kind].push_back(int'(data));
      wait_edges(stimulus_range(0, 5));
    end
    wait_drained();
    check_counter_reads("FLITS_OUT[6]", flit_log[6], edges[FLITS_OUT], values[FLITS_OUT]);
    check_counter_reads("PACKETS_OUT[6]", packet_log[6], edges[PACKETS_OUT], values[PACKETS_OUT]);
    check_counter_reads("BYPASS[6]", flit_log[6], edges[BYPASS], values[BYPASS]);

    // drop counter of port 4, sending to disabled port 1
    write_register_at(REG_PORT_ENABLE, 32'h0000_00FD, change);
    for (int i = 0; i < packets - 10; i++) begin
      p = plan(1, stimulus_range(1, 20));
      p.start_edge = change + 4;
      unused = send(4, p);
    end
    wait_edges(30);
    for (int i = 0; i < reads / 2; i++) begin
      read_register(counter_address(4, DROPS), data, accept);
      drop_edges.push_back(accept);
      drop_values.push_back(int'(data));
      wait_edges(stimulus_range(0, 5));
    end
    wait_drained();
    check_counter_reads("DROPS[4]", drop_log[4], drop_edges, drop_values);
    write_register(REG_PORT_ENABLE, 32'h0000_00FF);
  endtask

  // every register's reset value and access, and the AXI4-Lite rules
  task automatic run_registers();
    logic [11:0] read_write[$] = '{REG_PORT_ENABLE, REG_GATE_CTRL, REG_IDLE_THRESHOLD};
    logic [11:0] read_only[$] = '{REG_ID, REG_GATE_STATUS, 12'h130, 12'h17C};
    logic [11:0] unmapped[$] = '{12'h014, 12'h018, 12'h0FC, 12'h180, 12'h184, 12'h800, 12'hFFC};
    int clamp[$] = '{1, 2, 3, 4, 5, 32'h0001_0002};
    int held_write;
    int held_read;
    int first;
    int second;
    int write_id;
    int read_id_number;
    logic [31:0] data;
    int accept;

    // requests held valid across the end of the first reset, presented once it has
    // acted (axil_clk edge X0+3 is clk edge 7)
    axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'h20, 4'hF, 0, 0, 8, 1'b0, held_write);
    axil_issue(1'b0, REG_GATE_STATUS, '0, '0, 0, 0, 8, 1'b0, held_read);
    release_resets();
    axil_wait(held_write);
    axil_wait(held_read);
    if (axil_results[held_write].accept_edge != axil_y0_clk + 8 ||
        axil_results[held_read].accept_edge != axil_y0_clk + 8)
      fail($sformatf("requests held valid across the end of the AXI4-Lite reset were accepted at clk edges Y0+%0d and Y0+%0d, Y0+8 expected",
                     axil_results[held_write].accept_edge - axil_y0_clk,
                     axil_results[held_read].accept_edge - axil_y0_clk));
    if (axil_results[held_read].data != 0)
      fail($sformatf("GATE_STATUS read %h just after reset, 0 expected", axil_results[held_read].data));
    wait_until(core_y0 + 6);

    // reset values
    read_id();
    foreach (read_write[i])
      read_register(read_write[i], data, accept);
    for (int address = REG_COUNTERS; address < REG_COUNTERS + 16 * port_count; address += 4)
      read_check(12'(address), 32'd0, "counter after reset");

    // access and byte strobes
    foreach (read_write[i]) begin
      write_register(read_write[i], 32'hFFFF_FFFF);
      read_register(read_write[i], data, accept);
      write_register(read_write[i], 32'h0000_0000);
      read_register(read_write[i], data, accept);
      for (int b = 0; b < port_count / 2; b++) begin
        write_register(read_write[i], 32'hA5C3_5AF1 ^ (32'h0101_0101 * b), 4'(1 << b));
        read_register(read_write[i], data, accept);
      end
      write_register(read_write[i], 32'h1234_5678, 4'h0);
      read_register(read_write[i], data, accept);
    end
    foreach (clamp[i]) begin
      write_register(REG_IDLE_THRESHOLD, clamp[i]);
      read_register(REG_IDLE_THRESHOLD, data, accept);
    end
    write_register(REG_PORT_ENABLE, RESET_PORT_ENABLE);
    write_register(REG_GATE_CTRL, RESET_GATE_CTRL);
    write_register(REG_IDLE_THRESHOLD, RESET_IDLE_THRESHOLD);

    // read-only and unmapped addresses
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hFFFF_FFFF);
    read_id();
    foreach (read_write[i])
      read_register(read_write[i], data, accept);
    read_check(12'h130, 32'd0, "FLITS_OUT[3] after a write");
    read_check(12'h17C, 32'd0, "DROPS[7] after a write");
    foreach (unmapped[i])
      read_register(unmapped[i], data, accept);

    // address bits [1:0] are ignored
    for (int a = 1; a < port_count / 2; a++)
      read_register(12'(a), data, accept);
    read_register(12'h007, data, accept);
    write_register(12'h00E, 32'h22);
    read_register(REG_IDLE_THRESHOLD, data, accept);

    // address and data in either order, neither taken alone
    axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'h30, 4'hF, 3, 0, 0, 1'b0, write_id);
    axil_wait(write_id);
    axil_issue(1'b1, REG_IDLE_THRESHOLD, 32'h31, 4'hF, -2, 0, 0, 1'b0, write_id);
    axil_wait(write_id);
    read_register(REG_IDLE_THRESHOLD, data, accept);

    // no new request while a response waits
    axil_issue(1'b1, REG_PORT_ENABLE, 32'h0F, 4'hF, 0, 5, 0, 1'b0, first);
    axil_issue(1'b1, REG_PORT_ENABLE, 32'hF0, 4'hF, 0, 0, 0, 1'b1, second);
    axil_wait(first);
    axil_wait(second);
    if (axil_results[second].accept_edge < axil_results[first].response_edge)
      fail("a second write was accepted before the first response was taken");
    axil_issue(1'b0, REG_PORT_ENABLE, '0, '0, 0, 5, 0, 1'b0, first);
    axil_issue(1'b0, REG_ID, '0, '0, 0, 0, 0, 1'b1, second);
    axil_wait(first);
    axil_wait(second);
    if (axil_results[second].accept_edge < axil_results[first].response_edge)
      fail("a second read was accepted before the first read data was taken");
    write_register(REG_PORT_ENABLE, RESET_PORT_ENABLE);

    // a write and a read of one register on the same edge: the read sees the old value
    foreach (read_write[i]) begin
      axil_issue(1'b1, read_write[i], 32'h0000_003C ^ i, 4'hF, 0, 0, edge_now + 4, 1'b0, write_id);
      axil_issue(1'b0, read_write[i], '0, '0, 0, 0, edge_now + 4, 1'b0, read_id_number);
      axil_wait(write_id);
      axil_wait(read_id_number);
      if (axil_results[write_id].accept_edge != axil_results[read_id_number].accept_edge)
        fail("setup: the write and the read were not accepted on the same edge");
      read_register(read_write[i], data, accept);
    end
    write_register(REG_PORT_ENABLE, RESET_PORT_ENABLE);
    write_register(REG_GATE_CTRL, RESET_GATE_CTRL);
    write_register(REG_IDLE_THRESHOLD, RESET_IDLE_THRESHOLD);

    counters_while_counting();
    finish_run(1'b1);
  endtask

  // first flits that meet at one idle egress port in the same cycle
  task automatic meet_same_cycle(int q, logic [7:0] sources);
    int keys[PORTS];
    int order[$];
    int start;
    int first;
    packet_plan_t p;
    if (!rr_known[q])
      fail($sformatf("setup: round-robin position of egress %0d unknown", q));
    start = edge_now + 3;
    for (int s = 0; s < port_count; s++)
      if (sources[s]) begin
        p = plan(q, stimulus_range(2, 6));
        p.start_edge = start;
        keys[s] = packet_key(s, send(s, p));
      end
    for (int k = 0; k < port_count; k++)
      if (sources[(rr_pointer[q] + k) % PORTS])
        order.push_back((rr_pointer[q] + k) % PORTS);
    first = egress_starts[q].size();
    wait_drained(400, 2);
    foreach (order[i]) begin
      if (records[keys[order[i]]].first_accept != start)
        fail($sformatf("setup: source %0d was accepted at edge %0d, not %0d", order[i],
                       records[keys[order[i]]].first_accept, start));
      if (egress_starts[q][first + i].source != order[i])
        fail($sformatf("egress %0d: packet %0d of those that met came from source %0d, round-robin gives source %0d",
                       q, i, egress_starts[q][first + i].source, order[i]));
    end
    if (records[keys[order[0]]].first_out != start + BYPASS_LATENCY)
      fail($sformatf("egress %0d: the winner of the meeting did not cut through", q));
  endtask

  // source 0 holds egress 5, source 3 waits in its buffer, and source 1 starts a
  // packet near the end of source 0's, at an offset from its last flit
  task automatic bypass_against_buffered(int offset);
    int holder;
    int waiter;
    int late;
    int start;
    int first;
    int unused;
    packet_plan_t p;
    unused = send(0, plan(5, 1));
    wait_drained(200, 2);
    start = edge_now + 3;
    p = plan(5, 30);
    p.start_edge = start;
    p.timed = 1'b1;
    holder = packet_key(0, send(0, p));
    p = plan(5, 4);
    p.start_edge = start + 5;
    waiter = packet_key(3, send(3, p));
    p = plan(5, 3);
    p.start_edge = start + 29 + offset;
    late = packet_key(1, send(1, p));
    first = egress_starts[5].size();
    wait_drained(400, 2);
    if (records[holder].first_accept != start || records[holder].last_accept != start + 29 ||
        records[waiter].first_accept != start + 5 || records[late].first_accept != start + 29 + offset)
      fail("setup: the packets were not accepted on the planned edges");
    if (egress_starts[5][first + 1].source != (offset <= 0 ? 1 : 3))
      fail($sformatf("egress 5, source 1 offset %0d from the holder's last flit: source %0d went next, source %0d expected",
                     offset, egress_starts[5][first + 1].source, offset <= 0 ? 1 : 3));
  endtask

  function automatic string outcome(packet_state_t state);
    string word;
    word = "dropped";
    if (state == PACKET_DELIVERED)
      word = "delivered";
    return word;
  endfunction

  // PORT_ENABLE: read once for the first flit, packets go whole or are dropped whole
  task automatic disabled_port();
    int open_packet;
    int dropped;
    int kept;
    int noisy;
    int reenabled;
    int change;
    packet_plan_t p;

    p = plan(2, 24);
    p.start_edge = edge_now + 2;
    open_packet = packet_key(6, send(6, p));
    while (records[open_packet].first_accept == NEVER || edge_now < records[open_packet].first_accept + 9)
      wait_edges(1);
    write_register_at(REG_PORT_ENABLE, 32'h0000_00FB, change);
    p = plan(2, 12);
    p.start_edge = change + 4;
    dropped = packet_key(7, send(7, p));
    p = plan(2, 10);
    noisy = packet_key(1, send(1, p));
    p = plan(4, 10);
    p.later_dest = 2;
    kept = packet_key(3, send(3, p));
    wait_drained(400);
    if (records[open_packet].state != PACKET_DELIVERED && records[open_packet].state != PACKET_DROPPED)
      fail("a packet started before its port was disabled was neither delivered nor dropped whole");
    $display("a packet started %0d edges before its port was disabled was %s",
             change - records[open_packet].first_accept,
             outcome(records[open_packet].state));
    if (records[dropped].first_accept != change + 4)
      fail("setup: the packet for the disabled port was not accepted at edge H+4");
    if (records[dropped].state != PACKET_DROPPED || records[dropped].flits_dropped != 12 ||
        records[dropped].last_accept - records[dropped].first_accept != 11)
      fail("a packet accepted 4 edges after its port was disabled was not dropped whole at line rate");
    if (records[noisy].state != PACKET_DROPPED || records[kept].state != PACKET_DELIVERED)
      fail("tdest changing inside a packet moved it");

    p = plan(2, 30);
    p.start_edge = edge_now + 2;
    dropped = packet_key(5, send(5, p));
    while (records[dropped].first_accept == NEVER || edge_now < records[dropped].first_accept + 9)
      wait_edges(1);
    write_register_at(REG_PORT_ENABLE, 32'h0000_00FF, change);
    p = plan(2, 6);
    p.start_edge = change + 4;
    reenabled = packet_key(6, send(6, p));
    wait_drained(400);
    if (records[dropped].state != PACKET_DELIVERED &&
        (records[dropped].state != PACKET_DROPPED || records[dropped].flits_dropped != 30))
      fail("a packet in progress when its port was enabled again was neither delivered nor dropped whole");
    $display("a packet started %0d edges before its port was enabled again was %s",
             change - records[dropped].first_accept,
             outcome(records[dropped].state));
    if (records[reenabled].state != PACKET_DELIVERED)
      fail("a packet accepted 4 edges after its port was enabled again was not delivered");
  endtask

  // DR-11: a second source waits for a busy output only once its buffer there is full
  task automatic hold_bound(int extra);
    int holder;
    int towards_busy;
    int towards_idle;
    packet_plan_t p;
    p = plan(2, 120);
    p.start_edge = edge_now + 2;
    holder = packet_key(0, send(0, p));
    while (records[holder].first_out == NEVER)
      wait_edges(1);
    p = plan(2, depth + extra);
    p.noisy_dest = 1'b0;
    p.start_edge = edge_now + 2;
    towards_busy = packet_key(5, send(5, p));
    p = plan(3, 8);
    p.noisy_dest = 1'b0;
    p.timed = (extra == 0);
    towards_idle = packet_key(5, send(5, p));
    wait_drained(600, 2);
    if (extra == 0) begin
      if (records[towards_busy].last_accept - records[towards_busy].first_accept != depth - 1 ||
          records[towards_idle].first_accept != records[towards_busy].last_accept + 1 ||
          records[towards_idle].last_accept - records[towards_idle].first_accept != 7)
        fail($sformatf("source 5 stalled although its buffer at busy egress 2 held only %0d flits", depth));
      if (records[towards_idle].last_out >= records[holder].last_out)
        fail("setup: the holder's frame ended before the test packet left");
    end else if (records[towards_idle].first_out <= records[holder].last_out) begin
      fail($sformatf("with %0d flits for busy egress 2, source 5's next packet left before egress 2 was free",
                     depth + extra));
    end
  endtask

  // Protocol-model cases at egress 2, edges counted from the case's edge 1. No
  // source sends more flits than the depth, so no flit waits for a credit and the
  // edges of the cases hold at any depth from 4 to 8.
  function automatic int case_packet(int source, int first, int length, int pause = 0);
    packet_plan_t p;
    int key;
    p = plan(2, length);
    p.noisy_dest = 1'b0;
    p.full_keep = 1'b1;
    p.start_edge = case_base + first - 1;
    if (pause > 0) begin
      p.pause_at = 1;
      p.pause_length = pause;
    end
    key = packet_key(source, send(source, p));
    case_keys.push_back(key);
    return key;
  endfunction

  // m_axis_tready[2] low at case edges first .. first + count - 1
  task automatic case_stall(int first, int count);
    sink_low(2, case_base + first - 1, count);
  endtask

  task automatic case_begin(string title);
    wait_drained(200, 2);
    case_title = title;
    case_base = edge_now + 3;
    case_keys.delete();
  endtask

  // flits that one source gets into blocked egress 2
  task automatic blocked_intake(int source, output int taken);
    packet_plan_t p;
    int key;
    sink_mode[2] = SINK_OFF;
    p = plan(2, 40);
    p.noisy_dest = 1'b0;
    p.start_edge = edge_now + 2;
    key = packet_key(source, send(source, p));
    wait_edges(2);
    while (records[key].first_accept == NEVER || edge_now - last_accept_edge[source] < 30) begin
      if (edge_now > p.start_edge + 300)
        fail($sformatf("setup: source %0d did not settle against blocked egress 2", source));
      wait_edges(1);
    end
    taken = records[key].flits_accepted;
    sink_mode[2] = SINK_ON;
    wait_drained(400, 2);
  endtask

  task automatic case_end();
    int taken;
    int unused;
    while (!traffic_drained) begin
      if (edge_now > case_base + 60)
        fail($sformatf("%s: %s never left egress 2", case_title, first_outstanding()));
      wait_edges(1);
    end
    wait_drained(200, 2);

    // both buffers at egress 2 empty and the output idle: a flit from either source cuts through
    for (int s = 0; s < 2; s++) begin
      unused = single_flit(s, 2, edge_now + 2);
      wait_drained(200, 2);
    end

    // every credit of sources 0 and 1 for egress 2 is home
    for (int s = 0; s < 2; s++) begin
      blocked_intake(s, taken);
      if (taken != case_intake[s])
        fail($sformatf("%s: source %0d now gets %0d flits into blocked egress 2, %0d before the case",
                       case_title, s, taken, case_intake[s]));
    end
  endtask

  // case edges at which the packet's first flit was accepted and its flits left
  task automatic case_expect(string name, int key, int accepted, int first_out, int last_out);
    if (records[key].first_accept != case_base + accepted - 1)
      fail($sformatf("setup: %s: %s accepted at case edge %0d, not %0d", case_title, name,
                     records[key].first_accept - case_base + 1, accepted));
    if (records[key].first_out != case_base + first_out - 1 || records[key].last_out != case_base + last_out - 1)
      fail($sformatf("%s: %s left egress 2 at case edges %0d to %0d, %0d to %0d expected", case_title, name,
                     records[key].first_out - case_base + 1, records[key].last_out - case_base + 1,
                     first_out, last_out));
  endtask

  task automatic model_cases();
    int a;
    int b;
    int p;
    int q;
    int r;
    int unused;
    for (int s = 0; s < 2; s++)
      blocked_intake(s, case_intake[s]);
    $display("sources 0 and 1 get %0d and %0d flits into blocked egress 2 (depth %0d)",
             case_intake[0], case_intake[1], depth);

    // model_dr1_stall_in_cut_through: one-cycle egress stall inside a cut-through packet
    case_begin("model_dr1_stall_in_cut_through");
    p = case_packet(1, 1, 1);
    q = case_packet(1, 2, 2);
    case_stall(7, 1);
    case_end();
    case_expect("P0", p, 1, 8, 8);
    case_expect("Q0 and Q1", q, 2, 9, 10);

    // model_room_flag_two_cycle_stall: room flag during a two-cycle egress stall
    case_begin("model_room_flag_two_cycle_stall");
    a = case_packet(1, 1, 2);
    b = case_packet(0, 3, 1);
    case_stall(7, 2);
    case_end();
    case_expect("A0 and A1", a, 1, 9, 10);
    case_expect("B0", b, 3, 11, 11);

    // model_buffered_grant_needs_room: buffered grant when a packet ends during a stall
    case_begin("model_buffered_grant_needs_room");
    a = case_packet(1, 1, 2);
    b = case_packet(0, 2, 1);
    case_stall(7, 2);
    case_end();
    case_expect("A0 and A1", a, 1, 9, 10);
    case_expect("B0", b, 2, 11, 11);

    // model_bypass_behind_buffer: holding source with a flit in its buffer
    case_begin("model_bypass_behind_buffer");
    p = case_packet(1, 1, 1);
    q = case_packet(1, 2, 2);
    r = case_packet(1, 4, 1);
    case_stall(7, 1);
    case_end();
    case_expect("P0", p, 1, 8, 8);
    case_expect("Q0 and Q1", q, 2, 9, 10);
    case_expect("R0", r, 4, 11, 11);

    // model_bypass_during_hold: bypass from another source while a packet is open
    case_begin("model_bypass_during_hold");
    a = case_packet(1, 1, 2, 2);
    b = case_packet(0, 2, 1);
    case_end();
    case_expect("A0 and A1", a, 1, 7, 10);
    case_expect("B0", b, 2, 11, 11);

    // model_grant_select_one_cycle: two first flits meet at an idle output, once with
    // the search starting at source 0 as in the case and once at source 1
    for (int last = 1; last >= 0; last--) begin
      unused = single_flit(last, 2, edge_now + 2);
      case_begin("model_grant_select_one_cycle");
      if (rr_pointer[2] != last + 1)
        fail("setup: the last packet at egress 2 did not come from the planned source");
      a = case_packet(0, 1, 2);
      b = case_packet(1, 1, 1);
      case_end();
      if (last == 1) begin
        case_expect("A0 and A1", a, 1, 7, 8);
        case_expect("B0", b, 1, 9, 9);
      end else begin
        case_expect("B0", b, 1, 7, 7);
        case_expect("A0 and A1", a, 1, 8, 9);
      end
    end
  endtask

  // Sources offer back-to-back single-flit packets to one busy egress port. After a
  // packet from source s, the next comes from the first source after s that still
  // has packets to send, since a backlogged source always has one in its buffer.
  task automatic round_robin_singles(int q, int sources[$], int counts[$], bit stalls);
    packet_plan_t p;
    int left[PORTS];
    int first;
    int start;
    int total;
    int pointer;
    int next;
    int unused;
    if (!rr_known[q])
      fail($sformatf("setup: round-robin position of egress %0d unknown", q));
    for (int s = 0; s < port_count; s++)
      left[s] = 0;
    start = edge_now + 3;
    total = 0;
    foreach (sources[i]) begin
      left[sources[i]] = counts[i];
      total += counts[i];
      for (int n = 0; n < counts[i]; n++) begin
        p = plan(q, 1);
        p.start_edge = start;
        unused = send(sources[i], p);
      end
    end
    if (stalls) begin
      sink_mode[q] = SINK_RANDOM;
      sink_single_permille[q] = 150;
      sink_long_permille[q] = 20;
      sink_long_max[q] = 8;
    end
    pointer = rr_pointer[q];
    first = egress_starts[q].size();
    wait_drained(1000, 2);
    sink_mode[q] = SINK_ON;
    for (int k = 0; k < total; k++) begin
      next = pointer;
      while (left[next] == 0)
        next = (next + 1) % PORTS;
      if (egress_starts[q][first + k].source != next)
        fail($sformatf("egress %0d: single-flit packet %0d of %0d came from source %0d, round-robin gives source %0d",
                       q, k, total, egress_starts[q][first + k].source, next));
      left[next]--;
      pointer = (next + 1) % PORTS;
    end
  endtask

  // the cases of the interface document where requests meet
  task automatic run_contention();
    packet_plan_t p;
    int holder;
    int waiter;
    int start;
    int unused;
    int offsets[$] = '{-3, -1, 0, 1, 2, 5};
    start_run();
    write_register(REG_GATE_CTRL, 32'd0);
    wait_edges(8);

    // after the core reset the search starts at source 0
    meet_same_cycle(3, 8'b1000_0110);

    // every port once from its own source
    for (int q = 0; q < port_count; q++) begin
      p = plan(q, 3);
      p.timed = 1'b1;
      unused = send(q, p);
    end
    wait_drained(200, 2);

    meet_same_cycle(2, 8'b0010_0001);
    meet_same_cycle(4, 8'b0100_1000);
    meet_same_cycle(6, 8'b1100_0000);
    meet_same_cycle(0, 8'b0000_1110);
    meet_same_cycle(1, 8'b1111_1111);
    meet_same_cycle(1, 8'b1000_0011);
    meet_same_cycle(7, 8'b1000_0001);

    model_cases();

    // round-robin over single-flit packets, the last two with egress stalls
    round_robin_singles(4, '{1, 2, 6}, '{24, 24, 24}, 1'b0);
    round_robin_singles(0, '{0, 7, 5}, '{30, 16, 24}, 1'b1);
    round_robin_singles(5, '{0, 1, 2, 3, 4, 5, 6, 7}, '{12, 12, 12, 12, 12, 12, 12, 12}, 1'b1);

    foreach (offsets[i])
      bypass_against_buffered(offsets[i]);

    disabled_port();
    hold_bound(0);
    hold_bound(1);

    // the holder's flits keep cutting through with gaps, and egress stalls keep its
    // later flits ahead of the waiting packet
    start = edge_now + 3;
    p = plan(0, 12);
    p.flit_gap = 3;
    p.timed = 1'b1;
    p.start_edge = start;
    holder = packet_key(3, send(3, p));
    p = plan(0, 4);
    p.start_edge = start + 2;
    waiter = packet_key(6, send(6, p));
    wait_drained(400, 2);
    if (records[waiter].first_out <= records[holder].last_out)
      fail("egress 0 started the waiting packet before the holder's gapped packet ended");
    start = edge_now + 3;
    p = plan(7, 20);
    p.start_edge = start;
    holder = packet_key(4, send(4, p));
    p = plan(7, 5);
    p.start_edge = start + 4;
    waiter = packet_key(2, send(2, p));
    sink_low(7, start + 6 + 3, 1);
    sink_low(7, start + 6 + 8, 5);
    wait_drained(400, 2);
    if (records[waiter].first_out <= records[holder].last_out)
      fail("egress 7 started the waiting packet before the stalled packet ended");

    write_register(REG_GATE_CTRL, 32'd1);
    probe_all_pairs();
    finish_run();
  endtask

  // Run selection

  initial begin
    longint unsigned seed_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_value = longint'(seed);
    stimulus_state = mix64(seed_value ^ 64'h5EED_0000_0000_0001);
    cycle_state = mix64(seed_value ^ 64'h5EED_0000_0000_0002);
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "partial": run_partial();
      "idle": run_idle();
      "permutation": run_permutation();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "gating": run_gating();
      "registers": run_registers();
      "contention": run_contention();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
