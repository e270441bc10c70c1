// Kamacite-IBUF top testbench
`timescale 1ns/1ps

module ibuf_top_tb;

  import ibuf_tb_pkg::*;

  // Inputs change this long after a clock edge, away from every sampling edge
  localparam realtime DRIVE_DELAY = 0.1;

  // Credit round trip: the fabric model raises up_credit FABRIC_DELAY + 1 cycles after the word is on up_,
  // and the top adds six cycles (the take is judged a cycle before it is raised, the word is on up_ four
  // cycles after the take, and a credit pulse counts two cycles after it)
  localparam int FABRIC_DELAY = 10;
  localparam int ROUND_TRIP = FABRIC_DELAY + 1 + 6;
  localparam int LARGE_POOL = 1024;

  // Packet length mixes
  localparam int MIX_SMALL = 0;
  localparam int MIX_MIXED = 1;
  localparam int MIX_JUMBO = 2;
  localparam int MIX_UNIFORM = 3;

  string test_name;
  real period_ns;
  int errors = 0;

  // Watchdog limit, moved by a long share window
  longint watchdog_cycles = 20000;

  // Loop bounds kept in variables, so the compiler does not unroll the bench's loops
  int slice_count = SLICES;
  int uplink_count = UPLINKS;
  int queue_count = QUEUES;

  // Clocks
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint edge_count = 0;
  realtime high_time;
  realtime low_time;

  // Resets
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Test controls
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // MAC ingress
  logic [7:0] mac_valid = 8'h00;
  logic [7:0] mac_ready;
  logic [2047:0] mac_data = '0;
  logic [7:0] mac_sop = 8'h00;
  logic [7:0] mac_eop = 8'h00;
  logic [111:0] mac_length = '0;
  logic [23:0] mac_port = '0;
  logic [23:0] mac_class = '0;

  // Uplinks
  logic [1:0] up_valid;
  logic [511:0] up_data;
  logic [1:0] up_sop;
  logic [1:0] up_eop;
  logic [9:0] up_bytes;
  logic [5:0] up_slice;
  logic [5:0] up_port;
  logic [5:0] up_class;
  logic [1:0] up_error;
  logic [1:0] up_credit;
  logic up_link_ready;

  // Egress buses
  logic [1:0] pt_in_valid;
  logic [1023:0] pt_in_data;
  logic [1:0] pt_out_valid;
  logic [1023:0] pt_out_data;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  ibuf_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_data      (mac_data),
    .mac_sop       (mac_sop),
    .mac_eop       (mac_eop),
    .mac_length    (mac_length),
    .mac_port      (mac_port),
    .mac_class     (mac_class),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_sop        (up_sop),
    .up_eop        (up_eop),
    .up_bytes      (up_bytes),
    .up_slice      (up_slice),
    .up_port       (up_port),
    .up_class      (up_class),
    .up_error      (up_error),
    .up_credit     (up_credit),
    .up_link_ready (up_link_ready),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Fabric
  int credit_pool = LARGE_POOL;
  logic [1:0] credit_hold = 2'b00;
  logic [1:0] fabric_idle;

  for (genvar u = 0; u < UPLINKS; u++) begin : fabric
    ibuf_tb_fabric link (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .link_ready (up_link_ready),
      .word_valid (up_valid[u]),
      .hold       (credit_hold[u]),
      .pool       (credit_pool),
      .delay      (FABRIC_DELAY),
      .credit     (up_credit[u]),
      .idle       (fabric_idle[u])
    );
  end

  // Egress bus
  int passthrough_percent = 75;
  bit passthrough_enable = 1'b1;
  int passthrough_errors;
  longint passthrough_words;

  ibuf_tb_passthrough passthrough (
    .core_clk      (core_clk),
    .valid_percent (passthrough_percent),
    .enable        (passthrough_enable),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .errors        (passthrough_errors),
    .words         (passthrough_words)
  );

  // AXI response checker
  int axi_errors;
  int axi_responses;

  ibuf_tb_axi_monitor axi_monitor (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rresp     (s_axi_rresp),
    .rdata     (s_axi_rdata),
    .errors    (axi_errors),
    .responses (axi_responses)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [cycle %0d] %s", edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s: %s", edge_count, test_name, message);
  endfunction

  // Clock generation

  // Both clocks rise in one step, so each domain samples the other's values from before the edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      edge_count++;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Scoreboard state

  packet_t packets[$];
  int mac_queue [SLICES][$];
  int expected [SLICES][QUEUES][$];
  int classes = 8;
  int reset_count = 0;

  // Upper bounds of the cells held, for the admission rules
  int slice_cells [SLICES];
  int queue_cells [SLICES][QUEUES];

  // Counts since the last core reset, for the slice counters
  int sent_count [SLICES];
  int drop_count [SLICES];
  int error_count [SLICES];

  // Register model
  int top_register [int];
  int class_quantum [SLICES][QUEUES];
  int port_quantum [SLICES][PORTS];
  int queue_threshold [SLICES][QUEUES];

  function automatic void reset_register_model();
    for (int s = 0; s < slice_count; s++) begin
      top_register[SLICE_QUANTUM + 4*s] = QUANTUM_MIN;
      top_register[MIN_RATE + 4*s] = 0;
      top_register[MIN_BURST + 4*s] = 0;
      top_register[MAX_RATE + 4*s] = FIELD16_MAX;
      top_register[MAX_BURST + 4*s] = FIELD16_MAX;
      for (int q = 0; q < queue_count; q++) begin
        class_quantum[s][q] = QUANTUM_MIN;
        queue_threshold[s][q] = THRESHOLD_MAX;
      end
      for (int p = 0; p < PORTS; p++)
        port_quantum[s][p] = QUANTUM_MIN;
    end
  endfunction

  // Core reset tracking, in core edges. The pin is sampled low at core_low_edge and high at core_high_edge.
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  longint core_low_edge = -1000;
  longint core_high_edge = NEVER;
  bit core_pin_before = 1'b1;
  longint axi_low_edge = -1000;
  longint axi_high_edge = NEVER;
  bit axi_pin_before = 1'b1;
  bit link_was_ready = 1'b0;

  // MAC model state
  int mac_id [SLICES];
  int mac_index [SLICES];
  bit mac_gap_done [SLICES];
  bit mac_abandon [SLICES];
  bit generator_on [SLICES];
  int generator_load [SLICES];
  int generator_mix [SLICES];
  int generator_largest [SLICES];
  int generator_queue [SLICES];
  longint generator_next [SLICES];

  // Uplink monitor state
  int up_id [UPLINKS];
  int up_index [UPLINKS];
  longint credit_pulses [UPLINKS];
  longint words_on [UPLINKS];
  longint credit_used [UPLINKS];
  longint pulse_history [UPLINKS][64];
  longint credit_restart = -1000;
  longint uplink_words = 0;
  longint last_first_word [SLICES];

  // Byte shares by take cycle
  longint share_start = NEVER;
  longint share_end = NEVER;
  longint share_bytes [SLICES];

  // Order of the slices' packets on the uplinks
  bit check_rotation = 1'b0;
  int last_started = -1;
  int rotation_breaks = 0;

  // Spacing of each watched slice's packet starts
  bit [SLICES-1:0] pace_watch = '0;
  longint pace_last [SLICES];
  int pace_starts [SLICES];
  int pace_breaks [SLICES];
  int pace_widest [SLICES];

  // Packets cut on an uplink by a core reset
  int cut_packets = 0;

  // Order of each slice's packets on the uplinks, and the packets a run must deliver
  bit record_order = 1'b0;
  int seen_order [SLICES][$];
  int run_ids[$];

  // Latency trials
  int worst_latency = 0;
  int trials_sent = 0;
  int trials_seen = 0;

  // Packet creation

  function automatic int new_packet(int slice, int length, int port, int class_index, packet_kind_t kind,
                                    int early_words = 0, int extra_words = 0);
    packet_t packet;
    packet.slice = slice;
    packet.port = port;
    packet.class_index = class_index;
    packet.length = length;
    packet.kind = kind;
    packet.stated_words = words_of(length);
    packet.cells = cells_of(length);
    packet.data_words = packet.stated_words;
    packet.sent_words = packet.stated_words;
    packet.error = 1'b0;
    packet.must_drop = 1'b0;
    packet.must_admit = 1'b0;
    packet.trial = 1'b0;
    packet.not_before = 0;
    packet.accept_cycle = -1;
    packet.first_cycle = -1;
    packet.take_cycle = -1;
    packet.uplink = -1;
    packet.state = WAITING;
    packet.reset_count = reset_count;
    case (kind)
      EARLY_EOP: begin
        packet.data_words = early_words;
        packet.sent_words = early_words;
        packet.error = 1'b1;
      end
      LATE_EOP: begin
        packet.sent_words = packet.stated_words + extra_words;
        packet.error = 1'b1;
      end
      VALID_GAP: begin
        packet.data_words = early_words;
        packet.sent_words = early_words + extra_words;
        packet.error = 1'b1;
      end
      MISSING_EOP:
        packet.error = 1'b1;
      BAD_LENGTH, BAD_CLASS:
        packet.must_drop = 1'b1;
      default: ;
    endcase
    packets.push_back(packet);
    return packets.size() - 1;
  endfunction

  function automatic int send(int slice, int length, int port, int class_index, longint not_before = 0,
                              packet_kind_t kind = NORMAL, int early_words = 0, int extra_words = 0);
    int id;
    id = new_packet(slice, length, port, class_index, kind, early_words, extra_words);
    packets[id].not_before = not_before;
    mac_queue[slice].push_back(id);
    return id;
  endfunction

  function automatic int random_length(int mix, int largest);
    int pick;
    case (mix)
      MIX_SMALL: return 64;
      MIX_JUMBO: return LARGEST_PACKET;
      MIX_UNIFORM: return SMALLEST_PACKET + $urandom_range(largest - SMALLEST_PACKET);
      default: begin
        pick = $urandom_range(9);
        if (pick < 4)
          return 64;
        if (pick < 6)
          return 65 + $urandom_range(190);
        if (pick < 8)
          return 256 + $urandom_range(1262);
        return 1518;
      end
    endcase
  endfunction

  // Start a paced source, in percent of the slice's eight 25GbE ports. Above 100 the MAC sends back to back.
  // A queue of -1 spreads the packets over random ports and classes.
  task automatic start_traffic(int slice, int load, int mix, int queue = -1, int largest = LARGEST_PACKET);
    generator_load[slice] = load;
    generator_mix[slice] = mix;
    generator_largest[slice] = largest;
    generator_queue[slice] = queue;
    generator_next[slice] = (edge_count + 1) * 1000;
    generator_on[slice] = 1'b1;
  endtask

  task automatic stop_traffic(int slice);
    generator_on[slice] = 1'b0;
  endtask

  task automatic stop_all_traffic();
    for (int s = 0; s < slice_count; s++)
      generator_on[s] = 1'b0;
  endtask

  // Pace a new packet on the wire time of its bytes, preamble and gap included
  function automatic void run_generator(int slice, longint next_cycle);
    int length;
    int id;
    longint wire_milli;
    if (!generator_on[slice] || mac_queue[slice].size() != 0)
      return;
    length = random_length(generator_mix[slice], generator_largest[slice]);
    if (generator_queue[slice] >= 0)
      id = send(slice, length, generator_queue[slice] / 8, generator_queue[slice] % 8, generator_next[slice] / 1000);
    else
      id = send(slice, length, $urandom_range(PORTS - 1), $urandom_range(classes - 1), generator_next[slice] / 1000);
    wire_milli = longint'(length + 20) * 36 * 100 / generator_load[slice];
    generator_next[slice] += wire_milli;
    if (generator_next[slice] < next_cycle * 1000)
      generator_next[slice] = next_cycle * 1000;
  endfunction

  // Ingress acceptance

  function automatic bit slice_busy(int slice);
    for (int u = 0; u < uplink_count; u++)
      if (up_id[u] >= 0 && packets[up_id[u]].slice == slice)
        return 1'b1;
    for (int q = 0; q < queue_count; q++)
      if (expected[slice][q].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // A trial needs its own slice idle, at most one other slice busy, and credits on both uplinks
  function automatic void check_trial_setup(int id);
    int busy;
    busy = 0;
    if (slice_busy(packets[id].slice))
      fail($sformatf("latency trial %0d: slice %0d is not idle", id, packets[id].slice));
    for (int s = 0; s < slice_count; s++)
      if (s != packets[id].slice && slice_busy(s))
        busy++;
    if (busy > 1)
      fail($sformatf("latency trial %0d: %0d other slices busy, both uplinks may be in use", id, busy));
    for (int u = 0; u < uplink_count; u++)
      if (credit_pulses[u] - credit_used[u] < packets[id].stated_words + 8)
        fail($sformatf("latency trial %0d: uplink %0d holds too few credits", id, u));
  endfunction

  function automatic void accept_packet(int id, longint cycle);
    int s;
    int q;
    int share;
    bit valid;
    s = packets[id].slice;
    q = 8 * packets[id].port + packets[id].class_index;
    if (packets[id].trial)
      check_trial_setup(id);
    packets[id].accept_cycle = cycle;
    packets[id].state = ACCEPTED;
    packets[id].reset_count = reset_count;

    // Decide whether the admission rules leave the slice any choice
    valid = packets[id].kind != BAD_LENGTH && packets[id].kind != BAD_CLASS && packets[id].class_index < classes;
    if (!valid)
      packets[id].must_drop = 1'b1;
    share = (packets[id].cells + 3) / 4;
    packets[id].must_admit = valid && !packets[id].must_drop
                             && LIST_CELLS - slice_cells[s] >= share
                             && queue_cells[s][q] + packets[id].cells <= queue_threshold[s][q];
    if (!packets[id].must_drop) begin
      slice_cells[s] += packets[id].cells;
      queue_cells[s][q] += packets[id].cells;
    end
    if (!valid)
      error_count[s]++;
    expected[s][q].push_back(id);
  endfunction

  // MAC model

  always @(posedge core_clk) begin
    longint cycle;
    int id;
    int index;
    logic [7:0] valid;
    logic [7:0] sop;
    logic [7:0] eop;
    logic [2047:0] data;
    logic [111:0] length;
    logic [23:0] port;
    logic [23:0] class_field;
    logic [19:0] fill;
    cycle = edge_count - 1;
    valid = '0;
    sop = '0;
    eop = '0;
    data = mac_data;
    length = mac_length;
    port = mac_port;
    class_field = mac_class;

    for (int s = 0; s < slice_count; s++) begin

      // Complete the transfer of the cycle that ends here
      if (mac_valid[s] && mac_ready[s] && mac_id[s] >= 0) begin
        id = mac_id[s];
        if (mac_index[s] == 0)
          accept_packet(id, cycle);
        mac_index[s]++;
        if (mac_index[s] == packets[id].sent_words)
          mac_id[s] = -1;
      end

      // Check that the slice takes every word inside a packet
      if (mac_valid[s] && !mac_ready[s] && mac_id[s] >= 0 && mac_index[s] > 0
          && packets[mac_id[s]].reset_count == reset_count && core_high_edge != NEVER
          && edge_count > core_high_edge + 2 + INIT_CYCLES + 4
          && !(packets[mac_id[s]].kind == VALID_GAP && mac_gap_done[s]))
        fail($sformatf("slice %0d: mac_ready low inside packet %0d at word %0d", s, mac_id[s], mac_index[s]));

      // Leave a packet cut by a core reset, or keep sending its words for the slice to discard
      if (mac_abandon[s]) begin
        mac_id[s] = -1;
        mac_abandon[s] = 1'b0;
      end

      run_generator(s, edge_count);

      // Pick the next packet
      if (mac_id[s] < 0 && mac_queue[s].size() != 0 && packets[mac_queue[s][0]].not_before <= edge_count) begin
        mac_id[s] = mac_queue[s].pop_front();
        mac_index[s] = 0;
        mac_gap_done[s] = 1'b0;
      end

      // Present a word for the cycle that starts here
      id = mac_id[s];
      if (id >= 0) begin
        index = mac_index[s];
        if (packets[id].kind == VALID_GAP && index == packets[id].data_words && !mac_gap_done[s]) begin
          mac_gap_done[s] = 1'b1;
        end else begin
          valid[s] = 1'b1;
          sop[s] = index == 0;
          eop[s] = index == packets[id].sent_words - 1 && packets[id].kind != MISSING_EOP;
          data[256*s +: 256] = packet_word(id, index, packets[id].length);
          fill = filler(id, index);
          if (index == 0) begin
            length[14*s +: 14] = packets[id].length[13:0];
            port[3*s +: 3] = packets[id].port[2:0];
            class_field[3*s +: 3] = packets[id].class_index[2:0];
          end else begin
            length[14*s +: 14] = fill[13:0];
            port[3*s +: 3] = fill[16:14];
            class_field[3*s +: 3] = fill[19:17];
          end
        end
      end
    end

    mac_valid <= valid;
    mac_sop <= sop;
    mac_eop <= eop;
    mac_data <= data;
    mac_length <= length;
    mac_port <= port;
    mac_class <= class_field;
  end

  // Uplink scoreboard

  function automatic void leave_queue(int id);
    int s;
    int q;
    s = packets[id].slice;
    q = 8 * packets[id].port + packets[id].class_index;
    if (!packets[id].must_drop)
      queue_cells[s][q] -= packets[id].cells;
  endfunction

  function automatic void free_cells(int id);
    if (!packets[id].must_drop)
      slice_cells[packets[id].slice] -= packets[id].cells;
  endfunction

  function automatic void mark_dropped(int id, string reason);
    leave_queue(id);
    free_cells(id);
    packets[id].state = DROPPED;
    if (packets[id].must_admit)
      fail($sformatf("packet %0d (slice %0d port %0d class %0d, %0d bytes) was admissible but %s", id,
                     packets[id].slice, packets[id].port, packets[id].class_index, packets[id].length, reason));
    else if (!packets[id].must_drop)
      drop_count[packets[id].slice]++;
  endfunction

  // Find the packet by its first word among those waiting in its queue. Those before it were dropped.
  function automatic int identify(int slice, int port, int class_index, logic [255:0] first_word, int uplink);
    int q;
    int found;
    int id;
    q = 8 * port + class_index;
    found = -1;
    for (int k = 0; k < expected[slice][q].size(); k++) begin
      id = expected[slice][q][k];
      if (packet_word(id, 0, packets[id].length) == first_word) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("uplink %0d: unknown packet from slice %0d port %0d class %0d, first word %h", uplink,
                     slice, port, class_index, first_word[63:0]));
      return -1;
    end
    for (int k = 0; k < found; k++)
      mark_dropped(expected[slice][q].pop_front(), "was overtaken in its queue or lost");
    id = expected[slice][q].pop_front();
    if (packets[id].must_drop)
      fail($sformatf("uplink %0d: packet %0d should have been dropped", uplink, id));
    leave_queue(id);
    return id;
  endfunction

  // A packet starts only when its uplink held credits for all its words at the take
  // The take is judged a cycle before it is raised, and a pulse counts two cycles after it, so the
  // credits of a take in cycle t are the pulses up to cycle t-3.
  function automatic void check_credits(int id, int uplink, longint cycle);
    longint take;
    longint available;
    take = cycle - TAKE_TO_UPLINK;
    packets[id].take_cycle = take;
    if (take > credit_restart) begin
      available = pulse_history[uplink][(take - CREDIT_TO_TAKE) % 64] - credit_used[uplink];
      if (available < packets[id].stated_words)
        fail($sformatf("uplink %0d: packet %0d of %0d words taken in cycle %0d with %0d credits", uplink, id,
                       packets[id].stated_words, take, available));
      credit_used[uplink] += packets[id].stated_words;
    end
  endfunction

  // Count the starts of a watched slice that do not follow the one before by exactly two cycles
  function automatic void record_pace(int slice, longint cycle);
    int gap;
    if (pace_last[slice] >= 0) begin
      gap = int'(cycle - pace_last[slice]);
      if (gap != 2)
        pace_breaks[slice]++;
      if (gap > pace_widest[slice])
        pace_widest[slice] = gap;
    end
    pace_last[slice] = cycle;
    pace_starts[slice]++;
  endfunction

  function automatic void start_on_uplink(int id, int uplink, longint cycle);
    int latency;
    packets[id].first_cycle = cycle;
    packets[id].uplink = uplink;
    check_credits(id, uplink, cycle);
    last_first_word[packets[id].slice] = cycle;
    if (packets[id].take_cycle >= share_start && packets[id].take_cycle < share_end)
      share_bytes[packets[id].slice] += packets[id].length;
    if (count_idle && packets[id].length == LARGEST_PACKET)
      jumbo_starts++;
    if (record_order)
      seen_order[packets[id].slice].push_back(id);
    if (check_rotation) begin
      if (last_started >= 0 && packets[id].slice != (last_started + 1) % SLICES)
        rotation_breaks++;
      last_started = packets[id].slice;
    end
    if (pace_watch[packets[id].slice])
      record_pace(packets[id].slice, cycle);
    if (packets[id].trial) begin
      latency = int'(cycle - packets[id].accept_cycle);
      trials_seen++;
      if (latency > worst_latency)
        worst_latency = latency;
      note($sformatf("trial slice %0d port %0d class %0d, %0d bytes: %0d cycles", packets[id].slice,
                     packets[id].port, packets[id].class_index, packets[id].length, latency));
      if (latency > LATENCY_BOUND)
        fail($sformatf("packet %0d at an empty queue took %0d cycles to the uplink", id, latency));
    end
  endfunction

  function automatic void finish_on_uplink(int id);
    free_cells(id);
    packets[id].state = SENT;
    sent_count[packets[id].slice]++;
    if (packets[id].kind != NORMAL)
      error_count[packets[id].slice]++;
  endfunction

  function automatic bit in_core_reset(longint edge_index);
    return edge_index >= core_low_edge && (core_high_edge == NEVER || edge_index <= core_high_edge + 4);
  endfunction

  function automatic void watch_uplink(int u, longint cycle);
    logic valid;
    logic [255:0] data;
    logic sop;
    logic eop;
    logic [4:0] bytes;
    logic [2:0] slice;
    logic [2:0] port;
    logic [2:0] class_field;
    logic error;
    int id;
    int index;
    logic [255:0] expected_data;
    bit last;
    valid = up_valid[u];
    data = up_data[256*u +: 256];
    sop = up_sop[u];
    eop = up_eop[u];
    bytes = up_bytes[5*u +: 5];
    slice = up_slice[3*u +: 3];
    port = up_port[3*u +: 3];
    class_field = up_class[3*u +: 3];
    error = up_error[u];

    if (!valid) begin
      if (data != '0 || sop || eop || bytes != 0 || slice != 0 || port != 0 || class_field != 0 || error)
        fail($sformatf("uplink %0d: outputs not zero while up_valid is low", u));
      if (up_id[u] != -1) begin
        if (up_id[u] >= 0 && in_core_reset(edge_count)) begin
          packets[up_id[u]].state = LOST;
          cut_packets++;
        end else if (up_id[u] >= 0)
          fail($sformatf("uplink %0d: packet %0d stopped after %0d words", u, up_id[u], up_index[u]));
        up_id[u] = -1;
      end
      return;
    end
    uplink_words++;
    words_on[u]++;

    // Start of a packet
    if (sop) begin
      if (up_id[u] >= 0)
        fail($sformatf("uplink %0d: SOP inside packet %0d", u, up_id[u]));
      id = identify(slice, port, class_field, data, u);
      up_id[u] = id < 0 ? -2 : id;
      up_index[u] = 0;
      if (id >= 0)
        start_on_uplink(id, u, cycle);
    end else if (up_id[u] == -1) begin
      fail($sformatf("uplink %0d: word without SOP", u));
      up_id[u] = -2;
    end

    // Skip the words of a packet that could not be identified
    if (up_id[u] == -2) begin
      if (eop)
        up_id[u] = -1;
      return;
    end

    // Compare the word
    id = up_id[u];
    index = up_index[u];
    last = index == packets[id].stated_words - 1;
    expected_data = index < packets[id].data_words ? packet_word(id, index, packets[id].length) : '0;
    if (data !== expected_data)
      fail($sformatf("uplink %0d: packet %0d word %0d data %h, expected %h", u, id, index, data[63:0],
                     expected_data[63:0]));
    if (slice != packets[id].slice || port != packets[id].port || class_field != packets[id].class_index)
      fail($sformatf("uplink %0d: packet %0d word %0d shows slice %0d port %0d class %0d", u, id, index, slice,
                     port, class_field));
    if (eop != last)
      fail($sformatf("uplink %0d: packet %0d word %0d of %0d has up_eop %b", u, id, index,
                     packets[id].stated_words, eop));
    if (bytes != (last ? packets[id].length % 32 : 0))
      fail($sformatf("uplink %0d: packet %0d word %0d has up_bytes %0d", u, id, index, bytes));
    if (error != (last && packets[id].error))
      fail($sformatf("uplink %0d: packet %0d word %0d has up_error %b", u, id, index, error));
    up_index[u]++;
    if (last || eop) begin
      finish_on_uplink(id);
      up_id[u] = -1;
    end
  endfunction

  // Reset tracking and the rules on ready outputs

  function automatic void track_resets();
    if (!core_rst_n && core_pin_before) begin
      core_low_edge = edge_count;
      core_high_edge = NEVER;
    end
    if (core_rst_n && !core_pin_before)
      core_high_edge = edge_count;
    core_pin_before = core_rst_n;
    if (axi_clk) begin
      if (!axi_rst_n && axi_pin_before) begin
        axi_low_edge = edge_count;
        axi_high_edge = NEVER;
      end
      if (axi_rst_n && !axi_pin_before)
        axi_high_edge = edge_count;
      axi_pin_before = axi_rst_n;
    end
  endfunction

  function automatic bit between(longint edge_index, longint first, longint last_from_release, longint release_edge);
    return edge_index >= first && (release_edge == NEVER || edge_index <= release_edge + last_from_release);
  endfunction

  // Edges count core cycles, and a check at edge e judges cycle e-1. A pin sampled low at edge low gives a
  // synchronized reset that is low in cycles low+1 to high, where high is the edge that samples the pin high.
  // The core logic is reset at edges low+2 to high+1, the slices and the uplink multiplexers one edge later,
  // and the slices then initialize for 128 cycles. The AXI slave sees the core reset through a register of
  // its own, so its readies are low in every AXI cycle that begins at edge low+2 or later, until
  // initialization ends.
  function automatic void check_reset_rules();
    bit slices_closed;
    bit axi_closed;
    slices_closed = between(edge_count, core_low_edge + 3, 3 + INIT_CYCLES, core_high_edge);
    axi_closed = between(edge_count, core_low_edge + 4, 3 + INIT_CYCLES, core_high_edge);
    if (slices_closed && mac_ready != 8'h00)
      fail($sformatf("mac_ready %b high in core reset or initialization", mac_ready));

    // up_link_ready follows the synchronized reset on both edges, and only it
    if (between(edge_count, core_low_edge + 2, 2, core_high_edge) && up_link_ready)
      fail("up_link_ready high in core reset");
    if (edge_count == core_low_edge + 1 && link_was_ready && !up_link_ready && edge_count > 4)
      fail("up_link_ready fell before the core reset passed its synchronizer");
    if (link_was_ready && !up_link_ready && edge_count != core_low_edge + 2 && edge_count > 4)
      fail("up_link_ready fell other than with the synchronized core reset");
    if (core_low_edge > 0 && edge_count == core_high_edge + 3 && !up_link_ready)
      fail("up_link_ready not high two cycles after the core reset pin was sampled high");
    if (between(edge_count, core_low_edge + 4, 3, core_high_edge) && up_valid != 2'b00)
      fail("up_valid high in core reset");
    link_was_ready = up_link_ready;

    // Sample the AXI outputs only at AXI edges
    if (axi_clk) begin
      if (axi_closed && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high in an AXI cycle that began in core reset or initialization");
      if (between(edge_count, axi_low_edge + 4, 2, axi_high_edge)
          && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high in AXI reset");
      if (between(edge_count, axi_low_edge + 4, 4, axi_high_edge) && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid in AXI reset");
    end
  endfunction

  // Restart the scoreboard when a core reset is applied, and empty it when the pin is released
  function automatic void follow_core_reset();
    if (edge_count == core_low_edge) begin
      for (int u = 0; u < uplink_count; u++) begin
        credit_pulses[u] = 0;
        credit_used[u] = 0;
        words_on[u] = 0;
      end
      credit_restart = edge_count;
      for (int s = 0; s < slice_count; s++) begin
        generator_on[s] = 1'b0;
        if (s % 2 == 1)
          mac_abandon[s] = 1'b1;
      end
    end
    if (edge_count == core_high_edge && core_low_edge > 0) begin
      reset_count++;
      for (int s = 0; s < slice_count; s++) begin
        for (int q = 0; q < queue_count; q++) begin
          foreach (expected[s][q][k])
            packets[expected[s][q][k]].state = LOST;
          expected[s][q].delete();
          queue_cells[s][q] = 0;
        end
        slice_cells[s] = 0;
        sent_count[s] = 0;
        drop_count[s] = 0;
        error_count[s] = 0;
      end
      reset_register_model();
    end
  endfunction

  function automatic void record_credits(longint cycle);
    for (int u = 0; u < uplink_count; u++) begin
      if (up_credit[u])
        credit_pulses[u]++;
      pulse_history[u][cycle % 64] = credit_pulses[u];
    end
  endfunction

  // Check that no uplink sends a word before the fabric has given its credit
  // A pulse in cycle p can carry a word no earlier than cycle p + 7, which the round trip's six cycles in
  // the top give. Words in the first cycles of a core reset are not counted, since the reset cuts them.
  longint fabric_words [UPLINKS];

  function automatic void check_fabric_room(longint cycle);
    longint given;
    for (int u = 0; u < uplink_count; u++) begin
      if (edge_count <= credit_restart + 4)
        fabric_words[u] = 0;
      if (!up_valid[u] || edge_count <= credit_restart + 4)
        continue;
      fabric_words[u]++;
      given = pulse_history[u][(cycle - CREDIT_TO_TAKE - TAKE_TO_UPLINK) % 64];
      if (fabric_words[u] > given)
        fail($sformatf("uplink %0d: word %0d since the reset sent with %0d credits given", u, fabric_words[u], given));
    end
  endfunction

  // A slice streams one packet at a time, so it never shows on both uplinks at once
  function automatic void check_one_stream();
    if (up_valid == 2'b11 && up_slice[2:0] == up_slice[5:3])
      fail($sformatf("slice %0d shows on both uplinks", up_slice[2:0]));
  endfunction

  // Count the idle cycles of each uplink that the arbiter's one take per cycle does not explain
  bit count_idle = 1'b0;
  longint idle_cycles [UPLINKS];
  longint jumbo_starts = 0;

  function automatic void count_idle_cycles();
    if (!count_idle)
      return;
    for (int u = 0; u < uplink_count; u++)
      if (!up_valid[u] && !(up_valid[1 - u] && up_sop[1 - u]))
        idle_cycles[u]++;
  endfunction

  // Watch the uplinks once the first core reset has reached the uplink multiplexers
  // Registers start at random in gate-level simulation. The multiplexers take the reset at edge low+3, one
  // edge after the rest of the spine, so the first cycle that they show in reset is judged at edge low+4.
  bit uplinks_known = 1'b0;

  always @(posedge core_clk) begin
    longint cycle;
    cycle = edge_count - 1;
    track_resets();
    check_reset_rules();
    if (core_low_edge > 0 && edge_count >= core_low_edge + 4)
      uplinks_known = 1'b1;
    count_idle_cycles();
    record_credits(cycle);
    if (uplinks_known) begin
      for (int u = 0; u < uplink_count; u++)
        watch_uplink(u, cycle);
      check_one_stream();
      check_fabric_room(cycle);
    end
    follow_core_reset();
  end

  // AXI master

  longint read_accepted_edge = -1;
  longint write_accepted_edge = -1;

  // Inputs of each channel are driven only by the agent that owns it
  task automatic axi_write_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_idle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Start at an AXI edge, or one core cycle later when phase is 1
  task automatic axi_align(int phase);
    @(posedge axi_clk);
    if (phase != 0)
      @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int phase, output logic [1:0] response, output bit done);
    int address_wait;
    int data_wait;
    int ready_wait;
    bit address_done;
    bit data_done;
    int timeout;
    done = 1'b0;
    response = 2'bxx;
    address_wait = order == DATA_FIRST ? 1 + $urandom_range(2) : 0;
    data_wait = order == ADDRESS_FIRST ? 1 + $urandom_range(2) : 0;
    ready_wait = $urandom_range(2);
    axi_align(phase);
    s_axi_awaddr = address;
    s_axi_awprot = 3'($urandom_range(7));
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = address_wait == 0;
    s_axi_wvalid = data_wait == 0;
    address_done = 1'b0;
    data_done = 1'b0;
    timeout = 0;

    // Send both channels, the later one a few cycles after the first
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_write_idle();
        return;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      timeout++;
      if (timeout > 1000) begin
        fail($sformatf("AXI write to %h not accepted", address));
        axi_write_idle();
        return;
      end
      #(DRIVE_DELAY);
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_wvalid = !data_done && data_wait == 0;
    end
    write_accepted_edge = edge_count;

    // Take the response
    timeout = 0;
    forever begin
      if (ready_wait == 0)
        s_axi_bready = 1'b1;
      else
        ready_wait--;
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_write_idle();
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      timeout++;
      if (timeout > 1000) begin
        fail($sformatf("AXI write to %h not answered", address));
        axi_write_idle();
        return;
      end
      #(DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, input int phase, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    int ready_wait;
    int timeout;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    ready_wait = $urandom_range(2);
    axi_align(phase);
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom_range(7));
    s_axi_arvalid = 1'b1;
    timeout = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_read_idle();
        return;
      end
      if (s_axi_arready)
        break;
      timeout++;
      if (timeout > 1000) begin
        fail($sformatf("AXI read of %h not accepted", address));
        axi_read_idle();
        return;
      end
    end
    read_accepted_edge = edge_count;
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    timeout = 0;
    forever begin
      if (ready_wait == 0)
        s_axi_rready = 1'b1;
      else
        ready_wait--;
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_read_idle();
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      timeout++;
      if (timeout > 1000) begin
        fail($sformatf("AXI read of %h not answered", address));
        axi_read_idle();
        return;
      end
      #(DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
    done = 1'b1;
  endtask

  // Register map rules

  function automatic bit slice_address(logic [15:0] address, output int slice, output int offset);
    slice = (int'(address) - int'(SLICE_BASE)) / 'h1000;
    offset = int'(address[11:0]);
    return address >= SLICE_BASE;
  endfunction

  // Expected outcome of an access by the register map. Reads of live counts return known = 0.
  function automatic bit register_rule(logic [15:0] address, bit write, logic [31:0] data, logic [3:0] strobe,
                                       output bit known, output int value);
    int slice;
    int offset;
    int index;
    int low;
    int high;
    bit read_only;
    known = 1'b1;
    value = 0;
    low = 0;
    high = 0;
    read_only = 1'b0;
    if (write && strobe != 4'hF)
      return 1'b0;
    if (address[1:0] != 2'b00)
      return 1'b0;

    if (slice_address(address, slice, offset)) begin
      index = offset / 4;
      if (offset < 'h100) begin
        if (index % 8 >= classes)
          return 1'b0;
        value = class_quantum[slice][index];
        low = QUANTUM_MIN;
        high = QUANTUM_MAX;
      end else if (offset < 'h120) begin
        value = port_quantum[slice][index - 'h40];
        low = QUANTUM_MIN;
        high = QUANTUM_MAX;
      end else if (offset >= 'h200 && offset < 'h300) begin
        if ((index - 'h80) % 8 >= classes)
          return 1'b0;
        value = queue_threshold[slice][index - 'h80];
        low = 0;
        high = THRESHOLD_MAX;
      end else if (offset >= 'h300 && offset < 'h400) begin
        if ((index - 'hC0) % 8 >= classes)
          return 1'b0;
        read_only = 1'b1;
        known = 1'b0;
      end else if (offset >= 'h400 && offset <= 'h40C) begin
        read_only = 1'b1;
        known = 1'b0;
      end else begin
        return 1'b0;
      end
    end else if (address < SLICE_QUANTUM + 4 * SLICES) begin
      value = top_register[int'(address)];
      low = QUANTUM_MIN;
      high = QUANTUM_MAX;
    end else if (address >= MIN_RATE && address < MAX_BURST + 'h20) begin
      value = top_register[int'(address)];
      low = 0;
      high = FIELD16_MAX;
    end else if (address == UPLINK_CREDITS || address == UPLINK_CREDITS + 4) begin
      read_only = 1'b1;
      known = 1'b0;
    end else begin
      return 1'b0;
    end

    if (write)
      return !read_only && data >= low && data <= high;
    return 1'b1;
  endfunction

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    int slice;
    int offset;
    int index;
    if (slice_address(address, slice, offset)) begin
      index = offset / 4;
      if (offset < 'h100)
        class_quantum[slice][index] = data;
      else if (offset < 'h120)
        port_quantum[slice][index - 'h40] = data;
      else
        queue_threshold[slice][index - 'h80] = data;
    end else begin
      top_register[int'(address)] = data;
    end
  endfunction

  // Accesses are queued to two agents, one per direction, so each AXI task has a single call site.
  // An agent judges each response against the register map when the access ends.
  localparam int JUDGE_MAP = 0;
  localparam int JUDGE_VALUE = 1;
  localparam int JUDGE_NONE = 2;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int phase;
    int judge;
    int expected;
    logic [1:0] response;
    logic [31:0] read_data;
    bit done;
    bit finished;
  } access_t;

  access_t accesses[$];
  int write_requests[$];
  int read_requests[$];
  int access_count = 0;

  function automatic int post_access(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                     int order, int phase, int judge, int expected);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.order = order;
    access.phase = phase;
    access.judge = judge;
    access.expected = expected;
    access.response = 2'bxx;
    access.read_data = '0;
    access.done = 1'b0;
    access.finished = 1'b0;
    accesses.push_back(access);
    if (write)
      write_requests.push_back(accesses.size() - 1);
    else
      read_requests.push_back(accesses.size() - 1);
    return accesses.size() - 1;
  endfunction

  function automatic void judge_access(int id);
    bit known;
    int value;
    bit good;
    logic [1:0] wanted;
    logic [15:0] address;
    address = accesses[id].address;
    access_count++;
    if (!accesses[id].done || accesses[id].judge == JUDGE_NONE)
      return;
    good = register_rule(address, accesses[id].write, accesses[id].data, accesses[id].strobe, known, value);
    wanted = good ? OKAY : SLVERR;
    if (accesses[id].write) begin
      if (accesses[id].response !== wanted)
        fail($sformatf("write %0d to %h (strobe %b): response %b, expected %b", accesses[id].data, address,
                       accesses[id].strobe, accesses[id].response, wanted));
      if (good)
        model_write(address, accesses[id].data);
    end else begin
      if (accesses[id].judge == JUDGE_VALUE) begin
        known = 1'b1;
        value = accesses[id].expected;
      end
      if (accesses[id].response !== wanted)
        fail($sformatf("read of %h: response %b, expected %b", address, accesses[id].response, wanted));
      else if (good && known && accesses[id].read_data !== value)
        fail($sformatf("read of %h: %0d, expected %0d", address, accesses[id].read_data, value));
      else if (!good && accesses[id].read_data !== 0)
        fail($sformatf("read of %h refused with data %h", address, accesses[id].read_data));
    end
  endfunction

  initial begin : write_agent
    int id;
    logic [1:0] response;
    bit done;
    forever begin
      while (write_requests.size() == 0)
        @(posedge core_clk);
      id = write_requests.pop_front();
      axi_write(accesses[id].address, accesses[id].data, accesses[id].strobe, accesses[id].order,
                accesses[id].phase, response, done);
      accesses[id].response = response;
      accesses[id].done = done;
      judge_access(id);
      accesses[id].finished = 1'b1;
    end
  end

  initial begin : read_agent
    int id;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    forever begin
      while (read_requests.size() == 0)
        @(posedge core_clk);
      id = read_requests.pop_front();
      axi_read(accesses[id].address, accesses[id].phase, data, response, done);
      accesses[id].response = response;
      accesses[id].read_data = data;
      accesses[id].done = done;
      judge_access(id);
      accesses[id].finished = 1'b1;
    end
  end

  task automatic wait_access(int id);
    while (!accesses[id].finished)
      @(posedge core_clk);
  endtask

  // Write, then check the response against the map
  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                int order = TOGETHER, int phase = 0);
    wait_access(post_access(1'b1, address, data, strobe, order, phase, JUDGE_MAP, 0));
  endtask

  // Read, then check the response and the value against the map
  task automatic check_register(logic [15:0] address, int phase = 0);
    wait_access(post_access(1'b0, address, '0, 4'hF, TOGETHER, phase, JUDGE_MAP, 0));
  endtask

  // Read a live count and compare it with the scoreboard's
  task automatic expect_register(logic [15:0] address, int value);
    wait_access(post_access(1'b0, address, '0, 4'hF, TOGETHER, 0, JUDGE_VALUE, value));
  endtask

  // Read without judging, for accesses cut by a reset
  task automatic read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int id;
    id = post_access(1'b0, address, '0, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    wait_access(id);
    data = accesses[id].read_data;
    response = accesses[id].response;
    done = accesses[id].done;
  endtask

  function automatic logic [15:0] slice_register(int slice, logic [15:0] offset);
    return SLICE_BASE + 16'(slice) * 16'h1000 + offset;
  endfunction

  // Common steps


  // Every output of the design, to show that a reset pin reaches none of them before a clock edge
  function automatic logic [1699:0] outputs_now();
    return {scan_out, mac_ready, up_valid, up_data, up_sop, up_eop, up_bytes, up_slice, up_port, up_class,
            up_error, up_link_ready, pt_out_valid, pt_out_data, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  // Change a reset pin between clock edges, and check that no output moves with it
  task automatic drive_reset_pin(bit core, bit level);
    logic [1699:0] earlier;
    earlier = outputs_now();
    if (core)
      core_rst_n = level;
    else
      axi_rst_n = level;
    #(0.05);
    if (outputs_now() !== earlier)
      fail($sformatf("an output changed with the %s reset pin, before any clock edge", core ? "core" : "AXI"));
  endtask

  task automatic start_up();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int waited;
    reset_register_model();

    // Hold both resets for RESET_CYCLES of the slower clock
    wait_cycles(2 * RESET_CYCLES + 2);
    #(0.37);
    drive_reset_pin(1'b0, 1'b1);
    drive_reset_pin(1'b1, 1'b1);

    // Wait for the slices to rebuild their free lists
    waited = 0;
    while (mac_ready != 8'hFF || !up_link_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * INIT_CYCLES) begin
        fail("slices not ready after reset");
        break;
      end
    end
    note($sformatf("ready %0d cycles after reset", waited));

    // Find the classes per port from the first class quantum that is refused
    classes = 8;
    for (int c = 7; c >= 4; c--) begin
      read_raw(slice_register(0, CLASS_QUANTUM + 4 * c), data, response, done);
      if (response == OKAY)
        break;
      classes = c;
    end
    note($sformatf("%0d classes per port", classes));
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(0.37);
    drive_reset_pin(1'b1, 1'b0);
    note("core reset asserted");
    wait_cycles(cycles);
    #(0.41);
    drive_reset_pin(1'b1, 1'b1);
    note("core reset released");
  endtask

  task automatic pulse_axi_reset(int axi_cycles);
    @(posedge axi_clk);
    #(0.53);
    drive_reset_pin(1'b0, 1'b0);
    repeat (axi_cycles) @(posedge axi_clk);
    #(0.29);
    drive_reset_pin(1'b0, 1'b1);
  endtask

  // Wait until every packet has left and the uplinks are quiet, then count what is left as dropped
  task automatic drain(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(posedge core_clk);
      waited++;
      if (up_valid == 2'b00 && mac_valid == 8'h00 && all_macs_idle())
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail("traffic did not drain");
        break;
      end
    end
    for (int s = 0; s < slice_count; s++)
      for (int q = 0; q < queue_count; q++)
        while (expected[s][q].size() != 0)
          mark_dropped(expected[s][q].pop_front(), "never appeared");
    note($sformatf("drained in %0d cycles", waited));
  endtask

  function automatic bit all_macs_idle();
    for (int s = 0; s < slice_count; s++)
      if (mac_id[s] >= 0 || mac_queue[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Compare the slice counters with the scoreboard
  task automatic check_counters(int slice, bit all = 1'b1);
    expect_register(slice_register(slice, RX_PACKETS), sent_count[slice]);
    if (all) begin
      expect_register(slice_register(slice, DROP_PACKETS), drop_count[slice]);
      expect_register(slice_register(slice, ERROR_PACKETS), error_count[slice]);
      expect_register(slice_register(slice, FREE_CELLS), SLICE_CELLS);
    end
  endtask

  // Let the fabric return every credit, then read both counters
  task automatic check_credit_counters();
    int waited;
    waited = 0;
    while (fabric_idle != 2'b11 && waited < 4 * LARGE_POOL) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(4);
    for (int u = 0; u < uplink_count; u++)
      expect_register(UPLINK_CREDITS + 4 * u, credit_pool);
  endtask

  // Runs

  // Watch the starts of some slices over a window, and check that each was taken every two cycles
  task automatic watch_pace(bit [SLICES-1:0] slices, int window);
    for (int s = 0; s < slice_count; s++) begin
      pace_last[s] = -1;
      pace_starts[s] = 0;
      pace_breaks[s] = 0;
      pace_widest[s] = 0;
    end
    pace_watch = slices;
    wait_cycles(window);
    pace_watch = '0;
    for (int s = 0; s < slice_count; s++) begin
      if (!slices[s])
        continue;
      note($sformatf("slice %0d: %0d starts in %0d cycles, widest gap %0d cycles", s, pace_starts[s], window,
                     pace_widest[s]));
      if (pace_starts[s] < window / 2 - 1 || pace_breaks[s] != 0)
        fail($sformatf("slice %0d taken %0d times in %0d cycles, %0d gaps other than two cycles", s,
                       pace_starts[s], window, pace_breaks[s]));
    end
  endtask

  task automatic run_workload();
    longint start_edge;
    longint start_words;
    longint window;
    real rate;
    credit_pool = LARGE_POOL;
    passthrough_percent = 100;
    start_up();

    note("all 64 ports at line rate with 64-byte packets");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 100, MIX_SMALL);
    wait_cycles(300);

    // With every slice backlogged and ready, and no min profile, each take is of the slice after the one
    // chosen last
    window = 2000;
    start_edge = edge_count;
    start_words = uplink_words;
    note("steady window starts");
    check_rotation = 1'b1;
    wait_cycles(int'(window));
    check_rotation = 1'b0;
    rate = real'(uplink_words - start_words) / real'(window);
    note($sformatf("%0d words in %0d cycles", uplink_words - start_words, window));
    if (rotation_breaks != 0)
      fail($sformatf("%0d packets in the window did not follow round-robin order over the slices", rotation_breaks));
    $display("FIGURE uplink_words_per_cycle %.4f", rate);
    $display("FIGURE window_start_ns %.1f", start_edge * period_ns);
    $display("FIGURE window_end_ns %.1f", edge_count * period_ns);
    stop_all_traffic();

    // Empty every queue, so the slices below meet no backlog and the counters hold the whole pool
    drain(6000);

    // One slice sending 64-byte packets back to back on one queue must be taken every two cycles
    note("one slice, 64-byte packets back to back");
    start_traffic(3, 200, MIX_SMALL, 17);
    wait_cycles(100);
    watch_pace(8'b0000_1000, 400);

    // Two such slices must fill both uplinks
    note("two slices, 64-byte packets back to back");
    start_traffic(6, 200, MIX_SMALL, 42);
    wait_cycles(100);
    window = 600;
    start_words = uplink_words;
    watch_pace(8'b0100_1000, int'(window));
    rate = real'(uplink_words - start_words) / real'(window);
    note($sformatf("%0d words in %0d cycles", uplink_words - start_words, window));
    $display("FIGURE two_slice_words_per_cycle %.4f", rate);
    if (rate < 1.99)
      fail($sformatf("two slices with 64-byte packets gave %.4f words per cycle, not 2.0", rate));
    stop_all_traffic();
    drain(2000);
  endtask

  // Send one packet at an empty queue and wait until it has started on an uplink
  task automatic latency_trial(int slice, int port, int class_index, int length);
    int id;
    int waited;
    id = new_packet(slice, length, port, class_index % classes, NORMAL);
    packets[id].trial = 1'b1;
    trials_sent++;
    packets[id].not_before = edge_count + 1;
    mac_queue[slice].push_back(id);
    waited = 0;
    while (packets[id].first_cycle < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("latency trial packet %0d never reached an uplink", id));
        break;
      end
    end
  endtask

  task automatic wait_slice_idle(int slice);
    int waited;
    waited = 0;
    while (slice_busy(slice) || mac_id[slice] >= 0 || mac_queue[slice].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("slice %0d never became idle", slice));
        break;
      end
    end
  endtask

  // Wait for a first word of the given slice on an uplink, then the phase
  task automatic align_to_slice(int slice, int phase);
    longint seen;
    seen = last_first_word[slice];
    for (int i = 0; i < 100 && last_first_word[slice] == seen; i++)
      @(posedge core_clk);
    wait_cycles(phase);
  endtask

  // Bank of word k of a packet whose first cell came from the given free list
  function automatic int word_bank(int first_list, int k);
    return 2 * (k % 2) + (first_list + k / 2) % 2;
  endfunction

  // Give the first cycle in which a slice may show the arriving packet as its next offer: its
  // first four words in the cell buffer, with the slice's reader streaming the packet before it.
  // An accepted word leaves the ingress register and then the write buffer, so word i can be
  // written in cycle accept+i+2 at the earliest. A word is read three cycles before it is on up_,
  // and a bank that the reader uses takes no write in that cycle.
  function automatic longint first_words_in_buffer(int arriving, int first_list, int streamed,
                                                   int streamed_list);
    int pending_words[$];
    int written = 0;
    int first_words = packets[arriving].stated_words < 4 ? packets[arriving].stated_words : 4;
    longint last_write = 0;
    longint x = packets[arriving].accept_cycle + 2;
    while (written < first_words) begin
      bit bank_used[4] = '{0, 0, 0, 0};
      longint read_word = x + 3 - packets[streamed].first_cycle;
      int waiting[$];
      if (read_word >= 0 && read_word < packets[streamed].stated_words)
        bank_used[word_bank(streamed_list, int'(read_word))] = 1;
      if (x - packets[arriving].accept_cycle - 2 < first_words)
        pending_words.push_back(int'(x - packets[arriving].accept_cycle - 2));

      // Write the oldest waiting word of each free bank
      foreach (pending_words[j]) begin
        int bank = word_bank(first_list, pending_words[j]);
        if (bank_used[bank]) begin
          waiting.push_back(pending_words[j]);
        end else begin
          bank_used[bank] = 1;
          written++;
          last_write = x;
        end
      end
      pending_words = waiting;
      x++;
    end
    return last_write + 1;
  endfunction

  // Start a 1,500-byte packet on the slice, and send another one near the end of its read-out
  task automatic arrival_during_readout(int slice, int phase, inout int delayed);
    int streamed;
    int arriving;
    int waited;
    longint ready;
    streamed = send(slice, 1500, 1, 0, edge_count + 1);
    waited = 0;
    while (packets[streamed].first_cycle < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (packets[streamed].first_cycle < 0) begin
      fail($sformatf("packet %0d never reached an uplink", streamed));
      return;
    end
    arriving = send(slice, 1500, 2, 0, packets[streamed].first_cycle + 30 + phase);
    waited = 0;
    while (packets[arriving].first_cycle < 0 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (packets[arriving].first_cycle < 0) begin
      fail($sformatf("packet %0d never reached an uplink", arriving));
      return;
    end
    wait_slice_idle(slice);

    // Both packets start on list 0, since every packet since the reset has 24 cells
    ready = first_words_in_buffer(arriving, 0, streamed, 0);
    if (ready > packets[arriving].accept_cycle + 6)
      delayed++;
    note($sformatf("phase %0d: SOP accepted in cycle %0d, first four words written by cycle %0d, first word on uplink %0d in cycle %0d",
                   phase, packets[arriving].accept_cycle, ready, packets[arriving].uplink,
                   packets[arriving].first_cycle));
    if (packets[arriving].first_cycle < ready + TAKE_TO_UPLINK + 2)
      fail($sformatf("packet %0d started in cycle %0d, before its first four words were written (cycle %0d) and offered",
                     arriving, packets[arriving].first_cycle, ready));
  endtask

  task automatic run_latency();
    int trial;
    int slice;
    int delayed;
    credit_pool = LARGE_POOL;
    start_up();
    for (int s = 0; s < slice_count; s++)
      last_first_word[s] = -1;

    // Sweep an arrival across the end of the same slice's read-out, before any other packet
    note("1,500-byte packets arriving at twelve phases of the same slice's read-out");
    delayed = 0;
    for (trial = 0; trial < 12; trial++)
      arrival_during_readout(2, trial, delayed);
    note($sformatf("%0d of 12 phases delayed a first word behind the reader", delayed));
    if (delayed == 0)
      fail("bench: no phase made a first word wait for the slice's reader");

    // Idle uplinks, arrival phase swept against the cycle count
    note("empty queues, both uplinks idle");
    for (trial = 0; trial < 16; trial++) begin
      wait_cycles(3 + trial % 4);
      latency_trial(trial % 8, (3 * trial) % 8, (5 * trial) % 8, 64);
      wait_slice_idle(trial % 8);
    end

    // A large packet streams on one uplink while small ones arrive in other slices
    note("large packet at an empty queue, then small ones beside it");
    latency_trial(0, 2, 1, LARGEST_PACKET);
    for (trial = 0; trial < 10; trial++) begin
      slice = 1 + trial % 7;
      wait_cycles(2 + trial % 5);
      latency_trial(slice, trial % 8, (trial + 3) % 8, 64);
      wait_slice_idle(slice);
    end
    wait_slice_idle(0);

    // One slice sends back to back on one uplink, and trials are aligned to its takes
    note("one slice streaming back to back, trials aligned to its packets");
    start_traffic(7, 200, MIX_SMALL);
    wait_cycles(40);
    for (trial = 0; trial < 16; trial++) begin
      slice = trial % 7;
      align_to_slice(7, trial % 8);
      latency_trial(slice, (5 * trial) % 8, trial % 8, 64);
      wait_slice_idle(slice);
    end
    for (trial = 0; trial < 2; trial++) begin
      slice = 3 + 2 * trial;
      align_to_slice(7, 1 + trial);
      latency_trial(slice, 7 - trial, 2 + trial, LARGEST_PACKET);
      wait_slice_idle(slice);
    end
    stop_traffic(7);
    drain(2000);

    note($sformatf("worst empty-queue latency %0d cycles over %0d trials, bound %0d", worst_latency, trials_seen,
                   LATENCY_BOUND));
    $display("FIGURE empty_queue_latency_cycles %0d", worst_latency);
    if (trials_seen != trials_sent)
      fail($sformatf("%0d of %0d latency trials measured", trials_seen, trials_sent));
    for (int s = 0; s < slice_count; s++)
      check_counters(s, s == 0);
  endtask

  // Every large packet must start within one round of the other slices' quanta, plus the wait for its
  // uplink's credits (the packet on it and the round trip), plus the empty-queue latency.
  localparam int LARGE_WAIT_BOUND = LATENCY_BOUND + (SLICES - 1) * (LARGEST_WORDS + 2) / 2 + LARGEST_WORDS
                                    + ROUND_TRIP;

  // Saturate both uplinks with 9,216-byte packets among small ones. With a pool of 288 + R words no packet
  // waits for credits, so an uplink is idle only in a cycle in which the other one starts a packet (the
  // arbiter takes one packet per cycle, so two uplinks that free together start a cycle apart).
  task automatic run_jumbo_saturation();
    longint start_words;
    longint window;
    real rate;
    note("9,216-byte packets from three slices among small ones, both uplinks saturated");
    for (int s = 0; s < 4; s++)
      start_traffic(s, 25, MIX_SMALL);
    for (int s = 4; s < 7; s++)
      start_traffic(s, 200, MIX_JUMBO);
    start_traffic(7, 25, MIX_MIXED);
    wait_cycles(300);

    // The fabric has returned its whole pool before the window: all it owes is in flight
    for (int u = 0; u < uplink_count; u++)
      if (credit_pool + words_on[u] - credit_pulses[u] > FABRIC_DELAY + 2)
        fail($sformatf("fabric of uplink %0d still owes %0d credits", u, credit_pool + words_on[u] - credit_pulses[u]));

    window = 1500;
    start_words = uplink_words;
    jumbo_starts = 0;
    for (int u = 0; u < uplink_count; u++)
      idle_cycles[u] = 0;
    count_idle = 1'b1;
    wait_cycles(int'(window));
    count_idle = 1'b0;
    rate = real'(uplink_words - start_words) / real'(window);
    note($sformatf("%0d words and %0d packets of 9,216 bytes in %0d cycles, %0d and %0d idle cycles unexplained",
                   uplink_words - start_words, jumbo_starts, window, idle_cycles[0], idle_cycles[1]));
    $display("FIGURE credits_uplink_words_per_cycle %.4f", rate);
    if (jumbo_starts < 4)
      fail($sformatf("only %0d packets of 9,216 bytes started in the window", jumbo_starts));
    for (int u = 0; u < uplink_count; u++)
      if (idle_cycles[u] != 0)
        fail($sformatf("uplink %0d idle in %0d cycles with a pool of 288 + R words", u, idle_cycles[u]));
    stop_all_traffic();
    drain(6000);
  endtask

  // Let uplink u's fabric send one held credit in the given cycle
  task automatic release_one_credit(int u, longint cycle);
    while (edge_count < cycle - 1)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    credit_hold[u] = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    credit_hold[u] = 1'b1;
  endtask

  // Wait for every credit of both fabrics to be back in the counters, then hold them
  task automatic gather_credits();
    int waited;
    credit_hold = 2'b00;
    waited = 0;
    while ((fabric_idle != 2'b11 || up_valid != 2'b00) && waited < 4 * LARGE_POOL) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(4);
    #(DRIVE_DELAY);
    credit_hold = 2'b11;
    for (int u = 0; u < uplink_count; u++)
      if (credit_pulses[u] - credit_used[u] != credit_pool)
        fail($sformatf("uplink %0d holds %0d credits at rest, not the pool of %0d", u,
                       credit_pulses[u] - credit_used[u], credit_pool));
  endtask

  // Send one packet at an idle slice in a cycle of the same alignment as earlier trials, and wait until it
  // has left the uplink
  task automatic send_at_rest(int slice, int length, int queue, output int id);
    longint due;
    wait_slice_idle(slice);
    due = ((edge_count + 20) / 8) * 8;
    id = send(slice, length, queue / 8, queue % 8, due);
    while (packets[id].state != SENT && edge_count < due + 2 * LARGEST_WORDS)
      @(posedge core_clk);
    if (packets[id].state != SENT)
      fail($sformatf("packet %0d of slice %0d never left", id, slice));
    else if (packets[id].accept_cycle != due)
      fail($sformatf("packet %0d accepted in cycle %0d, not %0d", id, packets[id].accept_cycle, due));
  endtask

  // Both uplinks are one credit short of a packet that waits at an empty queue, and uplink 0's last credit is
  // returned in the cycle before the arbiter decides. The packet must start on uplink 0 as early as with all
  // its credits. With the credit a cycle later it must wait there.
  task automatic run_last_credit();
    int id;
    int other;
    int latency;
    int words;
    longint due;
    longint expected_start;
    longint pulse;
    words = LARGEST_WORDS;
    note("last credit returned in the cycle before the decision");

    // Measure the packet's latency with its credits in place
    gather_credits();
    send_at_rest(5, LARGEST_PACKET, 9, id);
    latency = int'(packets[id].first_cycle - packets[id].accept_cycle);
    note($sformatf("with all its credits the packet started %0d cycles after its SOP", latency));

    for (int late = 0; late < 2; late++) begin

      // Leave both uplinks one credit short of the packet, with two packets taken a cycle apart
      gather_credits();
      wait_slice_idle(2);
      wait_slice_idle(3);
      due = ((edge_count + 20) / 8) * 8;
      id = send(2, (credit_pool - words + 1) * 32, 0, 2, due);
      other = send(3, (credit_pool - words + 1) * 32, 0, 3, due);
      while ((packets[id].state != SENT || packets[other].state != SENT) && edge_count < due + 2 * LARGEST_WORDS)
        @(posedge core_clk);
      for (int u = 0; u < uplink_count; u++)
        if (credit_pulses[u] - credit_used[u] != words - 1)
          fail($sformatf("uplink %0d holds %0d credits, not one short of the packet's %0d words", u,
                         credit_pulses[u] - credit_used[u], words));

      // Send the packet and return the credit that it lacks
      wait_slice_idle(5);
      expected_start = ((edge_count + 20) / 8) * 8 + latency;
      pulse = expected_start - TAKE_TO_UPLINK - CREDIT_TO_TAKE + late;
      id = send(5, LARGEST_PACKET, 1, 1, expected_start - latency);
      release_one_credit(0, pulse);
      while (packets[id].first_cycle < 0 && edge_count < expected_start + 4 * LARGEST_WORDS)
        @(posedge core_clk);
      note($sformatf("credit %0d cycles before the start, packet started %0d cycles after its SOP",
                     expected_start - pulse, packets[id].first_cycle - packets[id].accept_cycle));
      if (pulse_history[0][pulse % 64] == pulse_history[0][(pulse - 1) % 64])
        fail($sformatf("no credit returned on uplink 0 in cycle %0d", pulse));
      if (packets[id].accept_cycle != expected_start - latency)
        fail($sformatf("packet %0d accepted in cycle %0d, not %0d", id, packets[id].accept_cycle,
                       expected_start - latency));
      if (packets[id].uplink != 0)
        fail($sformatf("packet %0d went on uplink %0d, not on uplink 0 where its last credit came", id,
                       packets[id].uplink));
      if (late == 0 && packets[id].first_cycle != expected_start)
        fail($sformatf("packet %0d with its last credit in time started in cycle %0d, not %0d", id,
                       packets[id].first_cycle, expected_start));
      if (late == 1 && packets[id].first_cycle <= expected_start)
        fail($sformatf("packet %0d started in cycle %0d, before its last credit could count", id,
                       packets[id].first_cycle));
    end
    credit_hold = 2'b00;
    drain(2000);
  endtask

  task automatic run_credits();
    int large_ids [$];
    int id;
    int wait_cycles_seen;
    int worst;
    credit_pool = LARGEST_WORDS + ROUND_TRIP;
    start_up();
    note($sformatf("credit pool %0d words per uplink", credit_pool));

    // Small packets from four slices load both uplinks past their rate
    for (int s = 0; s < 4; s++)
      start_traffic(s, 80, MIX_SMALL);
    start_traffic(7, 20, MIX_MIXED);

    // Large packets from three other slices, each into an idle slice
    for (int k = 0; k < 8; k++) begin
      wait_cycles(k == 0 ? 150 : 180);
      wait_slice_idle(4 + k % 3);
      id = send(4 + k % 3, LARGEST_PACKET, k % 8, (3 * k) % classes, edge_count + 1);
      large_ids.push_back(id);
    end
    wait_cycles(600);
    stop_all_traffic();
    note("traffic stopped");
    drain(6000);
    run_jumbo_saturation();
    run_last_credit();

    worst = 0;
    foreach (large_ids[k]) begin
      id = large_ids[k];
      if (packets[id].state != SENT)
        continue;
      wait_cycles_seen = int'(packets[id].first_cycle - packets[id].accept_cycle);
      if (wait_cycles_seen > worst)
        worst = wait_cycles_seen;
      if (wait_cycles_seen > LARGE_WAIT_BOUND)
        fail($sformatf("large packet %0d from slice %0d waited %0d cycles, bound %0d", id, packets[id].slice,
                       wait_cycles_seen, LARGE_WAIT_BOUND));
    end
    note($sformatf("longest wait of a large packet %0d cycles, bound %0d", worst, LARGE_WAIT_BOUND));
    for (int s = 0; s < slice_count; s++)
      check_counters(s, 1'b0);
    check_credit_counters();
  endtask

  // Uplink choice

  // Let each fabric return the given number of its held credits, one a cycle from the next cycle on
  task automatic return_credits(int first, int second);
    int left [UPLINKS];
    left[0] = first;
    left[1] = second;
    #(DRIVE_DELAY);
    while (left[0] > 0 || left[1] > 0) begin
      for (int u = 0; u < uplink_count; u++) begin
        credit_hold[u] = left[u] <= 0;
        if (left[u] > 0)
          left[u]--;
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    credit_hold = 2'b11;
  endtask

  function automatic int credits_held(int u);
    return int'(credit_pulses[u] - credit_used[u]);
  endfunction

  // Return credits until the uplinks hold the given numbers, and let the last ones count. The fabric then
  // holds its credits and no packet moves, so each UPLINK_CREDITS register must read its own uplink's count;
  // the numbers differ between the uplinks in most cases, so a read of the other uplink's counter shows.
  task automatic hold_credits(int first, int second);
    if (credits_held(0) > first || credits_held(1) > second)
      fail($sformatf("uplinks hold %0d and %0d credits, more than %0d and %0d", credits_held(0), credits_held(1),
                     first, second));
    return_credits(first - credits_held(0), second - credits_held(1));
    wait_cycles(CREDIT_TO_TAKE + 1);
    note($sformatf("uplinks hold %0d and %0d credits", credits_held(0), credits_held(1)));
    for (int u = 0; u < uplink_count; u++)
      expect_register(UPLINK_CREDITS + 4 * u, credits_held(u));
    note($sformatf("UPLINK_CREDITS read back as uplinks %0d and %0d held", credits_held(0), credits_held(1)));
  endtask

  // Give the uplink that the plan gives a packet of the given length while the uplinks in busy stream or hold
  // other packets: the free one, or with both free the one that holds credits for all its words, uplink 0
  // when both or neither do. The latency bound applies when a free uplink holds its credits.
  function automatic int planned_uplink(int length, bit [1:0] busy, output bit prompt, output bit [1:0] holds);
    for (int u = 0; u < uplink_count; u++)
      holds[u] = credits_held(u) >= words_of(length);
    prompt = (holds & ~busy) != 2'b00;
    if (busy == 2'b00)
      return holds == 2'b10 ? 1 : 0;
    return busy[0] ? 1 : 0;
  endfunction

  // Send a packet at an idle slice's empty queue, and give its planned uplink. at_once tells whether the case
  // is meant to have a free uplink that holds its credits.
  task automatic offer_packet(int slice, int length, bit [1:0] busy, bit at_once, output int id, output int uplink);
    bit [1:0] holds;
    bit prompt;
    wait_slice_idle(slice);
    uplink = planned_uplink(length, busy, prompt, holds);
    if (prompt != at_once)
      fail($sformatf("bench: with credits %0d and %0d and busy uplinks %b, a free uplink %s the packet's credits",
                     credits_held(0), credits_held(1), busy, prompt ? "holds" : "lacks"));
    id = send(slice, length, slice, slice % classes, edge_count + 1);
    while (packets[id].accept_cycle < 0 && edge_count < packets[id].not_before + 20)
      @(posedge core_clk);
    note($sformatf("slice %0d: %0d-byte packet %0d accepted in cycle %0d, uplinks busy %b, holding its %0d words %b",
                   slice, length, id, packets[id].accept_cycle, busy, words_of(length), holds));
  endtask

  // Check that the packet showed up_sop on the planned uplink by t+14, waiting at most until the given cycle
  task automatic expect_prompt(int id, int uplink, longint last = -1);
    longint bound;
    bound = packets[id].accept_cycle + LATENCY_BOUND;
    if (last < bound)
      last = bound;
    while (packets[id].first_cycle < 0 && edge_count <= last + 1)
      @(posedge core_clk);
    if (packets[id].accept_cycle < 0)
      fail($sformatf("packet %0d was never accepted", id));
    else if (packets[id].first_cycle < 0)
      fail($sformatf("packet %0d, SOP accepted in cycle %0d, has no up_sop by cycle %0d; expected on uplink %0d by cycle %0d",
                     id, packets[id].accept_cycle, edge_count - 1, uplink, bound));
    else if (packets[id].uplink != uplink || packets[id].first_cycle > bound)
      fail($sformatf("packet %0d, SOP accepted in cycle %0d, has up_sop on uplink %0d in cycle %0d (%0d cycles); expected on uplink %0d by cycle %0d",
                     id, packets[id].accept_cycle, packets[id].uplink, packets[id].first_cycle,
                     packets[id].first_cycle - packets[id].accept_cycle, uplink, bound));
    else
      note($sformatf("packet %0d on uplink %0d in cycle %0d, %0d cycles after its SOP", id, packets[id].uplink,
                     packets[id].first_cycle, packets[id].first_cycle - packets[id].accept_cycle));
  endtask

  // Check that a packet held for its credits has not started anywhere
  function automatic void expect_waiting(int id, string moment);
    if (packets[id].first_cycle >= 0)
      fail($sformatf("packet %0d held for its credits started on uplink %0d in cycle %0d, %s", id, packets[id].uplink,
                     packets[id].first_cycle, moment));
  endfunction

  // Return the held packet's missing credits on its uplink, and check that it starts there in cycle p+8
  // after the pulse p that completes them
  task automatic release_held(int id, int uplink, int missing);
    longint pulse;
    expect_waiting(id, "before its credits came");
    pulse = edge_count + missing;
    if (uplink == 0)
      return_credits(missing, 0);
    else
      return_credits(0, missing);
    while (packets[id].first_cycle < 0 && edge_count <= pulse + 8 + LATENCY_BOUND)
      @(posedge core_clk);
    if (packets[id].uplink != uplink || packets[id].first_cycle != pulse + 8)
      fail($sformatf("packet %0d held on uplink %0d has up_sop on uplink %0d in cycle %0d; expected in cycle %0d after its last credit in %0d",
                     id, uplink, packets[id].uplink, packets[id].first_cycle, pulse + 8, pulse));
    else
      note($sformatf("held packet %0d on uplink %0d in cycle %0d, its last credit in cycle %0d", id, uplink,
                     packets[id].first_cycle, pulse));
  endtask

  // Start a 9,216-byte packet from slice 2 on the planned uplink, to keep it busy
  task automatic occupy_uplink(int uplink, output int id);
    int planned;
    offer_packet(2, LARGEST_PACKET, 2'b00, 1'b1, id, planned);
    if (planned != uplink)
      fail($sformatf("bench: the credits send the long packet to uplink %0d, not %0d", planned, uplink));
    expect_prompt(id, planned);
  endtask

  // Send packets at an empty queue with each pattern of credits and busy uplinks, and check the uplink that each
  // is given and its start. In the first case uplink 0 holds 40 credits and uplink 1 holds 89 for a 1,500-byte
  // packet accepted in cycle 246, and uplink 0 gets 7 more 200 cycles later.
  task automatic run_uplink_choice();
    int id;
    int other;
    int long_id;
    int uplink;
    int held_on;
    bit prompt;
    bit [1:0] holds;
    longint arrival;
    credit_pool = LARGE_POOL;
    credit_hold = 2'b11;

    note("uplink 0 holds 40 credits and uplink 1 holds 89, 1,500-byte packet at slice 0 in cycle 246");
    arrival = 246;
    id = send(0, 1500, 0, 0, arrival);
    fork
      start_up();
      begin
        wait (core_high_edge != NEVER && up_link_ready);
        @(posedge core_clk);
        return_credits(40, 89);
      end
    join
    if (packets[id].accept_cycle != arrival)
      fail($sformatf("packet %0d accepted in cycle %0d, not %0d", id, packets[id].accept_cycle, arrival));
    if (credit_pulses[0] != 40 || credit_pulses[1] != 89)
      fail($sformatf("the fabric returned %0d and %0d credits, not 40 and 89", credit_pulses[0], credit_pulses[1]));
    uplink = planned_uplink(1500, 2'b00, prompt, holds);
    if (uplink != 1 || !prompt)
      fail("bench: the plan's rule does not send the packet to uplink 1 at once");
    while (edge_count < arrival + 199)
      @(posedge core_clk);
    return_credits(7, 0);
    expect_prompt(id, uplink, arrival + 400);

    note("only uplink 0 holds the packet's credits");
    restart_core();
    hold_credits(89, 40);
    offer_packet(0, 1500, 2'b00, 1'b1, id, uplink);
    expect_prompt(id, uplink);

    note("both uplinks hold exactly the packet's credits");
    restart_core();
    hold_credits(47, 47);
    offer_packet(0, 1500, 2'b00, 1'b1, id, uplink);
    expect_prompt(id, uplink);

    note("neither uplink holds the packet's credits, then uplink 1 gets them first");
    restart_core();
    hold_credits(46, 47);
    offer_packet(0, 1520, 2'b00, 1'b0, id, held_on);
    wait_cycles(30);
    expect_waiting(id, "with neither uplink holding its credits");
    return_credits(0, 2);
    wait_cycles(30);
    expect_waiting(id, "on uplink 1, which it was not given");
    offer_packet(1, 64, 2'b01, 1'b1, other, uplink);
    expect_prompt(other, uplink);
    release_held(id, held_on, 2);

    // Give these packets exactly 256 words, the one length whose word count has bit 8 alone set
    note("uplink 0 busy, uplink 1 holds the packet's credits");
    restart_core();
    hold_credits(288, 256);
    occupy_uplink(0, long_id);
    offer_packet(0, 8192, 2'b01, 1'b1, id, uplink);
    expect_prompt(id, uplink);

    note("uplink 1 busy, uplink 0 holds the packet's credits");
    restart_core();
    hold_credits(256, 288);
    occupy_uplink(1, long_id);
    offer_packet(0, 8192, 2'b10, 1'b1, id, uplink);
    expect_prompt(id, uplink);

    note("uplink 0 busy with the packet's credits, uplink 1 free without them");
    restart_core();
    hold_credits(335, 10);
    occupy_uplink(0, long_id);
    offer_packet(0, 1500, 2'b01, 1'b0, id, uplink);
    while (packets[long_id].state != SENT && edge_count < packets[long_id].first_cycle + LARGEST_WORDS + 4)
      @(posedge core_clk);
    wait_cycles(30);
    expect_waiting(id, "after uplink 0 was free again");
    release_held(id, uplink, 37);

    note("uplink 1 busy with the packet's credits, uplink 0 free without them");
    restart_core();
    hold_credits(47, 336);
    occupy_uplink(1, long_id);
    offer_packet(0, 1520, 2'b10, 1'b0, id, uplink);
    while (packets[long_id].state != SENT && edge_count < packets[long_id].first_cycle + LARGEST_WORDS + 4)
      @(posedge core_clk);
    wait_cycles(30);
    expect_waiting(id, "after uplink 1 was free again");
    release_held(id, uplink, 1);

    credit_hold = 2'b00;
    drain(2000);
    check_credit_counters();
  endtask

  // With the AXI port idle, a core reset closes the AXI readies from the first AXI cycle that begins at or
  // after the second core edge after the pin is sampled low, and not before. Phase 1 lowers the pin one
  // core cycle later than phase 0, so the two phases put that edge on and off an AXI edge.
  task automatic check_core_reset_edges(int phase);
    longint edge_seen;
    bit open;
    int waited;
    @(posedge axi_clk);
    if (phase != 0)
      @(posedge core_clk);
    #(0.37);
    drive_reset_pin(1'b1, 1'b0);
    for (int k = 0; k < 4; k++) begin
      @(posedge axi_clk);
      edge_seen = edge_count;
      #(0.05);
      open = s_axi_awready && s_axi_wready && s_axi_arready;
      if (edge_seen < core_low_edge + 2 && !open)
        fail($sformatf("AXI readies low in an AXI cycle that began %0d core edges after the core reset pin was sampled low",
                       edge_seen - core_low_edge));
    end
    wait_cycles(2);
    #(0.41);
    drive_reset_pin(1'b1, 1'b1);

    // Wait for the core to initialize, then access it in the first AXI cycle it allows
    waited = 0;
    while (!(s_axi_awready && s_axi_arready) && waited < 4 * INIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("AXI readies high %0d cycles after the core reset pin rose", waited));
    check_register(SLICE_QUANTUM + 4 * phase);
    write_register(MIN_RATE + 4 * phase, 100 + phase);
    check_register(MIN_RATE + 4 * phase);
  endtask

  function automatic bit long_packet_on_uplink();
    for (int u = 0; u < uplink_count; u++)
      if (up_id[u] >= 0 && packets[up_id[u]].stated_words - up_index[u] > 16)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_core_reset();
    int read_id;
    int write_id;
    int first_read_id;
    int waited;
    longint release_edge;
    credit_pool = LARGE_POOL;
    start_up();

    // Leave non-default settings that the reset must clear
    write_register(SLICE_QUANTUM + 4 * 2, 20000);
    write_register(MAX_RATE + 4 * 1, 30000);
    write_register(MIN_BURST + 4 * 6, 777);
    write_register(slice_register(3, CLASS_QUANTUM + 4 * (8 + 1 % classes)), 30000);
    write_register(slice_register(5, QUEUE_THRESHOLD + 4 * 3), 100);

    note("traffic on every slice");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 40, MIX_MIXED);
    wait_cycles(500);

    // Reset for the shortest time allowed, with the MACs in mid-packet, a long packet on an uplink and a
    // slice read just accepted. The core cannot answer that read before it is in reset, so it is refused.
    waited = 0;
    while (!long_packet_on_uplink() && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 2000)
      fail("no long packet on an uplink");
    read_accepted_edge = -1;
    read_id = post_access(1'b0, slice_register(4, FREE_CELLS), '0, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    while (read_accepted_edge < 0)
      @(posedge core_clk);
    cut_packets = 0;
    pulse_core_reset(8);
    release_edge = edge_count;

    // Offer a packet on every cut slice, a write and a read in the first cycle after the reset
    for (int s = 1; s < slice_count; s += 2)
      void'(send(s, 64 + 32 * s, s, s % classes, release_edge));
    write_id = post_access(1'b1, SLICE_QUANTUM + 4 * 6, 25000, 4'hF, TOGETHER, 0, JUDGE_MAP, 0);
    first_read_id = post_access(1'b0, slice_register(6, PORT_QUANTUM + 4 * 2), '0, 4'hF, TOGETHER, 0, JUDGE_MAP, 0);
    wait_access(write_id);
    wait_access(first_read_id);
    note($sformatf("first write after the reset accepted %0d cycles after release", write_accepted_edge - release_edge));
    if (!accesses[write_id].done || !accesses[first_read_id].done)
      fail("an access in the first cycle after the core reset was not served");
    wait_access(read_id);
    if (!accesses[read_id].done || accesses[read_id].response !== SLVERR || accesses[read_id].read_data !== 0)
      fail($sformatf("read accepted as the core reset began answered %b with %h", accesses[read_id].response,
                     accesses[read_id].read_data));
    if (cut_packets == 0)
      fail("the core reset cut no packet on an uplink");

    // Check that every setting is back at its default
    check_register(SLICE_QUANTUM + 4 * 2);
    check_register(MAX_RATE + 4 * 1);
    check_register(MIN_BURST + 4 * 6);
    check_register(SLICE_QUANTUM + 4 * 6);
    check_register(slice_register(3, CLASS_QUANTUM + 4 * (8 + 1 % classes)));
    check_register(slice_register(5, QUEUE_THRESHOLD + 4 * 3));

    note("traffic after the reset");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 40, MIX_MIXED);
    wait_cycles(500);
    stop_all_traffic();
    drain(4000);
    for (int s = 0; s < slice_count; s++)
      check_counters(s, s % 2 == 1);
    check_credit_counters();

    // Reset the core with a write and a read accepted and not yet answered, and expect SLVERR for both
    note("core reset with a write and a read outstanding");
    write_accepted_edge = -1;
    read_accepted_edge = -1;
    write_id = post_access(1'b1, slice_register(5, PORT_QUANTUM + 4 * 3), 20000, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    read_id = post_access(1'b0, slice_register(2, FREE_CELLS), '0, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    while (write_accepted_edge < 0 || read_accepted_edge < 0)
      @(posedge core_clk);
    pulse_core_reset(8);
    wait_access(write_id);
    wait_access(read_id);
    if (!accesses[write_id].done || accesses[write_id].response !== SLVERR)
      fail($sformatf("write outstanding at the core reset answered %b", accesses[write_id].response));
    if (!accesses[read_id].done || accesses[read_id].response !== SLVERR || accesses[read_id].read_data !== 0)
      fail($sformatf("read outstanding at the core reset answered %b with %h", accesses[read_id].response,
                     accesses[read_id].read_data));
    check_register(slice_register(5, PORT_QUANTUM + 4 * 3));

    note("core resets on an idle AXI port, at both AXI phases");
    check_core_reset_edges(0);
    check_core_reset_edges(1);
  endtask

  // With the port idle, the readies follow the synchronized AXI reset on both edges, and only it
  task automatic check_axi_reset_edges();
    int waited;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("AXI readies not all high on an idle port");
    #(0.43);
    drive_reset_pin(1'b0, 1'b0);
    @(posedge axi_clk);
    #(0.05);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("AXI readies fell before the AXI reset passed its synchronizer");
    @(posedge axi_clk);
    #(0.05);
    if (s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI readies high once the synchronized AXI reset is low");
    repeat (6) @(posedge axi_clk);
    #(0.29);
    drive_reset_pin(1'b0, 1'b1);
    @(posedge axi_clk);
    #(0.05);
    if (s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI readies rose before the AXI reset release passed its synchronizer");
    waited = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && waited < 10) begin
      @(posedge axi_clk);
      #(0.05);
      waited++;
    end
    if (waited == 10)
      fail("AXI readies not high again on an idle port after the AXI reset");
    note($sformatf("AXI readies high %0d AXI cycles after the release passed the synchronizer", waited + 1));
  endtask

  // Values of a quantum with every bit of one inverted in the other, to see a write applied in part
  localparam int PATTERN_LOW = 10922;
  localparam int PATTERN_HIGH = 54613;

  // Let axi_rst_n fall in a chosen core cycle after a write is posted. The write is driven at the second
  // AXI edge after the post and transferred at the next one, so the offsets cover a reset that reaches
  // the slave before the request is raised, while the core holds it, and after the core has answered.
  task automatic cut_write(logic [15:0] address, int offset, output bit applied);
    int id;
    int read_id;
    int other_id;
    int value;
    logic [15:0] other;
    write_register(address, PATTERN_LOW);
    @(posedge axi_clk);
    #(0.2);
    id = post_access(1'b1, address, PATTERN_HIGH, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    repeat (offset) @(posedge core_clk);
    #(0.3);
    drive_reset_pin(1'b0, 1'b0);
    repeat (8) @(posedge axi_clk);
    #(0.29);
    drive_reset_pin(1'b0, 1'b1);

    // Read the register and write another one in the first cycle after the reset
    other = MAX_BURST + 16'(4 * (offset % SLICES));
    read_id = post_access(1'b0, address, '0, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
    other_id = post_access(1'b1, other, 1000 + offset, 4'hF, TOGETHER, 0, JUDGE_MAP, 0);
    wait_access(id);
    wait_access(read_id);
    wait_access(other_id);
    value = int'(accesses[read_id].read_data);
    if (!accesses[read_id].done || accesses[read_id].response !== OKAY
        || (value != PATTERN_LOW && value != PATTERN_HIGH))
      fail($sformatf("write to %h cut by the AXI reset %0d cycles after it was posted left %0d (response %b)",
                     address, offset, value, accesses[read_id].response));
    if (!accesses[other_id].done)
      fail("write in the first cycle after the AXI reset not served");
    applied = value == PATTERN_HIGH;
    model_write(address, value);
  endtask

  task automatic run_axi_reset();
    int id;
    logic [15:0] stale_address;
    logic [15:0] fresh_address;
    logic [15:0] address;
    int applied_count;
    int dropped_count;
    bit applied;
    credit_pool = LARGE_POOL;
    start_up();
    check_axi_reset_edges();

    // Give each register a value of its own
    for (int s = 0; s < slice_count; s++)
      write_register(SLICE_QUANTUM + 4 * s, 10000 + 1000 * s);
    stale_address = slice_register(6, CLASS_QUANTUM + 4 * (8 * 5 + 3 % classes));
    fresh_address = slice_register(2, PORT_QUANTUM + 4 * 1);
    write_register(stale_address, 23456);
    write_register(fresh_address, 34567);
    write_register(MAX_BURST + 4 * 3, 54321);

    note("traffic on every slice");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 40, MIX_MIXED);
    wait_cycles(100);

    // Reset the AXI domain at several points of a slice read, then read another register at once
    for (int k = 0; k < 5; k++) begin
      read_accepted_edge = -1;
      id = post_access(1'b0, stale_address, '0, 4'hF, TOGETHER, 0, JUDGE_NONE, 0);
      while (read_accepted_edge < 0)
        @(posedge core_clk);
      repeat (k) @(posedge axi_clk);
      pulse_axi_reset(8);
      wait_access(id);
      note($sformatf("AXI reset %0d AXI cycles after a read was accepted", k));
      check_register(fresh_address);
      check_register(SLICE_QUANTUM + 4 * k);
    end

    // Reset the AXI domain at each core cycle of a write's crossing, to a top and to a slice register.
    // Each write takes effect entirely or not at all.
    applied_count = 0;
    dropped_count = 0;
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0)
        address = SLICE_QUANTUM + 16'(4 * ((k / 2) % SLICES));
      else
        address = slice_register(k / 2, CLASS_QUANTUM + 16'(4 * (8 * (k / 2) + k % classes)));
      cut_write(address, k / 2, applied);
      if (applied)
        applied_count++;
      else
        dropped_count++;
    end
    note($sformatf("writes cut by the AXI reset: %0d applied, %0d not", applied_count, dropped_count));
    if (applied_count == 0 || dropped_count == 0)
      fail("the AXI resets did not fall on both sides of a write's crossing");

    // Check that the configuration is intact
    for (int s = 0; s < slice_count; s++) begin
      check_register(SLICE_QUANTUM + 4 * s);
      check_register(MAX_BURST + 4 * s);
    end
    check_register(stale_address);
    check_register(fresh_address);
    check_register(MAX_BURST + 4 * 3);

    stop_all_traffic();
    drain(4000);
    for (int s = 0; s < slice_count; s++)
      check_counters(s, s == 2);
  endtask

  logic [15:0] unmapped_top [7] = '{16'h0020, 16'h003C, 16'h00C0, 16'h0108, 16'h0200, 16'h4000, 16'h7FFC};

  task automatic run_config();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int order;
    int phase;
    int id;
    int held;
    int q;
    int pick;
    logic [15:0] address;
    credit_pool = LARGE_POOL;
    credit_hold = 2'b11;
    start_up();

    // Reset values of the top registers
    note("top registers at reset");
    for (int s = 0; s < slice_count; s++) begin
      check_register(SLICE_QUANTUM + 4 * s, s % 2);
      check_register(MIN_RATE + 4 * s, (s + 1) % 2);
    end
    for (int s = 0; s < slice_count; s += 3) begin
      check_register(MIN_BURST + 4 * s);
      check_register(MAX_RATE + 4 * s, 1);
      check_register(MAX_BURST + 4 * s);
    end

    // Range limits, read back after each write
    note("range limits and refused writes");
    for (int k = 0; k < 10; k++) begin
      address = k < 3 ? SLICE_QUANTUM + 4 * (3 * k + 1) : MIN_RATE + 4 * (2 * k + 1);
      order = k % 3;
      phase = k % 2;
      if (address < MIN_RATE) begin
        write_register(address, QUANTUM_MIN - 1, 4'hF, order, phase);
        write_register(address, QUANTUM_MAX + 1, 4'hF, (order + 1) % 3, 1 - phase);
        write_register(address, QUANTUM_MAX, 4'hF, (order + 2) % 3, phase);
        check_register(address, 1 - phase);
        write_register(address, QUANTUM_MIN, 4'hF, order, 1 - phase);
      end else begin
        write_register(address, FIELD16_MAX + 1, 4'hF, order, phase);
        write_register(address, 32'h8000_0000 | 12345, 4'hF, (order + 1) % 3, 1 - phase);
        write_register(address, FIELD16_MAX, 4'hF, (order + 2) % 3, phase);
        check_register(address, 1 - phase);
        write_register(address, 4321 + k, 4'hF, order, 1 - phase);
      end
      check_register(address, phase);
    end
    write_register(SLICE_QUANTUM + 4 * 5, 30000, 4'hF, ADDRESS_FIRST, 1);
    write_register(SLICE_QUANTUM + 4 * 5, 40000, 4'b0111, DATA_FIRST, 0);
    write_register(SLICE_QUANTUM + 4 * 5, 40000, 4'b0000, TOGETHER, 1);
    check_register(SLICE_QUANTUM + 4 * 5);
    write_register(UPLINK_CREDITS, 5, 4'hF, DATA_FIRST, 1);
    write_register(UPLINK_CREDITS + 4, 5);

    // Put the bucket settings back, so no slice is held back later in the run
    for (int s = 0; s < slice_count; s++) begin
      write_register(MIN_RATE + 4 * s, 0, 4'hF, s % 3, s % 2);
      write_register(MAX_RATE + 4 * s, FIELD16_MAX, 4'hF, (s + 1) % 3, (s + 1) % 2);
      write_register(MAX_BURST + 4 * s, FIELD16_MAX, 4'hF, (s + 2) % 3, s % 2);
    end

    // Addresses outside the map
    note("unmapped addresses");
    for (int k = 0; k < 7; k++) begin
      address = unmapped_top[k];
      check_register(address, k % 2);
      write_register(address, QUANTUM_MIN, 4'hF, k % 3, (k + 1) % 2);
    end
    for (int s = 0; s < slice_count; s += 2) begin
      check_register(slice_register(s, 'h120), s % 2);
      check_register(slice_register(s, 'h410));
      check_register(slice_register(s, 'hFFC));
      write_register(slice_register(s, 'h500), QUANTUM_MIN, 4'hF, s % 3, 1);
      check_register(slice_register(s, 'h102));
      write_register(slice_register(s, 'h101), QUANTUM_MIN);
    end

    // Slice registers in every slice, with round trips that differ in length
    note("slice registers");
    for (int s = 0; s < slice_count; s++) begin
      q = 8 * ((5 * s + 3) % PORTS) + (s + 1) % classes;
      phase = s % 2;
      address = slice_register(s, CLASS_QUANTUM + 4 * q);
      check_register(address, phase);
      write_register(address, QUANTUM_MIN - 1, 4'hF, s % 3, phase);
      write_register(address, QUANTUM_MAX + 1, 4'hF, (s + 1) % 3, 1 - phase);
      write_register(address, 20000 + 1000 * s, 4'hF, (s + 2) % 3, phase);
      check_register(address, 1 - phase);
      address = slice_register(s, PORT_QUANTUM + 4 * (s % PORTS));
      write_register(address, QUANTUM_MAX, 4'hF, s % 3, 1 - phase);
      check_register(address, phase);
      write_register(address, 65536 + QUANTUM_MAX, 4'hF, (s + 1) % 3, phase);
      check_register(address, 1 - phase);
      address = slice_register(s, QUEUE_THRESHOLD + 4 * q);
      write_register(address, THRESHOLD_MAX + 1, 4'hF, s % 3, phase);
      write_register(address, 0, 4'hF, (s + 1) % 3, 1 - phase);
      check_register(address, phase);
      write_register(address, THRESHOLD_MAX, 4'hF, (s + 2) % 3, phase);
      write_register(slice_register(s, QUEUE_CELLS + 4 * q), 1, 4'hF, s % 3, phase);
      write_register(slice_register(s, RX_PACKETS), 1, 4'hF, (s + 1) % 3, 1 - phase);
      write_register(slice_register(s, FREE_CELLS), 1, 4'hF, (s + 2) % 3, phase);
      expect_register(slice_register(s, FREE_CELLS), SLICE_CELLS);
      expect_register(slice_register(s, QUEUE_CELLS + 4 * q), 0);
      if (classes < 8) begin
        write_register(slice_register(s, CLASS_QUANTUM + 4 * 7), QUANTUM_MIN, 4'hF, s % 3, phase);
        check_register(slice_register(s, QUEUE_THRESHOLD + 4 * 7), phase);
      end
    end

    // Fill one queue while the fabric holds its credits, then lower its threshold under it
    note("queue occupancy and threshold with credits held");
    q = 8 * 2 + 3 % classes;
    for (int k = 0; k < 6; k++)
      void'(send(1, 64, 2, 3 % classes, edge_count + 1));
    wait_cycles(40);
    read_raw(slice_register(1, QUEUE_CELLS + 4 * q), data, response, done);
    held = int'(data);
    if (held != 3)
      fail($sformatf("QUEUE_CELLS holds %0d cells with six queued, expected 3 (the offer, the next offer and the decision behind them have left)",
                     held));
    expect_register(slice_register(1, RX_PACKETS), 6);
    expect_register(slice_register(1, FREE_CELLS), SLICE_CELLS - 6);
    write_register(slice_register(1, QUEUE_THRESHOLD + 4 * q), held + 1);
    void'(send(1, 64, 2, 3 % classes, edge_count + 1));
    id = send(1, 64, 2, 3 % classes, edge_count + 1);
    packets[id].must_drop = 1'b1;
    wait_cycles(30);
    expect_register(slice_register(1, DROP_PACKETS), 1);
    expect_register(slice_register(1, QUEUE_CELLS + 4 * q), held + 1);
    drop_count[1]++;

    // Release the credits and let the queue drain
    credit_hold = 2'b00;
    drain(3000);
    check_counters(1);
    write_register(slice_register(1, QUEUE_THRESHOLD + 4 * q), THRESHOLD_MAX);

    // Packets whose EOP disagrees with their length, and packets that must be refused
    note("malformed packets");
    void'(send(2, 200, 1, 1, edge_count + 1, EARLY_EOP, 3));
    void'(send(2, 64, 2, 0, 0));
    void'(send(2, 300, 3, 2 % classes, 0, LATE_EOP, 0, 4));
    void'(send(2, 131, 4, 0, 0, VALID_GAP, 2, 3));
    void'(send(2, 100, 5, 1, 0, MISSING_EOP));
    void'(send(2, 64, 5, 1, 0));
    void'(send(2, 40, 6, 0, 0, BAD_LENGTH));
    void'(send(2, LARGEST_PACKET + 64, 6, 0, 0, BAD_LENGTH));
    void'(send(2, 64, 6, 0, 0));
    void'(send(2, 96, 0, 0, 0, EARLY_EOP, 1));
    if (classes < 8)
      void'(send(2, 64, 7, 7, 0, BAD_CLASS));
    void'(send(2, 64, 7, 0, 0));
    drain(3000);
    check_counters(2);

    // Reads and writes during traffic, so the slices answer after different numbers of cycles
    note("accesses during traffic");
    for (int s = 0; s < 4; s++)
      start_traffic(s, 60, MIX_MIXED);
    for (int k = 0; k < 32; k++) begin
      int s;
      s = (5 * k) % SLICES;
      pick = k % 4;
      phase = (k / 4) % 2;
      q = (7 * k) % QUEUES;
      case (pick)
        0: address = slice_register(s, CLASS_QUANTUM + 4 * q);
        1: address = slice_register(s, PORT_QUANTUM + 4 * (k % PORTS));
        2: address = slice_register(s, QUEUE_THRESHOLD + 4 * q);
        default: address = SLICE_QUANTUM + 4 * s;
      endcase
      if (k % 3 == 0)
        write_register(address, pick == 2 ? 300 + k : QUANTUM_MIN + 97 * k, 4'hF, k % 3, phase);
      check_register(address, phase);
      check_register(slice_register(s, RX_PACKETS), 1 - phase);
    end
    stop_all_traffic();
    drain(4000);
    for (int s = 0; s < 4; s++)
      check_counters(s, 1'b0);
    check_credit_counters();
    note($sformatf("%0d accesses, %0d responses", access_count, axi_responses));
  endtask

  // Reset the core alone and wait for the slices and the credit counters
  task automatic restart_core();
    int waited;
    stop_all_traffic();
    pulse_core_reset(RESET_CYCLES);
    waited = 0;
    while (mac_ready != 8'hFF || !up_link_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * INIT_CYCLES) begin
        fail("slices not ready after the core reset");
        break;
      end
    end
    note($sformatf("ready %0d cycles after the core reset", waited));
  endtask

  // Keep share windows short for the bench's time budget, unless +share_window=N asks for another length
  function automatic longint share_window(longint standard);
    int window;
    if ($value$plusargs("share_window=%d", window))
      return window;
    note($sformatf("share window cut to %0d cycles for the time budget, bounds scaled to it (+share_window=N for more)",
                   standard));
    return standard;
  endfunction

  // Count the bytes of each slice's packets taken in a window that opens after a lead
  task automatic count_shares(int lead, longint window);
    if (edge_count + lead + window + 2000 > watchdog_cycles)
      watchdog_cycles = edge_count + lead + window + 2000;
    wait_cycles(lead);
    for (int s = 0; s < slice_count; s++)
      share_bytes[s] = 0;
    share_start = edge_count;
    share_end = edge_count + window;
    note($sformatf("share window of %0d cycles opens", window));
    wait_cycles(int'(window) + TAKE_TO_UPLINK + 2);
  endtask

  task automatic run_shaping();
    longint window;
    longint low;
    longint high;
    longint share_bound;
    credit_pool = LARGE_POOL;
    start_up();

    // Slice 0 capped at 4 bytes per cycle, slice 5 promised 12 with a larger quantum
    write_register(MAX_RATE + 4 * 0, 4 * 1024);
    write_register(MAX_BURST + 4 * 0, 512);

    // Give slice 0 the largest quantum as well. At 9,216 bytes its deficit runs out before slice 5 ends the
    // first round, and it then waits at a full bucket, which the max-rate bound below excludes.
    write_register(SLICE_QUANTUM + 4 * 0, QUANTUM_MAX);
    write_register(SLICE_QUANTUM + 4 * 5, QUANTUM_MAX);
    write_register(MIN_RATE + 4 * 5, 12 * 1024);
    write_register(MIN_BURST + 4 * 5, 2048);

    note("all slices at line rate with 64-byte packets");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 100, MIX_SMALL);
    wait_cycles(400);
    window = 2000;
    share_start = edge_count;
    share_end = edge_count + window;
    wait_cycles(int'(window) + TAKE_TO_UPLINK + 2);
    for (int s = 0; s < slice_count; s++)
      note($sformatf("slice %0d: %0d bytes in %0d cycles", s, share_bytes[s], window));

    // A bucket never holds more than its burst, and a packet is charged only while it holds tokens, so it
    // never falls below minus one packet. Over the window the slice therefore sends its rate times the
    // window within the burst plus one packet, as long as the arbiter never leaves it waiting at a full
    // bucket (it rotates over the slices that can go).
    low = 4 * window - 512 - 64;
    high = 4 * window + 512 + 64;
    if (share_bytes[0] < low || share_bytes[0] > high)
      fail($sformatf("slice 0 sent %0d bytes under its max rate, expected %0d to %0d", share_bytes[0], low, high));
    low = 12 * window - 2048 - 64;
    if (share_bytes[5] < low)
      fail($sformatf("slice 5 sent %0d bytes under its min rate, expected at least %0d", share_bytes[5], low));

    // Backlogged slices with equal quanta stay within one quantum and two packets of each other
    share_bound = QUANTUM_MIN + 2 * 64;
    for (int a = 1; a < slice_count; a++)
      for (int b = 1; b < slice_count; b++)
        if (a != 5 && b != 5 && share_bytes[a] - share_bytes[b] > share_bound)
          fail($sformatf("slice %0d sent %0d bytes more than slice %0d", a, share_bytes[a] - share_bytes[b], b));
    stop_all_traffic();
    wait_cycles(50);

    check_min_rate();
  endtask

  // Slice 3 is promised 20 bytes a cycle among eight backlogged slices with equal quanta, well above the 8 bytes
  // a cycle of its round-robin share, so only its min bucket's priority can give it that rate
  task automatic check_min_rate();
    int slice = 3;
    int rate = 20 * 1024;
    int burst = 2000;
    int largest = 1500;
    longint window;
    longint low;
    note("core reset, then slice 3 promised 20 bytes a cycle at equal quanta");
    credit_pool = 1500;
    restart_core();
    write_register(MIN_RATE + 4 * slice, rate);
    write_register(MIN_BURST + 4 * slice, burst);

    note("every slice backlogged with packets of 64 to 1,500 bytes");
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 200, MIX_UNIFORM, -1, largest);
    window = share_window(6000);
    low = longint'(rate) * window / 1024 - burst - largest;
    note($sformatf("slice %0d must send at least rate * window / 1024 - burst - packet = %0d * %0d / 1024 - %0d - %0d = %0d bytes",
                   slice, rate, window, burst, largest, low));
    count_shares(3000, window);

    for (int s = 0; s < slice_count; s++)
      note($sformatf("slice %0d: %0d bytes in %0d cycles, %.2f a cycle", s, share_bytes[s], window,
                     real'(share_bytes[s]) / real'(window)));
    if (share_bytes[slice] < low)
      fail($sformatf("slice %0d sent %0d bytes (%.2f a cycle) in %0d cycles under a min rate of %0d, expected at least %0d",
                     slice, share_bytes[slice], real'(share_bytes[slice]) / real'(window), window, rate, low));
    stop_all_traffic();
  endtask

  // Slice scheduler reference

  // Lengths waiting in each queue, and the queues in the order the plan's rules send them
  int model_queue [SLICES][QUEUES][$];
  int model_order [SLICES][$];

  function automatic bit model_backlogged(int slice, int port, int class_index);
    return model_queue[slice][8 * port + class_index].size() != 0;
  endfunction

  function automatic bit model_port_backlogged(int slice, int port);
    for (int c = 0; c < classes; c++)
      if (model_backlogged(slice, port, c))
        return 1'b1;
    return 1'b0;
  endfunction

  // First backlogged class of a port at or after a pointer, in round-robin order
  function automatic int model_class_from(int slice, int port, int pointer);
    int class_index;
    for (int k = 0; k < classes; k++) begin
      class_index = (pointer + k) % classes;
      if (model_backlogged(slice, port, class_index))
        return class_index;
    end
    return pointer;
  endfunction

  // First backlogged port at or after a pointer, in round-robin order
  function automatic int model_port_from(int slice, int pointer);
    int port;
    for (int k = 0; k < PORTS; k++) begin
      port = (pointer + k) % PORTS;
      if (model_port_backlogged(slice, port))
        return port;
    end
    return pointer;
  endfunction

  // Apply the two-level decision rules to queues that are all filled before the first decision, from fresh
  // deficits, and list the queue of every packet sent
  function automatic void predict_order(int slice, int first_port, int first_class [PORTS], output int port_ends,
                                        output int class_ends);
    int port_deficit [PORTS];
    int class_deficit [QUEUES];
    bit class_visit [PORTS];
    int class_pointer [PORTS];
    bit port_visit;
    bit other_class;
    bit other_port;
    int port;
    int class_index;
    int q;
    int length;
    int class_effective;
    int port_effective;
    port_ends = 0;
    class_ends = 0;
    port_visit = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_deficit[p] = 0;
      class_visit[p] = 1'b0;
      class_pointer[p] = first_class[p];
    end
    for (int k = 0; k < QUEUES; k++)
      class_deficit[k] = 0;
    model_order[slice].delete();
    port = model_port_from(slice, first_port);
    class_pointer[port] = model_class_from(slice, port, class_pointer[port]);

    while (model_port_backlogged(slice, port)) begin
      class_index = class_pointer[port];
      q = 8 * port + class_index;
      length = model_queue[slice][q][0];
      other_class = 1'b0;
      for (int c = 0; c < classes; c++)
        if (c != class_index && model_backlogged(slice, port, c))
          other_class = 1'b1;
      other_port = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (p != port && model_port_backlogged(slice, p))
          other_port = 1'b1;

      // Keep a visit's deficit, or start a new visit with its quantum
      if (class_visit[port] && (class_deficit[q] >= length || other_class))
        class_effective = class_deficit[q];
      else
        class_effective = class_deficit[q] + class_quantum[slice][q];
      if (port_visit && (port_deficit[port] >= length || other_port))
        port_effective = port_deficit[port];
      else
        port_effective = port_deficit[port] + port_quantum[slice][port];

      if (class_effective >= length && port_effective >= length) begin

        // Send the head packet, and end the visits whose queues it empties
        void'(model_queue[slice][q].pop_front());
        model_order[slice].push_back(q);
        class_deficit[q] = class_effective - length;
        port_deficit[port] = port_effective - length;
        class_visit[port] = 1'b1;
        port_visit = 1'b1;
        if (!model_backlogged(slice, port, class_index)) begin
          class_deficit[q] = 0;
          class_visit[port] = 1'b0;
          class_pointer[port] = model_class_from(slice, port, class_index);
        end
        if (!model_port_backlogged(slice, port)) begin
          port_deficit[port] = 0;
          port_visit = 1'b0;
          port = model_port_from(slice, port);
          class_pointer[port] = model_class_from(slice, port, class_pointer[port]);
        end
      end else if (class_effective < length) begin

        // End the class visit and move to the port's next class
        class_ends++;
        class_deficit[q] = class_effective;
        class_visit[port] = 1'b0;
        class_pointer[port] = model_class_from(slice, port, (class_index + 1) % classes);
      end else begin

        // End the port visit and leave its class visit in progress
        port_ends++;
        port_deficit[port] = port_effective;
        port_visit = 1'b0;
        class_deficit[q] = class_effective;
        class_visit[port] = 1'b1;
        port = model_port_from(slice, (port + 1) % PORTS);
        class_pointer[port] = model_class_from(slice, port, class_pointer[port]);
      end
    end
  endfunction

  // Queue packets of one length on one queue, and give them to the reference
  function automatic void send_burst(int slice, int port, int class_index, int length, int count, longint not_before,
                                     bit reference);
    int id;
    for (int k = 0; k < count; k++) begin
      id = send(slice, length, port, class_index, not_before);
      run_ids.push_back(id);
      if (reference)
        model_queue[slice][8 * port + class_index].push_back(length);
    end
  endfunction

  task automatic wait_macs_idle(int limit);
    int waited;
    waited = 0;
    while (!all_macs_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("the MACs did not finish sending");
        break;
      end
    end
    wait_cycles(16);
  endtask

  // Every packet of the run must have reached an uplink
  function automatic void check_all_sent();
    int missing;
    missing = 0;
    foreach (run_ids[k])
      if (packets[run_ids[k]].state != SENT)
        missing++;
    if (missing != 0)
      fail($sformatf("%0d of %0d packets never reached an uplink", missing, run_ids.size()));
  endfunction

  // Ports of a slice in the scheduler run, and the heavy and light classes of ports b and c. The heavy class
  // is the lower one, so it is visited first whatever the reset value of the class pointer.
  function automatic void pick_classes(int slice, output int port_a, output int port_b, output int port_c,
                                       output int class_b [2], output int class_c [2]);
    int first;
    int second;
    port_a = slice;
    port_b = (slice + 3) % PORTS;
    port_c = (slice + 6) % PORTS;
    first = (slice + 2) % classes;
    second = (slice + 3) % classes;
    class_b[0] = first < second ? first : second;
    class_b[1] = first < second ? second : first;
    first = (slice + 1) % classes;
    second = slice % classes;
    class_c[0] = first < second ? first : second;
    class_c[1] = first < second ? second : first;
  endfunction

  // Each slice is filled behind held credits, so all its queues are backlogged when the first decision after the
  // primer is made. Port a holds two classes, and ports b and c each hold more than a port quantum over two
  // classes, so their visits end on the class and on the port deficit. The order of every packet is compared
  // with the plan's rules.
  task automatic run_scheduler();
    int port_a;
    int port_b;
    int port_c;
    int class_b [2];
    int class_c [2];
    int first_class [PORTS];
    int primer [SLICES][3];
    int port_ends;
    int class_ends;
    int id;
    int mismatch;
    longint bulk_start;
    credit_pool = LARGE_POOL;
    credit_hold = 2'b11;
    start_up();

    // Primer: three packets at an idle slice become the offer, the next offer and the decision behind them
    note("three packets per slice to fill the offer, the next offer and the decision behind them");
    for (int s = 0; s < slice_count; s++)
      for (int k = 0; k < 3; k++)
        primer[s][k] = send(s, 128, s, s % classes, 0);
    bulk_start = edge_count + 60;

    // Unequal quanta, port b at the reset value
    for (int s = 0; s < slice_count; s++) begin
      pick_classes(s, port_a, port_b, port_c, class_b, class_c);
      write_register(slice_register(s, CLASS_QUANTUM + 4 * (8 * port_a + (s + 1) % classes)), 12288);
      write_register(slice_register(s, CLASS_QUANTUM + 4 * (8 * port_b + class_b[1])), 10240);
      write_register(slice_register(s, PORT_QUANTUM + 4 * port_c), 10240 + 64 * s);
    end

    // Fill every slice behind the held credits
    note("filling three ports per slice behind held credits");
    for (int s = 0; s < slice_count; s++) begin
      pick_classes(s, port_a, port_b, port_c, class_b, class_c);
      send_burst(s, port_a, s % classes, 128, 8, bulk_start, 1'b1);
      send_burst(s, port_a, (s + 1) % classes, 192, 6, bulk_start, 1'b1);
      send_burst(s, port_b, class_b[0], 1024, 10, bulk_start, 1'b1);
      send_burst(s, port_b, class_b[1], 512, 4, bulk_start, 1'b1);
      send_burst(s, port_c, class_c[0], 960, 12, bulk_start, 1'b1);
      send_burst(s, port_c, class_c[1], 64, 3, bulk_start, 1'b1);
    end
    wait_macs_idle(3000);

    note("credits released");
    record_order = 1'b1;
    credit_hold = 2'b00;
    drain(8000);
    record_order = 1'b0;
    check_all_sent();

    // Compare each slice's order with the reference
    for (int s = 0; s < slice_count; s++) begin
      if (seen_order[s].size() < 3 || seen_order[s][0] != primer[s][0] || seen_order[s][1] != primer[s][1]
          || seen_order[s][2] != primer[s][2]) begin
        fail($sformatf("slice %0d: the primer packets did not leave first", s));
        continue;
      end

      // A port's class pointer at reset is free, so each port starts at the class it is first seen with
      for (int p = 0; p < PORTS; p++)
        first_class[p] = 0;
      for (int k = seen_order[s].size() - 1; k >= 3; k--)
        first_class[packets[seen_order[s][k]].port] = packets[seen_order[s][k]].class_index;
      first_class[s] = s % classes;
      predict_order(s, s, first_class, port_ends, class_ends);
      if (port_ends == 0 || class_ends == 0)
        fail($sformatf("slice %0d: the reference ended %0d port and %0d class visits on a deficit", s, port_ends,
                       class_ends));

      mismatch = -1;
      for (int k = 0; k < model_order[s].size() && mismatch < 0; k++) begin
        if (k + 3 >= seen_order[s].size()) begin
          mismatch = k;
        end else begin
          id = seen_order[s][k + 3];
          if (8 * packets[id].port + packets[id].class_index != model_order[s][k])
            mismatch = k;
        end
      end
      if (mismatch < 0 && seen_order[s].size() != model_order[s].size() + 3)
        mismatch = model_order[s].size();
      if (mismatch >= 0) begin
        id = mismatch + 3 < seen_order[s].size() ? seen_order[s][mismatch + 3] : -1;
        fail($sformatf("slice %0d: packet %0d after the primer came from port %0d class %0d, expected port %0d class %0d",
                       s, mismatch, id < 0 ? -1 : packets[id].port, id < 0 ? -1 : packets[id].class_index,
                       mismatch < model_order[s].size() ? model_order[s][mismatch] / 8 : -1,
                       mismatch < model_order[s].size() ? model_order[s][mismatch] % 8 : -1));
      end else begin
        note($sformatf("slice %0d: %0d packets in order, %0d port and %0d class visits ended on a deficit", s,
                       model_order[s].size(), port_ends, class_ends));
      end
    end
    for (int s = 0; s < slice_count; s++)
      check_counters(s, s % 4 == 0);
  endtask

  // Every queue of every slice holds three or four packets behind held credits, the last with a length of
  // 512 bytes or more, so links land while the queue's head is valid. QUEUE_CELLS of every queue is read while
  // nothing moves.
  task automatic run_occupancy();
    int cells [SLICES][QUEUES];
    int held_cells [SLICES];
    int sent [SLICES];
    int heavy_port;
    int heavy_class;
    int q;
    int short_count;
    int last_length;
    int heavy_lengths [3] = '{1024, 2112, 1536};
    longint bulk_start;
    credit_pool = LARGE_POOL;
    credit_hold = 2'b11;
    start_up();

    // Primer: three packets at an idle slice become the offer, the next offer and the decision behind them
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < 3; k++)
        run_ids.push_back(send(s, 64, 0, 0, 0));
      held_cells[s] = 3;
      sent[s] = 3;
      for (int k = 0; k < QUEUES; k++)
        cells[s][k] = 0;
    end
    bulk_start = edge_count + 40;

    note("filling every queue behind held credits");
    for (int s = 0; s < slice_count; s++) begin
      heavy_port = (s + 5) % PORTS;
      heavy_class = (s + 2) % classes;
      for (int k = 0; k < QUEUES; k++) begin

        // Start with the heavy queue, while every free list has room for its large packets
        q = k == 0 ? 8 * heavy_port + heavy_class : (k <= 8 * heavy_port + heavy_class ? k - 1 : k);
        if (q % 8 >= classes)
          continue;
        last_length = 512 + (37 * q + 11 * s) % 64;
        short_count = 2 + (q + s) % 2;
        send_burst(s, q / 8, q % 8, 64, short_count, bulk_start, 1'b0);
        cells[s][q] += short_count;
        sent[s] += short_count;
        if (q == 8 * heavy_port + heavy_class) begin
          for (int k2 = 0; k2 < 3; k2++) begin
            send_burst(s, q / 8, q % 8, heavy_lengths[k2], 1, bulk_start, 1'b0);
            cells[s][q] += cells_of(heavy_lengths[k2]);
            sent[s]++;
          end
        end
        send_burst(s, q / 8, q % 8, last_length, 1, bulk_start, 1'b0);
        cells[s][q] += cells_of(last_length);
        sent[s]++;
        held_cells[s] += cells[s][q];
      end
    end
    wait_macs_idle(3000);

    // Read every queue's occupancy
    note("reading QUEUE_CELLS of every queue");
    for (int s = 0; s < slice_count; s++) begin
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < classes; c++)
          expect_register(slice_register(s, QUEUE_CELLS + 4 * (8 * p + c)), cells[s][8 * p + c]);
      expect_register(slice_register(s, FREE_CELLS), SLICE_CELLS - held_cells[s]);
      expect_register(slice_register(s, RX_PACKETS), sent[s]);
      note($sformatf("slice %0d: %0d packets and %0d cells held", s, sent[s], held_cells[s]));
    end

    note("credits released");
    credit_hold = 2'b00;
    drain(8000);
    check_all_sent();
    for (int s = 0; s < slice_count; s++)
      check_counters(s, 1'b1);
  endtask

  // Send a packet alone from an idle slice, and check that it takes as many cycles to the uplink as the others
  task automatic time_lone_packet(int slice, inout int lone);
    int id;
    int latency;
    send_at_rest(slice, 64, 8 * slice, id);
    latency = int'(packets[id].first_cycle - packets[id].accept_cycle);
    if (lone >= 0 && latency != lone)
      fail($sformatf("bench: a lone packet of slice %0d took %0d cycles, not %0d like the others", slice, latency, lone));
    lone = latency;
  endtask

  // Idle slices whose packets reach the arbiter in one cycle are taken in round-robin order after the slice chosen
  // last, however long the uplinks stood free with no slice ready before. The order is judged only when every
  // contender's lone packet took as long as the others, because only then do the contenders become ready together.
  task automatic check_order_after_idle();
    int chosen_last [3] = '{5, 6, 3};
    bit [SLICES-1:0] contenders [3] = '{8'b0100_0100, 8'b1001_0010, 8'b0010_1001};
    int lone;
    int from;
    int first_slice;
    longint due;
    bit [SLICES-1:0] left;
    int ids[$];
    string seen;
    string planned;

    foreach (chosen_last[t]) begin
      note($sformatf("idle slices %b reach the arbiter together after a lone packet of slice %0d", contenders[t],
                     chosen_last[t]));

      // Time a lone packet of each contender, then of the slice to be chosen last
      lone = -1;
      for (int s = 0; s < slice_count; s++)
        if (contenders[t][s])
          time_lone_packet(s, lone);
      time_lone_packet(chosen_last[t], lone);

      // Send one packet from each contender in the same cycle
      for (int s = 0; s < slice_count; s++)
        wait_slice_idle(s);
      due = ((edge_count + 20) / 8) * 8;
      ids.delete();
      for (int s = 0; s < slice_count; s++)
        if (contenders[t][s])
          ids.push_back(send(s, 64, s, 0, due));
      foreach (ids[k])
        while (packets[ids[k]].first_cycle < 0 && edge_count < due + 200)
          @(posedge core_clk);

      // List the slices by the cycles of their first words
      seen = "";
      first_slice = -1;
      for (longint cycle = due; cycle < due + 200; cycle++)
        foreach (ids[k])
          if (packets[ids[k]].first_cycle == cycle) begin
            if (first_slice < 0)
              first_slice = packets[ids[k]].slice;
            seen = {seen, $sformatf(" %0d", packets[ids[k]].slice)};
          end

      // Check the premises of the trial
      foreach (ids[k]) begin
        if (packets[ids[k]].accept_cycle != due)
          fail($sformatf("bench: packet %0d of slice %0d accepted in cycle %0d, not %0d", ids[k], packets[ids[k]].slice,
                         packets[ids[k]].accept_cycle, due));
        if (packets[ids[k]].first_cycle < 0)
          fail($sformatf("packet %0d of slice %0d, accepted in cycle %0d, never reached an uplink", ids[k],
                         packets[ids[k]].slice, packets[ids[k]].accept_cycle));
        else if (packets[ids[k]].slice == first_slice && packets[ids[k]].first_cycle != due + lone)
          fail($sformatf("bench: the first contender taken, slice %0d, took %0d cycles, not the %0d of a lone packet",
                         first_slice, packets[ids[k]].first_cycle - due, lone));
      end

      // Work out the round-robin order from the slice chosen last
      planned = "";
      from = chosen_last[t];
      left = contenders[t];
      while (left != '0) begin
        for (int step = 1; step <= slice_count; step++)
          if (left[(from + step) % SLICES]) begin
            from = (from + step) % SLICES;
            break;
          end
        planned = {planned, $sformatf(" %0d", from)};
        left[from] = 1'b0;
      end

      note($sformatf("lone packets took %0d cycles; taken in order%s, round-robin order after slice %0d is%s", lone,
                     seen, chosen_last[t], planned));
      if (seen != planned)
        fail($sformatf("after a lone packet of slice %0d and idle cycles, slices %b were taken in order%s, not%s",
                       chosen_last[t], contenders[t], seen, planned));
    end
  endtask

  // Every slice stays backlogged with packets of just over half a quantum, so most visits leave a deficit that
  // the next one uses. Counted from an idle start, a slice that is ready in every round has sent between
  // (r - 1) quanta less one packet and r quanta during round r, so the shares of any two slices, in quanta,
  // differ by at most one plus a packet over a quantum.
  task automatic run_arbiter();
    int lengths [SLICES] = '{4700, 4660, 4760, 4620, 4700, 4680, 4740, 4640};
    real share;
    real low;
    real high;
    real bound;
    longint window;
    credit_pool = LARGE_POOL;
    start_up();

    check_order_after_idle();

    // Fill the slices while their max buckets are empty, then keep them backlogged
    note("every slice filling with an empty max bucket");
    for (int s = 0; s < slice_count; s++)
      write_register(MAX_BURST + 4 * s, 0);
    for (int s = 0; s < slice_count; s++)
      for (int n = 0; n < 16; n++)
        void'(send(s, lengths[s], (n + s) % PORTS, n % classes, 0));
    wait_cycles(350);

    window = 3900;
    share_start = edge_count;
    share_end = edge_count + window;
    note("max buckets refilled");
    for (int s = 0; s < slice_count; s++)
      write_register(MAX_BURST + 4 * s, FIELD16_MAX);
    wait_cycles(int'(share_end - edge_count) + TAKE_TO_UPLINK + 2);

    low = 1.0e9;
    high = 0.0;
    bound = 0.0;
    for (int s = 0; s < slice_count; s++) begin
      share = real'(share_bytes[s]) / real'(QUANTUM_MIN);
      if (share < low)
        low = share;
      if (share > high)
        high = share;
      if (real'(lengths[s]) / real'(QUANTUM_MIN) > bound)
        bound = real'(lengths[s]) / real'(QUANTUM_MIN);
      note($sformatf("slice %0d: %0d bytes, %.2f quanta", s, share_bytes[s], share));
    end
    bound += 1.0;
    if (low < 2.0)
      fail($sformatf("a backlogged slice sent only %.2f quanta", low));
    if (high - low > bound)
      fail($sformatf("shares of %.2f to %.2f quanta differ by more than %.2f", low, high, bound));
    stop_all_traffic();

    check_quantum_ratio();
  endtask

  // Four backlogged slices with quanta of 2q, q, q and q must share the uplinks 2:1:1:1. The heavy slice then
  // needs 2/5 of 64 bytes a cycle, within the 32 bytes a cycle of the one uplink that it can fill.
  // In round r a backlogged slice has had r - 1 or r quanta, since a carried visit misses no round, and its
  // deficit stays below one quantum and one packet. It has therefore sent more than r - 2 of its quanta less one
  // packet and at most r quanta. Over a window, two slices' shares, each in its own quanta, differ by less than
  // 4 + L/Qa + L/Qb for packets of up to L bytes. That is 4q + 1.5L bytes between half the heavy share and a
  // light share, and 4q + 2L between two light shares.
  task automatic check_quantum_ratio();
    int heavy = 2;
    int light [3] = '{0, 5, 7};
    int quantum = 12007;
    int largest = 3000;
    longint window;
    longint heavy_margin;
    longint light_margin;
    longint total;
    real light_mean;
    real ratio;
    real spread;
    note("core reset, then slice 2 at a quantum of 24,014 and slices 0, 5 and 7 at 12,007");
    credit_pool = 1000;
    restart_core();
    write_register(SLICE_QUANTUM + 4 * heavy, 2 * quantum);
    foreach (light[k])
      write_register(SLICE_QUANTUM + 4 * light[k], quantum);

    note("four slices backlogged with packets of 64 to 3,000 bytes");
    start_traffic(heavy, 200, MIX_UNIFORM, -1, largest);
    foreach (light[k])
      start_traffic(light[k], 200, MIX_UNIFORM, -1, largest);
    window = share_window(20000);
    count_shares(1000, window);

    total = share_bytes[heavy];
    light_mean = 0.0;
    foreach (light[k]) begin
      total += share_bytes[light[k]];
      light_mean += real'(share_bytes[light[k]]) / 3.0;
    end
    for (int s = 0; s < slice_count; s++)
      note($sformatf("slice %0d: %0d bytes in %0d cycles, %.2f a cycle", s, share_bytes[s], window,
                     real'(share_bytes[s]) / real'(window)));
    note($sformatf("all four: %0d bytes, %.2f a cycle; slice %0d sent %.3f of them, expected 0.4 (%.2f bytes a cycle)",
                   total, real'(total) / real'(window), heavy, real'(share_bytes[heavy]) / real'(total),
                   0.4 * real'(total) / real'(window)));

    // Judge every pair against the bound, and give the ratio that the bound allows
    heavy_margin = 4 * quantum + 3 * largest / 2;
    light_margin = 4 * quantum + 2 * largest;
    ratio = real'(share_bytes[heavy]) / light_mean;
    spread = 2.0 * real'(heavy_margin) / light_mean;
    note($sformatf("slice %0d sent %.3f times the light mean, expected 2 within %.3f", heavy, ratio, spread));
    foreach (light[k]) begin
      if (share_bytes[heavy] / 2 - share_bytes[light[k]] >= heavy_margin
          || share_bytes[light[k]] - share_bytes[heavy] / 2 >= heavy_margin)
        fail($sformatf("slice %0d at quantum %0d sent %0d bytes, slice %0d at quantum %0d sent %0d (ratio %.3f); half the first must lie within %0d bytes of the second",
                       heavy, 2 * quantum, share_bytes[heavy], light[k], quantum, share_bytes[light[k]],
                       real'(share_bytes[heavy]) / real'(share_bytes[light[k]]), heavy_margin));
      for (int j = k + 1; j < 3; j++)
        if (share_bytes[light[k]] - share_bytes[light[j]] >= light_margin
            || share_bytes[light[j]] - share_bytes[light[k]] >= light_margin)
          fail($sformatf("slices %0d and %0d at equal quanta sent %0d and %0d bytes, more than %0d apart", light[k],
                         light[j], share_bytes[light[k]], share_bytes[light[j]], light_margin));
    end
    stop_all_traffic();
  endtask

  // Each slice sends all its packets to one queue, which frees cells in the order they were taken and keeps the
  // four free lists level, so 64-byte packets fill all 512 cells. Two slices at a time then get both uplinks
  // while their packets keep arriving at 140% of line rate, just below one packet every two cycles, and the
  // empty lists refill with cells freed and taken in the same cycles.
  task automatic run_refill();
    int queue [SLICES];
    credit_pool = LARGE_POOL;
    start_up();

    // Give each slice one queue
    for (int s = 0; s < slice_count; s++)
      queue[s] = 8 * ((s + 3) % PORTS) + s % classes;

    // Fill every slice to its last cell
    note("every slice filling behind an empty max bucket");
    for (int s = 0; s < slice_count; s++)
      write_register(MAX_BURST + 4 * s, 0);
    for (int s = 0; s < slice_count; s++)
      start_traffic(s, 200, MIX_SMALL, queue[s]);
    wait_cycles(1150);
    for (int s = 0; s < slice_count; s++) begin
      expect_register(slice_register(s, FREE_CELLS), 0);
      expect_register(slice_register(s, RX_PACKETS), SLICE_CELLS);
    end

    // Drain two slices at a time while their packets keep arriving, then fill them again
    for (int first = 0; first < slice_count; first += 2) begin
      note($sformatf("slices %0d and %0d draining while packets arrive", first, first + 1));
      for (int s = first; s < first + 2; s++) begin
        stop_traffic(s);
        write_register(MAX_BURST + 4 * s, FIELD16_MAX);
      end
      for (int s = first; s < first + 2; s++)
        start_traffic(s, 140, MIX_SMALL, queue[s]);
      wait_cycles(300);
      for (int s = first; s < first + 2; s++) begin
        write_register(MAX_BURST + 4 * s, 0);
        start_traffic(s, 200, MIX_SMALL, queue[s]);
      end
    end
    wait_cycles(300);

    // Check that every slice is full again
    for (int s = 0; s < slice_count; s++)
      expect_register(slice_register(s, FREE_CELLS), 0);

    // Send everything that was admitted
    note("traffic stopped, max buckets refilled");
    stop_all_traffic();
    for (int s = 0; s < slice_count; s++)
      write_register(MAX_BURST + 4 * s, FIELD16_MAX);
    drain(6000);
    for (int s = 0; s < slice_count; s++)
      check_counters(s, 1'b1);
  endtask

  // Run selection

  task automatic finish_run();
    errors += passthrough_errors + axi_errors;
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    for (int s = 0; s < slice_count; s++) begin
      mac_id[s] = -1;
      mac_index[s] = 0;
      mac_abandon[s] = 1'b0;
      generator_on[s] = 1'b0;
      slice_cells[s] = 0;
      sent_count[s] = 0;
      drop_count[s] = 0;
      error_count[s] = 0;
      share_bytes[s] = 0;
      last_first_word[s] = -1;
      pace_last[s] = -1;
      pace_starts[s] = 0;
      pace_breaks[s] = 0;
      pace_widest[s] = 0;
      for (int q = 0; q < queue_count; q++)
        queue_cells[s][q] = 0;
    end
    for (int u = 0; u < uplink_count; u++) begin
      up_id[u] = -1;
      up_index[u] = 0;
      credit_pulses[u] = 0;
      credit_used[u] = 0;
      words_on[u] = 0;
      fabric_words[u] = 0;
      idle_cycles[u] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note("start");

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "credits": run_credits();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "config": run_config();
      "shaping": run_shaping();
      "scheduler": run_scheduler();
      "occupancy": run_occupancy();
      "arbiter": run_arbiter();
      "refill": run_refill();
      "uplink_choice": run_uplink_choice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note("done");
    finish_run();
  end

endmodule
