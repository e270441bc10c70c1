// Configuration bus
module config_bus (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic              request,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic              response_error,
  output logic [31:0]       response_data,
  output logic              core_ready,
  output logic              core_busy,

  output logic [7:0]        cfg_request,
  output logic              cfg_write,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [7:0]        cfg_response,
  input  logic [7:0]        cfg_error,
  input  logic [7:0][31:0]  cfg_rdata,

  input  logic [1:0][11:0]  uplink_credits,
  output logic [7:0][15:0]  slice_quantum,
  output logic [7:0][15:0]  min_rate,
  output logic [7:0][15:0]  min_burst,
  output logic [7:0][15:0]  max_rate,
  output logic [7:0][15:0]  max_burst
);

  // Slices are ready 130 cycles after this reset ends, and the margin covers their acknowledge.
  localparam logic [7:0] READY_CYCLES = 8'd160;

  localparam logic [15:0] QUANTUM_MIN = 16'd9216;
  localparam logic [15:0] QUANTUM_MAX = 16'd56320;

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;
  logic [7:0]  init_count;
  logic        ready_q;
  logic        start;
  logic        top_access;
  logic        slice_access;
  logic [2:0]  register_index;
  logic [10:0] register_group;
  logic        hit_quantum;
  logic        hit_min_rate;
  logic        hit_min_burst;
  logic        hit_max_rate;
  logic        hit_max_burst;
  logic        hit_credits;
  logic        mapped;
  logic        quantum_in_range;
  logic        field_in_range;
  logic        in_range;
  logic        refused;
  logic        register_write;
  logic [15:0] register_value;
  logic        slice_done;
  logic        slice_error;
  logic [31:0] slice_data;
  logic        response_load;
  logic        response_clock;
  logic        request_clock;
  logic        waiting_q;
  logic [7:0]  target_q;

  // Register the AXI side's request in the core domain
  // The request, address and data hold until the acknowledge, so the decode starts from these
  // registers and not from the AXI slave's, across the die.
  always_ff @(posedge clock) begin
    if (!reset_n)
      request_q <= 1'b0;
    else
      request_q <= request;
  end

  always_ff @(posedge clock) begin
    write_q <= request_write;
    address_q <= request_address;
    data_q <= request_data;
  end

  // Count the initialization after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      init_count <= 8'd0;
      ready_q <= 1'b0;
    end else if (!ready_q) begin
      init_count <= init_count + 8'd1;
      ready_q <= init_count == READY_CYCLES - 8'd1;
    end
  end

  // Gate the ready level by the reset itself
  // The AXI domain registers this level, so it must fall with the synchronized reset and not one
  // cycle later, for the AXI readies to be low in every AXI cycle that starts in the reset.
  assign core_ready = ready_q & reset_n;

  // Accept a request once the last one is finished
  assign core_busy = waiting_q | acknowledge;
  assign start = request_q & core_ready & !core_busy;
  assign slice_access = address_q[15];
  assign top_access = !slice_access;

  // Decode the top registers
  assign register_index = address_q[4:2];
  assign register_group = address_q[15:5];
  assign hit_quantum = register_group == 11'd0;
  assign hit_min_rate = register_group == 11'd2;
  assign hit_min_burst = register_group == 11'd3;
  assign hit_max_rate = register_group == 11'd4;
  assign hit_max_burst = register_group == 11'd5;
  assign hit_credits = address_q[15:3] == 13'h0020;
  assign mapped = address_q[1:0] == 2'b00
                & (hit_quantum | hit_min_rate | hit_min_burst | hit_max_rate | hit_max_burst | hit_credits);

  // Check the written value against its range
  assign quantum_in_range = data_q >= {16'd0, QUANTUM_MIN} & data_q <= {16'd0, QUANTUM_MAX};
  assign field_in_range = data_q[31:16] == 16'd0;
  assign in_range = hit_quantum ? quantum_in_range : field_in_range & !hit_credits;
  assign refused = !mapped | (write_q & !in_range);
  assign register_write = start & top_access & write_q & !refused;

  // Hold the top registers
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    logic selected;

    assign selected = register_write & register_index == 3'(s);

    config_register #(.RESET_VALUE(QUANTUM_MIN)) quantum_register (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .write       (selected & hit_quantum),
      .data        (data_q[15:0]),
      .value       (slice_quantum[s])
    );

    config_register #(.RESET_VALUE(16'd0)) min_rate_register (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .write       (selected & hit_min_rate),
      .data        (data_q[15:0]),
      .value       (min_rate[s])
    );

    config_register #(.RESET_VALUE(16'd0)) min_burst_register (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .write       (selected & hit_min_burst),
      .data        (data_q[15:0]),
      .value       (min_burst[s])
    );

    config_register #(.RESET_VALUE(16'hFFFF)) max_rate_register (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .write       (selected & hit_max_rate),
      .data        (data_q[15:0]),
      .value       (max_rate[s])
    );

    config_register #(.RESET_VALUE(16'hFFFF)) max_burst_register (
      .clock       (clock),
      .reset_n     (reset_n),
      .scan_enable (scan_enable),
      .write       (selected & hit_max_burst),
      .data        (data_q[15:0]),
      .value       (max_burst[s])
    );
  end

  // Read a top register
  always_comb begin
    register_value = 16'd0;
    if (hit_quantum)
      register_value = slice_quantum[register_index];
    if (hit_min_rate)
      register_value = min_rate[register_index];
    if (hit_min_burst)
      register_value = min_burst[register_index];
    if (hit_max_rate)
      register_value = max_rate[register_index];
    if (hit_max_burst)
      register_value = max_burst[register_index];
    if (hit_credits)
      register_value = {4'd0, uplink_credits[register_index[0]]};
  end

  // Send a slice request to its stage for one cycle
  ibuf_clock_gate request_gate (
    .clock       (clock),
    .enable      (start & slice_access),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cfg_write <= write_q;
    cfg_addr <= address_q[11:0];
    cfg_wdata <= data_q;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      cfg_request <= 8'd0;
    else if (start & slice_access)
      cfg_request <= 8'd1 << address_q[14:12];
    else
      cfg_request <= 8'd0;
  end

  // Remember the addressed slice until its stage responds
  always_ff @(posedge clock) begin
    if (!reset_n)
      target_q <= 8'd0;
    else if (start & slice_access)
      target_q <= 8'd1 << address_q[14:12];
    else if (slice_done)
      target_q <= 8'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      waiting_q <= 1'b0;
    else if (start & slice_access)
      waiting_q <= 1'b1;
    else if (slice_done)
      waiting_q <= 1'b0;
  end

  // Collect the slice response
  assign slice_done = (target_q & cfg_response) != 8'd0;
  assign slice_error = (target_q & cfg_error) != 8'd0;

  always_comb begin
    slice_data = 32'd0;
    for (int s = 0; s < 8; s++)
      slice_data = slice_data | ({32{target_q[s]}} & cfg_rdata[s]);
  end

  // Hold the response until the request falls
  assign response_load = (start & top_access) | slice_done | !reset_n;

  ibuf_clock_gate response_gate (
    .clock       (clock),
    .enable      (response_load),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!reset_n) begin
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (slice_done) begin
      response_error <= slice_error;
      response_data <= slice_data;
    end else begin
      response_error <= refused;
      response_data <= (refused | write_q) ? 32'd0 : {16'd0, register_value};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      acknowledge <= 1'b0;
    else if ((start & top_access) | slice_done)
      acknowledge <= 1'b1;
    else if (!request_q)
      acknowledge <= 1'b0;
  end

endmodule
