// Configuration stage beside a slice
module config_stage (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  logic request_clock;
  logic response_clock;
  logic done;

  // Register the request
  ibuf_clock_gate request_gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cfg_write <= request_write;
    cfg_addr <= request_address;
    cfg_wdata <= request_data;
  end

  // Hold the request until the slice acknowledges
  // The acknowledge comes straight from the slice, so cfg_valid is low in the cycle after it.
  assign done = cfg_valid & cfg_ack;

  always_ff @(posedge clock) begin
    if (!reset_n)
      cfg_valid <= 1'b0;
    else if (request)
      cfg_valid <= 1'b1;
    else if (done)
      cfg_valid <= 1'b0;
  end

  // Register the response
  ibuf_clock_gate response_gate (
    .clock       (clock),
    .enable      (done),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= cfg_error;
    response_data <= cfg_rdata;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      response <= 1'b0;
    else
      response <= done;
  end

endmodule
