// Slice testbench
`timescale 1ns / 1ps

module ibuf_slice_tb;
  import ibuf_slice_tb_pkg::*;

  localparam int CELLS = 512;
  localparam int INIT_CYCLES = 128;
  localparam int READY_SLACK = 8;
  localparam int CONFIG_LIMIT = 16;
  localparam int QUANTUM_DEFAULT = 9216;
  localparam int QUANTUM_MAX = 56320;
  localparam int LIST_CELLS = 128;
  // A cell counts as free for an SOP within this many cycles of its last word's read-out
  localparam int FREE_WINDOW = 3;
  localparam int MAX_PRINTED = 40;
  localparam int DEPARTURE_LEAD = 6;
  // Decided packets not yet taken: the offer, the next offer and the decision register
  localparam int DECIDED_AHEAD = 3;
  localparam int VISIT_BACKLOG = 6;
  localparam int VISIT_GAP = 19;
  localparam int VISIT_STREAM = 300;

  // Register map
  localparam logic [11:0] CLASS_QUANTUM = 12'h000;
  localparam logic [11:0] PORT_QUANTUM = 12'h100;
  localparam logic [11:0] QUEUE_THRESHOLD = 12'h200;
  localparam logic [11:0] QUEUE_CELLS = 12'h300;
  localparam logic [11:0] RX_PACKETS = 12'h400;
  localparam logic [11:0] DROP_PACKETS = 12'h404;
  localparam logic [11:0] ERROR_PACKETS = 12'h408;
  localparam logic [11:0] FREE_CELLS = 12'h40C;

  typedef enum int {TAKE_OFF, TAKE_ASAP, TAKE_RATE} take_mode_t;
  typedef enum int {PT_IDLE, PT_RANDOM, PT_FULL} passthrough_mode_t;
  typedef enum int {IDLE, PACKET, DISCARD} ingress_state_t;

  typedef struct {
    bit valid;
    bit sop;
    bit eop;
    logic [255:0] data;
    logic [13:0] length;
    logic [2:0] port;
    logic [2:0] traffic_class;
  } beat_t;

  typedef struct {
    int ticket;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
  } config_request_t;

  typedef struct {
    bit error;
    logic [31:0] rdata;
    int cycle;
  } config_response_t;

  typedef struct {
    int sop;
    int start;
    int finish;
    int queue;
    int length;
    int words;
  } read_entry_t;

  typedef struct {
    int cycle;
    int port;
    int length;
  } take_entry_t;

  // Pins
  real period_ns = 1.111;
  logic core_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic in_valid = 0;
  logic in_ready;
  logic [255:0] in_data = 0;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [13:0] in_length = 0;
  logic [2:0] in_port = 0;
  logic [2:0] in_class = 0;
  logic offer_valid;
  logic [13:0] offer_length;
  logic [2:0] offer_port;
  logic [2:0] offer_class;
  logic offer_next_valid;
  logic [13:0] offer_next_length;
  logic take = 0;
  logic take_uplink = 0;
  logic ro_valid;
  logic [255:0] ro_data;
  logic ro_sop;
  logic ro_eop;
  logic [4:0] ro_bytes;
  logic [2:0] ro_port;
  logic [2:0] ro_class;
  logic ro_error;
  logic ro_uplink;
  logic cfg_valid = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic pt_in_valid = 0;
  logic [511:0] pt_in_data = 0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;

  ibuf_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_length    (in_length),
    .in_port      (in_port),
    .in_class     (in_class),
    .offer_valid  (offer_valid),
    .offer_length (offer_length),
    .offer_port   (offer_port),
    .offer_class  (offer_class),
    .offer_next_valid  (offer_next_valid),
    .offer_next_length (offer_next_length),
    .take         (take),
    .take_uplink  (take_uplink),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_sop       (ro_sop),
    .ro_eop       (ro_eop),
    .ro_bytes     (ro_bytes),
    .ro_port      (ro_port),
    .ro_class     (ro_class),
    .ro_error     (ro_error),
    .ro_uplink    (ro_uplink),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // Run state
  string test_name = "saturation";
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 20000;
  int classes = 8;
  int next_id = 1;

  // Stimulus controls
  take_mode_t take_mode = TAKE_OFF;
  real take_rate = 0.0;
  real take_cap = 4.0;
  real take_tokens = 0.0;
  int take_allowed = 0;
  int take_budget = -1;
  int take_offset = 0;
  int take_at = -1;
  passthrough_mode_t passthrough_mode = PT_RANDOM;
  int generator_epoch = 0;
  bit generator_pause = 0;
  int reset_cycles_left = 16;
  bit reset_drive = 0;
  beat_t mac_beats[$];
  beat_t after_reset_beats[$];
  beat_t mac_current;
  bit presenting = 0;
  config_request_t config_queue[$];
  config_request_t after_reset_config[$];
  config_request_t config_current;
  config_response_t config_responses[int];
  bit config_busy = 0;
  int config_start = 0;
  int config_ticket = 0;
  int config_latency_max = 0;

  // Register shadow
  int class_quantum_shadow[64];
  int port_quantum_shadow[8];
  int threshold_shadow[64];

  // Reset tracking
  bit previous_reset_low = 1;
  bit init_busy = 1;
  int reset_fall = 0;
  int reset_rise = 0;
  int reset_count = 0;
  bit first_cycle_ingress = 0;
  bit first_cycle_config = 0;

  // Ingress model
  ingress_state_t ingress_state = IDLE;
  packet_record current_packet;
  packet_record packets[int];
  int pad_owed = 0;
  int pad_deadline = 0;
  int bubble_cycle = -1;

  // Scoreboard
  int pending[64][$];
  read_job jobs[$];
  read_entry_t read_log[$];
  int outstanding[64];
  int used_upper = 0;
  int queue_upper[64];

  // Admission judged afterwards by the rule of the interface, once every fate is known
  packet_record admission_log[$];
  int admission_next_list = 0;
  int admission_checked = 0;
  int admission_dropped = 0;
  int admission_short_list = 0;
  int expect_rx = 0;
  int expect_drop = 0;
  int expect_error = 0;
  int delivered = 0;
  int offer_idle = 0;
  int last_sop_cycle = 0;
  bit previous_offer_valid = 0;
  bit previous_take = 0;
  bit previous_offer_checked = 0;
  logic [13:0] previous_offer_length = 0;
  logic [2:0] previous_offer_port = 0;
  logic [2:0] previous_offer_class = 0;
  bit previous_next_valid = 0;
  logic [13:0] previous_next_length = 0;
  int take_log[$];
  int next_shown_cycle[$];
  int next_shown_length[$];
  int take_next_empty = 0;
  int departures = 0;
  int departure_earliest = 0;
  int departure_latest = 0;

  // Measurement
  int write_words = 0;
  int read_words = 0;
  int window_from = -1;
  int window_to = -1;
  int window_write = 0;
  int window_read = 0;
  int window_packets = 0;
  int window_drops = 0;
  bit pt_valid_history[8];
  logic [511:0] pt_data_history[8];
  int pt_mismatch[5];
  int pt_transfers = 0;
  int pt_reset_words = 0;

  // Port visits
  take_entry_t visit_takes[$];
  int takes_by_port[8] = '{default: 0};
  int visit_last_take[8];
  int port_quantum_peak[8];
  int port_length_peak[8];
  int visit_waits = 0;
  int visit_worst_bytes = 0;
  int visit_worst_bound = 1;

  // Scheduler reference
  drr_reference models[2];
  bit model_ok[2];
  bit exact_active = 0;
  int exact_skip = 0;
  int exact_checked = 0;

  // Failure report
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("FAIL cycle %0d: %s", cycle, message);
    if (errors == MAX_PRINTED)
      $display("FAIL further failures are counted but not printed");
  endfunction

  function automatic void finish_run();
    if (admission_checked > 0)
      $display("%s: %0d admissions judged by the list and threshold rule, %0d drops, %0d of them for a short list while the lists together held the packet",
               test_name, admission_checked, admission_dropped, admission_short_list);
    if (visit_waits > 0 && visit_worst_bytes > 0)
      $display("%s: %0d port waits judged, the most another port sent in one is %0d bytes against its bound of %0d",
               test_name, visit_waits, visit_worst_bytes, visit_worst_bound);
    else if (visit_waits > 0)
      $display("%s: %0d port waits judged, none with a take of another port beyond the %0d decided ahead",
               test_name, visit_waits, DECIDED_AHEAD);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic int queue_of(int port, int traffic_class);
    return 8 * port + traffic_class;
  endfunction

  function automatic int words_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int random_class();
    return $urandom_range(0, classes - 1);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [511:0] random_bus();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void reset_shadow();
    for (int q = 0; q < 64; q++) begin
      class_quantum_shadow[q] = QUANTUM_DEFAULT;
      threshold_shadow[q] = CELLS;
    end
    for (int p = 0; p < 8; p++) begin
      port_quantum_shadow[p] = QUANTUM_DEFAULT;
      port_quantum_peak[p] = QUANTUM_DEFAULT;
      port_length_peak[p] = 0;
      visit_last_take[p] = -1;
    end
    visit_takes.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Packet stimulus

  // Queue the beats of one packet. The EOP goes on the last sent word, and an idle
  // cycle can follow any word to break the packet.
  function automatic int send_packet(int port, int traffic_class, int length,
                                     admission_t admission = ADMIT, int sent_words = -1,
                                     bit with_eop = 1, int gap_after = -1,
                                     bit after_reset = 0);
    int id = next_id;
    packet_record record = new(id, admission);
    next_id++;
    record.port = port;
    record.traffic_class = traffic_class;
    record.length = length;
    packets[id] = record;
    if (sent_words < 0)
      sent_words = words_of(length);

    for (int k = 0; k < sent_words; k++) begin
      beat_t beat;
      beat.valid = 1;
      beat.sop = (k == 0);
      beat.eop = with_eop && (k == sent_words - 1);
      beat.data = random_word();
      beat.data[255:224] = id;
      beat.data[223:208] = k;
      beat.length = (k == 0) ? length : $urandom;
      beat.port = (k == 0) ? port : $urandom;
      beat.traffic_class = (k == 0) ? traffic_class : $urandom;
      if (after_reset)
        after_reset_beats.push_back(beat);
      else
        mac_beats.push_back(beat);
      if (k == gap_after) begin
        beat_t idle;
        idle.valid = 0;
        idle.sop = 0;
        idle.eop = 0;
        idle.data = 0;
        idle.length = 0;
        idle.port = 0;
        idle.traffic_class = 0;
        mac_beats.push_back(idle);
      end
    end

    if (port < 8 && traffic_class < 8)
      outstanding[queue_of(port, traffic_class)]++;
    return id;
  endfunction

  // Queue one cycle without a word
  function automatic void send_idle();
    beat_t idle;
    idle.valid = 0;
    idle.sop = 0;
    idle.eop = 0;
    idle.data = 0;
    idle.length = 0;
    idle.port = 0;
    idle.traffic_class = 0;
    mac_beats.push_back(idle);
  endfunction

  // Queue one word outside any packet
  function automatic void send_stray(bit with_eop);
    beat_t beat;
    beat.valid = 1;
    beat.sop = 0;
    beat.eop = with_eop;
    beat.data = random_word();
    beat.data[255:224] = 0;
    beat.length = $urandom;
    beat.port = $urandom;
    beat.traffic_class = $urandom;
    mac_beats.push_back(beat);
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: ingress

  function automatic void pad_packet(int last_cycle);
    int missing = current_packet.words - current_packet.received;
    for (int k = 0; k < missing; k++)
      current_packet.data.push_back('0);

    // A dropped packet is not written, so it is not padded
    if (current_packet.admission == DROP)
      return;
    pad_owed += missing;
    pad_deadline = last_cycle + missing + 2;
  endfunction

  // Expect in_ready low in the cycle after a SOP word with EOP, admitted or not
  // An admitted packet pads from that cycle on, so only a dropped one owes the cycle apart.
  function automatic void expect_bubble(int t, bit dropped);
    bubble_cycle = t + 1;
    if (dropped) begin
      pad_owed++;
      pad_deadline = t + 3;
    end
  endfunction

  function automatic void close_packet();
    if (current_packet.error && current_packet.admission != DROP)
      expect_error++;
    current_packet = null;
  endfunction

  function automatic void continue_packet(int t);
    if (current_packet.received == current_packet.words) begin
      if (!in_eop) begin
        current_packet.error = 1;
        ingress_state = DISCARD;
      end else begin
        ingress_state = IDLE;
      end
      close_packet();
    end else if (in_eop) begin
      current_packet.error = 1;
      pad_packet(t);
      ingress_state = IDLE;
      close_packet();
    end
  endfunction

  function automatic void start_packet(int t);
    int id = in_data[255:224];
    int q;
    packet_record record;

    if (!packets.exists(id)) begin
      fail($sformatf("bench: SOP word of unknown packet %0d", id));
      ingress_state = DISCARD;
      return;
    end

    // Take the packet's fields from the SOP word
    record = packets[id];
    record.length = in_length;
    record.port = in_port;
    record.traffic_class = in_class;
    record.words = words_of(in_length);
    record.cells = cells_of(in_length);
    record.sop_cycle = t;
    record.received = 1;
    record.data.delete();
    record.data.push_back(in_data);
    record.bad = in_length < 64 || in_length > 9216 || in_class >= classes;
    if (t >= window_from && t < window_to)
      window_packets++;

    // Drop a bad packet up to its EOP
    if (record.bad) begin
      expect_error++;
      record.admission = DROP;
      ingress_state = in_eop ? IDLE : DISCARD;
      if (in_eop)
        expect_bubble(t, 1);
      return;
    end

    // Record the expected admission
    q = queue_of(in_port, in_class);
    if (in_length > port_length_peak[in_port])
      port_length_peak[in_port] = in_length;
    record.threshold = threshold_shadow[q];
    admission_log.push_back(record);
    case (record.admission)
      ADMIT: begin
        expect_rx++;
        pending[q].push_back(id);
        used_upper += record.cells;
        queue_upper[q] += record.cells;
      end
      DROP: begin
        // A packet read out after all fails at its read-out, so the drop is its fate here
        expect_drop++;
        record.fate = FATE_DROPPED;
      end
      MAYBE: begin
        pending[q].push_back(id);
        used_upper += record.cells;
        queue_upper[q] += record.cells;
      end
    endcase

    current_packet = record;
    ingress_state = PACKET;
    if (in_eop)
      expect_bubble(t, record.admission == DROP);
    continue_packet(t);
  endfunction

  function automatic void ingress_cycle(int t);
    bit accepted = in_valid && in_ready;

    // Check in_ready against reset, initialization and padding
    if (t == bubble_cycle && in_ready)
      fail("in_ready high in the cycle after a SOP word with EOP");
    if (!in_ready && !init_busy) begin
      if (ingress_state == PACKET)
        fail("in_ready low inside a packet");
      else if (pad_owed > 0)
        pad_owed--;
      else if (t >= reset_rise + INIT_CYCLES + READY_SLACK)
        fail("in_ready low outside reset, initialization and padding");
    end
    if (pad_owed > 0 && t > pad_deadline) begin
      fail($sformatf("%0d padding cycles with in_ready low are missing", pad_owed));
      pad_owed = 0;
    end

    // Follow the words the slice accepted
    if (accepted) begin
      write_words++;
      if (t >= window_from && t < window_to)
        window_write++;
      if (in_sop)
        last_sop_cycle = t;
      if (in_sop && take_offset > 0) begin
        take_at = t + take_offset;
        take_offset = 0;
      end
      if (in_sop) begin
        if (ingress_state == PACKET)
          fail("bench: SOP inside a packet");
        start_packet(t);
      end else if (ingress_state == PACKET) begin
        current_packet.data.push_back(in_data);
        current_packet.received++;
        continue_packet(t);
      end else if (ingress_state == DISCARD && in_eop) begin
        ingress_state = IDLE;
      end
    end else if (ingress_state == PACKET && !in_valid && in_ready) begin
      // The cycle without a word is the first padding cycle, so the next word can come
      // when it could have after an EOP on the last accepted word
      current_packet.error = 1;
      pad_packet(t);
      if (pad_owed > 0)
        pad_owed--;
      ingress_state = DISCARD;
      close_packet();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: offers, takes and read-out

  function automatic void resolve_drop(packet_record record);
    int q = queue_of(record.port, record.traffic_class);
    // A packet of unknown admission is judged later by check_admissions
    record.fate = FATE_DROPPED;
    if (record.admission == ADMIT)
      fail($sformatf("packet %0d of queue %0d (%0d bytes) was lost or overtaken",
                     record.id, q, record.length));
    else
      expect_drop++;
    if (record.sop_cycle >= window_from && record.sop_cycle < window_to)
      window_drops++;
    used_upper -= record.cells;
    queue_upper[q] -= record.cells;
    packets.delete(record.id);
  endfunction

  function automatic bit identify(read_job job, int t);
    int q = queue_of(job.port, job.traffic_class);
    int id;
    int position = -1;
    packet_record record;

    if (!ro_valid || !ro_sop) begin
      fail($sformatf("no first word 3 cycles after the take of queue %0d", q));
      return 0;
    end
    id = ro_data[255:224];
    foreach (pending[q][i])
      if (pending[q][i] == id && position < 0)
        position = i;
    if (position < 0) begin
      fail($sformatf("read-out of packet %0d, which is not waiting in queue %0d", id, q));
      return 0;
    end

    // Earlier packets of the queue can only have been dropped
    for (int i = 0; i < position; i++)
      resolve_drop(packets[pending[q][i]]);
    for (int i = 0; i <= position; i++)
      void'(pending[q].pop_front());

    record = packets[id];
    job.record = record;
    record.fate = FATE_ADMITTED;
    record.ro_start = t;
    if (job.length != record.length)
      fail($sformatf("offer_length %0d for packet %0d of %0d bytes", job.length, id,
                     record.length));
    if (record.admission == MAYBE)
      expect_rx++;
    queue_upper[q] -= record.cells;
    job.log_index = read_log.size();
    read_log.push_back('{record.sop_cycle, t, -1, q, record.length, record.words});
    return 1;
  endfunction

  function automatic void check_word(read_job job, int k, int t);
    packet_record record = job.record;
    bit last = (k == record.words - 1);
    logic [255:0] expected;
    string problem = "";

    if (!ro_valid) begin
      fail($sformatf("gap in the read-out of packet %0d at word %0d", record.id, k));
      return;
    end
    if (k >= record.data.size()) begin
      fail($sformatf("word %0d of packet %0d read out before it arrived", k, record.id));
      return;
    end
    expected = record.data[k];

    if (ro_sop != (k == 0))
      problem = {problem, " ro_sop"};
    if (ro_eop != last)
      problem = {problem, " ro_eop"};
    if (ro_bytes != (last ? record.length % 32 : 0))
      problem = {problem, $sformatf(" ro_bytes=%0d", ro_bytes)};
    if (ro_port != record.port || ro_class != record.traffic_class)
      problem = {problem, $sformatf(" ro_port/ro_class=%0d/%0d", ro_port, ro_class)};
    if (ro_uplink != job.uplink)
      problem = {problem, " ro_uplink"};
    if (ro_error != (last && record.error))
      problem = {problem, $sformatf(" ro_error=%0d", ro_error)};
    if (ro_data !== expected)
      problem = {problem, $sformatf(" ro_data=%h.. expected %h..", ro_data[255:192],
                                    expected[255:192])};
    if (problem != "" && !job.reported) begin
      fail($sformatf("packet %0d (%0d bytes, port %0d class %0d) word %0d:%s", record.id,
                     record.length, record.port, record.traffic_class, k, problem));
      job.reported = 1;
    end
  endfunction

  function automatic void readout_cycle(int t);
    if (t < reset_fall + 3)
      return;
    if (ro_valid) begin
      read_words++;
      if (t >= window_from && t < window_to)
        window_read++;
    end

    // Check the word due, or an idle read-out
    if (jobs.size() > 0 && t >= jobs[0].start) begin
      read_job job = jobs[0];
      int k = t - job.start;
      if (k == 0 && !identify(job, t)) begin
        void'(jobs.pop_front());
        return;
      end
      check_word(job, k, t);
      if (k == job.record.words - 1) begin
        used_upper -= job.record.cells;
        delivered++;
        read_log[job.log_index].finish = t;
        packets.delete(job.record.id);
        void'(jobs.pop_front());
      end
    end else if (ro_valid || ro_sop || ro_eop || ro_bytes != 0 || ro_port != 0
                 || ro_class != 0 || ro_error || ro_uplink || ro_data != 0) begin
      fail("read-out active or not 0 without a taken packet");
    end
  endfunction

  // Judge every admission since the last check by the interface's rule, now that each
  // packet's fate and read-out are known. Frees are known to within FREE_WINDOW cycles and
  // decisions to within the three-entry decision queue, so only a clear breach is reported.
  function automatic void check_admissions(string label);
    int free_cycle[$];
    int free_list[$];
    int order[$];
    int take_order[$];
    int allocated[4];
    int certain[4];
    int possible[4];
    int certain_next = 0;
    int possible_next = 0;
    int next_list = admission_next_list;

    // Give each packet its first list, in SOP order
    foreach (admission_log[i]) begin
      packet_record record = admission_log[i];
      if (record.fate == FATE_UNKNOWN) begin
        fail($sformatf("%s: packet %0d was neither read out nor dropped", label, record.id));
        admission_log.delete();
        return;
      end
      record.first_list = next_list;
      if (record.fate == FATE_ADMITTED) begin
        next_list = (next_list + record.cells) % 4;
        take_order.push_back(record.ro_start - 3);
        for (int j = 0; j < record.cells; j++) begin
          int last_word = 2 * j + 1 < record.words ? 2 * j + 1 : record.words - 1;
          free_cycle.push_back(record.ro_start + last_word);
          free_list.push_back((record.first_list + j) % 4);
        end
      end
    end
    take_order.sort();
    check_port_visits(label);
    foreach (free_cycle[i])
      order.push_back(i);
    order.sort() with (free_cycle[item]);
    for (int k = 0; k < 4; k++) begin
      allocated[k] = 0;
      certain[k] = 0;
      possible[k] = 0;
    end

    // Replay the lists and the queue occupancies at each SOP
    foreach (admission_log[i]) begin
      packet_record record = admission_log[i];
      int s = record.sop_cycle;
      int q = queue_of(record.port, record.traffic_class);
      int share[4];
      bit lists_surely = 1;
      bit lists_maybe = 1;
      int total_free = 0;
      int occupancy_max = 0;
      int occupancy_min = 0;
      int third_take = 1 << 30;
      int later = 0;

      while (certain_next < order.size() && free_cycle[order[certain_next]] <= s - FREE_WINDOW) begin
        certain[free_list[order[certain_next]]]++;
        certain_next++;
      end
      while (possible_next < order.size() && free_cycle[order[possible_next]] <= s + FREE_WINDOW) begin
        possible[free_list[order[possible_next]]]++;
        possible_next++;
      end
      for (int k = 0; k < 4; k++) begin
        share[k] = record.cells / 4 + (((k - record.first_list + 4) % 4) < record.cells % 4 ? 1 : 0);
        if (share[k] > LIST_CELLS - allocated[k] + certain[k])
          lists_surely = 0;
        total_free += LIST_CELLS - allocated[k] + certain[k];
        if (share[k] > LIST_CELLS - allocated[k] + possible[k])
          lists_maybe = 0;
      end

      // At most three packets are decided and not yet taken, and decisions go in take order
      foreach (take_order[j])
        if (take_order[j] > s + FREE_WINDOW && later < 3) begin
          later++;
          third_take = take_order[j];
        end
      for (int j = 0; j < i; j++) begin
        packet_record earlier = admission_log[j];
        int taken_at = earlier.ro_start - 3;
        if (earlier.fate != FATE_ADMITTED || queue_of(earlier.port, earlier.traffic_class) != q)
          continue;
        if (taken_at >= s - FREE_WINDOW)
          occupancy_max += earlier.cells;
        if (taken_at > third_take)
          occupancy_min += earlier.cells;
      end

      if (record.fate == FATE_ADMITTED) begin
        if (!lists_maybe)
          fail($sformatf("%s: packet %0d of queue %0d (%0d cells from list %0d) admitted although a free list lacked its share",
                         label, record.id, q, record.cells, record.first_list));
        if (occupancy_min + record.cells > record.threshold)
          fail($sformatf("%s: packet %0d of queue %0d admitted above the threshold of %0d cells (%0d held)",
                         label, record.id, q, record.threshold, occupancy_min));
        for (int k = 0; k < 4; k++)
          allocated[k] += share[k];
      end else begin
        admission_dropped++;
        if (!lists_surely && total_free >= record.cells && occupancy_max + record.cells <= record.threshold)
          admission_short_list++;
        if (lists_surely && occupancy_max + record.cells <= record.threshold)
          fail($sformatf("%s: packet %0d of queue %0d (%0d cells from list %0d) dropped while every free list held its share and the queue had room",
                         label, record.id, q, record.cells, record.first_list));
      end
      admission_checked++;
    end
    admission_next_list = next_list;
    admission_log.delete();
  endfunction

  // Judge the takes of other ports while one port waits with a packet. From the SOP of its
  // packet, or from its own last take if it already had one waiting, a port is backlogged
  // for every decision that reads after that cycle. At most DECIDED_AHEAD earlier decisions
  // are still to be taken, and after them every other port has at most what is left of one
  // visit: its port quantum plus a deficit carried from a visit that ended on a longer head.
  // Those visits also follow the port order from the current port round to the waiting one.
  function automatic void judge_wait(string label, int port, int start, int finish);
    int bytes[8] = '{default: 0};
    int low = 0;
    int high = visit_takes.size();
    int skipped = 0;
    int last_port = -1;
    int last_distance = 0;
    bit reported = 0;

    // Find the first take after the start
    while (low < high) begin
      int middle = (low + high) / 2;
      if (visit_takes[middle].cycle <= start)
        low = middle + 1;
      else
        high = middle;
    end

    for (int i = low; i < visit_takes.size() && visit_takes[i].cycle < finish; i++) begin
      take_entry_t entry = visit_takes[i];
      int distance = (entry.port - port + 8) % 8;
      int bound = port_quantum_peak[entry.port] + port_length_peak[entry.port] - 1;
      if (skipped < DECIDED_AHEAD) begin
        skipped++;
        continue;
      end
      if (distance == 0) begin
        fail($sformatf("bench: take of port %0d in cycle %0d inside its own wait", port, entry.cycle));
        return;
      end
      if (entry.port != last_port && last_port >= 0 && distance <= last_distance && !reported) begin
        string takes = "";
        for (int j = low; j <= i; j++)
          takes = {takes, $sformatf(" %0d:%0d", visit_takes[j].cycle, visit_takes[j].port)};
        fail($sformatf("%s: port %0d waits from cycle %0d to its take in cycle %0d, and port %0d is visited after port %0d against the port order (takes, cycle:port,%s)",
                       label, port, start, finish, entry.port, last_port, takes));
        reported = 1;
      end
      if (entry.port != last_port) begin
        last_port = entry.port;
        last_distance = distance;
      end
      bytes[entry.port] += entry.length;
      if (bytes[entry.port] > bound && !reported) begin
        fail($sformatf("%s: port %0d waits from cycle %0d to its take in cycle %0d, while port %0d sends %0d bytes by cycle %0d, more than one visit of %0d bytes",
                       label, port, start, finish, entry.port, bytes[entry.port], entry.cycle, bound));
        reported = 1;
      end
      if (bytes[entry.port] * visit_worst_bound > visit_worst_bytes * bound) begin
        visit_worst_bytes = bytes[entry.port];
        visit_worst_bound = bound;
      end
    end
    visit_waits++;
  endfunction

  function automatic void check_port_visits(string label);
    packet_record by_port[8][$];
    int last_take = -1;

    // Sort the admitted packets of each port by take
    foreach (admission_log[i])
      if (admission_log[i].fate == FATE_ADMITTED)
        by_port[admission_log[i].port].push_back(admission_log[i]);

    for (int p = 0; p < 8; p++) begin
      by_port[p].sort() with (item.ro_start);
      foreach (by_port[p][k]) begin
        packet_record record = by_port[p][k];
        int taken = record.ro_start - 3;
        int start = record.sop_cycle > visit_last_take[p] ? record.sop_cycle : visit_last_take[p];
        judge_wait(label, p, start, taken);
        visit_last_take[p] = taken;
        if (taken > last_take)
          last_take = taken;
      end
    end

    // Keep later takes, and start the peaks afresh once every port is empty
    while (visit_takes.size() > 0 && visit_takes[0].cycle <= last_take)
      void'(visit_takes.pop_front());
    if (pending_total() == 0 && jobs.size() == 0)
      for (int p = 0; p < 8; p++) begin
        port_quantum_peak[p] = port_quantum_shadow[p];
        port_length_peak[p] = 0;
      end
  endfunction

  function automatic void check_exact(int q, int length);
    bit any = 0;
    int expected_queue = -1;
    int expected_length = 0;
    if (exact_skip > 0) begin
      exact_skip--;
      return;
    end
    for (int m = 0; m < 2; m++) begin
      if (model_ok[m]) begin
        int modeled = models[m].decide();
        if (m == 0 || expected_queue < 0) begin
          expected_queue = modeled;
          expected_length = models[m].last_length;
        end
        if (modeled != q || models[m].last_length != length)
          model_ok[m] = 0;
      end
      any |= model_ok[m];
    end
    exact_checked++;
    if (!any) begin
      fail($sformatf("offer %0d of queue %0d (%0d bytes) breaks the round-robin order, expected queue %0d (%0d bytes)",
                     exact_checked, q, length, expected_queue, expected_length));
      exact_active = 0;
    end
  endfunction

  function automatic void offer_cycle(int t);
    if (t >= reset_fall + 3 && init_busy && offer_valid)
      fail("offer_valid high during reset or initialization");
    if (previous_offer_checked && !init_busy && !previous_take && previous_offer_valid
        && (!offer_valid || offer_length != previous_offer_length
            || offer_port != previous_offer_port || offer_class != previous_offer_class))
      fail("offer changed without a take");

    // Judge the offer rule and the next offer
    if (previous_offer_checked && !init_busy) begin
      if (previous_take || !previous_offer_valid) begin
        if (offer_valid !== previous_next_valid
            || (offer_valid && offer_length !== previous_next_length))
          fail("offer is not the next offer of the cycle before a take or an empty offer");
      end else if (previous_next_valid
                   && (offer_next_valid !== 1'b1 || offer_next_length !== previous_next_length))
        fail("next offer changed while it waited behind the offer");
      if (offer_next_valid && (!previous_next_valid || previous_take || !previous_offer_valid)) begin
        next_shown_cycle.push_back(t);
        next_shown_length.push_back(offer_next_length);
      end
      if (take && offer_valid && !offer_next_valid)
        take_next_empty++;
      if (take)
        take_log.push_back(t);
    end
    if (t >= reset_fall + 3 && init_busy && offer_next_valid)
      fail("offer_next_valid high during reset or initialization");
    previous_next_valid = offer_next_valid;
    previous_next_length = offer_next_length;
    previous_offer_checked = !init_busy && t >= reset_fall + 3;
    previous_offer_valid = offer_valid;
    previous_take = take;
    previous_offer_length = offer_length;
    previous_offer_port = offer_port;
    previous_offer_class = offer_class;
    offer_idle = offer_valid ? 0 : offer_idle + 1;

    // Turn each take into an expected read-out
    if (take && !init_busy && t >= reset_fall + 3) begin
      if (!offer_valid) begin
        fail("bench: take without an offer");
      end else begin
        read_job job = new;
        int q = queue_of(offer_port, offer_class);
        job.start = t + 3;
        job.port = offer_port;
        job.traffic_class = offer_class;
        job.length = offer_length;
        job.uplink = take_uplink;
        jobs.push_back(job);
        outstanding[q]--;
        visit_takes.push_back('{t, offer_port, offer_length});
        takes_by_port[offer_port]++;
        if (offer_class >= classes)
          fail($sformatf("offer of class %0d, at or above CLASSES", offer_class));
        if (exact_active)
          check_exact(q, offer_length);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: configuration and pass-through

  function automatic void config_cycle(int t);
    int begin_cycle;
    if (t < reset_fall + 2)
      return;
    if (cfg_ack && !cfg_valid)
      fail("cfg_ack without a request");
    if (cfg_ack && init_busy)
      fail("cfg_ack during reset or initialization");
    if (cfg_ack && cfg_valid && (cfg_write || cfg_error) && cfg_rdata != 0)
      fail($sformatf("cfg_rdata %0d on a write or refused request", cfg_rdata));
    if (cfg_ack && cfg_valid && config_start >= reset_rise + INIT_CYCLES + READY_SLACK
        && t - config_start + 1 > config_latency_max)
      config_latency_max = t - config_start + 1;

    // Allow 16 cycles, counted from the end of initialization for a waiting request
    begin_cycle = config_start;
    if (begin_cycle < reset_rise + INIT_CYCLES + READY_SLACK)
      begin_cycle = reset_rise + INIT_CYCLES + READY_SLACK;
    if (cfg_valid && !cfg_ack && !init_busy && t == begin_cycle + CONFIG_LIMIT + 1)
      fail($sformatf("no cfg_ack within %0d cycles for address 0x%03h", CONFIG_LIMIT, cfg_addr));
  endfunction

  function automatic void passthrough_cycle(int t);
    pt_valid_history[t % 8] = pt_in_valid;
    pt_data_history[t % 8] = pt_in_data;
    if (pt_in_valid)
      pt_transfers++;
    if (t < 8)
      return;
    for (int d = 1; d <= 4; d++) begin
      bit valid_then = pt_valid_history[(t - d) % 8];
      bit wrong = pt_out_valid != valid_then
                  || (valid_then && pt_out_data !== pt_data_history[(t - d) % 8]);
      if (wrong)
        pt_mismatch[d]++;
      if (wrong && d == 2)
        fail("pt_out differs from pt_in two cycles before");
      if (d == 2 && valid_then && !wrong && (!rst_n || init_busy))
        pt_reset_words++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor: reset

  function automatic void reset_cycle(int t);
    bit reset_low = !rst_n;
    if (reset_low && !previous_reset_low) begin
      reset_fall = t;
      reset_count++;
      $display("%s: rst_n asserted in cycle %0d", test_name, t);

      // Forget every packet the reset throws away
      jobs.delete();
      for (int q = 0; q < 64; q++) begin
        foreach (pending[q][i])
          packets.delete(pending[q][i]);
        pending[q].delete();
        queue_upper[q] = 0;
        outstanding[q] = 0;
      end
      current_packet = null;
      ingress_state = IDLE;
      pad_owed = 0;
      bubble_cycle = -1;
      used_upper = 0;
      admission_log.delete();
      admission_next_list = 0;
      expect_rx = 0;
      expect_drop = 0;
      expect_error = 0;
      exact_active = 0;
      reset_shadow();
    end
    if (!reset_low && previous_reset_low) begin
      reset_rise = t;
      first_cycle_ingress = in_valid && in_sop;
      first_cycle_config = cfg_valid;
    end
    previous_reset_low = reset_low;
    // The slice registers rst_n once, so its reset ends one cycle after the pin rises
    init_busy = reset_low || t < reset_rise + 1 + INIT_CYCLES;
    if (reset_low && in_ready)
      fail("in_ready high while rst_n is low");
    else if (init_busy && in_ready)
      fail("in_ready high during initialization");
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers

  function automatic void drive_reset();
    if (reset_cycles_left > 0) begin
      rst_n <= 0;
      reset_cycles_left--;
      reset_drive = 0;
      return;
    end
    rst_n <= 1;
    reset_drive = 1;

    // Present the staged transfers in the first cycle after the reset
    if (!rst_n) begin
      mac_beats.delete();
      presenting = 0;
      foreach (after_reset_beats[i])
        mac_beats.push_back(after_reset_beats[i]);
      after_reset_beats.delete();
      foreach (after_reset_config[i])
        config_queue.push_back(after_reset_config[i]);
      after_reset_config.delete();
    end
  endfunction

  function automatic void drive_take();
    bit take_next = 0;
    int words = words_of(offer_length);
    if (take_mode == TAKE_RATE) begin
      take_tokens += take_rate;
      if (take_tokens > take_cap)
        take_tokens = take_cap;
    end
    if (reset_drive && rst_n && !init_busy && cycle >= reset_fall + 3 && take_mode != TAKE_OFF
        && offer_valid && !take && cycle + 1 >= take_allowed && take_budget != 0
        && (take_mode == TAKE_ASAP || take_tokens >= words)) begin
      take_next = 1;
      take_allowed = cycle + 1 + words;
      if (take_budget > 0)
        take_budget--;
      if (take_mode == TAKE_RATE)
        take_tokens -= words;
    end

    // One take placed in a given cycle
    if (take_at >= 0 && cycle + 1 == take_at) begin
      if (!offer_valid || take || cycle + 1 < take_allowed)
        fail("bench: no offer to take in the placed cycle");
      else begin
        take_next = 1;
        take_allowed = cycle + 1 + words;
      end
      take_at = -1;
    end
    take <= take_next;
    take_uplink <= $urandom_range(0, 1);
  endfunction

  function automatic void drive_ingress();
    if (presenting && (!mac_current.valid || (in_valid && in_ready)))
      presenting = 0;
    if (!presenting && mac_beats.size() > 0) begin
      mac_current = mac_beats.pop_front();
      presenting = 1;
    end
    if (presenting && mac_current.valid) begin
      in_valid <= 1;
      in_sop <= mac_current.sop;
      in_eop <= mac_current.eop;
      in_data <= mac_current.data;
      in_length <= mac_current.length;
      in_port <= mac_current.port;
      in_class <= mac_current.traffic_class;
    end else begin
      in_valid <= 0;
      in_sop <= $urandom_range(0, 1);
      in_eop <= $urandom_range(0, 1);
      in_data <= random_word();
      in_length <= $urandom;
      in_port <= $urandom;
      in_class <= $urandom;
    end
  endfunction

  function automatic void drive_config();
    if (config_busy && cfg_valid && cfg_ack) begin
      config_responses[config_current.ticket] = '{cfg_error, cfg_rdata, cycle};
      config_busy = 0;
    end
    if (!config_busy && config_queue.size() > 0 && reset_drive) begin
      config_current = config_queue.pop_front();
      config_busy = 1;
      config_start = cycle + 1;
      cfg_valid <= 1;
      cfg_write <= config_current.write;
      cfg_addr <= config_current.address;
      cfg_wdata <= config_current.wdata;
    end else if (!config_busy) begin
      cfg_valid <= 0;
      cfg_write <= $urandom_range(0, 1);
      cfg_addr <= $urandom;
      cfg_wdata <= $urandom;
    end
  endfunction

  function automatic void drive_passthrough();
    case (passthrough_mode)
      PT_IDLE: pt_in_valid <= 0;
      PT_RANDOM: pt_in_valid <= $urandom_range(0, 1);
      PT_FULL: pt_in_valid <= 1;
    endcase
    pt_in_data <= random_bus();
  endfunction

  // Judge the cycle that just ended, then drive the next one
  always @(posedge core_clk) begin
    reset_cycle(cycle);
    passthrough_cycle(cycle);
    readout_cycle(cycle);
    offer_cycle(cycle);
    if (rst_n)
      ingress_cycle(cycle);
    config_cycle(cycle);

    drive_reset();
    drive_take();
    drive_ingress();
    drive_config();
    drive_passthrough();

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ingress_idle();
    while (mac_beats.size() > 0 || presenting)
      @(posedge core_clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  function automatic void open_window(int length);
    window_from = cycle + 1;
    window_to = window_from + length;
    window_write = 0;
    window_read = 0;
    window_packets = 0;
    window_drops = 0;
  endfunction

  task automatic config_access(input bit write, input logic [11:0] address,
                               input logic [31:0] wdata, output logic [31:0] rdata,
                               output bit error);
    int ticket = ++config_ticket;
    config_queue.push_back('{ticket, write, address, wdata});
    while (!config_responses.exists(ticket))
      @(posedge core_clk);
    rdata = config_responses[ticket].rdata;
    error = config_responses[ticket].error;
    config_responses.delete(ticket);
  endtask

  function automatic void update_shadow(logic [11:0] address, int value);
    if (address < 12'h100)
      class_quantum_shadow[address / 4] = value;
    else if (address < 12'h120) begin
      port_quantum_shadow[(address - 12'h100) / 4] = value;
      if (value > port_quantum_peak[(address - 12'h100) / 4])
        port_quantum_peak[(address - 12'h100) / 4] = value;
    end
    else if (address >= 12'h200 && address < 12'h300)
      threshold_shadow[(address - 12'h200) / 4] = value;
  endfunction

  task automatic config_write(input logic [11:0] address, input logic [31:0] value,
                              output bit error);
    logic [31:0] rdata;
    config_access(1, address, value, rdata, error);
    if (!error)
      update_shadow(address, value);
  endtask

  task automatic expect_read(input logic [11:0] address, input int value, input string what);
    logic [31:0] data;
    bit error;
    config_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h refused", what, address));
    else if (data != value)
      fail($sformatf("%s: 0x%03h reads %0d, expected %0d", what, address, data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                              input bit refused, input string what);
    bit error;
    config_write(address, value, error);
    if (error != refused)
      fail($sformatf("%s: write of %0d to 0x%03h %s", what, value, address,
                     refused ? "accepted, expected cfg_error" : "refused"));
  endtask

  task automatic expect_read_refused(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    config_access(0, address, 0, data, error);
    if (!error)
      fail($sformatf("%s: read of 0x%03h accepted, expected cfg_error", what, address));
  endtask

  task automatic read_register(input logic [11:0] address, output int value);
    logic [31:0] data;
    bit error;
    config_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h refused", address));
    value = data;
  endtask

  // Wait for the power-up reset and initialization
  task automatic wait_initialised();
    while (init_busy || !in_ready) begin
      @(posedge core_clk);
      if (cycle > reset_rise + INIT_CYCLES + READY_SLACK + 200 && !(!rst_n)) begin
        fail("in_ready did not rise after initialization");
        finish_run();
      end
    end
    $display("%s: initialization done, in_ready high in cycle %0d (rst_n high from %0d)",
             test_name, cycle, reset_rise);
  endtask

  // Find CLASSES from the register map
  task automatic probe_classes();
    logic [31:0] data;
    bit error;
    int found = 8;
    for (int c = 0; c < 8; c++) begin
      config_access(0, CLASS_QUANTUM + 4 * c, 0, data, error);
      if (error && found == 8)
        found = c;
      else if (!error && found < 8)
        fail($sformatf("class %0d answers although class %0d does not", c, found));
      else if (!error && data != QUANTUM_DEFAULT)
        fail($sformatf("CLASS_QUANTUM[%0d] reads %0d after reset", c, data));
    end
    classes = found;
    if (classes < 4)
      fail($sformatf("only %0d classes answer, at least 4 are required", classes));
    if (classes < 1)
      classes = 1;
    $display("%s: CLASSES is %0d by the register map", test_name, classes);
  endtask

  function automatic int pending_total();
    int total = 0;
    for (int q = 0; q < 64; q++)
      total += pending[q].size();
    return total;
  endfunction

  // Take everything and wait until the offers stop
  task automatic drain(input string label, input int limit = 4000);
    int start;
    take_mode = TAKE_ASAP;
    wait_ingress_idle();
    start = cycle;
    // The idle count starts at the drain, so packets still on their way from the ingress count
    while ((jobs.size() > 0 || offer_idle < 32 || cycle < start + 32 || offer_valid)
           && cycle < start + limit)
      @(posedge core_clk);
    if (cycle >= start + limit)
      fail($sformatf("%s: the slice did not drain within %0d cycles", label, limit));

    // Whatever is left was never offered
    for (int q = 0; q < 64; q++) begin
      while (pending[q].size() > 0) begin
        packet_record record = packets[pending[q][0]];
        void'(pending[q].pop_front());
        if (record.admission == ADMIT)
          fail($sformatf("%s: packet %0d of queue %0d was never offered", label, record.id, q));
        resolve_drop(record);
      end
    end
    check_admissions(label);
    wait_cycles(16);
    $display("%s: drained in cycle %0d, %0d packets read out so far", label, cycle, delivered);
  endtask

  // Compare the counters with the scoreboard while the slice is empty
  task automatic check_counters(input string label);
    expect_read(RX_PACKETS, expect_rx, {label, " RX_PACKETS"});
    expect_read(DROP_PACKETS, expect_drop, {label, " DROP_PACKETS"});
    expect_read(ERROR_PACKETS, expect_error, {label, " ERROR_PACKETS"});
    expect_read(FREE_CELLS, CELLS, {label, " FREE_CELLS"});
    $display("%s: counters agree: %0d admitted, %0d dropped, %0d with errors", label,
             expect_rx, expect_drop, expect_error);
  endtask

  task automatic check_queues_empty(input string label);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < classes; c++)
        expect_read(QUEUE_CELLS + 4 * queue_of(p, c), 0, {label, " QUEUE_CELLS"});
  endtask

  // Traffic generators
  int generator_length_min = 64;
  int generator_length_max = 64;
  int generator_skip_queue = -1;
  int generator_class = -1;
  int refill_targets[$];
  int refill_depth = 16;
  int refill_length = 64;

  task automatic back_to_back_generator();
    int epoch = generator_epoch;
    int count = 0;
    while (epoch == generator_epoch) begin
      if (!generator_pause && mac_beats.size() < 4) begin
        int port = count % 8;
        int traffic_class = generator_class >= 0 ? generator_class : random_class();
        int length = $urandom_range(generator_length_min, generator_length_max);
        if (queue_of(port, traffic_class) != generator_skip_queue)
          void'(send_packet(port, traffic_class, length));
        count++;
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  task automatic single_queue_generator(int port, int traffic_class);
    int epoch = generator_epoch;
    while (epoch == generator_epoch) begin
      if (mac_beats.size() < 4)
        void'(send_packet(port, traffic_class, 64));
      else
        @(posedge core_clk);
    end
  endtask

  task automatic refill_generator();
    int epoch = generator_epoch;
    while (epoch == generator_epoch) begin
      int best = -1;
      if (mac_beats.size() < 2)
        foreach (refill_targets[i])
          if (outstanding[refill_targets[i]] < refill_depth
              && (best < 0 || outstanding[refill_targets[i]] < outstanding[best]))
            best = refill_targets[i];
      if (best >= 0)
        void'(send_packet(best / 8, best % 8, refill_length));
      else
        @(posedge core_clk);
    end
  endtask

  // Packets of each port arrive every period, the ports in turn
  task automatic line_rate_generator(real period, int length, admission_t admission);
    int epoch = generator_epoch;
    real next_arrival[8];
    for (int p = 0; p < 8; p++)
      next_arrival[p] = cycle + 8 + p * period / 8.0;
    while (epoch == generator_epoch) begin
      for (int p = 0; p < 8; p++)
        if (cycle >= next_arrival[p]) begin
          void'(send_packet(p, random_class(), length, admission));
          next_arrival[p] += period;
        end
      @(posedge core_clk);
    end
  endtask

  task automatic stop_generators();
    generator_epoch++;
    wait_cycles(2);
  endtask

  // Read rate over whole packets read out between two cycles
  function automatic real readout_rate(int first_entry, int from, int to);
    int words = 0;
    int start = -1;
    int finish = -1;
    for (int i = first_entry; i < read_log.size(); i++)
      if (read_log[i].start >= from && read_log[i].finish >= 0 && read_log[i].finish < to) begin
        if (start < 0)
          start = read_log[i].start;
        finish = read_log[i].finish;
        words += read_log[i].words;
      end
    if (start < 0)
      return 0.0;
    return real'(words) / real'(finish - start + 1);
  endfunction

  // Group the read-out of some queues into visits of consecutive packets
  int run_queue[$];
  int run_bytes[$];

  function automatic void collect_runs(int first_entry, int last_entry, int queues[$],
                                       bit by_port = 0);
    run_queue.delete();
    run_bytes.delete();
    for (int i = first_entry; i < last_entry; i++) begin
      bit wanted = 0;
      int key = by_port ? read_log[i].queue / 8 : read_log[i].queue;
      foreach (queues[j])
        if (queues[j] == read_log[i].queue)
          wanted = 1;
      if (!wanted)
        continue;
      if (run_queue.size() > 0 && run_queue[run_queue.size() - 1] == key)
        run_bytes[run_bytes.size() - 1] += read_log[i].length;
      else begin
        run_queue.push_back(key);
        run_bytes.push_back(read_log[i].length);
      end
    end
  endfunction

  // Fill the offer, the next offer and the decision behind them from port 7
  task automatic send_primers();
    take_mode = TAKE_OFF;
    for (int i = 0; i < 3; i++)
      void'(send_packet(7, 0, 64));
    wait_ingress_idle();
    wait_cycles(40);
    if (!offer_valid || !offer_next_valid)
      fail("no offer and next offer 40 cycles after three packets");
  endtask

  function automatic void start_models();
    for (int m = 0; m < 2; m++) begin
      models[m] = new(classes, m == 0);
      for (int q = 0; q < 64; q++)
        models[m].class_quantum[q] = class_quantum_shadow[q];
      for (int p = 0; p < 8; p++)
        models[m].port_quantum[p] = port_quantum_shadow[p];
      // When both deficits fall short, the class visit ends first (the plan's second outcome)
      model_ok[m] = m == 0;
    end
  endfunction

  function automatic void model_packet(int port, int traffic_class, int length);
    void'(send_packet(port, traffic_class, length));
    for (int m = 0; m < 2; m++)
      models[m].push(queue_of(port, traffic_class), length);
  endfunction

  // Drain the preloaded queues and compare every offer with the reference
  task automatic drain_exact(input string label, input int skip = 3);
    exact_skip = skip;
    exact_checked = 0;
    exact_active = 1;
    drain(label);
    if (exact_active) begin
      for (int m = 0; m < 2; m++)
        if (model_ok[m] && models[m].any_backlogged())
          fail($sformatf("%s: the reference still holds packets after the drain", label));
      if (model_ok[0] && model_ok[1])
        $display("%s: %0d offers follow the deficit round-robin order", label, exact_checked);
      else
        $display("%s: %0d offers follow the deficit round-robin order, with the %s deficit judged first when both fall short",
                 label, exact_checked, model_ok[0] ? "class" : "port");
    end
    exact_active = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_saturation();
    real write_rate;
    real read_rate;
    int delay = -1;

    $display("saturation: 64-byte packets back to back over eight ports, every offer taken");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_ASAP;
    generator_length_min = 64;
    generator_length_max = 64;
    fork
      back_to_back_generator();
    join_none

    // Measure over a steady window
    wait_cycles(300);
    open_window(2000);
    for (int i = 0; i < 8; i++) begin
      int q = $urandom_range(0, 63);
      if (q % 8 < classes)
        expect_read(QUEUE_THRESHOLD + 4 * q, CELLS, "saturation threshold read");
      wait_cycles(100);
    end
    wait_until(window_to + 1);
    write_rate = real'(window_write) / 2000.0;
    read_rate = real'(window_read) / 2000.0;
    $display("saturation: window of 2000 cycles, %0d words written, %0d read", window_write,
             window_read);
    stop_generators();
    drain("saturation");
    check_counters("saturation");

    if (write_rate < 0.99)
      fail($sformatf("saturation: %0.4f words written per cycle, below 0.99", write_rate));
    if (read_rate < 0.99)
      fail($sformatf("saturation: %0.4f words read per cycle, below 0.99", read_rate));
    for (int d = 1; d <= 4; d++)
      if (pt_mismatch[d] == 0 && pt_transfers > 100)
        delay = d;
    $display("FIGURE write_words_per_cycle %0.4f", write_rate);
    $display("FIGURE read_words_per_cycle %0.4f", read_rate);
    $display("FIGURE passthrough_cycles %0d", delay);
  endtask

  task automatic run_workload();
    real port_period = 26.88 / period_ns;
    int free_cells = CELLS;
    int steady_start;

    $display("workload: eight 25GbE ports of 64-byte packets, takes at 0.25 word per cycle");
    passthrough_mode = PT_FULL;
    take_mode = TAKE_RATE;
    take_rate = 0.25;
    take_cap = 4.0;
    take_tokens = 0.0;
    fork
      line_rate_generator(port_period, 64, MAYBE);
    join_none

    // Wait for the buffer to fill
    while (free_cells >= 16 && cycle < 4000) begin
      wait_cycles(64);
      read_register(FREE_CELLS, free_cells);
    end
    $display("workload: %0d free cells in cycle %0d, steady window starts", free_cells, cycle);
    steady_start = cycle + 1;
    open_window(2000);
    wait_until(window_to + 1);
    stop_generators();
    drain("workload");
    check_counters("workload");

    if (real'(window_read) / 2000.0 < 0.24)
      fail($sformatf("workload: %0d words read in 2000 cycles with takes at 0.25 word per cycle",
                     window_read));
    $display("FIGURE workload_packets_per_cycle %0.4f", real'(window_packets) / 2000.0);
    $display("FIGURE workload_write_words_per_cycle %0.4f", real'(window_write) / 2000.0);
    $display("FIGURE workload_read_words_per_cycle %0.4f", real'(window_read) / 2000.0);
    $display("FIGURE workload_drop_fraction %0.4f",
             window_packets > 0 ? real'(window_drops) / real'(window_packets) : 0.0);
    $display("FIGURE steady_start_ns %0.1f", steady_start * period_ns);
    $display("FIGURE steady_end_ns %0.1f", (steady_start + 2000) * period_ns);
  endtask

  task automatic run_drain65();
    real port_period = 27.2 / period_ns;
    int first_entry = read_log.size();
    real read_rate;

    $display("drain65: 65-byte packets from eight ports in turn at line rate, every offer taken");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_ASAP;
    fork
      line_rate_generator(port_period, 65, ADMIT);
    join_none
    wait_cycles(400);
    open_window(2400);
    wait_until(window_to + 1);
    stop_generators();
    drain("drain65");
    check_counters("drain65");

    read_rate = readout_rate(first_entry, window_from, window_to);
    $display("drain65: %0d words written and %0d read in the window", window_write, window_read);
    if (read_rate < 0.98)
      fail($sformatf("drain65: %0.4f words read per cycle, below 0.98", read_rate));
    $display("FIGURE drain65_write_words_per_cycle %0.4f", real'(window_write) / 2400.0);
    $display("FIGURE drain65_read_words_per_cycle %0.4f", read_rate);
  endtask

  task automatic run_queue1500();
    int traffic_class = 1 % classes;
    int q = queue_of(2, traffic_class);
    int single_lengths[3] = '{64, 1500, 9216};
    int first_entry;
    int queue_cells;
    real read_rate;

    // Preload one queue with takes withheld
    $display("queue1500: preload 21 packets of 1,500 bytes into queue %0d", q);
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_OFF;
    for (int i = 0; i < 21; i++)
      void'(send_packet(2, traffic_class, 1500));
    wait_ingress_idle();
    wait_cycles(32);
    expect_read(FREE_CELLS, CELLS - 21 * 24, "queue1500 preloaded FREE_CELLS");
    read_register(QUEUE_CELLS + 4 * q, queue_cells);
    $display("queue1500: QUEUE_CELLS reads %0d with the offer, the next offer and one decision made", queue_cells);
    if (queue_cells != 19 * 24 && queue_cells != 18 * 24)
      fail($sformatf("queue1500: QUEUE_CELLS %0d, expected 432 or 456", queue_cells));
    if (!offer_valid || offer_length != 1500)
      fail("queue1500: no offer of the preloaded queue");

    // Drain at one word per cycle
    first_entry = read_log.size();
    drain("queue1500 preload");
    read_rate = readout_rate(first_entry, 0, cycle);
    $display("queue1500: %0d packets read back to back at %0.4f words per cycle",
             read_log.size() - first_entry, read_rate);
    if (read_log.size() - first_entry != 21)
      fail("queue1500: not all 21 packets were read");
    if (read_rate < 0.99)
      fail($sformatf("queue1500: %0.4f words read per cycle, below 0.99", read_rate));
    $display("FIGURE queue1500_read_words_per_cycle %0.4f", read_rate);

    // Stream the queue while it fills
    $display("queue1500: 24 packets of 1,500 bytes back to back, taken as offered");
    first_entry = read_log.size();
    for (int i = 0; i < 24; i++)
      void'(send_packet(2, traffic_class, 1500));
    drain("queue1500 stream");
    $display("queue1500: streamed at %0.4f words per cycle after the first packet",
             readout_rate(first_entry + 1, 0, cycle));

    // Cut-through of single packets into an empty slice
    foreach (single_lengths[i]) begin
      first_entry = read_log.size();
      void'(send_packet(5, 0, single_lengths[i]));
      drain("queue1500 cut-through");
      if (read_log.size() > first_entry)
        $display("queue1500: a %0d-byte packet into an empty slice starts on ro_sop %0d cycles after its SOP",
                 single_lengths[i], read_log[first_entry].start - read_log[first_entry].sop);
    end
    check_counters("queue1500");
    check_queues_empty("queue1500");
  endtask

  task automatic quantum_range(input logic [11:0] address, input string what);
    expect_write(address, 9215, 1, what);
    expect_read(address, 9216, what);
    expect_write(address, 9216, 0, what);
    expect_read(address, 9216, what);
    expect_write(address, 56320, 0, what);
    expect_read(address, 56320, what);
    expect_write(address, 56321, 1, what);
    expect_read(address, 56320, what);
    expect_write(address, 0, 1, what);
    expect_write(address, 65535, 1, what);
    expect_write(address, 32'h0001_2400, 1, what);
    expect_read(address, 56320, what);
    expect_write(address, 9216, 0, what);
  endtask

  task automatic run_quantum();
    int values[16] = '{10000, 56320, 9216, 30000, 12345, 40000, 9217, 56319,
                       20000, 33333, 9216, 50000, 15000, 27648, 44444, 18432};
    int range_queues[3] = '{0, 25, 56 + classes - 1};
    int range_ports[3] = '{0, 5, 7};
    int first_entry;
    int last_entry;
    int queues[$];
    int checked;
    int total;
    int second;
    int port_bytes[8];

    // Range of every kind of quantum
    $display("quantum: writes at 9,215, 9,216, 56,320 and 56,321 with read-back");
    foreach (range_queues[i])
      quantum_range(CLASS_QUANTUM + 4 * range_queues[i],
                    $sformatf("CLASS_QUANTUM[%0d]", range_queues[i]));
    foreach (range_ports[i])
      quantum_range(PORT_QUANTUM + 4 * range_ports[i],
                    $sformatf("PORT_QUANTUM[%0d]", range_ports[i]));

    // Write the quantum of the only busy queue while it streams
    $display("quantum: class quantum writes while queue 1 streams alone");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_ASAP;
    fork
      single_queue_generator(0, 1);
    join_none
    wait_cycles(100);
    open_window(1000);
    for (int i = 0; i < 16; i++) begin
      expect_write(CLASS_QUANTUM + 4, values[i], 0, "streaming quantum write");
      wait_cycles($urandom_range(0, 3));
      expect_read(CLASS_QUANTUM + 4, values[i], "streaming quantum read-back");
      expect_read(CLASS_QUANTUM, QUANTUM_DEFAULT, "neighbour quantum read-back");
      if (i == 5)
        expect_write(PORT_QUANTUM, 20000, 0, "streaming port quantum write");
      if (i == 9)
        expect_read(PORT_QUANTUM, 20000, "streaming port quantum read-back");
      if (i == 10)
        expect_write(PORT_QUANTUM, QUANTUM_DEFAULT, 0, "streaming port quantum write");
      wait_cycles($urandom_range(0, 5));
    end
    wait_until(window_to + 1);
    stop_generators();
    drain("quantum single queue");
    if (real'(window_read) / 1000.0 < 0.99)
      fail($sformatf("quantum: one queue alone reads %0.4f words per cycle, below 0.99",
                     real'(window_read) / 1000.0));
    $display("FIGURE single_queue_read_words_per_cycle %0.4f", real'(window_read) / 1000.0);

    // Byte shares of two classes of one port with quanta of 9,216 and 18,432
    $display("quantum: queues 0 and 1 kept backlogged with quanta 9,216 and 18,432");
    send_primers();
    refill_targets = '{0, 1};
    refill_depth = 16;
    refill_length = 64;
    fork
      refill_generator();
    join_none
    while (outstanding[0] < 16 || outstanding[1] < 16)
      @(posedge core_clk);
    wait_ingress_idle();
    first_entry = read_log.size();
    take_mode = TAKE_ASAP;
    wait_cycles(1800);
    last_entry = read_log.size();
    stop_generators();
    drain("quantum shares");
    queues = '{0, 1};
    collect_runs(first_entry, last_entry, queues);
    checked = 0;
    total = 0;
    second = 0;
    for (int i = 0; i + 1 < run_queue.size(); i++) begin
      int expected = class_quantum_shadow[run_queue[i]];
      checked++;
      total += run_bytes[i];
      if (run_queue[i] == 1)
        second += run_bytes[i];
      if (run_bytes[i] != expected)
        fail($sformatf("quantum: visit %0d of queue %0d sent %0d bytes, its quantum is %0d", i,
                       run_queue[i], run_bytes[i], expected));
    end
    if (checked < 4)
      fail($sformatf("quantum: only %0d complete visits seen", checked));
    $display("quantum: %0d visits, queue 1 has %0.4f of the bytes", checked,
             total > 0 ? real'(second) / real'(total) : 0.0);
    if (total == 0 || real'(second) / real'(total) < 0.647 || real'(second) / real'(total) > 0.687)
      fail("quantum: queue 1 share is not 2/3 within 0.02");
    $display("FIGURE class_share_two_to_one %0.4f", total > 0 ? real'(second) / real'(total) : 0.0);

    // Exact order of two preloaded classes with unequal quanta and mixed lengths
    $display("quantum: preloaded classes 1 and 2 of port 1, quanta 9,216 and 12,000");
    expect_write(CLASS_QUANTUM + 4 * 9, 9216, 0, "scenario quantum");
    expect_write(CLASS_QUANTUM + 4 * 10, 12000, 0, "scenario quantum");
    send_primers();
    start_models();
    total = 0;
    while (total < 250) begin
      int length = $urandom_range(64, 200);
      model_packet(1, 1, length);
      total += cells_of(length);
    end
    while (total < 503) begin
      int length = $urandom_range(64, 200);
      if (total + cells_of(length) > 503)
        length = 64;
      model_packet(1, 2, length);
      total += cells_of(length);
    end
    wait_ingress_idle();
    wait_cycles(16);
    drain_exact("quantum unequal classes");

    // Exact order with a large class quantum over small port visits
    $display("quantum: port quanta 9,216 with class quantum 56,320 on port 3");
    expect_write(CLASS_QUANTUM + 4 * 25, 56320, 0, "scenario quantum");
    expect_write(PORT_QUANTUM + 4 * 3, 9216, 0, "scenario quantum");
    expect_write(PORT_QUANTUM + 4 * 4, 9216, 0, "scenario quantum");
    send_primers();
    start_models();
    for (int i = 0; i < 250; i++)
      model_packet(3, 1, 64);
    for (int i = 0; i < 60; i++)
      model_packet(3, 2, 64);
    for (int i = 0; i < 197; i++)
      model_packet(4, 1, 64);
    wait_ingress_idle();
    wait_cycles(16);
    drain_exact("quantum class over port visits");

    // The same classes kept backlogged for a whole class quantum
    $display("quantum: classes 1 and 2 of port 3 and class 1 of port 4 kept backlogged");
    send_primers();
    refill_targets = '{25, 26, 33};
    fork
      refill_generator();
    join_none
    while (outstanding[25] < 16 || outstanding[26] < 16 || outstanding[33] < 16)
      @(posedge core_clk);
    wait_ingress_idle();
    first_entry = read_log.size();
    take_mode = TAKE_ASAP;
    queues = '{25, 26};
    do begin
      wait_cycles(100);
      last_entry = read_log.size();
      collect_runs(first_entry, last_entry, queues);
    end while (run_queue.size() < 3 && cycle < watchdog_cycles - 2000);
    stop_generators();
    drain("quantum sustained");
    if (run_queue.size() < 3) begin
      fail("quantum: fewer than two complete class visits on port 3");
    end else begin
      for (int i = 0; i < 2; i++)
        if (run_bytes[i] != class_quantum_shadow[run_queue[i]])
          fail($sformatf("quantum: visit %0d of queue %0d sent %0d bytes over the port visits, its quantum is %0d",
                         i, run_queue[i], run_bytes[i], class_quantum_shadow[run_queue[i]]));
      $display("quantum: port 3 class visits of %0d and %0d bytes", run_bytes[0], run_bytes[1]);
    end

    // Every whole port visit sends the port quantum
    queues = '{25, 26, 33};
    collect_runs(first_entry, last_entry, queues, 1);
    total = 0;
    port_bytes = '{default: 0};
    for (int i = 0; i + 1 < run_queue.size(); i++) begin
      port_bytes[run_queue[i]] += run_bytes[i];
      total += run_bytes[i];
      if (run_bytes[i] != port_quantum_shadow[run_queue[i]])
        fail($sformatf("quantum: visit %0d of port %0d sent %0d bytes, its quantum is %0d", i,
                       run_queue[i], run_bytes[i], port_quantum_shadow[run_queue[i]]));
    end
    $display("quantum: %0d port visits, port 3 has %0.4f of the bytes", run_queue.size() - 1,
             total > 0 ? real'(port_bytes[3]) / real'(total) : 0.0);

    // Leave a class deficit that covers the next packet exactly
    // 9,216 less 7,714 leaves 1,502 bytes, so a compare that is off by two bytes either way
    // ends the class visit early or sends the 64-byte packet behind it.
    $display("quantum: class 1 of port 1 left with exactly the 1,502 bytes of its next packet");
    expect_write(CLASS_QUANTUM + 4 * 9, 9216, 0, "scenario quantum");
    expect_write(PORT_QUANTUM + 4 * 1, 9216, 0, "scenario quantum");
    send_primers();
    start_models();
    model_packet(1, 1, 7714);
    model_packet(1, 1, 1502);
    model_packet(1, 1, 64);
    model_packet(1, 2, 64);
    model_packet(1, 2, 64);
    wait_ingress_idle();
    wait_cycles(16);
    drain_exact("quantum exact cover");
    check_counters("quantum");
  endtask

  // Write and read back two patterns, then the reset value
  task automatic register_patterns(input logic [11:0] address, input int patterns[2],
                                   input int reset_value);
    foreach (patterns[i]) begin
      expect_write(address, patterns[i], 0, "register patterns");
      expect_read(address, patterns[i], "register patterns");
    end
    expect_write(address, reset_value, 0, "register patterns");
  endtask

  // Wait until two queues have nothing waiting or being read, and return the cycles taken
  task automatic wait_queues_empty(input int q, input int other, output int waited);
    int start;
    wait_ingress_idle();
    start = cycle;
    while ((pending[q].size() > 0 || pending[other].size() > 0 || jobs.size() > 0)
           && cycle < start + 400)
      @(posedge core_clk);
    if (cycle >= start + 400)
      fail($sformatf("queues: queues %0d and %0d did not empty within 400 cycles", q, other));
    waited = cycle - start;
  endtask

  // Place one take against two arrivals at a queue. Three decisions of the queue are held,
  // so the take lets exactly one more go, which takes the head of the depth packets waiting.
  task automatic departure_trial(input int p, input int c, input int depth, input int length,
                                 input int delay, output int offset);
    int q = queue_of(p, c);
    int takes;
    int take_cycle = 0;
    int start;
    int limit = 40 + (5 + depth) * 2 * words_of(length);
    int errors_before = errors;
    packet_record first;

    // Hold three decisions with depth packets behind them
    take_mode = TAKE_OFF;
    for (int i = 0; i < 3; i++)
      void'(send_packet(p, c, 64));
    for (int i = 0; i < depth; i++)
      void'(send_packet(p, c, length));
    wait_ingress_idle();
    wait_cycles(8);
    if (!offer_valid || !offer_next_valid)
      fail($sformatf("queues: queue %0d shows no offer and next offer with three packets decided", q));

    // Start two arrivals after a fixed lead, and place the take
    for (int i = 0; i < DEPARTURE_LEAD; i++)
      send_idle();
    first = packets[send_packet(p, c, length)];
    void'(send_packet(p, c, length));
    takes = take_log.size();
    take_cycle = cycle + delay;
    take_at = take_cycle;
    wait_ingress_idle();
    wait_until(take_cycle + 1);
    if (take_log.size() <= takes) begin
      fail($sformatf("bench: the take placed for queue %0d did not happen", q));
      offset = 0;
    end else begin
      offset = take_log[takes] - first.sop_cycle;
    end

    // Take the rest until the queue is empty
    take_mode = TAKE_ASAP;
    start = cycle;
    while ((pending[q].size() > 0 || jobs.size() > 0 || offer_valid) && cycle < start + limit)
      @(posedge core_clk);
    take_mode = TAKE_OFF;
    if (cycle >= start + limit)
      drain($sformatf("queues: queue %0d with %0d waiting, take %0d cycles after the first SOP",
                      q, depth, offset));
    else
      check_admissions("queues");
    if (errors > errors_before)
      $display("queues: queue %0d with %0d waiting failed, take %0d cycles after the first SOP of two %0d-byte packets",
               q, depth, offset, length);
  endtask

  // Sweep the take from before the first arrival's SOP to past the second one's EOP
  task automatic sweep_departures(input int p, input int c, input int length, input int depth);
    int words = words_of(length);
    int earliest = 1 << 30;
    int latest = -(1 << 30);
    int offset;
    for (int delay = 2; delay <= DEPARTURE_LEAD + 2 * words + 10; delay++) begin
      departure_trial(p, c, depth, length, delay, offset);
      if (offset < earliest)
        earliest = offset;
      if (offset > latest)
        latest = offset;
    end
    // The ingress latency sets where the sweep lands, so check that it spans both packets
    if (earliest > -3 || latest < 2 * words + 5)
      fail($sformatf("bench: the takes of queue %0d came %0d to %0d cycles after the first SOP of two %0d-byte packets",
                     queue_of(p, c), earliest, latest, length));
    departures += DEPARTURE_LEAD + 2 * words + 9;
    departure_earliest = earliest < departure_earliest ? earliest : departure_earliest;
    departure_latest = latest > departure_latest ? latest : departure_latest;
  endtask

  // Every queue in turn, with the other class of its pair. Packets of the two alternate with
  // takes withheld, so the pair fills the lists unevenly, then the queue streams while its
  // packets keep arriving: refills then delay link fetches and links land in waiting heads.
  // Last, with three decisions held and none to two packets waiting, one take is swept over two
  // arrivals, so that a departure meets an enqueue on a queue of one, two and three packets.
  // Longer packets are swept on two classes of each port. Single takes keyed one to five cycles
  // after the first of three packets in a row follow.
  task automatic run_queues();
    int longest = 0;
    int waited;
    int long_lengths[3] = '{65, 128, 320};
    $display("queues: each of the %0d queues: its registers both ways, eight packets with its pair, 24 streamed, departures swept over arrivals, then keyed takes",
             8 * classes);
    passthrough_mode = PT_RANDOM;
    watchdog_cycles = cycle + 2000 + 12000 * 8 * classes;
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < classes; c++) begin
        int q = queue_of(p, c);
        int pair = queue_of(p, (c ^ 1) < classes ? c ^ 1 : 0);

        // Every bit of the queue's registers, and of the port's, both ways
        register_patterns(QUEUE_THRESHOLD + 4 * q, '{341, 170}, CELLS);
        register_patterns(CLASS_QUANTUM + 4 * q, '{21845, 43690}, QUANTUM_DEFAULT);
        if (c == 0)
          register_patterns(PORT_QUANTUM + 4 * p, '{21845, 43690}, QUANTUM_DEFAULT);

        take_mode = TAKE_OFF;
        for (int i = 0; i < 8; i++) begin
          void'(send_packet(p, c, 64));
          void'(send_packet(p, pair % 8, 64));
        end
        wait_ingress_idle();
        wait_cycles($urandom_range(2, 6));
        take_mode = TAKE_ASAP;
        for (int i = 0; i < 24; i++) begin
          void'(send_packet(p, c, $urandom_range(0, 3) == 0 ? 65 : 64));
          if ($urandom_range(0, 2) == 0)
            send_idle();
        end
        wait_queues_empty(q, pair, waited);
        if (waited > longest)
          longest = waited;

        // Sweep departures over arrivals
        departures = 0;
        departure_earliest = 1 << 30;
        departure_latest = -(1 << 30);
        for (int depth = 0; depth <= 2; depth++)
          sweep_departures(p, c, 64, depth);
        if (c == p % classes || c == (p + 1) % classes)
          foreach (long_lengths[i])
            for (int depth = 1; depth <= 2; depth++)
              sweep_departures(p, c, long_lengths[i], depth);
        $display("queues: queue %0d: %0d takes placed %0d to %0d cycles after the first of two arrivals, up to cycle %0d",
                 q, departures, departure_earliest, departure_latest, cycle);

        // Key single takes to the first of three packets in a row, one to five cycles after its SOP
        take_mode = TAKE_OFF;
        for (int depth = 0; depth <= 2; depth++) begin
          for (int i = 0; i < 3 + depth; i++)
            void'(send_packet(p, c, 64));
          wait_ingress_idle();
          wait_cycles(6);
          for (int offset = 1; offset <= 5; offset++) begin
            take_offset = offset;
            for (int i = 0; i < 3; i++)
              void'(send_packet(p, c, 64));
            wait_ingress_idle();
            wait_cycles(6);
          end
          take_mode = TAKE_ASAP;
          wait_queues_empty(q, pair, waited);
          take_mode = TAKE_OFF;
        end
      end
    end
    $display("queues: every pair emptied at most %0d cycles after its stream", longest);
    drain("queues");
    check_counters("queues");
    check_queues_empty("queues");
  endtask

  task automatic stage_after_reset_config(input bit write, input logic [11:0] address,
                                          input logic [31:0] wdata, output int ticket);
    ticket = ++config_ticket;
    after_reset_config.push_back('{ticket, write, address, wdata});
  endtask

  task automatic wait_response(input int ticket, output logic [31:0] rdata, output bit error,
                               output int ack_cycle);
    while (!config_responses.exists(ticket))
      @(posedge core_clk);
    rdata = config_responses[ticket].rdata;
    error = config_responses[ticket].error;
    ack_cycle = config_responses[ticket].cycle;
    config_responses.delete(ticket);
  endtask

  // Wait for a cycle in mid-packet while another packet streams out
  task automatic wait_mid_traffic();
    int start = cycle;
    while (!(presenting && mac_current.valid && !mac_current.sop && !mac_current.eop && ro_valid)
           && cycle < start + 1000)
      @(posedge core_clk);
    if (cycle >= start + 1000)
      $display("reset: no cycle with both a packet arriving and one leaving, reset anyway");
  endtask

  // Assert rst_n in mid-packet while a packet streams out
  task automatic reset_mid_traffic(input int hold, input bit write, input logic [11:0] address,
                                   input logic [31:0] wdata, input int port, input int length,
                                   output logic [31:0] rdata);
    int ticket;
    int ack_cycle;
    int id;
    bit error;

    wait_mid_traffic();
    generator_pause = 1;
    id = send_packet(port, 0, length, ADMIT, -1, 1, -1, 1);
    stage_after_reset_config(write, address, wdata, ticket);
    reset_cycles_left = hold;
    wait_response(ticket, rdata, error, ack_cycle);
    $display("reset: rst_n high from cycle %0d, request acknowledged in cycle %0d", reset_rise,
             ack_cycle);
    if (!first_cycle_ingress || !first_cycle_config)
      fail("bench: the transfers were not offered in the first cycle after the reset");
    if (error)
      fail($sformatf("reset: request to 0x%03h after the reset refused", address));
    if (ack_cycle < reset_rise + INIT_CYCLES)
      fail("reset: request acknowledged during initialization");
    wait_ingress_idle();
    $display("reset: packet %0d offered in cycle %0d accepted in cycle %0d", id, reset_rise,
             last_sop_cycle);
    generator_pause = 0;
  endtask

  // Reach every port but one by a port move after a reset
  // An arrival at an idle scheduler sets its port's class pointer, so the held port's four
  // packets keep the decision queue full while the other ports fill. Each of those then
  // starts its visit from the class pointer that the reset left.
  task automatic reset_pointers(input int held);
    int resets = reset_count;
    string label = $sformatf("reset pointers, port %0d held", held);

    // Leave every class pointer at class 2 or 3
    $display("reset: class 2 traffic on every port, then rst_n for 8 cycles in mid-packet");
    take_mode = TAKE_ASAP;
    generator_class = 2;
    generator_skip_queue = -1;
    fork
      back_to_back_generator();
    join_none
    wait_cycles(300);
    wait_mid_traffic();
    reset_cycles_left = 8;
    stop_generators();
    take_mode = TAKE_OFF;
    while (reset_count == resets || reset_rise < reset_fall)
      @(posedge core_clk);
    wait_initialised();

    // Hold one port, then load classes 3 and 1 of the others
    $display("reset: port %0d holds the decisions while classes 3 and 1 of the other ports arrive",
             held);
    start_models();
    for (int i = 0; i < 4; i++)
      model_packet(held, 0, 64);
    for (int step = 1; step < 8; step++) begin
      model_packet((held + step) % 8, 3, 64);
      model_packet((held + step) % 8, 1, 64);
    end

    // Start the reference at the held port, whose first packet reaches an idle scheduler
    for (int m = 0; m < 2; m++)
      models[m].next_port = held;
    wait_ingress_idle();
    wait_cycles(16);
    drain_exact(label, 0);
    generator_class = -1;
  endtask

  task automatic run_reset();
    logic [31:0] rdata;
    int q_changed = queue_of(0, classes - 1);

    // Change some registers, then run mixed traffic
    $display("reset: mixed traffic with every offer taken");
    expect_write(CLASS_QUANTUM + 4 * q_changed, 30000, 0, "reset setup");
    expect_write(PORT_QUANTUM + 4 * 2, 20000, 0, "reset setup");
    expect_write(QUEUE_THRESHOLD + 4 * 10, 300, 0, "reset setup");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_ASAP;
    generator_length_min = 64;
    generator_length_max = 700;
    generator_skip_queue = 10;
    fork
      back_to_back_generator();
    join_none
    wait_cycles(400);

    // Reset for 10 cycles, then read a changed register in the first cycle after
    reset_mid_traffic(10, 0, CLASS_QUANTUM + 4 * q_changed, 0, 3, 200, rdata);
    if (rdata != QUANTUM_DEFAULT)
      fail($sformatf("reset: CLASS_QUANTUM[%0d] reads %0d after the reset", q_changed, rdata));
    expect_read(PORT_QUANTUM + 4 * 2, QUANTUM_DEFAULT, "reset default");
    expect_read(QUEUE_THRESHOLD + 4 * 10, CELLS, "reset default");
    wait_cycles(400);

    // Reset for 8 cycles, then write a threshold in the first cycle after
    reset_mid_traffic(8, 1, QUEUE_THRESHOLD + 4 * 3, 77, 0, 64, rdata);
    update_shadow(QUEUE_THRESHOLD + 4 * 3, 77);
    expect_read(QUEUE_THRESHOLD + 4 * 3, 77, "reset write after reset");
    wait_cycles(300);
    stop_generators();
    drain("reset");
    check_counters("reset");
    check_queues_empty("reset");

    // Check the class pointers after a reset in mid-traffic
    reset_pointers(0);
    reset_pointers(7);
    check_counters("reset pointers");
    if (reset_count != 4)
      fail($sformatf("bench: %0d resets seen, expected 4", reset_count));
    $display("reset: %0d pass-through words crossed in two cycles during the resets and initialization",
             pt_reset_words);
    if (pt_reset_words < 100)
      fail("reset: too few pass-through words during the resets to show the bus undisturbed");
  endtask

  // Streams one backlogged queue with every offer taken at once, then takes an offer with no
  // next offer behind it, then holds a 1,500-byte packet as the next offer until its first four
  // words are written, with a third decision behind it.
  // Bank of word k of a packet whose first cell came from the given list
  function automatic int word_bank(int first_list, int k);
    return 2 * (k % 2) + (first_list + k / 2) % 2;
  endfunction

  // Give the first cycle in which the arriving packet's first four words can all be in the cell
  // buffer, while the reader streams another packet taken in cycle take_cycle. Word i passes the
  // ingress register and can be written in cycle sop+i+2 at the earliest, and a bank that the
  // reader uses in a cycle takes no write.
  function automatic int first_words_in_buffer(packet_record arriving, packet_record streamed,
                                               int take_cycle);
    int arrival[$];
    int last_write = 0;
    int written = 0;
    int first_words = arriving.words < 4 ? arriving.words : 4;
    int x = arriving.sop_cycle + 2;
    while (written < first_words) begin
      bit bank_used[4] = '{0, 0, 0, 0};
      int read_word = x - take_cycle - 1;
      int keep[$];
      if (read_word >= 0 && read_word < streamed.words)
        bank_used[word_bank(streamed.first_list, read_word)] = 1;
      if (x - arriving.sop_cycle - 2 < first_words)
        arrival.push_back(x - arriving.sop_cycle - 2);

      // Write the oldest waiting word of each free bank
      foreach (arrival[j]) begin
        int bank = word_bank(arriving.first_list, arrival[j]);
        if (bank_used[bank])
          keep.push_back(arrival[j]);
        else begin
          bank_used[bank] = 1;
          written++;
          last_write = x;
        end
      end
      arrival = keep;
      x++;
    end
    return last_write + 1;
  endfunction

  task automatic run_next_offer();
    int late_gaps = 0;
    int takes;
    int first_shown;
    int long_id;
    int sop;
    int empty_before;
    int first_entry;
    int expected[$];
    int delayed;

    $display("next_offer: one backlogged queue of 64-byte packets, every offer taken at once");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_OFF;
    for (int i = 0; i < 300; i++)
      void'(send_packet(0, 0, 64));
    wait_cycles(160);
    take_mode = TAKE_ASAP;
    wait_cycles(20);
    take_log.delete();
    wait_cycles(300);
    takes = take_log.size();
    for (int i = 1; i < take_log.size(); i++)
      if (take_log[i] - take_log[i - 1] != 2)
        late_gaps++;
    $display("next_offer: %0d takes in 300 cycles, %0d gaps other than two cycles", takes, late_gaps);
    if (takes < 150 || late_gaps > 0)
      fail($sformatf("next_offer: %0d takes in 300 cycles with %0d longer gaps, one take every two cycles expected",
                     takes, late_gaps));
    $display("FIGURE next_offer_takes_per_cycle %0.4f", real'(takes) / 300.0);
    drain("next_offer stream");

    // Take the only packet, with the next offer empty
    $display("next_offer: one packet taken with no next offer");
    take_mode = TAKE_OFF;
    void'(send_packet(1, 0, 64));
    wait_ingress_idle();
    wait_cycles(20);
    if (!offer_valid || offer_next_valid)
      fail("next_offer: one packet does not show as the offer alone");
    empty_before = take_next_empty;
    take_budget = 1;
    take_mode = TAKE_ASAP;
    wait_cycles(10);
    if (take_next_empty != empty_before + 1)
      fail("next_offer: no take seen with the next offer empty");
    if (offer_valid)
      fail("next_offer: offer still valid after taking the only packet");
    take_budget = -1;
    drain("next_offer empty");

    // Hold a long packet as the next offer behind a taken-off offer, with a 64-byte packet behind it
    $display("next_offer: a 1,500-byte packet behind the offer until its first four words are written");
    take_mode = TAKE_OFF;
    void'(send_packet(2, 0, 64));
    wait_ingress_idle();
    wait_cycles(20);
    first_shown = next_shown_cycle.size();
    first_entry = read_log.size();
    long_id = send_packet(3, 0, 1500);
    void'(send_packet(4, 0, 64));
    wait_ingress_idle();
    wait_cycles(20);
    sop = packets[long_id].sop_cycle;
    if (next_shown_cycle.size() <= first_shown)
      fail("next_offer: the 1,500-byte packet was never shown as the next offer");
    else begin
      $display("next_offer: SOP in cycle %0d, next offer of %0d bytes shown in cycle %0d", sop,
               next_shown_length[first_shown], next_shown_cycle[first_shown]);
      // Its fourth word is accepted three cycles after the SOP and registered at the ingress,
      // so it cannot be in the cell buffer before the fifth cycle.
      if (next_shown_length[first_shown] != 1500)
        fail("next_offer: the next offer is not the 1,500-byte packet");
      if (next_shown_cycle[first_shown] < sop + 5)
        fail("next_offer: next offer shown before its first four words can be written");
      $display("FIGURE next_offer_sop_to_shown_cycles %0d", next_shown_cycle[first_shown] - sop);
    end
    if (!offer_valid || !offer_next_valid)
      fail("next_offer: offer and next offer not both shown with three packets decided");
    drain("next_offer held");
    expected = '{queue_of(2, 0), queue_of(3, 0), queue_of(4, 0)};
    if (read_log.size() != first_entry + 3)
      fail("next_offer: three packets expected in the read-out");
    else
      foreach (expected[i])
        if (read_log[first_entry + i].queue != expected[i])
          fail($sformatf("next_offer: packet %0d read out from queue %0d, %0d expected", i,
                         read_log[first_entry + i].queue, expected[i]));

    // Sweep a 1,500-byte arrival across the end of another packet's read-out. The reader goes
    // first on a bank, so at some phases a first word waits in the write buffer for a cycle.
    $display("next_offer: 1,500-byte packets arriving at twelve phases of another packet's read-out");
    delayed = 0;
    for (int phase = 0; phase < 12; phase++) begin
      packet_record streamed;
      packet_record arriving;
      int take_cycle;
      int shown_index;
      int ready;

      // Take a lone packet and start the next one near its end
      take_mode = TAKE_OFF;
      // Hold the records, since a packet's entry is deleted once it is read out
      streamed = packets[send_packet(5, 0, 1500)];
      wait_ingress_idle();
      wait_cycles(12);
      take_log.delete();
      take_budget = 1;
      take_mode = TAKE_ASAP;
      while (take_log.size() == 0)
        @(posedge core_clk);
      take_cycle = take_log[0];
      wait_until(take_cycle + 38 + phase);
      shown_index = next_shown_cycle.size();
      arriving = packets[send_packet(6, 0, 1500)];
      wait_ingress_idle();
      wait_cycles(20);
      take_budget = -1;
      drain("next_offer phase");

      // Judge the first cycle of the next offer against the writes
      ready = first_words_in_buffer(arriving, streamed, take_cycle);
      if (ready > arriving.sop_cycle + 6)
        delayed++;
      if (next_shown_cycle.size() <= shown_index || next_shown_length[shown_index] != 1500) begin
        fail($sformatf("next_offer: phase %0d: the arriving packet was not shown as the next offer", phase));
      end else begin
        $display("next_offer: phase %0d: SOP in cycle %0d, first four words written by cycle %0d, next offer in cycle %0d",
                 phase, arriving.sop_cycle, ready, next_shown_cycle[shown_index]);
        if (next_shown_cycle[shown_index] < ready)
          fail($sformatf("next_offer: phase %0d: next offer shown in cycle %0d, before its first four words are in the cell buffer (cycle %0d)",
                         phase, next_shown_cycle[shown_index], ready));
      end
    end
    if (delayed == 0)
      fail("bench: no phase made a first word wait for the reader");
    $display("next_offer: %0d of 12 phases delayed a first word behind the reader", delayed);
    check_counters("next_offer");
  endtask

  // One 64-byte packet of port 1 arrives just behind the last packets of port 2, followed
  // by a stream of port 0 that alternates two classes. Port 0 may go first, but for one
  // visit only, so it sends at most its quantum plus the 63 bytes that a 64-byte head can
  // leave in its deficit. The stream stops once port 1 has been taken.
  task automatic visit_trial(input int backlog, input int gap, input int limit,
                             output int overtaken);
    int first_other = takes_by_port[0];
    int first_own = takes_by_port[1];
    int sent = 0;
    int start;
    packet_record arrival;

    // Hold three decisions of port 2 with the rest of its backlog behind them
    take_mode = TAKE_OFF;
    for (int i = 0; i < backlog; i++)
      void'(send_packet(2, 0, 64));
    wait_ingress_idle();
    wait_cycles(16);

    // Resume the takes as the idle gap starts
    take_mode = TAKE_ASAP;
    for (int i = 0; i < gap; i++)
      send_idle();
    arrival = packets[send_packet(1, 0, 64)];
    while (sent < VISIT_STREAM && takes_by_port[1] == first_own) begin
      if (mac_beats.size() < 4) begin
        void'(send_packet(0, sent % 2, 64));
        sent++;
      end else begin
        @(posedge core_clk);
      end
    end
    start = cycle;
    while (takes_by_port[1] == first_own && cycle < start + 4 * VISIT_STREAM)
      @(posedge core_clk);
    overtaken = takes_by_port[0] - first_other;
    drain($sformatf("port_visits backlog %0d gap %0d", backlog, gap));

    if (arrival.fate != FATE_ADMITTED) begin
      fail($sformatf("port_visits: backlog %0d, gap %0d: the packet of port 1 was not read out", backlog, gap));
    end else if (overtaken > limit) begin
      fail($sformatf("port_visits: backlog %0d, gap %0d: port 1's packet, SOP in cycle %0d, first word in cycle %0d behind %0d later packets of port 0, one visit allows %0d",
                     backlog, gap, arrival.sop_cycle, arrival.ro_start, overtaken, limit));
    end
  endtask

  // A packet of port 1 enqueued as port 0 sends its last packet, and one of port 5 two cycles
  // later. Port 1 must go first whether port 0 is still visited, goes idle or ends its visit
  // at that decision, since port 1 comes before port 5 after port 0.
  task automatic overtake_trial(input int backlog, input int gap, output bit overtaken);
    packet_record early;
    packet_record late;

    take_mode = TAKE_OFF;
    for (int i = 0; i < backlog; i++)
      void'(send_packet(0, (i + backlog) % 2, 64));
    wait_ingress_idle();
    wait_cycles(16);

    take_mode = TAKE_ASAP;
    for (int i = 0; i < gap; i++)
      send_idle();
    early = packets[send_packet(1, classes - 1, 64)];
    late = packets[send_packet(5, 2, $urandom_range(64, 200))];
    drain($sformatf("port_visits overtake backlog %0d gap %0d", backlog, gap));

    overtaken = 0;
    if (early.fate != FATE_ADMITTED || late.fate != FATE_ADMITTED) begin
      fail($sformatf("port_visits: backlog %0d, gap %0d: a packet of port 1 or 5 was not read out", backlog, gap));
    end else if (late.ro_start < early.ro_start) begin
      overtaken = 1;
      fail($sformatf("port_visits: backlog %0d, gap %0d: queue %0d (SOP in cycle %0d) read out in cycle %0d, ahead of queue %0d (SOP in cycle %0d, read out in cycle %0d)",
                     backlog, gap, queue_of(5, 2), late.sop_cycle, late.ro_start,
                     queue_of(1, classes - 1), early.sop_cycle, early.ro_start));
    end
  endtask

  task automatic run_port_visits();
    int limit = (port_quantum_shadow[0] + 63) / 64;
    int most = 0;
    int failed = 0;
    int overtaken;
    bit passed_by;

    $display("port_visits: port 1 arriving behind 1 to %0d packets of port 2 after 0 to %0d idle cycles, then %0d packets of port 0",
             VISIT_BACKLOG, VISIT_GAP, VISIT_STREAM);
    passthrough_mode = PT_RANDOM;
    for (int backlog = 1; backlog <= VISIT_BACKLOG; backlog++) begin
      for (int gap = 0; gap <= VISIT_GAP; gap++) begin
        visit_trial(backlog, gap, limit, overtaken);
        if (overtaken > most)
          most = overtaken;
        if (overtaken > limit)
          failed++;
      end
      $display("port_visits: backlog %0d swept, at most %0d packets of port 0 ahead of port 1 so far, up to cycle %0d",
               backlog, most, cycle);
    end
    $display("port_visits: %0d of %0d alignments put more than one visit of port 0 ahead of port 1",
             failed, VISIT_BACKLOG * (VISIT_GAP + 1));
    $display("FIGURE port_visits_most_ahead %0d", most);

    $display("port_visits: queue %0d arriving as port 0 sends its last packet, queue %0d two cycles later",
             queue_of(1, classes - 1), queue_of(5, 2));
    failed = 0;
    for (int backlog = 1; backlog <= VISIT_BACKLOG; backlog++) begin
      for (int gap = 0; gap <= VISIT_GAP; gap++) begin
        overtake_trial(backlog, gap, passed_by);
        failed += passed_by;
      end
      $display("port_visits: backlog %0d of queues 0 and 1 swept, up to cycle %0d", backlog, cycle);
    end
    $display("port_visits: %0d of %0d alignments let the later arrival go first", failed,
             VISIT_BACKLOG * (VISIT_GAP + 1));
    check_counters("port_visits");
    check_queues_empty("port_visits");
  endtask

  task automatic run_limits();
    logic [11:0] unmapped[6] = '{12'h120, 12'h1FC, 12'h410, 12'h500, 12'h800, 12'hFFC};
    logic [11:0] read_only[6] = '{12'h300, 12'h3FC, 12'h400, 12'h404, 12'h408, 12'h40C};
    int edge_lengths[9] = '{64, 65, 95, 96, 97, 127, 128, 129, 9216};
    int blockers[4];
    int q_threshold = queue_of(5, 2 % classes);
    int q_zero = queue_of(5, 3 % classes);
    int cells;

    // Register map errors
    $display("limits: register map errors");
    expect_read_refused(12'h001, "unaligned");
    expect_read_refused(12'h202, "unaligned");
    begin
      bit error;
      config_write(12'h203, 5, error);
      if (!error)
        fail("unaligned write accepted");
    end
    expect_read(QUEUE_THRESHOLD, CELLS, "unaligned write changed nothing");
    foreach (unmapped[i]) begin
      expect_read_refused(unmapped[i], "unmapped");
      expect_write(unmapped[i], 9216, 1, "unmapped");
    end
    foreach (read_only[i])
      expect_write(read_only[i], 7, 1, "read-only");
    expect_read(FREE_CELLS, CELLS, "read-only write changed nothing");
    expect_read(RX_PACKETS, 0, "read-only write changed nothing");
    expect_write(QUEUE_THRESHOLD + 4 * 9, 513, 1, "threshold range");
    expect_read(QUEUE_THRESHOLD + 4 * 9, CELLS, "threshold range");
    expect_write(QUEUE_THRESHOLD + 4 * 9, 0, 0, "threshold range");
    expect_read(QUEUE_THRESHOLD + 4 * 9, 0, "threshold range");
    expect_write(QUEUE_THRESHOLD + 4 * 9, CELLS, 0, "threshold range");
    if (classes < 8) begin
      for (int c = classes; c < 8; c++) begin
        expect_read_refused(CLASS_QUANTUM + 4 * queue_of(6, c), "class at or above CLASSES");
        expect_write(CLASS_QUANTUM + 4 * queue_of(6, c), 9216, 1, "class at or above CLASSES");
        expect_read_refused(QUEUE_THRESHOLD + 4 * queue_of(6, c), "class at or above CLASSES");
        expect_write(QUEUE_THRESHOLD + 4 * queue_of(6, c), 100, 1, "class at or above CLASSES");
        expect_read_refused(QUEUE_CELLS + 4 * queue_of(6, c), "class at or above CLASSES");
      end
    end else begin
      $display("limits: all 8 classes exist, so no class address is out of range");
    end

    // Bad lengths and classes, each followed by a good packet
    $display("limits: lengths 63 and 9,217 are dropped and counted");
    passthrough_mode = PT_RANDOM;
    take_mode = TAKE_ASAP;
    void'(send_packet(1, 0, 63));
    void'(send_packet(1, 0, 64));
    void'(send_packet(2, 1, 9217));
    void'(send_packet(2, 1, 65));
    if (classes < 8) begin
      void'(send_packet(3, classes, 128));
      void'(send_packet(3, 0, 128));
    end
    drain("limits bad packets");
    check_counters("limits bad packets");

    // Bad SOP words with EOP, each followed at once by a good packet
    $display("limits: SOP words with EOP and lengths 32, 0 and 9,217 cost one cycle each");
    void'(send_packet(1, 0, 32));
    void'(send_packet(1, 1 % classes, 64));
    void'(send_packet(2, 1, 0, DROP, 1));
    void'(send_packet(2, 0, 128));
    void'(send_packet(2, 1, 9217, DROP, 1));
    void'(send_packet(0, 0, 64, ADMIT, 1));
    void'(send_packet(0, 0, 64));
    if (classes < 8)
      void'(send_packet(3, classes, 64, DROP, 1));
    void'(send_packet(3, 0, 65));
    drain("limits bad SOP words with EOP");
    check_counters("limits bad SOP words with EOP");

    // EOP and length disagreements
    $display("limits: early EOP, late EOP, in_valid low inside a packet and stray words");
    void'(send_packet(0, 0, 200, ADMIT, 4));
    void'(send_packet(0, 1, 64));
    void'(send_packet(1, 0, 128, ADMIT, 1));
    void'(send_packet(1, 1, 100, ADMIT, 7));
    void'(send_packet(2, 0, 96, ADMIT, 5, 0));
    void'(send_packet(2, 1, 70));
    void'(send_packet(3, 0, 256, ADMIT, 8, 1, 2));
    void'(send_packet(3, 1, 64));
    send_stray(0);
    send_stray(1);
    void'(send_packet(4, 0, 97));
    foreach (edge_lengths[i])
      void'(send_packet(i % 8, i % classes, edge_lengths[i]));
    drain("limits disagreements");
    check_counters("limits disagreements");

    // Hold the decisions with four packets of port 6
    $display("limits: queue threshold of 10 cells on queue %0d", q_threshold);
    take_mode = TAKE_OFF;
    for (int i = 0; i < 4; i++)
      blockers[i] = send_packet(6, 0, 64);
    wait_ingress_idle();
    wait_cycles(40);
    expect_write(QUEUE_THRESHOLD + 4 * q_threshold, 10, 0, "threshold");
    expect_write(QUEUE_THRESHOLD + 4 * q_zero, 0, 0, "threshold");
    wait_cycles(4);
    for (int i = 0; i < 5; i++)
      void'(send_packet(5, 2 % classes, 100, ADMIT));
    void'(send_packet(5, 2 % classes, 100, DROP));
    void'(send_packet(5, 2 % classes, 64, DROP));
    void'(send_packet(5, 3 % classes, 64, DROP));
    $display("limits: SOP words with EOP refused by the threshold cost one cycle each");
    void'(send_packet(5, 2 % classes, 64, DROP, 1));
    void'(send_packet(5, 3 % classes, 300, DROP, 1));
    void'(send_packet(5, 2 % classes, 640, DROP, 1));
    void'(send_packet(5, 2 % classes, 64, DROP));
    wait_ingress_idle();
    wait_cycles(8);
    expect_read(QUEUE_CELLS + 4 * q_threshold, 10, "queue at its threshold");
    expect_read(QUEUE_CELLS + 4 * q_zero, 0, "queue with threshold 0");
    expect_read(DROP_PACKETS, expect_drop, "threshold drops");
    expect_write(QUEUE_THRESHOLD + 4 * q_threshold, 11, 0, "threshold");
    wait_cycles(4);
    void'(send_packet(5, 2 % classes, 64, ADMIT));
    wait_ingress_idle();
    wait_cycles(8);
    expect_read(QUEUE_CELLS + 4 * q_threshold, 11, "queue at its threshold");
    begin
      int blocked;
      read_register(QUEUE_CELLS + 4 * queue_of(6, 0), blocked);
      if (blocked != 1 && blocked != 2)
        fail($sformatf("QUEUE_CELLS of the held queue reads %0d, expected 1 or 2", blocked));
    end
    expect_read(FREE_CELLS, CELLS - used_upper, "FREE_CELLS below threshold");

    // Fill the buffer
    $display("limits: fill the buffer with %0d cells in use", used_upper);
    for (int i = 0; i < 4; i++) begin
      admission_t admission = used_upper + 144 <= CELLS ? ADMIT : DROP;
      void'(send_packet(i, 0, 9216, admission));
      wait_ingress_idle();
      wait_cycles(8);
      expect_read(FREE_CELLS, CELLS - used_upper, "FREE_CELLS while filling");
    end
    cells = CELLS - used_upper;
    $display("limits: %0d cells left", cells);
    void'(send_packet(4, 1 % classes, 64 * (cells + 1), DROP));
    void'(send_packet(4, 1 % classes, 64 * cells, ADMIT));
    void'(send_packet(4, 2 % classes, 64, DROP));
    $display("limits: SOP words with EOP refused for the free lists cost one cycle each");
    void'(send_packet(4, 2 % classes, 64, DROP, 1));
    void'(send_packet(4, 3 % classes, 640, DROP, 1));
    void'(send_packet(4, 2 % classes, 64, DROP));
    wait_ingress_idle();
    wait_cycles(8);
    expect_read(FREE_CELLS, 0, "full buffer");
    expect_read(QUEUE_CELLS + 4 * queue_of(0, 0), 144, "full buffer queue");
    expect_read(DROP_PACKETS, expect_drop, "full buffer drops");
    expect_read(RX_PACKETS, expect_rx, "full buffer admissions");

    // Empty everything and restore the thresholds
    drain("limits full buffer", 6000);
    expect_write(QUEUE_THRESHOLD + 4 * q_threshold, CELLS, 0, "threshold");
    expect_write(QUEUE_THRESHOLD + 4 * q_zero, CELLS, 0, "threshold");
    check_counters("limits");
    check_queues_empty("limits");
    run_uneven_lists();
  endtask

  // Two ports that alternate 64-byte packets fill even and odd cells apart (review R13)
  task automatic run_uneven_lists();
    int port_a = 5;
    int port_b = 2;
    int q_a = queue_of(port_a, 0);
    int q_b = queue_of(port_b, 0);
    int even_list;

    // Start port A on an even list, so that A takes lists 0 and 2 and B lists 1 and 3
    take_mode = TAKE_ASAP;
    if (admission_next_list % 2 == 1) begin
      void'(send_packet(7, 0, 64));
      drain("limits list alignment");
    end
    if (admission_next_list % 2 == 1)
      fail("bench: the lists did not align");
    even_list = admission_next_list;
    $display("limits: ports %0d and %0d alternate 64-byte packets from list %0d with takes withheld",
             port_a, port_b, even_list);

    // Port B's single visit covers its whole backlog
    expect_write(PORT_QUANTUM + 4 * port_b, QUANTUM_MAX, 0, "uneven lists");
    expect_write(CLASS_QUANTUM + 4 * q_b, QUANTUM_MAX, 0, "uneven lists");
    take_mode = TAKE_OFF;
    for (int i = 0; i < CELLS / 2; i++) begin
      void'(send_packet(port_a, 0, 64, ADMIT));
      void'(send_packet(port_b, 0, 64, ADMIT));
    end
    void'(send_packet(port_a, 0, 64, DROP));
    wait_ingress_idle();
    wait_cycles(16);
    expect_read(FREE_CELLS, 0, "uneven lists full");

    // Take A's first two packets and B's first (decided at arrival), then the rest of B,
    // whose visit starts at its second packet's arrival
    take_budget = CELLS / 2 + 2;
    take_mode = TAKE_ASAP;
    while (take_budget > 0 || jobs.size() > 0)
      @(posedge core_clk);
    take_mode = TAKE_OFF;
    take_budget = -1;
    wait_cycles(16);
    expect_read(QUEUE_CELLS + 4 * q_b, 0, "port B drained");
    expect_read(QUEUE_CELLS + 4 * q_a, CELLS / 2 - 5, "port A held");
    expect_read(FREE_CELLS, CELLS / 2 + 2, "odd lists free");

    // Lists 0 and 2 hold one cell each: a jumbo packet is refused whole, and single cells
    // are admitted while their list has room
    $display("limits: 258 free cells, %0d of them odd; a 9,216-byte packet from list %0d", CELLS / 2,
             even_list);
    void'(send_packet(port_b, 0, 9216, DROP));
    for (int i = 0; i < 4; i++)
      void'(send_packet(port_b, 0, 64, ADMIT));
    void'(send_packet(port_b, 0, 64, DROP));
    void'(send_packet(port_b, 0, 9216, DROP));
    wait_ingress_idle();
    wait_cycles(16);
    expect_read(FREE_CELLS, CELLS / 2 - 2, "uneven lists after the refusals");
    expect_read(DROP_PACKETS, expect_drop, "uneven lists refusals");

    // Once A drains, the same jumbo packet is admitted and read back
    drain("limits uneven lists", 6000);
    void'(send_packet(port_b, 0, 9216, ADMIT));
    void'(send_packet(port_a, 0, 9216, ADMIT));
    void'(send_packet(port_b, 0, 9216, ADMIT));
    drain("limits jumbo after the lists refill");
    expect_write(PORT_QUANTUM + 4 * port_b, QUANTUM_DEFAULT, 0, "uneven lists");
    expect_write(CLASS_QUANTUM + 4 * q_b, QUANTUM_DEFAULT, 0, "uneven lists");
    check_counters("limits uneven lists");
  endtask

  // ---------------------------------------------------------------------------
  // Clock and run selection

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reset_shadow();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_cycles = 12000;
      "quantum": watchdog_cycles = 24000;
      "limits": watchdog_cycles = 14000;
      "port_visits": watchdog_cycles = 40000;
      default: watchdog_cycles = 10000;
    endcase
    $display("%s: start, clock period %0.3f ns", test_name, period_ns);
    wait_initialised();
    probe_classes();

    case (test_name)
      "saturation": run_saturation();
      "workload": run_workload();
      "drain65": run_drain65();
      "queue1500": run_queue1500();
      "quantum": run_quantum();
      "reset": run_reset();
      "limits": run_limits();
      "queues": run_queues();
      "next_offer": run_next_offer();
      "port_visits": run_port_visits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (config_latency_max > 0)
      $display("%s: longest configuration round trip %0d cycles", test_name, config_latency_max);
    finish_run();
  end

endmodule
