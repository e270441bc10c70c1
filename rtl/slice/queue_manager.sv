// Queues, descriptors and free lists
module queue_manager #(
  parameter  int CLASSES = 8,
  localparam int QUEUES = 8 * CLASSES,
  localparam int QBITS = $clog2(QUEUES)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  output logic                 initialized,
  output logic [QUEUES*10-1:0] queue_cells,
  output logic                 dequeue_pending,
  output logic [QBITS-1:0]     dequeue_pending_queue,
  output logic [7:0]           dequeue_pending_cells,
  output logic [31:0]          list_available,
  output logic [27:0]          cache_top,
  output logic [9:0]           free_cells,
  input  logic                 admit,
  input  logic [QBITS-1:0]     admit_queue,
  input  logic [9:0]           admit_occupancy,
  input  logic [31:0]          admit_reserve,
  input  logic [3:0]           cache_pop,
  input  logic                 enqueue_valid,
  input  logic [QBITS-1:0]     enqueue_queue,
  input  logic [8:0]           enqueue_cell,
  input  logic [13:0]          enqueue_length,
  input  logic [3:0]           cell_write_valid,
  input  logic [27:0]          cell_write_row,
  input  logic [43:0]          cell_write_data,
  input  logic                 cell_read_valid,
  input  logic                 cell_read_urgent,
  input  logic [8:0]           cell_read_cell,
  output logic                 cell_read_grant,
  output logic [8:0]           cell_read_next,
  output logic                 cell_read_error,
  input  logic                 free_valid,
  input  logic [8:0]           free_cell,
  output logic [QUEUES-1:0]    queue_nonempty,
  output logic [QUEUES-1:0]    queue_head_valid,
  output logic [QUEUES-1:0]    queue_single,
  output logic [QUEUES*14-1:0] head_length,
  output logic [QUEUES*9-1:0]  head_cell,
  output logic [QUEUES-1:0]    upcoming_nonempty,
  output logic [QUEUES-1:0]    upcoming_single,
  output logic [QUEUES-1:0]    upcoming_head_valid,
  output logic [QUEUES*14-1:0] upcoming_head_length,
  output logic [QUEUES*9-1:0]  upcoming_head_cell,
  input  logic                 dequeue,
  input  logic                 dequeue_possible,
  input  logic [QBITS-1:0]     dequeue_queue
);

  // Descriptor fields
  localparam int NEXT_LOW = 0;
  localparam int LINK_CELL_LOW = 11;
  localparam int LINK_LENGTH_LOW = 20;
  localparam logic [63:0] CELL_MASK = 64'h0000_0000_0000_07ff;
  localparam logic [63:0] LINK_MASK = 64'h0000_0003_ffff_f800;
  localparam logic [63:0] NEXT_MASK = 64'h0000_0000_0000_01ff;

  logic [63:0] read_data [4];
  logic [3:0]  read_enable;
  logic [6:0]  read_address [4];
  logic [3:0]  write_enable;
  logic [6:0]  write_address [4];
  logic [63:0] write_data [4];
  logic [63:0] write_mask [4];

  logic [6:0]  init_row;
  logic [1:0]  reader_list;
  logic [3:0]  reader_grant;

  logic [3:0]  refill_request;
  logic [6:0]  refill_row [4];
  logic [3:0]  refill_grant;
  logic [3:0]  refill_return;
  logic [3:0]  append_request;
  logic [6:0]  append_row [4];
  logic [6:0]  append_next_row [4];
  logic [3:0]  append_grant;
  logic [7:0]  available [4];

  // Per-queue state, unpacked
  logic [QUEUES-1:0] queue_enqueue;
  logic [QUEUES-1:0] queue_dequeue;
  logic [QUEUES-1:0] queue_land;
  logic [QUEUES-1:0] queue_occupancy_write;
  logic [QUEUES-1:0] at_least_two;
  logic [QUEUES-1:0] at_least_three;
  logic [QUEUES-1:0] next_valid;
  logic [QUEUES-1:0] follow_fetch;
  logic [8:0]        next_cell [QUEUES];
  logic [8:0]        tail_cell [QUEUES];
  logic [13:0]       queue_head_length [QUEUES];
  logic [9:0]        occupancy [QUEUES];

  // Link fetches
  logic [QBITS-1:0] fetch_queue [4];
  logic [8:0]       fetch_cell [4];
  logic [1:0]       fetch_read;
  logic [1:0]       fetch_write;
  logic [2:0]       fetch_count;
  logic             fetch_nonempty;
  logic [QBITS-1:0] fetch_head_queue;
  logic [8:0]       fetch_head_cell;
  logic [3:0]       fetch_grant;
  logic             fetch_issue;
  logic             flight_valid;
  logic [QBITS-1:0] flight_queue;
  logic [1:0]       flight_list;
  logic             flight_bypass;
  logic [8:0]       flight_bypass_cell;
  logic [13:0]      flight_bypass_length;
  logic             land_valid;
  logic [QBITS-1:0] land_queue;
  logic [8:0]       land_cell;
  logic [13:0]      land_length;
  logic             first_push;
  logic [QBITS-1:0] first_push_queue;
  logic [8:0]       first_push_cell;
  logic             second_push;
  logic [QBITS-1:0] second_push_queue;
  logic [8:0]       second_push_cell;
  logic             selected_next_valid;
  logic             selected_land;
  logic [13:0]      selected_head_length;

  // Packet link writes
  logic             link_valid;
  logic [8:0]       link_cell;
  logic [8:0]       link_next_cell;
  logic [13:0]      link_next_length;
  logic             link_new;
  logic [3:0]       link_grant;

  // Occupancy updates
  logic             occupancy_merge;
  logic [9:0]       admit_value;
  logic [9:0]       dequeue_value;

  // Build the free lists after a reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      init_row <= 7'd0;
      initialized <= 1'b0;
    end else if (!initialized) begin
      init_row <= init_row + 7'd1;
      initialized <= init_row == 7'd127;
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

  // Descriptor tables, one per free list
  for (genvar i = 0; i < 4; i++) begin : g_list
    logic reader_wants;
    logic urgent_wants;
    logic fetch_wants;
    logic link_wants;

    free_list #(
      .LIST (2'(i))
    ) u_free_list (
      .clock           (clock),
      .reset_n         (reset_n),
      .pop             (cache_pop[i]),
      .top_row         (cache_top[7*i +: 7]),
      .reserve         (admit),
      .reserve_cells   (admit_reserve[8*i +: 8]),
      .available       (available[i]),
      .free_valid      (free_valid && free_cell[1:0] == 2'(i)),
      .free_row        (free_cell[8:2]),
      .refill_request  (refill_request[i]),
      .refill_row      (refill_row[i]),
      .refill_grant    (refill_grant[i]),
      .refill_return   (refill_return[i]),
      .refill_next_row (read_data[i][8:2]),
      .append_request  (append_request[i]),
      .append_row      (append_row[i]),
      .append_next_row (append_next_row[i]),
      .append_grant    (append_grant[i])
    );

    assign list_available[8*i +: 8] = available[i];

    // Arbitrate the read port: reader at its first word, refill, link fetch, reader ahead
    assign reader_wants = cell_read_valid && cell_read_cell[1:0] == 2'(i);
    assign urgent_wants = reader_wants & cell_read_urgent;
    assign fetch_wants = fetch_nonempty && fetch_head_cell[1:0] == 2'(i);
    assign refill_grant[i] = refill_request[i] & ~urgent_wants;
    assign fetch_grant[i] = fetch_wants & ~urgent_wants & ~refill_request[i];
    assign reader_grant[i] = urgent_wants | (reader_wants & ~refill_request[i] & ~fetch_wants);
    assign read_enable[i] = reader_wants | refill_request[i] | fetch_wants;

    always_comb begin
      if (reader_grant[i])
        read_address[i] = cell_read_cell[8:2];
      else if (refill_request[i])
        read_address[i] = refill_row[i];
      else
        read_address[i] = fetch_head_cell[8:2];
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        refill_return[i] <= 1'b0;
      else
        refill_return[i] <= refill_grant[i];
    end

    // Arbitrate the write port: writer, packet link, initialization, spilled cells
    assign link_wants = link_valid && link_cell[1:0] == 2'(i);
    assign link_grant[i] = link_wants & ~cell_write_valid[i];
    assign append_grant[i] = append_request[i] & ~cell_write_valid[i] & ~link_wants & initialized;
    assign write_enable[i] = cell_write_valid[i] | link_wants | ~initialized | append_request[i];

    always_comb begin
      if (cell_write_valid[i]) begin
        write_address[i] = cell_write_row[7*i +: 7];
        write_data[i] = {53'd0, cell_write_data[11*i +: 11]};
        write_mask[i] = CELL_MASK;
      end else if (link_wants) begin
        write_address[i] = link_cell[8:2];
        write_data[i] = {30'd0, link_next_length, link_next_cell, 11'd0};
        write_mask[i] = LINK_MASK;
      end else if (!initialized) begin
        write_address[i] = init_row;
        write_data[i] = {55'd0, init_row + 7'd1, 2'(i)};
        write_mask[i] = NEXT_MASK;
      end else begin
        write_address[i] = append_row[i];
        write_data[i] = {55'd0, append_next_row[i], 2'(i)};
        write_mask[i] = NEXT_MASK;
      end
    end

    // Check that no read meets a write of the fields it needs, the link bypass aside
    always_ff @(posedge clock) begin
      if (reset_n && reset_cycles == 4'd8) begin
        assert (!(read_enable[i] && !fetch_grant[i] && write_enable[i] && read_address[i] == write_address[i]
                  && (write_mask[i] & CELL_MASK) != 64'd0))
          else $error("descriptor table %0d row %0d read while written", i, read_address[i]);
      end
    end

    ibuf_regfile_128x64 u_descriptors (
      .clock         (clock),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[i]),
      .read_data     (read_data[i]),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i]),
      .write_mask    (write_mask[i])
    );
  end

  // Return the reader's descriptor in the cycle after its read
  assign cell_read_grant = |reader_grant;

  always_ff @(posedge clock) begin
    if (cell_read_grant)
      reader_list <= cell_read_cell[1:0];
  end

  assign cell_read_next = read_data[reader_list][NEXT_LOW +: 9];
  assign cell_read_error = read_data[reader_list][10];

  // Sum the free cells for the register map
  always_ff @(posedge clock) begin
    if (!reset_n)
      free_cells <= 10'd512;
    else
      free_cells <= 10'(available[0]) + 10'(available[1]) + 10'(available[2]) + 10'(available[3]);
  end

  // Queues
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    assign queue_enqueue[q] = enqueue_valid && enqueue_queue == QBITS'(q);
    assign queue_dequeue[q] = dequeue && dequeue_queue == QBITS'(q);
    assign queue_land[q] = land_valid && land_queue == QBITS'(q);
    assign queue_occupancy_write[q] = (admit && admit_queue == QBITS'(q))
                                    || (dequeue_pending && !occupancy_merge && dequeue_pending_queue == QBITS'(q));

    queue_state u_queue (
      .clock           (clock),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .enqueue         (queue_enqueue[q]),
      .enqueue_cell    (enqueue_cell),
      .enqueue_length  (enqueue_length),
      .dequeue         (queue_dequeue[q]),
      .dequeue_possible (dequeue_possible && dequeue_queue == QBITS'(q)),
      .land            (queue_land[q]),
      .land_cell       (land_cell),
      .land_length     (land_length),
      .occupancy_write (queue_occupancy_write[q]),
      .occupancy_value ((admit && admit_queue == QBITS'(q)) ? admit_value : dequeue_value),
      .occupancy       (occupancy[q]),
      .nonempty        (queue_nonempty[q]),
      .single          (queue_single[q]),
      .at_least_two    (at_least_two[q]),
      .at_least_three  (at_least_three[q]),
      .head_valid      (queue_head_valid[q]),
      .head_cell       (head_cell[9*q +: 9]),
      .head_length     (queue_head_length[q]),
      .next_valid      (next_valid[q]),
      .next_cell       (next_cell[q]),
      .tail_cell       (tail_cell[q]),
      .follow_fetch    (follow_fetch[q]),
      .upcoming_nonempty    (upcoming_nonempty[q]),
      .upcoming_single      (upcoming_single[q]),
      .upcoming_head_valid  (upcoming_head_valid[q]),
      .upcoming_head_cell   (upcoming_head_cell[9*q +: 9]),
      .upcoming_head_length (upcoming_head_length[14*q +: 14])
    );

    assign head_length[14*q +: 14] = queue_head_length[q];
    assign queue_cells[10*q +: 10] = occupancy[q];
  end

  // Register the dequeue with the cells it frees from the occupancy
  assign selected_head_length = queue_head_length[dequeue_queue];

  always_ff @(posedge clock) begin
    if (!reset_n)
      dequeue_pending <= 1'b0;
    else
      dequeue_pending <= dequeue;
    dequeue_pending_queue <= dequeue_queue;
    dequeue_pending_cells <= 8'((15'(selected_head_length) + 15'd63) >> 6);
  end

  // Merge an admission and a dequeue on one queue
  assign occupancy_merge = admit && dequeue_pending && admit_queue == dequeue_pending_queue;
  assign admit_value = admit_occupancy - (occupancy_merge ? 10'(dequeue_pending_cells) : 10'd0);
  assign dequeue_value = occupancy[dequeue_pending_queue] - 10'(dequeue_pending_cells);

  // Fetch the new head's link at a dequeue, or after a link lands in a waiting head
  assign selected_next_valid = next_valid[dequeue_queue];
  assign selected_land = land_valid && land_queue == dequeue_queue;
  assign first_push = dequeue && at_least_three[dequeue_queue] && (selected_next_valid || selected_land);
  assign first_push_queue = dequeue_queue;
  assign first_push_cell = selected_next_valid ? next_cell[dequeue_queue] : land_cell;
  assign second_push = |follow_fetch;
  assign second_push_queue = land_queue;
  assign second_push_cell = land_cell;

  assign fetch_nonempty = fetch_count != 3'd0;
  assign fetch_head_queue = fetch_queue[fetch_read];
  assign fetch_head_cell = fetch_cell[fetch_read];
  assign fetch_issue = |fetch_grant;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fetch_read <= 2'd0;
      fetch_write <= 2'd0;
      fetch_count <= 3'd0;
    end else begin
      fetch_write <= fetch_write + 2'(first_push) + 2'(second_push);
      if (fetch_issue)
        fetch_read <= fetch_read + 2'd1;
      fetch_count <= fetch_count + 3'(first_push) + 3'(second_push) - 3'(fetch_issue);
    end
  end

  always_ff @(posedge clock) begin
    if (first_push) begin
      fetch_queue[fetch_write] <= first_push_queue;
      fetch_cell[fetch_write] <= first_push_cell;
    end
    if (second_push) begin
      fetch_queue[fetch_write + 2'(first_push)] <= second_push_queue;
      fetch_cell[fetch_write + 2'(first_push)] <= second_push_cell;
    end
  end

  // Take the link from a write still waiting for its port
  always_ff @(posedge clock) begin
    if (!reset_n)
      flight_valid <= 1'b0;
    else
      flight_valid <= fetch_issue;
    flight_queue <= fetch_head_queue;
    flight_list <= fetch_head_cell[1:0];
    flight_bypass <= link_valid && link_cell == fetch_head_cell;
    flight_bypass_cell <= link_next_cell;
    flight_bypass_length <= link_next_length;
  end

  assign land_valid = flight_valid;
  assign land_queue = flight_queue;
  assign land_cell = flight_bypass ? flight_bypass_cell : read_data[flight_list][LINK_CELL_LOW +: 9];
  assign land_length = flight_bypass ? flight_bypass_length : read_data[flight_list][LINK_LENGTH_LOW +: 14];

  // Link a new packet behind the tail packet when the queue holds two or more
  assign link_new = enqueue_valid && at_least_two[enqueue_queue];

  always_ff @(posedge clock) begin
    if (!reset_n)
      link_valid <= 1'b0;
    else if (link_new)
      link_valid <= 1'b1;
    else if (|link_grant)
      link_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (link_new) begin
      link_cell <= tail_cell[enqueue_queue];
      link_next_cell <= enqueue_cell;
      link_next_length <= enqueue_length;
    end
  end

  // Check the request queues
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(link_new && link_valid && !(|link_grant)))
        else $error("packet link write overrun");
      assert (3'(fetch_count) + 3'(first_push) + 3'(second_push) <= 3'd4 + 3'(fetch_issue))
        else $error("link fetch queue overflow");
      assert (!(cell_write_valid != 4'd0 && !initialized))
        else $error("descriptor write during initialization");
    end
  end

endmodule
