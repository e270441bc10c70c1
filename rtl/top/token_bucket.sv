// Token bucket
module token_bucket (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] rate,
  input  logic [15:0] burst,
  input  logic        charge,
  input  logic [13:0] length,
  output logic        positive
);

  logic signed [27:0] level;
  logic signed [27:0] ceiling;
  logic signed [27:0] limit;
  logic               full;
  logic signed [27:0] cost;
  logic signed [27:0] next_level;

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

  assign next_level = (full ? ceiling : level + signed'({12'd0, rate})) - cost;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level <= ceiling;
      positive <= burst != 16'd0;
    end else begin
      level <= next_level;
      positive <= !next_level[27] & (next_level != 28'sd0);
    end
  end

endmodule
