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
  logic               over;
  logic signed [27:0] ceiling;
  logic signed [27:0] start;
  logic signed [27:0] cost;
  logic signed [27:0] next_level;

  // Cap the level at the burst, in 1/1024 byte
  // The cap uses a flag registered with the level, so the level can pass the burst by one cycle's
  // rate for one cycle. That keeps a single add and compare in the cycle.
  assign ceiling = signed'({2'b00, burst, 10'd0});
  assign start = over ? ceiling : level;

  // Charge a taken packet while the bucket holds tokens
  // An empty bucket is not charged again, which bounds the debt to one packet. A min bucket with no
  // rate therefore stays at 0 and takes effect as soon as a rate is written.
  assign cost = charge & positive ? signed'({4'd0, length, 10'd0}) : 28'sd0;

  // Gain the rate
  assign next_level = start + signed'({12'd0, rate}) - cost;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      level <= ceiling;
      over <= 1'b0;
      positive <= burst != 16'd0;
    end else begin
      level <= next_level;
      over <= next_level > ceiling;
      positive <= !next_level[27] & (next_level != 28'sd0) & (burst != 16'd0);
    end
  end

endmodule
