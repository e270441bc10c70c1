// Clock gate on the library's integrated cell
module ibuf_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_L latch (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
