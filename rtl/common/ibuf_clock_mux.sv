// Test clock mux
module ibuf_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  assign clock = test_mode ? test_clock : functional_clock;

endmodule
