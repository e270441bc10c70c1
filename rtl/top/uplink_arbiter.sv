// Uplink arbiter
module uplink_arbiter (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic [7:0]       offer_valid,
  input  logic [7:0][13:0] offer_length,
  output logic [7:0]       take,
  output logic             take_uplink,

  input  logic [1:0][11:0] credits,
  output logic [1:0]       start_valid,
  output logic [8:0]       start_words,

  input  logic [7:0][15:0] slice_quantum,
  input  logic [7:0][15:0] min_rate,
  input  logic [7:0][15:0] min_burst,
  input  logic [7:0][15:0] max_rate,
  input  logic [7:0][15:0] max_burst
);

  logic [7:0][8:0] words;
  logic [7:0]      slice_free;
  logic [7:0]      slice_uplink;
  logic [7:0]      held;
  logic [1:0]      hold;
  logic [1:0]      uplink_free;
  logic            chosen_uplink;
  logic [11:0]     chosen_credits;
  logic [7:0]      ready;
  logic [7:0]      can_go;
  logic [7:0]      enough;
  logic [7:0]      min_positive;
  logic [7:0]      max_positive;
  logic [7:0]      preferred;
  logic [7:0]      from_last;
  logic [7:0]      pick;
  logic            grant;
  logic            give;
  logic            new_round;
  logic [1:0]      releasing;
  logic            release_any;
  logic            release_uplink;
  logic [7:0]      release_take;
  logic [7:0]      take_next;
  logic            take_uplink_next;
  logic [7:0]      settled;

  logic [1:0][7:0] last_q;
  logic [1:0]      hold_ready_q;

  // Lowest request
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++)
      below[i] = below[i-1] | request[i-1];
    return request & ~below;
  endfunction

  // First request in round-robin order
  function automatic logic [7:0] first_from(input logic [7:0] request, input logic [7:0] from);
    logic [7:0] upper;
    upper = request & from;
    return upper != 8'd0 ? lowest(upper) : lowest(request);
  endfunction

  // Find the free uplinks
  // An uplink is busy exactly while the slice that streams its last packet is busy.
  assign hold[0] = (held & ~slice_uplink) != 8'd0;
  assign hold[1] = (held & slice_uplink) != 8'd0;
  assign uplink_free[0] = !hold[0] & ((~slice_free & ~slice_uplink) == 8'd0);
  assign uplink_free[1] = !hold[1] & ((~slice_free & slice_uplink) == 8'd0);
  assign chosen_uplink = !uplink_free[0];
  assign chosen_credits = chosen_uplink ? credits[1] : credits[0];

  // Find the ready slices
  assign ready = offer_valid & slice_free & max_positive & ~held;

  // Release a held packet once its credits are in
  assign releasing = hold & hold_ready_q;
  assign release_any = releasing != 2'b00;
  assign release_uplink = !releasing[0];
  assign release_take = {8{release_any}} & held & (release_uplink ? slice_uplink : ~slice_uplink);

  // Pick from the slice that the uplink took last, min profile first
  // Starting at that slice, not after it, lets a visit go on until its deficit runs out, so that the
  // quanta set the shares. An uplink is free exactly when the slice streaming on it is, so the visit
  // costs no cycle.
  always_comb begin
    logic [7:0] last;
    last = last_q[chosen_uplink];
    from_last[0] = last[0];
    for (int i = 1; i < 8; i++)
      from_last[i] = (last & ~(8'hFE << i)) != 8'd0;
  end

  assign preferred = can_go & min_positive;
  assign pick = preferred != 8'd0 ? first_from(preferred, from_last) : first_from(can_go, from_last);
  assign grant = (uplink_free != 2'b00) & !release_any;
  assign give = grant & (can_go != 8'd0);
  assign new_round = can_go == 8'd0;

  // Take at once with enough credits, else hold the uplink
  assign take_next = (pick & enough & {8{grant}}) | release_take;
  assign take_uplink_next = release_any ? release_uplink : chosen_uplink;

  // Find the slices whose offer is their next packet
  assign settled = ~take & ~held;

  // Register the take
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      take <= 8'd0;
      take_uplink <= 1'b0;
    end else begin
      take <= take_next;
      take_uplink <= take_uplink_next;
    end
  end

  // Report each start to the credit counters
  assign start_valid[0] = (take != 8'd0) & !take_uplink;
  assign start_valid[1] = (take != 8'd0) & take_uplink;

  always_comb begin
    start_words = 9'd0;
    for (int s = 0; s < 8; s++)
      start_words = start_words | ({9{take[s]}} & words[s]);
  end

  for (genvar u = 0; u < 2; u++) begin : gen_uplink
    logic [13:0] held_length;

    // Remember the slice taken last on this uplink
    always_ff @(posedge clock) begin
      if (!reset_n)
        last_q[u] <= 8'd1;
      else if (give & chosen_uplink == 1'(u))
        last_q[u] <= pick;
    end

    // Compare the held packet with the credits a cycle ahead
    // Credits only grow while the uplink is held, so the registered result is never too early.
    always_comb begin
      held_length = 14'd0;
      for (int s = 0; s < 8; s++)
        held_length = held_length | ({14{held[s] & slice_uplink[s] == 1'(u)}} & offer_length[s]);
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        hold_ready_q[u] <= 1'b0;
      else
        hold_ready_q[u] <= hold[u] & !(release_any & release_uplink == 1'(u))
                         & ({credits[u], 5'd0} >= {3'd0, held_length});
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    logic [15:0] deficit;
    logic [15:0] with_quantum;
    logic        had_quantum;
    logic        covers;
    logic        charge;
    logic        forfeit;
    logic        deficit_clock;
    logic [8:0]  busy_count;
    logic        free;
    logic        uplink;
    logic        held_q;
    logic        given;
    logic [13:0] given_length;

    // Count the offer's words
    assign words[s] = offer_length[s][13:5] + {8'd0, offer_length[s][4:0] != 5'd0};

    // Go on the deficit, or on this round's quantum
    // The quantum is added only once the deficit runs short of the offer, so the deficit stays below
    // 9,216 + 56,320 and fits 16 bits.
    assign covers = deficit >= {2'd0, offer_length[s]};
    assign can_go[s] = ready[s] & (covers | !had_quantum);

    // Check the credits of the chosen uplink
    // Compare credits times 32 with the length, which gives the rounded-up word count without an adder.
    assign enough[s] = {chosen_credits, 5'd0} >= {3'd0, offer_length[s]};

    // Charge the deficit, or clear it when a new round finds no offer
    // Just after a take, or while held, the offer is the packet already charged, so it is left alone.
    assign charge = grant & pick[s];
    assign forfeit = new_round & settled[s] & !offer_valid[s];
    assign with_quantum = deficit + slice_quantum[s];

    ibuf_clock_gate deficit_gate (
      .clock       (clock),
      .enable      (charge | forfeit | !reset_n),
      .test_enable (scan_enable),
      .gated_clock (deficit_clock)
    );

    always_ff @(posedge deficit_clock) begin
      if (!reset_n)
        deficit <= 16'd0;
      else if (forfeit)
        deficit <= 16'd0;
      else if (covers)
        deficit <= deficit - {2'd0, offer_length[s]};
      else
        deficit <= with_quantum - {2'd0, offer_length[s]};
    end

    // Mark the quantum taken, and free it again at a new round
    always_ff @(posedge clock) begin
      if (!reset_n)
        had_quantum <= 1'b0;
      else if (charge & !covers)
        had_quantum <= 1'b1;
      else if (new_round)
        had_quantum <= 1'b0;
    end

    // Hold the packet on its uplink until the credits are in
    always_ff @(posedge clock) begin
      if (!reset_n)
        held_q <= 1'b0;
      else
        held_q <= (charge & !enough[s]) | (held_q & !release_take[s]);
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        uplink <= 1'b0;
      else if (charge)
        uplink <= chosen_uplink;
    end

    // Track the read-out of the taken packet
    // The take clears the free flag at once. The count loads a cycle later from the registered take,
    // while the offer still shows the taken packet, to keep it off the arbitration path.
    always_ff @(posedge clock) begin
      if (!reset_n)
        free <= 1'b1;
      else if (take_next[s])
        free <= 1'b0;
      else if (take[s])
        free <= words[s] <= 9'd2;
      else if (busy_count != 9'd0)
        free <= busy_count == 9'd1;
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        busy_count <= 9'd0;
      else if (take[s])
        busy_count <= words[s] - 9'd2;
      else if (busy_count != 9'd0)
        busy_count <= busy_count - 9'd1;
    end

    assign slice_free[s] = free;
    assign slice_uplink[s] = uplink;
    assign held[s] = held_q;

    // Charge both buckets in the cycle after the pick, from registers
    always_ff @(posedge clock) begin
      if (!reset_n)
        given <= 1'b0;
      else
        given <= charge;
    end

    always_ff @(posedge clock) begin
      given_length <= offer_length[s];
    end

    token_bucket min_bucket (
      .clock    (clock),
      .reset_n  (reset_n),
      .rate     (min_rate[s]),
      .burst    (min_burst[s]),
      .charge   (given),
      .length   (given_length),
      .positive (min_positive[s])
    );

    token_bucket max_bucket (
      .clock    (clock),
      .reset_n  (reset_n),
      .rate     (max_rate[s]),
      .burst    (max_burst[s]),
      .charge   (given),
      .length   (given_length),
      .positive (max_positive[s])
    );
  end

endmodule
