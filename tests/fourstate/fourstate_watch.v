// Unknown-value monitor
module fourstate_watch #(
  parameter NAME = "",
  parameter WIDTH = 1
) (
  input              clock,
  input              enable,
  input              report,
  input integer      cycle,
  input [WIDTH-1:0]  value
);

  integer unknown_cycles = 0;
  integer first_cycle = -1;
  reg [WIDTH-1:0] first_value;

  // Sample mid-cycle, after every register has settled
  always @(negedge clock) begin
    if (enable && ((^value) === 1'bx)) begin
      unknown_cycles = unknown_cycles + 1;
      if (first_cycle < 0) begin
        first_cycle = cycle;
        first_value = value;
      end
    end
  end

  always @(posedge report) begin
    if (first_cycle < 0)
      $display("fourstate: output %0s width %0d unknown 0", NAME, WIDTH);
    else if (WIDTH <= 32)
      $display("fourstate: output %0s width %0d unknown %0d first %0d value %b", NAME, WIDTH,
               unknown_cycles, first_cycle, first_value);
    else
      $display("fourstate: output %0s width %0d unknown %0d first %0d", NAME, WIDTH,
               unknown_cycles, first_cycle);
  end

endmodule
