// Uplink arbiter
module uplink_arbiter (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic [7:0]       offer_valid,
  input  logic [7:0][13:0] offer_length,
  input  logic [7:0]       offer_next_valid,
  input  logic [7:0][13:0] offer_next_length,
  output logic [7:0]       take,
  output logic             take_uplink,

  input  logic [1:0][11:0] credits,
  input  logic [1:0][11:0] credits_next,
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
  logic [7:0]      slice_choice;
  logic [7:0]      ready;
  logic [7:0]      had_quantum;
  logic [7:0]      covers;
  logic [7:0]      can_go_now;
  logic [7:0]      enough;
  logic [7:0]      min_positive;
  logic [7:0]      max_positive;
  logic [7:0]      guaranteed;
  logic [7:0]      carried;
  logic            guaranteed_go;
  logic            deficit_grant;
  logic [7:0][17:0] headroom;
  logic [7:0][7:0] nearer;
  logic [7:0]      pick_guaranteed;
  logic [7:0]      pick_carried;
  logic [7:0]      pick_now;
  logic [7:0]      pick_round;
  logic [7:0]      after_last;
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
  logic [7:0]      view_valid;
  logic [7:0]      view_covers;
  logic [7:0][1:0] view_enough;
  logic [7:0][13:0] view_length;

  logic [7:0]      last_q;
  logic [1:0]      hold_ready_q;
  logic [7:0][13:0] taken_length;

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

  // Positions above any that is set
  function automatic logic [7:0] above(input logic [7:0] position);
    logic [7:0] upper;
    upper[0] = 1'b0;
    for (int i = 1; i < 8; i++)
      upper[i] = upper[i-1] | position[i-1];
    return upper;
  endfunction

  // Lowest request
  function automatic logic [7:0] lowest(input logic [7:0] request);
    return request & ~above(request);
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

  // Find the ready slices
  assign ready = view_valid & slice_free & max_positive & ~held;

  // Release a held packet once its credits are in
  assign releasing = hold & hold_ready_q;
  assign release_any = releasing != 2'b00;
  assign release_uplink = !releasing[0];
  assign release_take = {8{release_any}} & held & (release_uplink ? slice_uplink : ~slice_uplink);

  // Find the slices that can go, and begin a new round when an uplink waits and none can
  // A slice goes on with its visit while its deficit covers the offer, and starts a new visit when it
  // has not had its quantum in this round. After a new round every ready slice can go, so the round
  // costs no cycle. Rounds begin only when there is a choice to make, because a round in a cycle in
  // which every slice is busy would give the quanta again before the visits have used them.
  assign can_go_now = ready & (covers | ~had_quantum);
  assign new_round = grant & (ready != 8'd0) & ((can_go_now | guaranteed) == 8'd0);

  // Find the slices that go ahead of the rest
  // A positive min bucket goes first, whatever the deficit and round. A visit carried over from an
  // earlier round, whose deficit covers the offer without this round's quantum, goes next, so a
  // slice that fills its one uplink for longer than a round still spends its deficit.
  assign guaranteed = ready & min_positive;
  assign carried = ready & covers & ~had_quantum;
  assign guaranteed_go = guaranteed != 8'd0;

  // Order the min buckets by their headroom a cycle ahead
  // The slice nearest its burst goes first, and a tie goes to the lower slice. The order is registered
  // so that no magnitude compare sits in the decision. It lags the bucket counts by a cycle, and the
  // counts lag the take by a cycle.
  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      nearer[i][i] <= 1'b0;
      for (int j = i + 1; j < 8; j++) begin
        nearer[i][j] <= headroom[i] <= headroom[j];
        nearer[j][i] <= headroom[i] > headroom[j];
      end
    end
  end

  // Pick in each group
  // The four picks are made in parallel and two levels of selects follow, so the deficit compares
  // still reach the take through two selects.
  assign after_last = above(last_q);

  for (genvar s = 0; s < 8; s++) begin : gen_nearest
    logic [7:0] ahead;
    for (genvar j = 0; j < 8; j++) begin : gen_ahead
      assign ahead[j] = nearer[j][s];
    end
    assign pick_guaranteed[s] = guaranteed[s] & ((guaranteed & ahead) == 8'd0);
  end

  assign pick_carried = first_from(carried, after_last);
  assign pick_now = first_from(can_go_now, after_last);
  assign pick_round = first_from(ready, after_last);
  assign pick = (guaranteed | carried) != 8'd0 ? (guaranteed_go ? pick_guaranteed : pick_carried)
                                               : (can_go_now != 8'd0 ? pick_now : pick_round);
  assign grant = (uplink_free != 2'b00) & !release_any;
  assign give = grant & (ready != 8'd0);
  assign deficit_grant = grant & !guaranteed_go;

  // Take at once with enough credits, else hold the uplink
  assign take_next = (pick & enough & {8{grant}}) | release_take;
  assign take_uplink_next = release_any ? release_uplink : (pick & slice_choice) != 8'd0;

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

  // Remember the slice chosen last
  always_ff @(posedge clock) begin
    if (!reset_n)
      last_q <= 8'h80;
    else if (give)
      last_q <= pick;
  end

  for (genvar u = 0; u < 2; u++) begin : gen_uplink
    logic [13:0] held_length;

    // Compare the held packet with the credits a cycle ahead
    // Credits only grow while the uplink is held, so the registered result is never too early.
    always_comb begin
      held_length = 14'd0;
      for (int s = 0; s < 8; s++)
        held_length = held_length | ({14{held[s] & slice_uplink[s] == 1'(u)}} & taken_length[s]);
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
    logic [15:0] deficit_update;
    logic [15:0] deficit_next;
    logic        picked;
    logic        charge;
    logic        forfeit;
    logic        charge_q;
    logic        forfeit_q;
    logic        deficit_load;
    logic        deficit_clock;
    logic        show_next;
    logic        coming_valid;
    logic [13:0] coming_length;
    logic        covers_offer;
    logic        covers_next;
    logic [1:0]  enough_offer;
    logic [1:0]  enough_next;
    logic [8:0]  busy_count;
    logic        free;
    logic        uplink;
    logic        held_q;
    logic        for_min;

    // Choose the offer that the slice shows in the next cycle
    // The offer moves on at the edge after a take, or after a cycle without an offer.
    assign show_next = take[s] | !offer_valid[s];
    assign coming_valid = show_next ? offer_next_valid[s] : offer_valid[s];
    assign coming_length = show_next ? offer_next_length[s] : offer_length[s];

    // Register the view of the next cycle's offer
    // The compares use the deficit and credits as this cycle leaves them, and the forfeit of this
    // cycle, so the decision in the next cycle starts at registers alone.
    always_ff @(posedge clock) begin
      if (!reset_n)
        view_valid[s] <= 1'b0;
      else
        view_valid[s] <= coming_valid;
    end

    // Compare against both offers and select last
    // The take leaves its register in the arbiter, and through the length select it reached the
    // compares by way of the slice's pins. Selecting after the compares leaves it one mux.
    assign covers_offer = deficit_next >= {2'd0, offer_length[s]};
    assign covers_next = deficit_next >= {2'd0, offer_next_length[s]};
    for (genvar u = 0; u < 2; u++) begin : gen_enough
      assign enough_offer[u] = {credits_next[u], 5'd0} >= {3'd0, offer_length[s]};
      assign enough_next[u] = {credits_next[u], 5'd0} >= {3'd0, offer_next_length[s]};
    end

    always_ff @(posedge clock) begin
      view_length[s] <= coming_length;
      view_covers[s] <= !forfeit & (show_next ? covers_next : covers_offer);
      view_enough[s] <= show_next ? enough_next : enough_offer;
    end

    // Count the taken packet's words from the view
    // The offer holds until the edge after the take, so in the take's cycle and while the slice is held
    // the view is the taken packet, and these paths start at a register.
    assign taken_length[s] = view_length[s];
    assign words[s] = view_length[s][13:5] + {8'd0, view_length[s][4:0] != 5'd0};

    // Add the quantum only once the deficit runs short of the offer
    // The deficit is then below the offer, so deficit plus quantum stays below 9,216 + 56,320 and fits
    // 16 bits.
    assign covers[s] = view_covers[s];

    // Choose an uplink for the offer, and check its credits
    // Uplink 1 gets the packet when uplink 0 is busy, or when both are free and only uplink 1 holds
    // credits for all its words. The choice comes from registers alone, so only an AND-OR over the
    // slices follows the pick. The view compares credits times 32 with the length, which gives the
    // rounded-up word count without an adder.
    assign slice_choice[s] = uplink_free[0] ? uplink_free[1] & !view_enough[s][0] & view_enough[s][1]
                                            : 1'b1;
    assign enough[s] = view_enough[s][slice_choice[s]];

    // Charge the deficit, or clear it when a new round finds no offer
    // A packet taken for the min bucket leaves the deficit and the quantum flag alone. Just after a
    // take, or while held, the offer is the packet already charged, so a new round leaves the slice
    // alone.
    assign picked = grant & pick[s];
    assign charge = deficit_grant & pick[s];
    assign forfeit = new_round & settled[s] & !view_valid[s];

    // Register the charge, and update the deficit a cycle later
    // This keeps the adder and the clock gate off the decision path. A forfeited deficit keeps its old
    // value for a cycle, and the view masks it with the forfeit.
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        charge_q <= 1'b0;
        forfeit_q <= 1'b0;
      end else begin
        charge_q <= charge;
        forfeit_q <= forfeit;
      end
    end

    // Compute the update once, for the register and for the view's compare
    // In the cycle after a charge the view still shows the charged packet, because the slice is busy
    // and its offer has not moved on.
    always_comb begin
      if (!charge_q)
        deficit_update = 16'd0;
      else if (view_covers[s])
        deficit_update = deficit - {2'd0, view_length[s]};
      else
        deficit_update = deficit + slice_quantum[s] - {2'd0, view_length[s]};
    end

    assign deficit_load = charge_q | forfeit_q;
    assign deficit_next = deficit_load ? deficit_update : deficit;

    ibuf_clock_gate deficit_gate (
      .clock       (clock),
      .enable      (deficit_load | !reset_n),
      .test_enable (scan_enable),
      .gated_clock (deficit_clock)
    );

    always_ff @(posedge deficit_clock) begin
      if (!reset_n)
        deficit <= 16'd0;
      else
        deficit <= deficit_update;
    end

    // Mark the quantum taken, and free it again at a new round
    always_ff @(posedge clock) begin
      if (!reset_n)
        had_quantum[s] <= 1'b0;
      else if (charge & !covers[s])
        had_quantum[s] <= 1'b1;
      else if (new_round)
        had_quantum[s] <= 1'b0;
    end

    // Hold the packet on its uplink until the credits are in
    always_ff @(posedge clock) begin
      if (!reset_n)
        held_q <= 1'b0;
      else
        held_q <= (picked & !enough[s]) | (held_q & !release_take[s]);
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        uplink <= 1'b0;
      else if (picked)
        uplink <= slice_choice[s];
    end

    // Remember which group chose the packet, for the min bucket's charge at the take
    always_ff @(posedge clock) begin
      if (!reset_n)
        for_min <= 1'b0;
      else if (picked)
        for_min <= guaranteed_go;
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

    // Check that the view is the slice's offer
    always_ff @(posedge clock) begin
      if (reset_n && reset_cycles == 4'd8) begin
        assert (view_valid[s] == offer_valid[s])
          else $error("slice %0d: view_valid %b differs from offer_valid", s, view_valid[s]);
        assert (!offer_valid[s] || view_length[s] == offer_length[s])
          else $error("slice %0d: view_length %0d differs from offer_length %0d", s, view_length[s],
                      offer_length[s]);
      end
    end

    assign slice_free[s] = free;
    assign slice_uplink[s] = uplink;
    assign held[s] = held_q;

    // Charge the buckets at the take, with the taken packet's length from the view
    // The min bucket pays only for packets that the first group chose. A packet chosen by the deficit
    // leaves it alone, even when the bucket has turned positive by the take.
    token_bucket min_bucket (
      .clock    (clock),
      .reset_n  (reset_n),
      .rate     (min_rate[s]),
      .burst    (min_burst[s]),
      .charge   (take[s] & for_min),
      .length   (view_length[s]),
      .positive (min_positive[s]),
      .headroom (headroom[s])
    );

    token_bucket max_bucket (
      .clock    (clock),
      .reset_n  (reset_n),
      .rate     (max_rate[s]),
      .burst    (max_burst[s]),
      .charge   (take[s]),
      .length   (view_length[s]),
      .positive (max_positive[s]),
      .headroom ()
    );
  end

endmodule
