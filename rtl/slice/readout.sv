// Offers and read-out
module readout (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         decision_send,
  input  logic [13:0]  decision_length,
  input  logic [2:0]   decision_port,
  input  logic [2:0]   decision_class,
  input  logic [8:0]   decision_cell,
  input  logic [13:0]  held_length,
  input  logic [2:0]   held_port,
  input  logic [2:0]   held_class,
  input  logic [8:0]   held_cell,
  output logic         decision_full,
  input  logic [35:0]  recent_cell,
  input  logic [3:0]   recent_pending,
  output logic         offer_valid,
  output logic [13:0]  offer_length,
  output logic [2:0]   offer_port,
  output logic [2:0]   offer_class,
  output logic         offer_next_valid,
  output logic [13:0]  offer_next_length,
  input  logic         take,
  input  logic         take_uplink,
  output logic         ro_valid,
  output logic [255:0] ro_data,
  output logic         ro_sop,
  output logic         ro_eop,
  output logic [4:0]   ro_bytes,
  output logic [2:0]   ro_port,
  output logic [2:0]   ro_class,
  output logic         ro_error,
  output logic         ro_uplink,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_row,
  input  logic [255:0] read_data,
  output logic         cell_read_valid,
  output logic         cell_read_urgent,
  output logic [8:0]   cell_read_cell,
  input  logic         cell_read_grant,
  input  logic [8:0]   cell_read_next,
  input  logic         cell_read_error,
  output logic         free_valid,
  output logic [8:0]   free_cell
);

  logic       take_accept;
  logic       offer_load;
  logic [8:0] offer_cell;
  logic [8:0] offer_words;

  logic        next_full;
  logic        next_written;
  logic [2:0]  next_port;
  logic [2:0]  next_class;
  logic [8:0]  next_cell;
  logic        waiting;
  logic [8:0]  lookup_cell;
  logic        lookup_written;
  logic [13:0] source_length;
  logic [2:0]  source_port;
  logic [2:0]  source_class;
  logic [8:0]  source_cell;
  logic        move [2];
  logic        next_free [2];
  logic        next_full_next [2];
  logic        next_written_next [2];
  logic        offer_next_valid_next [2];
  logic        decision_full_next [2];
  logic        offer_valid_next [2];

  logic       busy;
  logic [8:0] word_cell;
  logic       second;
  logic [8:0] words_left;
  logic       first;
  logic [2:0] packet_port;
  logic [2:0] packet_class;
  logic       packet_uplink;
  logic [4:0] packet_bytes;
  logic       last_word;

  logic       data_valid;
  logic       data_sop;
  logic       data_eop;
  logic [4:0] data_bytes;
  logic [2:0] data_port;
  logic [2:0] data_class;
  logic       data_uplink;
  logic       output_clock;

  // Descriptor reads
  logic       late_request;
  logic       prefetch_request;
  logic       prefetch_grant;
  logic       prefetch_granted;
  logic       prefetch_arriving;
  logic       prefetch_have;
  logic [8:0] prefetch_next;
  logic       prefetch_error;
  logic       descriptor_wait;
  logic       descriptor_have;
  logic [8:0] descriptor_next;
  logic       descriptor_error;
  logic [8:0] result_next;
  logic       result_error;
  logic       tail_error;
  logic       tail_error_late;
  logic       data_error;

  // Fill the next offer from the decision register, else from the decision being computed
  // The data loads whether or not the decision is sent, so the send reaches only the flags.
  assign source_length = decision_full ? held_length : decision_length;
  assign source_port = decision_full ? held_port : decision_port;
  assign source_class = decision_full ? held_class : decision_class;
  assign source_cell = decision_full ? held_cell : decision_cell;

  // Check one cell against the write buffer after this cycle's bank writes
  // A next offer still waiting for its first words cannot move, so only its own cell needs the check.
  // Otherwise the cell that would move into it is checked. The selects are all registers.
  assign waiting = next_full & ~next_written;
  assign lookup_cell = ({9{waiting}} & next_cell)
                     | ({9{~waiting & decision_full}} & held_cell)
                     | ({9{~waiting & ~decision_full}} & decision_cell);

  always_comb begin
    lookup_written = 1'b1;
    for (int h = 0; h < 4; h++) begin
      if (recent_pending[h] && recent_cell[9*h +: 9] == lookup_cell)
        lookup_written = 1'b0;
    end
  end

  assign take_accept = take & offer_valid;

  // Prepare each register's next state for take low (0) and high (1)
  // The take arrives late from the arbiter, so it only selects between the two at the registers.
  // A next offer whose first words are pending is not valid and holds the decision behind it.
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      move[taken] = offer_next_valid & ((taken == 1) | ~offer_valid);
      next_free[taken] = ~next_full | move[taken];

      if (next_free[taken]) begin
        next_full_next[taken] = decision_full | decision_send;
        next_written_next[taken] = lookup_written;
      end else begin
        next_full_next[taken] = 1'b1;
        next_written_next[taken] = next_written | lookup_written;
      end

      offer_next_valid_next[taken] = next_full_next[taken] & next_written_next[taken];
      decision_full_next[taken] = ~next_free[taken] & (decision_full | decision_send);
      offer_valid_next[taken] = (taken == 1) ? offer_next_valid : offer_valid | offer_next_valid;
    end
  end

  assign offer_load = move[take];

  // Move the flags
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
      offer_next_valid <= 1'b0;
      next_full <= 1'b0;
      next_written <= 1'b0;
      decision_full <= 1'b0;
    end else begin
      offer_valid <= offer_valid_next[take];
      offer_next_valid <= offer_next_valid_next[take];
      next_full <= next_full_next[take];
      next_written <= next_written_next[take];
      decision_full <= decision_full_next[take];
    end
  end

  // Load the next offer whenever it is free
  always_ff @(posedge clock) begin
    if (next_free[take]) begin
      offer_next_length <= source_length;
      next_port <= source_port;
      next_class <= source_class;
      next_cell <= source_cell;
    end
  end

  // Move the next offer into the offer
  always_ff @(posedge clock) begin
    if (offer_load) begin
      offer_length <= offer_next_length;
      offer_port <= next_port;
      offer_class <= next_class;
      offer_cell <= next_cell;
    end
  end

  // Count the offer's words for the reader
  assign offer_words = offer_length[13:5] + 9'(|offer_length[4:0]);

  // Walk the taken packet one word per cycle
  assign last_word = words_left == 9'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (take_accept) begin
      busy <= 1'b1;
    end else if (busy && last_word) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (take_accept) begin
      word_cell <= offer_cell;
      second <= 1'b0;
      words_left <= offer_words;
      first <= 1'b1;
      packet_port <= offer_port;
      packet_class <= offer_class;
      packet_uplink <= take_uplink;
      packet_bytes <= offer_length[4:0];
    end else if (busy) begin
      second <= ~second;
      words_left <= words_left - 9'd1;
      first <= 1'b0;
      if (second)
        word_cell <= result_next;
    end
  end

  assign read_valid = busy;
  assign read_bank = {second, word_cell[0]};
  assign read_row = word_cell[8:1];

  // Read the offered packet's first descriptor ahead at the lowest priority
  // A cell without its descriptor at its first word reads it then at the highest priority, so no word waits.
  assign late_request = busy & ~second & ~descriptor_wait & ~descriptor_have;
  assign prefetch_request = offer_valid & ~prefetch_granted & ~late_request;
  assign prefetch_grant = prefetch_request & cell_read_grant;
  assign cell_read_valid = late_request | prefetch_request;
  assign cell_read_urgent = late_request;
  assign cell_read_cell = late_request ? word_cell : offer_cell;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefetch_granted <= 1'b0;
      prefetch_arriving <= 1'b0;
      prefetch_have <= 1'b0;
    end else begin
      prefetch_granted <= ~take_accept & ~offer_load & (prefetch_granted | prefetch_grant);
      prefetch_arriving <= prefetch_grant & ~take_accept;
      prefetch_have <= ~take_accept & ~offer_load & (prefetch_have | prefetch_arriving);
    end
  end

  always_ff @(posedge clock) begin
    if (prefetch_arriving) begin
      prefetch_next <= cell_read_next;
      prefetch_error <= cell_read_error;
    end
  end

  // Track the current cell's descriptor: arriving now, or held
  assign result_next = descriptor_have ? descriptor_next : cell_read_next;
  assign result_error = descriptor_have ? descriptor_error : cell_read_error;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      descriptor_wait <= 1'b0;
      descriptor_have <= 1'b0;
    end else if (take_accept) begin
      descriptor_wait <= prefetch_grant;
      descriptor_have <= prefetch_have | prefetch_arriving;
    end else if (busy && second) begin
      descriptor_wait <= 1'b0;
      descriptor_have <= 1'b0;
    end else if (busy) begin
      descriptor_wait <= late_request;
      descriptor_have <= descriptor_have | descriptor_wait;
    end
  end

  always_ff @(posedge clock) begin
    if (take_accept) begin
      descriptor_next <= prefetch_have ? prefetch_next : cell_read_next;
      descriptor_error <= prefetch_have ? prefetch_error : cell_read_error;
    end else if (descriptor_wait) begin
      descriptor_next <= cell_read_next;
      descriptor_error <= cell_read_error;
    end
  end

  // Keep the last cell's error flag for the last word
  always_ff @(posedge clock) begin
    if (busy && last_word) begin
      tail_error <= result_error;
      tail_error_late <= late_request;
    end
  end

  // Free each cell after its last word is read
  always_ff @(posedge clock) begin
    if (!reset_n)
      free_valid <= 1'b0;
    else
      free_valid <= busy & (second | last_word);
    free_cell <= word_cell;
  end

  // Follow the word through the bank read
  always_ff @(posedge clock) begin
    if (!reset_n)
      data_valid <= 1'b0;
    else
      data_valid <= busy;
    data_sop <= first;
    data_eop <= last_word;
    data_bytes <= packet_bytes;
    data_port <= packet_port;
    data_class <= packet_class;
    data_uplink <= packet_uplink;
  end

  assign data_error = tail_error_late ? cell_read_error : tail_error;

  // Drive the read-out register, zero between packets
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ro_valid <= 1'b0;
      ro_sop <= 1'b0;
      ro_eop <= 1'b0;
      ro_bytes <= 5'd0;
      ro_port <= 3'd0;
      ro_class <= 3'd0;
      ro_error <= 1'b0;
      ro_uplink <= 1'b0;
    end else begin
      ro_valid <= data_valid;
      ro_sop <= data_valid & data_sop;
      ro_eop <= data_valid & data_eop;
      ro_bytes <= (data_valid & data_eop) ? data_bytes : 5'd0;
      ro_port <= data_valid ? data_port : 3'd0;
      ro_class <= data_valid ? data_class : 3'd0;
      ro_error <= data_valid & data_eop & data_error;
      ro_uplink <= data_valid & data_uplink;
    end
  end

  ibuf_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (data_valid | ro_valid | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!reset_n || !data_valid)
      ro_data <= 256'd0;
    else
      ro_data <= read_data;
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

  // Check the top's use of take
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(take && !offer_valid))
        else $error("take without an offer");
      assert (!(take_accept && busy && !last_word))
        else $error("take overlaps the packet being read");
      assert (!(late_request && !cell_read_grant))
        else $error("descriptor read of the reader refused");
      assert (!(busy && second && !last_word && !descriptor_wait && !descriptor_have))
        else $error("next cell unknown at the end of a cell");
      assert (!(decision_full && !next_full))
        else $error("decision register full behind an empty next offer");
      assert (!(offer_next_valid && !(next_full && next_written)))
        else $error("next offer valid without its packet and first words");
      assert (!(decision_full && decision_send))
        else $error("decision sent while the decision register is full");
    end
  end

endmodule
