// Offer register and read-out
module readout (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         schedule_valid,
  input  logic [13:0]  schedule_length,
  input  logic [2:0]   schedule_port,
  input  logic [2:0]   schedule_class,
  input  logic [8:0]   schedule_cell,
  output logic         schedule_taken,
  input  logic [35:0]  recent_cell,
  input  logic [3:0]   recent_pending,
  output logic         offer_valid,
  output logic [13:0]  offer_length,
  output logic [2:0]   offer_port,
  output logic [2:0]   offer_class,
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

  logic [3:0] recent_match;
  logic       blocked;
  logic       take_accept;
  logic       offer_load;
  logic [8:0] offer_cell;
  logic [8:0] offer_words;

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

  // Hold back a packet whose first words are still in the write buffer
  for (genvar h = 0; h < 4; h++) begin : g_recent
    assign recent_match[h] = recent_cell[9*h +: 9] == schedule_cell;
  end

  assign blocked = |(recent_match & recent_pending);
  assign take_accept = take & offer_valid;

  // Move the scheduler's decision into the offer register when it empties
  // The scheduler is popped at this load, not at the take, so the next offer shows in the cycle after a take.
  assign offer_load = (~offer_valid | take_accept) & schedule_valid & ~blocked;
  assign schedule_taken = offer_load;

  always_ff @(posedge clock) begin
    if (!reset_n)
      offer_valid <= 1'b0;
    else
      offer_valid <= offer_load | (offer_valid & ~take_accept);
  end

  always_ff @(posedge clock) begin
    if (offer_load) begin
      offer_length <= schedule_length;
      offer_port <= schedule_port;
      offer_class <= schedule_class;
      offer_cell <= schedule_cell;
      offer_words <= 9'((15'(schedule_length) + 15'd31) >> 5);
    end
  end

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
    end
  end

endmodule
