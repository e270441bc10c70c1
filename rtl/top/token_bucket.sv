// Token bucket
module token_bucket (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] rate,
  input  logic [15:0] burst,
  input  logic        charge,
  input  logic [13:0] length,
  output logic        positive,
  output logic [17:0] headroom
);

  logic signed [27:0] level;
  logic signed [27:0] ceiling;
  logic signed [27:0] limit;
  logic               full;
  logic signed [27:0] cost;
  logic signed [27:0] filled;
  logic signed [27:0] grown;
  logic signed [27:0] filled_less_one;
  logic signed [27:0] grown_less_one;
  logic signed [27:0] next_level;
  logic               next_positive;

  // Gain the rate up to the burst, in 1/1024 byte
  // The level is compared with the burst less the rate, which needs no adder after the level, so the
  // saturation sits beside the add instead of after it.
  assign ceiling = signed'({2'b00, burst, 10'd0});
  assign limit = ceiling - signed'({12'd0, rate});
  assign full = level > limit;

  // Charge a packet taken while the bucket holds tokens
  // An empty bucket is not charged again, which bounds the debt to one packet. A min bucket with no
  // rate therefore stays at 0 and takes effect as soon as a rate is written.
  assign cost = charge & positive ? signed'({4'd0, length, 10'd0}) : 28'sd0;

  // Charge both outcomes of the saturation beside the compare
  // The sign is taken from each sum less one, so the positive flag needs neither a zero test nor the
  // adder after the saturation mux.
  assign filled = ceiling - cost;
  assign grown = level + signed'({12'd0, rate}) - cost;
  assign filled_less_one = ceiling + ~cost;
  assign grown_less_one = level + signed'({12'd0, rate}) + ~cost;

  assign next_level = full ? filled : grown;
  assign next_positive = full ? !filled_less_one[27] : !grown_less_one[27];

  // Report the bytes left below the burst
  assign headroom = {2'b00, burst} - level[27:10];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level <= ceiling;
      positive <= burst != 16'd0;
    end else begin
      level <= next_level;
      positive <= next_positive;
    end
  end

endmodule
