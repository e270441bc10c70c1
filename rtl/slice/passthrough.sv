// Egress bus stages
module passthrough (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // The egress block owns this bus and expects it to run through a slice reset, so no stage is reset.
  logic         west_valid;
  logic [511:0] west_data;
  logic         west_clock;
  logic         east_valid;
  logic [511:0] east_data;
  logic         east_clock;

  // West stage
  ibuf_clock_gate west_gate (
    .clock       (clock),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clock (west_clock)
  );

  always_ff @(posedge clock)
    west_valid <= in_valid;

  always_ff @(posedge west_clock)
    west_data <= in_data;

  // East stage
  ibuf_clock_gate east_gate (
    .clock       (clock),
    .enable      (west_valid),
    .test_enable (test_enable),
    .gated_clock (east_clock)
  );

  always_ff @(posedge clock)
    east_valid <= west_valid;

  always_ff @(posedge east_clock)
    east_data <= west_data;

  assign out_valid = east_valid;
  assign out_data = east_data;

endmodule
