// Register map, flit encoding and record types of the xbar_top testbench
package xbar_tb_pkg;

  localparam int PORTS = 8;
  localparam int BYPASS_LATENCY = 6;
  localparam int LATENCY_LIMIT = 7;
  localparam int NEVER = -1000000;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_GATE_CTRL = 12'h008;
  localparam logic [11:0] REG_IDLE_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_GATE_STATUS = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  localparam int FLITS_OUT = 0;
  localparam int PACKETS_OUT = 1;
  localparam int BYPASS = 2;
  localparam int DROPS = 3;

  localparam logic [31:0] ID_FIXED_MASK = 32'hFFFF_00FF;
  localparam logic [31:0] ID_FIXED_VALUE = 32'h5842_0008;
  localparam logic [31:0] RESET_PORT_ENABLE = 32'h0000_00FF;
  localparam logic [31:0] RESET_GATE_CTRL = 32'h0000_0001;
  localparam logic [31:0] RESET_IDLE_THRESHOLD = 32'h0000_0010;
  localparam int MIN_IDLE_THRESHOLD = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // what happens to a packet, from PORT_ENABLE when its first flit was accepted
  localparam int FATE_DELIVER = 0;
  localparam int FATE_DROP = 1;
  localparam int FATE_EITHER = 2;

  // egress ready patterns
  localparam int SINK_ON = 0;
  localparam int SINK_OFF = 1;
  localparam int SINK_RANDOM = 2;

  function automatic logic [11:0] counter_address(int port, int kind);
    return REG_COUNTERS + 12'(16 * port + 4 * kind);
  endfunction

  // address decode, bits [1:0] ignored
  function automatic bit is_mapped(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word <= 10'h004 || (word >= 10'h040 && word <= 10'h05F);
  endfunction

  function automatic int writable_index(logic [11:0] address);
    case (address[11:2])
      10'h001: return 0;
      10'h002: return 1;
      10'h003: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(int index);
    case (index)
      0: return 32'h0000_00FF;
      1: return 32'h0000_0001;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0: return RESET_PORT_ENABLE;
      1: return RESET_GATE_CTRL;
      default: return RESET_IDLE_THRESHOLD;
    endcase
  endfunction

  function automatic logic [31:0] merge_write(int index, logic [31:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    merged = merged & writable_mask(index);
    if (index == 2 && merged < MIN_IDLE_THRESHOLD)
      merged = MIN_IDLE_THRESHOLD;
    return merged;
  endfunction

  // flit data carries its own identity: {source, destination, packet, index, payload}
  function automatic logic [63:0] flit_data(int source, int destination, int packet, int index,
                                            logic [31:0] payload);
    return {3'(source), 3'(destination), 16'(packet), 10'(index), payload};
  endfunction

  function automatic int data_source(logic [63:0] data);
    return int'(data[63:61]);
  endfunction

  function automatic int data_destination(logic [63:0] data);
    return int'(data[60:58]);
  endfunction

  function automatic int data_packet(logic [63:0] data);
    return int'(data[57:42]);
  endfunction

  function automatic int data_index(logic [63:0] data);
    return int'(data[41:32]);
  endfunction

  function automatic int packet_key(int source, int packet);
    return source * 65536 + packet;
  endfunction

  // stimulus for one packet
  typedef struct {
    int destination;
    int length;
    int start_edge;
    int idle_before;
    int flit_gap;
    bit timed;
    bit noisy_dest;
    int later_dest;
    bit random_keep;
    bit full_keep;
    int pause_at;
    int pause_length;
  } packet_plan_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0] keep;
    bit last;
    int accept_edge;
    bit timed;
    int fate;
    int packet;
    int index;
  } expected_flit_t;

  typedef enum int {
    PACKET_OPEN,
    PACKET_DELIVERED,
    PACKET_DROPPED,
    PACKET_CUT
  } packet_state_t;

  typedef struct {
    int source;
    int destination;
    int length;
    int first_offer;
    int first_accept;
    int last_accept;
    int first_out;
    int last_out;
    int flits_accepted;
    int flits_out;
    int flits_dropped;
    bit timed;
    packet_state_t state;
  } packet_record_t;

  typedef struct {
    int source;
    int packet;
    int first_edge;
  } egress_start_t;

  typedef struct {
    int edge_number;
    logic [31:0] value;
  } register_change_t;

  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int lead;
    int hold;
    int not_before;
    bit overlap;
  } axil_request_t;

  typedef struct {
    bit done;
    bit abandoned;
    bit write;
    logic [11:0] address;
    int issue_edge;
    int accept_edge;
    int response_edge;
    logic [1:0] response;
    logic [31:0] data;
  } axil_result_t;

endpackage
