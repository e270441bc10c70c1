// Top testbench definitions
`timescale 1ns/1ps
package ibuf_tb_pkg;

  localparam int SLICES = 8;
  localparam int PORTS = 8;
  localparam int QUEUES = 64;
  localparam int UPLINKS = 2;

  localparam int SMALLEST_PACKET = 64;
  localparam int LARGEST_PACKET = 9216;
  localparam int LARGEST_WORDS = 288;
  localparam int SLICE_CELLS = 512;
  localparam int LIST_CELLS = 128;

  // Quantum and bucket ranges
  localparam int QUANTUM_MIN = 9216;
  localparam int QUANTUM_MAX = 56320;
  localparam int FIELD16_MAX = 65535;
  localparam int THRESHOLD_MAX = 512;

  // Reset lengths and latencies, in cycles of the domain's clock
  localparam int RESET_CYCLES = 10;
  localparam int INIT_CYCLES = 128;
  localparam int LATENCY_BOUND = 14;

  // Take to first word on the uplink: three cycles to the read-out, one to the output register
  localparam int TAKE_TO_UPLINK = 4;

  // Credit pulse to the earliest take that counts it: two cycles to the counter, one to the decision
  localparam int CREDIT_TO_TAKE = 3;

  // Top registers
  localparam logic [15:0] SLICE_QUANTUM = 16'h0000;
  localparam logic [15:0] MIN_RATE = 16'h0040;
  localparam logic [15:0] MIN_BURST = 16'h0060;
  localparam logic [15:0] MAX_RATE = 16'h0080;
  localparam logic [15:0] MAX_BURST = 16'h00A0;
  localparam logic [15:0] UPLINK_CREDITS = 16'h0100;
  localparam logic [15:0] SLICE_BASE = 16'h8000;

  // Slice registers, offsets from the slice's base
  localparam logic [15:0] CLASS_QUANTUM = 16'h000;
  localparam logic [15:0] PORT_QUANTUM = 16'h100;
  localparam logic [15:0] QUEUE_THRESHOLD = 16'h200;
  localparam logic [15:0] QUEUE_CELLS = 16'h300;
  localparam logic [15:0] RX_PACKETS = 16'h400;
  localparam logic [15:0] DROP_PACKETS = 16'h404;
  localparam logic [15:0] ERROR_PACKETS = 16'h408;
  localparam logic [15:0] FREE_CELLS = 16'h40C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Write channel orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // Packet shapes sent by the MAC model
  typedef enum int {
    NORMAL,
    EARLY_EOP,
    LATE_EOP,
    VALID_GAP,
    MISSING_EOP,
    BAD_LENGTH,
    BAD_CLASS
  } packet_kind_t;

  // Packet states in the scoreboard
  typedef enum int {
    WAITING,
    ACCEPTED,
    SENT,
    DROPPED,
    LOST
  } packet_state_t;

  typedef struct {
    int slice;
    int port;
    int class_index;
    int length;
    packet_kind_t kind;
    int stated_words;
    int data_words;
    int sent_words;
    int cells;
    bit error;
    bit must_drop;
    bit must_admit;
    bit trial;
    longint not_before;
    longint accept_cycle;
    longint first_cycle;
    longint take_cycle;
    int uplink;
    packet_state_t state;
    int reset_count;
  } packet_t;

  function automatic int words_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Word of a packet as the MAC sends it. Bytes past the stated length are zero.
  function automatic logic [255:0] packet_word(int id, int index, int length);
    logic [255:0] word;
    int tail;
    for (int lane = 0; lane < 4; lane++)
      word[64*lane +: 64] = mix64({id[31:0], index[23:0], lane[7:0]});
    tail = length % 32;
    if (index == words_of(length) - 1 && tail != 0)
      for (int b = tail; b < 32; b++)
        word[8*b +: 8] = 8'h00;
    return word;
  endfunction

  // Filler for the fields that are only valid with SOP
  function automatic logic [19:0] filler(int id, int index);
    logic [63:0] z;
    z = mix64({32'h5A5A0000 ^ id[31:0], index[31:0]});
    return z[19:0];
  endfunction

endpackage
