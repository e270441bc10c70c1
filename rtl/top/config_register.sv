// Configuration register
module config_register #(
  parameter logic [15:0] RESET_VALUE = 16'd0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        write,
  input  logic [15:0] data,
  output logic [15:0] value
);

  logic gated_clock;

  // Open the gate for a write and during reset
  ibuf_clock_gate gate (
    .clock       (clock),
    .enable      (write | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!reset_n)
      value <= RESET_VALUE;
    else
      value <= data;
  end

endmodule
