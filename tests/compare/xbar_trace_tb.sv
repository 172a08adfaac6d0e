// Trace harness: replays a compare stimulus into xbar_top and prints every handshake
`timescale 1ns / 1ps

module xbar_trace_tb;

  localparam int PORTS = 8;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [PORTS-1:0][63:0] s_axis_tdata = '0;
  logic [PORTS-1:0][7:0]  s_axis_tkeep = '0;
  logic [PORTS-1:0]       s_axis_tlast = '0;
  logic [PORTS-1:0][2:0]  s_axis_tdest = '0;
  logic [PORTS-1:0]       s_axis_tvalid = '0;
  logic [PORTS-1:0]       s_axis_tready;

  logic [PORTS-1:0][63:0] m_axis_tdata;
  logic [PORTS-1:0][7:0]  m_axis_tkeep;
  logic [PORTS-1:0]       m_axis_tlast;
  logic [PORTS-1:0]       m_axis_tvalid;
  logic [PORTS-1:0]       m_axis_tready = '1;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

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

  // stimulus tables
  typedef struct {
    int          offer;
    logic [2:0]  dest;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } flit_t;

  flit_t       flits[PORTS][$];
  int          ready_cycle[$];
  logic [7:0]  ready_mask[$];
  int          write_cycle[$];
  logic [11:0] write_addr[$];
  logic [31:0] write_data[$];
  logic [3:0]  write_strb[$];
  int          read_cycle[$];
  logic [11:0] read_addr[$];
  int          core_release = -1;
  int          axil_release = -1;
  int          end_cycle = -1;

  task automatic load_stimulus(input string path);
    int          fd;
    int          count;
    int          cycle;
    int          port;
    int          dest;
    int          last;
    int          second;
    string       line;
    string       keyword;
    logic [63:0] data;
    logic [31:0] word;
    logic [11:0] addr;
    logic [7:0]  keep;
    logic [3:0]  strb;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open stimulus %s", path);
    while ($fgets(line, fd) > 0) begin
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
        continue;
      case (keyword)
        "flit": begin
          count = $sscanf(line, "flit %d %d %d %h %h %d", cycle, port, dest, data, keep, last);
          if (count != 6 || port < 0 || port >= PORTS)
            $fatal(1, "stimulus line not understood: %s", line);
          flits[port].push_back('{cycle, dest[2:0], data, keep, last[0]});
        end
        "ready": begin
          count = $sscanf(line, "ready %d %h", cycle, keep);
          if (count != 2)
            $fatal(1, "stimulus line not understood: %s", line);
          ready_cycle.push_back(cycle);
          ready_mask.push_back(keep);
        end
        "write": begin
          count = $sscanf(line, "write %d %h %h %h", cycle, addr, word, strb);
          if (count != 4)
            $fatal(1, "stimulus line not understood: %s", line);
          write_cycle.push_back(cycle);
          write_addr.push_back(addr);
          write_data.push_back(word);
          write_strb.push_back(strb);
        end
        "read": begin
          count = $sscanf(line, "read %d %h", cycle, addr);
          if (count != 2)
            $fatal(1, "stimulus line not understood: %s", line);
          read_cycle.push_back(cycle);
          read_addr.push_back(addr);
        end
        "reset": begin
          count = $sscanf(line, "reset %d %d", cycle, second);
          if (count != 2)
            $fatal(1, "stimulus line not understood: %s", line);
          core_release = cycle;
          axil_release = second;
        end
        "end": begin
          count = $sscanf(line, "end %d", cycle);
          if (count != 1)
            $fatal(1, "stimulus line not understood: %s", line);
          end_cycle = cycle;
        end
        default:
          $fatal(1, "stimulus line not understood: %s", line);
      endcase
    end
    $fclose(fd);
    if (core_release < 0 || axil_release < 0 || end_cycle < 0)
      $fatal(1, "stimulus %s has no reset or end record", path);
  endtask

  // replay
  // Inputs change half a cycle after each rising edge and handshakes are
  // sampled a quarter cycle before it, so no input moves on a clock edge.
  // Edge n is the n-th rising edge of clk; axil_clk rises with it on even n.
  initial begin
    string       path;
    int          cycle;
    bit          write_busy;
    bit          read_busy;
    int          write_free;
    int          read_free;
    logic [PORTS-1:0] take;
    bit          aw_take;
    bit          w_take;
    bit          b_take;
    bit          ar_take;
    bit          r_take;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "usage: +stimulus=FILE");
    load_stimulus(path);
    $display("RESET %0d %0d", core_release, axil_release);

    write_busy = 0;
    read_busy = 0;
    write_free = 0;
    read_free = 0;
    #0.5;

    for (cycle = 0; cycle < end_cycle; cycle++) begin
      // drive for this edge
      rst_n = (cycle >= core_release);
      axil_rst_n = (cycle >= axil_release);
      for (int port = 0; port < PORTS; port++) begin
        if (flits[port].size() > 0 && flits[port][0].offer <= cycle) begin
          s_axis_tvalid[port] = 1'b1;
          s_axis_tdata[port] = flits[port][0].data;
          s_axis_tkeep[port] = flits[port][0].keep;
          s_axis_tlast[port] = flits[port][0].last;
          s_axis_tdest[port] = flits[port][0].dest;
        end else begin
          s_axis_tvalid[port] = 1'b0;
        end
      end
      while (ready_cycle.size() > 0 && ready_cycle[0] <= cycle) begin
        m_axis_tready = ready_mask.pop_front();
        void'(ready_cycle.pop_front());
      end
      if (!write_busy && write_cycle.size() > 0 && write_cycle[0] <= cycle && cycle >= write_free) begin
        void'(write_cycle.pop_front());
        s_axil_awaddr = write_addr.pop_front();
        s_axil_wdata = write_data.pop_front();
        s_axil_wstrb = write_strb.pop_front();
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        write_busy = 1;
        $display("WREQ %0d", cycle);
      end
      if (!read_busy && read_cycle.size() > 0 && read_cycle[0] <= cycle && cycle >= read_free) begin
        void'(read_cycle.pop_front());
        s_axil_araddr = read_addr.pop_front();
        s_axil_arvalid = 1'b1;
        read_busy = 1;
        $display("RREQ %0d", cycle);
      end

      // sample handshakes
      #0.25;
      take = s_axis_tvalid & s_axis_tready;
      for (int port = 0; port < PORTS; port++) begin
        if (take[port])
          $display("IN %0d %0d %h %h %0d %0d", cycle, port, s_axis_tdata[port], s_axis_tkeep[port],
                   s_axis_tlast[port], s_axis_tdest[port]);
        if (m_axis_tvalid[port] && m_axis_tready[port])
          $display("OUT %0d %0d %h %h %0d", cycle, port, m_axis_tdata[port], m_axis_tkeep[port],
                   m_axis_tlast[port]);
        if (m_axis_tvalid[port] && !m_axis_tready[port])
          $display("OW %0d %0d %h %h %0d", cycle, port, m_axis_tdata[port], m_axis_tkeep[port],
                   m_axis_tlast[port]);
      end
      aw_take = 0;
      w_take = 0;
      b_take = 0;
      ar_take = 0;
      r_take = 0;
      if (cycle % 2 == 0) begin
        aw_take = s_axil_awvalid && s_axil_awready;
        w_take = s_axil_wvalid && s_axil_wready;
        b_take = s_axil_bvalid && s_axil_bready;
        ar_take = s_axil_arvalid && s_axil_arready;
        r_take = s_axil_rvalid && s_axil_rready;
        if (aw_take)
          $display("AW %0d %h", cycle, s_axil_awaddr);
        if (w_take)
          $display("W %0d %h %h", cycle, s_axil_wdata, s_axil_wstrb);
        if (b_take)
          $display("B %0d %0d", cycle, s_axil_bresp);
        if (ar_take)
          $display("AR %0d %h", cycle, s_axil_araddr);
        if (r_take)
          $display("R %0d %h %0d", cycle, s_axil_rdata, s_axil_rresp);
      end

      // rising edge
      #0.25;
      clk = 1'b1;
      axil_clk = (cycle % 2 == 0);
      #0.5;
      clk = 1'b0;

      // testbench takes its handshakes
      for (int port = 0; port < PORTS; port++)
        if (take[port])
          void'(flits[port].pop_front());
      if (aw_take)
        s_axil_awvalid = 1'b0;
      if (w_take)
        s_axil_wvalid = 1'b0;
      if (b_take) begin
        write_busy = 0;
        write_free = cycle + 1;
      end
      if (ar_take)
        s_axil_arvalid = 1'b0;
      if (r_take) begin
        read_busy = 0;
        read_free = cycle + 1;
      end
    end

    $display("END %0d", end_cycle);
    $finish(0);
  end

endmodule
