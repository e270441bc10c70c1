// Uplink credit counters
module uplink_credit (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [1:0]       credit_return,
  input  logic [1:0]       start_valid,
  input  logic [8:0]       start_words,
  output logic [1:0][11:0] credits,
  output logic [1:0][11:0] credits_next,
  output logic             link_ready
);

  logic       link_ready_q;
  logic [1:0] credit_return_q;

  // Bring the link up in the first cycle after reset
  always_ff @(posedge clock) begin
    if (!reset_n)
      link_ready_q <= 1'b0;
    else
      link_ready_q <= 1'b1;
  end

  assign link_ready = link_ready_q & reset_n;

  // Register the returns at the port
  always_ff @(posedge clock) begin
    if (!link_ready)
      credit_return_q <= 2'b00;
    else
      credit_return_q <= credit_return;
  end

  // Add returns and charge each packet start
  // The arbiter compares the next value with the coming offers, so it leaves the module as well.
  for (genvar u = 0; u < 2; u++) begin : gen_uplink
    logic [11:0] charge;

    assign charge = start_valid[u] ? {3'd0, start_words} : 12'd0;
    assign credits_next[u] = link_ready ? credits[u] + {11'd0, credit_return_q[u]} - charge : 12'd0;

    always_ff @(posedge clock) begin
      credits[u] <= credits_next[u];
    end
  end

endmodule
