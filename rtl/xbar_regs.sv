// Configuration registers and the read multiplexer of the register map
module xbar_regs (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                wr_en,
  input  logic [9:0]                          wr_addr,
  input  logic [15:0]                         wr_data,
  input  logic [1:0]                          wr_strb,
  output logic                                wr_error,
  input  logic [9:0]                          rd_addr,
  output logic [31:0]                         rd_data,
  output logic                                rd_error,

  input  logic [4*xbar_pkg::PORTS-1:0][31:0]  count,
  input  logic                                counters_rst_n,
  input  logic [xbar_pkg::PORTS-1:0]          gate_status,

  output logic [xbar_pkg::PORTS-1:0]          port_enable,
  output logic                                gate_enable,
  output logic [15:0]                         idle_threshold
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PORT_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_GATE_CTRL = 10'h002;
  localparam logic [9:0] ADDR_IDLE_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDR_GATE_STATUS = 10'h004;

  // counters fill 0x100 to 0x17C, four words per port
  localparam logic [4:0] ADDR_COUNTERS = 5'b00010;

  localparam logic [31:0] ID_VALUE = {16'h5842, 8'(xbar_pkg::XP_DEPTH), 8'(xbar_pkg::PORTS)};

  // reset values, repeated in the top's clk-domain copy
  localparam logic [xbar_pkg::PORTS-1:0] PORT_ENABLE_RESET = '1;
  localparam logic GATE_ENABLE_RESET = 1'b1;
  localparam logic [15:0] IDLE_THRESHOLD_RESET = 16'h0010;

  // hardware minimum of the idle threshold
  localparam logic [15:0] IDLE_THRESHOLD_MIN = 16'd4;

  logic        write_port_enable;
  logic        write_gate_ctrl;
  logic        write_idle_threshold;
  logic [15:0] threshold_merged;
  logic        counter_hit;

  // write decode
  assign write_port_enable = wr_addr == ADDR_PORT_ENABLE;
  assign write_gate_ctrl = wr_addr == ADDR_GATE_CTRL;
  assign write_idle_threshold = wr_addr == ADDR_IDLE_THRESHOLD;
  assign wr_error = ~(write_port_enable | write_gate_ctrl | write_idle_threshold);

  // byte merge for the threshold, clamped after the merge
  assign threshold_merged[7:0] = wr_strb[0] ? wr_data[7:0] : idle_threshold[7:0];
  assign threshold_merged[15:8] = wr_strb[1] ? wr_data[15:8] : idle_threshold[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= PORT_ENABLE_RESET;
      gate_enable <= GATE_ENABLE_RESET;
      idle_threshold <= IDLE_THRESHOLD_RESET;
    end
    else if (wr_en) begin
      if (write_port_enable && wr_strb[0])
        port_enable <= wr_data[xbar_pkg::PORTS-1:0];
      if (write_gate_ctrl && wr_strb[0])
        gate_enable <= wr_data[0];
      if (write_idle_threshold)
        idle_threshold <= (threshold_merged < IDLE_THRESHOLD_MIN) ? IDLE_THRESHOLD_MIN : threshold_merged;
    end
  end

  // read multiplexer
  assign counter_hit = rd_addr[9:5] == ADDR_COUNTERS;

  // A read whose loading edge is the one that clears the counters already
  // returns 0, so we mask with the counters' reset stage.
  always_comb begin
    rd_data = '0;
    rd_error = 1'b0;
    if (counter_hit) begin
      rd_data = count[rd_addr[4:0]] & {32{counters_rst_n}};
    end
    else begin
      case (rd_addr)
        ADDR_ID:             rd_data = ID_VALUE;
        ADDR_PORT_ENABLE:    rd_data[xbar_pkg::PORTS-1:0] = port_enable;
        ADDR_GATE_CTRL:      rd_data[0] = gate_enable;
        ADDR_IDLE_THRESHOLD: rd_data[15:0] = idle_threshold;
        ADDR_GATE_STATUS:    rd_data[xbar_pkg::PORTS-1:0] = gate_status;
        default:             rd_error = 1'b1;
      endcase
    end
  end

endmodule
