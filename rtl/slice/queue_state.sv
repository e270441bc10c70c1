// State of one queue
module queue_state (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        enqueue,
  input  logic [8:0]  enqueue_cell,
  input  logic [13:0] enqueue_length,
  input  logic        dequeue,
  input  logic        dequeue_possible,
  input  logic        land,
  input  logic [8:0]  land_cell,
  input  logic [13:0] land_length,
  input  logic        occupancy_write,
  input  logic [9:0]  occupancy_value,
  output logic [9:0]  occupancy,
  output logic        nonempty,
  output logic        single,
  output logic        at_least_two,
  output logic        at_least_three,
  output logic        head_valid,
  output logic [8:0]  head_cell,
  output logic [13:0] head_length,
  output logic        next_valid,
  output logic [8:0]  next_cell,
  output logic [8:0]  tail_cell,
  output logic        follow_fetch,
  output logic        upcoming_nonempty,
  output logic        upcoming_single,
  output logic        upcoming_head_valid,
  output logic [8:0]  upcoming_head_cell,
  output logic [13:0] upcoming_head_length
);

  logic [9:0]  count;
  logic [13:0] next_length;
  logic        state_clock;
  logic        occupancy_clock;

  assign nonempty = count != 10'd0;
  assign single = count == 10'd1;
  assign at_least_two = count > 10'd1;
  assign at_least_three = count > 10'd2;

  // Ask for the next link when a fetch lands in a head whose successor is still unknown
  assign follow_fetch = land & ~head_valid & ~next_valid & at_least_two;

  // Give the state after this edge for a queue that is not dequeued now
  // The scheduler reads it in its table read cycle, in which no dequeue is made.
  assign upcoming_nonempty = reset_n & (nonempty | enqueue);
  assign upcoming_single = reset_n & (enqueue ? !nonempty : single);
  assign upcoming_head_valid = reset_n & (head_valid | land | (enqueue & !nonempty));

  always_comb begin
    if (land && !head_valid) begin
      upcoming_head_cell = land_cell;
      upcoming_head_length = land_length;
    end else if (enqueue && !nonempty) begin
      upcoming_head_cell = enqueue_cell;
      upcoming_head_length = enqueue_length;
    end else begin
      upcoming_head_cell = head_cell;
      upcoming_head_length = head_length;
    end
  end

  // Open the state gate in every decision cycle on this queue, not only on a dequeue
  // The dequeue settles late in the cycle, too late for the gate's latch, and every register below
  // holds its value when no event comes.
  ibuf_clock_gate u_state_gate (
    .clock       (clock),
    .enable      (enqueue | dequeue_possible | land | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  // Track the packet count and the tail packet
  always_ff @(posedge state_clock) begin
    if (!reset_n)
      count <= 10'd0;
    else
      count <= count + 10'(enqueue) - 10'(dequeue);
    if (enqueue)
      tail_cell <= enqueue_cell;
  end

  // Move the head: next, a landing link, or a new packet
  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (dequeue) begin
      if (next_valid) begin
        head_valid <= 1'b1;
        head_cell <= next_cell;
        head_length <= next_length;
      end else if (land) begin
        head_valid <= 1'b1;
        head_cell <= land_cell;
        head_length <= land_length;
      end else if (enqueue && single) begin
        head_valid <= 1'b1;
        head_cell <= enqueue_cell;
        head_length <= enqueue_length;
      end else begin
        head_valid <= 1'b0;
      end
    end else if (land && !head_valid) begin
      head_valid <= 1'b1;
      head_cell <= land_cell;
      head_length <= land_length;
    end else if (enqueue && !nonempty) begin
      head_valid <= 1'b1;
      head_cell <= enqueue_cell;
      head_length <= enqueue_length;
    end
  end

  // Fill the next packet from a new packet or a landing link
  always_ff @(posedge state_clock) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (dequeue) begin
      next_valid <= enqueue && count == 10'd2;
      next_cell <= enqueue_cell;
      next_length <= enqueue_length;
    end else if (land && head_valid) begin
      next_valid <= 1'b1;
      next_cell <= land_cell;
      next_length <= land_length;
    end else if (enqueue && single) begin
      next_valid <= 1'b1;
      next_cell <= enqueue_cell;
      next_length <= enqueue_length;
    end
  end

  ibuf_clock_gate u_occupancy_gate (
    .clock       (clock),
    .enable      (occupancy_write | ~reset_n),
    .test_enable (test_enable),
    .gated_clock (occupancy_clock)
  );

  always_ff @(posedge occupancy_clock) begin
    if (!reset_n)
      occupancy <= 10'd0;
    else
      occupancy <= occupancy_value;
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

  // Check the scheduler and fetch order
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(dequeue && !head_valid))
        else $error("dequeue of a queue without a valid head");
      assert (!(dequeue && !dequeue_possible))
        else $error("dequeue outside a decision cycle on this queue");
      assert (!(land && head_valid && next_valid))
        else $error("link landed in a queue that did not wait for it");
    end
  end

endmodule
