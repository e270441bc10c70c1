// AXI4-Lite slave
module axi_lite_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_ready,
  input  logic        core_busy
);

  logic        settled_q;
  logic        core_ready_q;
  logic        accepting;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [15:0] aw_address_q;
  logic [15:0] ar_address_q;
  logic [31:0] w_data_q;
  logic        w_full_q;
  logic        waiting_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic        r_valid_q;
  logic        r_error_q;
  logic [31:0] r_data_q;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        idle;
  logic        write_pending;
  logic        read_pending;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        cut;
  logic        finish;
  logic        finish_error;
  logic        write_done;
  logic        read_done;
  logic        aw_clock;
  logic        w_clock;
  logic        ar_clock;
  logic        r_clock;

  // Wait after reset until the core holds no access
  // An access that reached the core before an AXI reset still completes there, and its response must not be taken for a new one.
  always_ff @(posedge clock) begin
    if (!reset_n)
      settled_q <= 1'b0;
    else if (!core_busy)
      settled_q <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      core_ready_q <= 1'b0;
    else
      core_ready_q <= core_ready;
  end

  // Open the address and data channels
  assign accepting = reset_n & settled_q & core_ready_q;
  assign s_axi_awready = accepting & !aw_held_q;
  assign s_axi_wready = accepting & !w_held_q;
  assign s_axi_arready = accepting & !ar_held_q;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  // Capture the address and data
  ibuf_clock_gate aw_gate (
    .clock       (clock),
    .enable      (aw_fire),
    .test_enable (scan_enable),
    .gated_clock (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    aw_address_q <= s_axi_awaddr;
  end

  ibuf_clock_gate w_gate (
    .clock       (clock),
    .enable      (w_fire),
    .test_enable (scan_enable),
    .gated_clock (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_data_q <= s_axi_wdata;
    w_full_q <= s_axi_wstrb == 4'hF;
  end

  ibuf_clock_gate ar_gate (
    .clock       (clock),
    .enable      (ar_fire),
    .test_enable (scan_enable),
    .gated_clock (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_address_q <= s_axi_araddr;
  end

  // Hold each channel until its response is taken
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      if (aw_fire)
        aw_held_q <= 1'b1;
      else if (b_fire)
        aw_held_q <= 1'b0;
      if (w_fire)
        w_held_q <= 1'b1;
      else if (b_fire)
        w_held_q <= 1'b0;
      if (ar_fire)
        ar_held_q <= 1'b1;
      else if (r_fire)
        ar_held_q <= 1'b0;
    end
  end

  // Start one access at a time, writes first
  assign idle = !request & !waiting_q;
  assign write_pending = aw_held_q & w_held_q & !b_valid_q;
  assign read_pending = ar_held_q & !r_valid_q;
  assign start_write = idle & write_pending;
  assign start_read = idle & read_pending & !write_pending;
  assign start = start_write | start_read;

  // Refuse a write with a partial strobe, or any access while the core is in reset or initializing
  assign refuse = !core_ready | (start_write & !w_full_q);

  // Finish on the acknowledge, or cut the access when the core falls into reset
  assign answer = request & acknowledge;
  assign cut = request & !acknowledge & !core_ready;
  assign finish = (start & refuse) | answer | cut;
  assign finish_error = answer ? response_error : 1'b1;
  assign write_done = finish & (request ? request_write : start_write);
  assign read_done = finish & !(request ? request_write : start_write);

  // Raise the request level and wait for the acknowledge to fall
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (start & !refuse) begin
        request <= 1'b1;
        request_write <= start_write;
      end else if (answer | cut) begin
        request <= 1'b0;
      end
      if (answer | cut)
        waiting_q <= 1'b1;
      else if (!acknowledge)
        waiting_q <= 1'b0;
    end
  end

  assign request_address = request_write ? aw_address_q : ar_address_q;
  assign request_data = w_data_q;

  // Answer on B
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else if (write_done) begin
      b_valid_q <= 1'b1;
      b_error_q <= finish_error;
    end else if (b_fire) begin
      b_valid_q <= 1'b0;
    end
  end

  assign s_axi_bvalid = reset_n & b_valid_q;
  assign s_axi_bresp = {b_error_q, 1'b0};

  // Answer on R
  ibuf_clock_gate r_gate (
    .clock       (clock),
    .enable      (read_done | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (r_clock)
  );

  always_ff @(posedge r_clock) begin
    if (!reset_n)
      r_data_q <= 32'd0;
    else if (answer)
      r_data_q <= response_data;
    else
      r_data_q <= 32'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
    end else if (read_done) begin
      r_valid_q <= 1'b1;
      r_error_q <= finish_error;
    end else if (r_fire) begin
      r_valid_q <= 1'b0;
    end
  end

  assign s_axi_rvalid = reset_n & r_valid_q;
  assign s_axi_rresp = {r_error_q, 1'b0};
  assign s_axi_rdata = r_data_q;

endmodule
