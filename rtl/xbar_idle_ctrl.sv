// One tile's idle detector and root clock gate. We count the cycles in which
// the tile reports idle and no flit for it waits at its ingress, at any
// source's I2 register or in the repeaters, and stop the tile's clock once the
// count reaches the threshold. A valid ingress flit or a flit for the tile at
// any I2 register reopens the gate at the next edge, and wins over a sleep
// decided on that edge.
module xbar_idle_ctrl (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         core_rst_sync_n,
  input  logic                         gate_enable,
  input  logic [15:0]                  idle_threshold,
  input  logic                         scan_en,
  input  logic                         tile_idle,
  input  logic                         ingress_valid,
  input  logic [xbar_pkg::PORTS-1:0]   source_flit,
  input  logic [xbar_pkg::PORTS-1:0]   repeater_flit,
  output logic                         gclk,
  output logic                         clock_enable,
  output logic                         clock_stopped
);

  logic        wake;
  logic        idle;
  logic [15:0] idle_run;
  logic [16:0] idle_run_next;
  logic [15:0] threshold_less_two;
  logic        limit_reached;
  logic        hold_open;

  // wake and idle terms
  assign wake = ingress_valid | (|source_flit);
  assign idle = tile_idle & ~ingress_valid & ~(|source_flit) & ~(|repeater_flit);

  // consecutive idle cycles, saturating
  assign idle_run_next = {1'b0, idle_run} + 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !idle)
      idle_run <= '0;
    else if (!idle_run_next[16])
      idle_run <= idle_run_next[15:0];
  end

  // The comparison with the threshold is made a cycle ahead, against the
  // threshold less two, so that no adder or comparator lies between the run
  // counter and the enable register. limit_reached then equals
  // idle_run + 1 >= threshold. The threshold is at least 4, so a run that
  // restarts never reaches it, and a new threshold takes two more edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_less_two <= 16'd2;
      limit_reached <= 1'b0;
    end else begin
      threshold_less_two <= idle_threshold - 16'd2;
      limit_reached <= idle & (idle_run >= threshold_less_two);
    end
  end

  // The synchronizer output forces the gate open one edge before the spine
  // stage resets the tile, so that the tile is clocked on the edge at which
  // its own reset stage samples the spine stage.
  assign hold_open = ~core_rst_sync_n | ~rst_n | ~gate_enable;

  // enable register, clocked from the ungated trunk
  always_ff @(posedge clk) begin
    if (hold_open || wake)
      clock_enable <= 1'b1;
    else if (idle && limit_reached)
      clock_enable <= 1'b0;
  end

  xbar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // status reads 0 as soon as the gate is forced open by reset
  assign clock_stopped = ~clock_enable & core_rst_sync_n;

endmodule
