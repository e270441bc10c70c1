// Ingress, admission and cell writer
module ingress #(
  parameter  int CLASSES = 8,
  localparam int QUEUES = 8 * CLASSES,
  localparam int QBITS = $clog2(QUEUES),
  localparam int CBITS = $clog2(CLASSES)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 port_reset_n,
  input  logic                 test_enable,
  input  logic                 ready,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [255:0]         in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [13:0]          in_length,
  input  logic [2:0]           in_port,
  input  logic [2:0]           in_class,
  input  logic [QUEUES*10-1:0] queue_cells,
  input  logic [QUEUES*10-1:0] queue_threshold,
  input  logic                 dequeue_pending,
  input  logic [QBITS-1:0]     dequeue_pending_queue,
  input  logic [7:0]           dequeue_pending_cells,
  input  logic [31:0]          list_available,
  input  logic [27:0]          cache_top,
  output logic                 admit,
  output logic [QBITS-1:0]     admit_queue,
  output logic [9:0]           admit_occupancy,
  output logic [31:0]          admit_reserve,
  output logic [3:0]           cache_pop,
  output logic                 enqueue_valid,
  output logic [QBITS-1:0]     enqueue_queue,
  output logic [8:0]           enqueue_cell,
  output logic [13:0]          enqueue_length,
  output logic [3:0]           cell_write_valid,
  output logic [27:0]          cell_write_row,
  output logic [43:0]          cell_write_data,
  output logic                 word_valid,
  output logic [1:0]           word_bank,
  output logic [7:0]           word_row,
  output logic [255:0]         word_data,
  output logic [2:0]           word_tag,
  input  logic [3:0]           bank_written,
  input  logic [11:0]          bank_written_tag,
  output logic [35:0]          recent_cell,
  output logic [3:0]           recent_pending,
  output logic                 count_admitted,
  output logic                 count_dropped,
  output logic                 count_error
);

  // Input register
  logic             accept;
  logic             held;
  logic             input_clock;
  logic             r1_valid;
  logic [255:0]     r1_data;
  logic             r1_sop;
  logic             r1_eop;
  logic [13:0]      r1_length;
  logic [2:0]       r1_port;
  logic [2:0]       r1_class;
  logic [QBITS-1:0] r1_queue;
  logic [8:0]       r1_words;
  logic [7:0]       r1_cells;
  logic             r1_length_ok;
  logic             r1_class_ok;
  logic [9:0]       r1_occupancy;
  logic [9:0]       r1_threshold;
  logic             r1_dequeue_hit;
  logic [7:0]       r1_dequeue_cells;

  // Queue lookup
  logic             pin_class_ok;
  logic [QBITS-1:0] pin_index;
  logic [QBITS-1:0] pin_queue;
  logic             held_class_ok;
  logic [QBITS-1:0] held_index;
  logic [QBITS-1:0] held_queue;
  logic [9:0]       pin_occupancy;
  logic [9:0]       held_occupancy;
  logic [9:0]       pin_threshold;
  logic [9:0]       held_threshold;
  logic             pin_dequeue_hit;
  logic             held_dequeue_hit;
  logic [QBITS-1:0] input_queue;
  logic [9:0]       cells_by_queue [QUEUES];
  logic [9:0]       threshold_by_queue [QUEUES];

  // Admission
  logic [9:0]       dequeue_term;
  logic [9:0]       occupancy_now;
  logic             room_ok;
  logic [3:0]       list_ok;
  logic [7:0]       share [4];
  logic             sop_idle;
  logic             sop_accepted;

  // Writer
  logic             active;
  logic             padding;
  logic [8:0]       word_index;
  logic [8:0]       word_final;
  logic [8:0]       current_cell;
  logic [1:0]       next_list;
  logic             packet_error;
  logic             start;
  logic             writing;
  logic [8:0]       index;
  logic             word_last;
  logic             final_word;
  logic             active_word;
  logic             real_word;
  logic             gap;
  logic             early_eop;
  logic             missing_eop;
  logic             error_now;
  logic             error_before;
  logic             error_total;
  logic             cell_start;
  logic [8:0]       allocated;
  logic [8:0]       word_cell;
  logic             pad_next;
  logic             link_previous;
  logic             close_cell;

  // Recent packets for the offer check
  logic [8:0]       recent_first [4];
  logic [3:0]       recent_banks [4];
  logic [3:0]       recent_left [4];
  logic [1:0]       recent_slot;
  logic [1:0]       recent_next;
  logic [3:0]       first_banks;

  // Hold the word in the input register while padding runs
  assign accept = in_valid & in_ready;
  assign held = r1_valid & active & (padding | r1_sop);

  // Look up the queue's cells and threshold from the pins, or from the held word
  // The queue index is the port and class bits side by side, with no adder between the pins and the
  // lookup, which needs CLASSES to be a power of two. A class out of range reads queue 0.
  // The pins and the held word are looked up side by side and the hold selects last, since the
  // pins arrive late in the cycle (plan, "Offer and take timing", the MAC inputs' budget).
  if (CLASSES != 1 << CBITS) begin : g_classes
    $error("CLASSES must be a power of two");
  end
  assign pin_class_ok = 32'(in_class) < CLASSES;
  assign pin_index = QBITS'({in_port, in_class[CBITS-1:0]});
  assign pin_queue = pin_class_ok ? pin_index : '0;
  assign held_class_ok = 32'(r1_class) < CLASSES;
  assign held_index = QBITS'({r1_port, r1_class[CBITS-1:0]});
  assign held_queue = held_class_ok ? held_index : '0;
  assign input_queue = QBITS'(32'(in_port) * CLASSES + 32'(in_class));

  for (genvar q = 0; q < QUEUES; q++) begin : g_lookup
    assign cells_by_queue[q] = queue_cells[10*q +: 10];
    assign threshold_by_queue[q] = queue_threshold[10*q +: 10];
  end

  assign pin_occupancy = cells_by_queue[pin_queue];
  assign held_occupancy = cells_by_queue[held_queue];
  assign pin_threshold = threshold_by_queue[pin_queue];
  assign held_threshold = threshold_by_queue[held_queue];
  assign pin_dequeue_hit = dequeue_pending && dequeue_pending_queue == pin_queue;
  assign held_dequeue_hit = dequeue_pending && dequeue_pending_queue == held_queue;

  always_ff @(posedge clock) begin
    if (!reset_n)
      r1_valid <= 1'b0;
    else if (!held)
      r1_valid <= accept;
  end

  ibuf_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    r1_data <= in_data;
    r1_sop <= in_sop;
    r1_eop <= in_eop;
    r1_length <= in_length;
    r1_port <= in_port;
    r1_class <= in_class;
    r1_queue <= input_queue;
    r1_words <= 9'((15'(in_length) + 15'd31) >> 5);
    r1_cells <= 8'((15'(in_length) + 15'd63) >> 6);
    r1_length_ok <= in_length >= 14'd64 && in_length <= 14'd9216;
    r1_class_ok <= 32'(in_class) < CLASSES;
  end

  // Refresh the queue figures while the word waits
  always_ff @(posedge clock) begin
    if (accept || held) begin
      r1_occupancy <= held ? held_occupancy : pin_occupancy;
      r1_threshold <= held ? held_threshold : pin_threshold;
      r1_dequeue_hit <= held ? held_dequeue_hit : pin_dequeue_hit;
      r1_dequeue_cells <= dequeue_pending_cells;
    end
  end

  // Check the queue threshold against the occupancy after this edge's dequeue
  assign dequeue_term = r1_dequeue_hit ? 10'(r1_dequeue_cells) : 10'd0;
  assign occupancy_now = r1_occupancy - dequeue_term;
  assign room_ok = 11'(r1_occupancy) + 11'(r1_cells) <= 11'(r1_threshold) + 11'(dequeue_term);

  // Check each free list for its share of the packet's cells
  for (genvar i = 0; i < 4; i++) begin : g_share
    logic [1:0] distance;

    assign distance = 2'(i) - next_list;
    assign share[i] = {2'b00, r1_cells[7:2]} + 8'(r1_cells[1:0] > distance);
    assign list_ok[i] = list_available[8*i +: 8] >= share[i];
    assign admit_reserve[8*i +: 8] = share[i];
  end

  assign sop_idle = ~active & r1_valid & r1_sop;
  assign sop_accepted = r1_length_ok & r1_class_ok;
  assign admit = sop_idle & sop_accepted & room_ok & (&list_ok);
  assign admit_queue = r1_queue;
  assign admit_occupancy = occupancy_now + 10'(r1_cells);

  // Write one word per cycle from the SOP to the stated end
  assign start = admit;
  assign writing = active | start;
  assign index = start ? 9'd0 : word_index;
  assign word_last = word_index == word_final;
  assign final_word = ~start & word_last;
  assign active_word = active & ~padding & r1_valid & ~r1_sop;
  assign real_word = start | active_word;
  assign gap = active & ~padding & ~active_word;
  assign early_eop = real_word & r1_eop & ~final_word;
  assign missing_eop = real_word & final_word & ~r1_eop;
  assign error_now = gap | early_eop | missing_eop;
  assign error_before = ~start & packet_error;
  assign error_total = error_before | error_now;

  // Pad from a SOP word with EOP, an early EOP or a gap
  // Built from registers only, without the admission decision, because the admission compares
  // start from registers that capture the MAC inputs late in the cycle. A dropped SOP word with
  // EOP therefore also lowers in_ready for one cycle.
  assign pad_next = (sop_idle & r1_eop)
                  | (active & ~word_last & (padding | gap | (active_word & r1_eop)));

  assign in_ready = ready & port_reset_n & reset_n & ~pad_next & ~held;

  // Allocate a cell from the next list at every even word
  assign cell_start = ~index[0];
  assign allocated = {cache_top[7*next_list +: 7], next_list};
  assign word_cell = cell_start ? allocated : current_cell;
  assign cache_pop = (writing & cell_start) ? 4'(1 << next_list) : 4'd0;

  assign word_valid = writing;
  assign word_bank = {index[0], word_cell[0]};
  assign word_row = word_cell[8:1];
  assign word_data = real_word ? r1_data : 256'd0;
  assign word_tag = {index < 9'd4, start ? recent_next : recent_slot};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      padding <= 1'b0;
      next_list <= 2'd0;
    end else if (writing) begin
      active <= ~final_word;
      padding <= pad_next;
      if (cell_start)
        next_list <= next_list + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (writing) begin
      word_index <= index + 9'd1;
      packet_error <= error_total;
      if (cell_start)
        current_cell <= allocated;
    end
    if (start) begin
      word_final <= r1_words - 9'd1;
      recent_slot <= recent_next;
    end
  end

  // Count reset cycles for the checks
  // Registers start at random in simulation, so the checks judge only after reset_n has been low
  // in eight cycles, the shortest reset that the interface allows, and is high again.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = 4'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (!reset_n && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
  end

  // Describe each finished cell: its successor, or the end flag with the error
  assign link_previous = writing & cell_start & ~start;
  assign close_cell = writing & final_word;

  for (genvar i = 0; i < 4; i++) begin : g_descriptor
    logic previous_here;
    logic close_here;

    assign previous_here = link_previous && current_cell[1:0] == 2'(i);
    assign close_here = close_cell && word_cell[1:0] == 2'(i);

    always_ff @(posedge clock) begin
      if (!reset_n)
        cell_write_valid[i] <= 1'b0;
      else
        cell_write_valid[i] <= previous_here | close_here;
      if (previous_here) begin
        cell_write_row[7*i +: 7] <= current_cell[8:2];
        cell_write_data[11*i +: 11] <= {2'b00, allocated};
      end else begin
        cell_write_row[7*i +: 7] <= word_cell[8:2];
        cell_write_data[11*i +: 11] <= {error_total, 1'b1, 9'd0};
      end
    end

    always_ff @(posedge clock) begin
      if (reset_n && reset_cycles == 4'd8) begin
        assert (!(previous_here && close_here))
          else $error("two descriptor writes to table %0d", i);
      end
    end
  end

  // Hand the admitted packet to its queue in the next cycle
  always_ff @(posedge clock) begin
    if (!reset_n)
      enqueue_valid <= 1'b0;
    else
      enqueue_valid <= start;
    if (start) begin
      enqueue_queue <= r1_queue;
      enqueue_cell <= allocated;
      enqueue_length <= r1_length;
    end
  end

  // Track the banks of each recent packet's first four words until written
  assign first_banks = allocated[0] ? {1'b1, r1_words > 9'd3, 1'b1, r1_words > 9'd2}
                                     : {r1_words > 9'd3, 1'b1, r1_words > 9'd2, 1'b1};

  for (genvar h = 0; h < 4; h++) begin : g_recent
    logic [3:0] cleared;

    for (genvar b = 0; b < 4; b++) begin : g_clear
      assign cleared[b] = bank_written[b] & bank_written_tag[3*b+2] & (bank_written_tag[3*b +: 2] == 2'(h));
    end

    assign recent_left[h] = recent_banks[h] & ~cleared;
    assign recent_pending[h] = |recent_left[h];
    assign recent_cell[9*h +: 9] = recent_first[h];

    always_ff @(posedge clock) begin
      if (!reset_n)
        recent_banks[h] <= 4'd0;
      else if (start && recent_next == 2'(h))
        recent_banks[h] <= first_banks;
      else
        recent_banks[h] <= recent_left[h];
      if (start && recent_next == 2'(h))
        recent_first[h] <= allocated;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      recent_next <= 2'd0;
    else if (start)
      recent_next <= recent_next + 2'd1;
  end

  // Count admitted, refused and bad packets
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_admitted <= 1'b0;
      count_dropped <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_admitted <= start;
      count_dropped <= sop_idle & sop_accepted & ~admit;
      count_error <= (sop_idle & ~sop_accepted) | (writing & error_now & ~error_before);
    end
  end

  // Check the writer's assumptions
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(start && recent_left[recent_next] != 4'd0))
        else $error("recent packet entry reused while its first words are buffered");
      assert (!(r1_valid && active && padding && !r1_sop))
        else $error("word accepted during padding");
    end
  end

endmodule
