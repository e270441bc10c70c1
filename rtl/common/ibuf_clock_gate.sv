// Clock gate
module ibuf_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // Hold the enable through the high phase
  always_latch begin
    if (!clock)
      enable_latched = enable | test_enable;
  end

  assign gated_clock = clock & enable_latched;

endmodule
