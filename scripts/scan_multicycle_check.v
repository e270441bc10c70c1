// Scan multicycle assertions
`timescale 1ns/1ps
module scan_multicycle_check #(
  parameter CHAINS = 8
) (
  input clock,
  input test_mode,
  input scan_en,
  input [CHAINS-1:0] scan_in
);
  integer period_ps;
  integer input_delay_ps;
  integer scan_en_cycles;
  integer scan_in_cycles;
  realtime input_delay;
  realtime scan_en_budget;
  realtime scan_in_budget;
  realtime last_edge;
  realtime scan_en_changed = -1.0e9;
  realtime scan_in_changed = -1.0e9;
  reg started = 0;
  integer failures = 0;
  integer scan_en_changes = 0;
  integer shift_edges = 0;

  task report(input [8*16-1:0] assertion, input realtime changed, input realtime budget);
    begin
      failures = failures + 1;
      if (failures <= 5)
        $display("ASSERTION %0s: launched at %.3f ns, changed %.3f ns later, captured %.3f ns later; the constraints allow %.3f and need %.3f ns",
                 assertion, last_edge, changed - last_edge, $realtime - last_edge, input_delay, budget);
    end
  endtask

  // Read the functional period, the input delay and the multicycles that the constraints give
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("input_delay_ps=%d", input_delay_ps)
        || !$value$plusargs("scan_en_cycles=%d", scan_en_cycles)) begin
      $display("FAIL: +period_ps, +input_delay_ps or +scan_en_cycles is missing");
      $finish;
    end
    input_delay = input_delay_ps / 1000.0;
    scan_en_budget = scan_en_cycles * period_ps / 1000.0;
    if ($value$plusargs("scan_in_cycles=%d", scan_in_cycles)) begin
      scan_in_budget = scan_in_cycles * period_ps / 1000.0;
      $display("Asserting that scan_en holds %.3f ns (%0d cycles) and the scan inputs %.3f ns (%0d cycles), each launched within %.3f ns",
               scan_en_budget, scan_en_cycles, scan_in_budget, scan_in_cycles, input_delay);
    end else begin
      scan_in_budget = 0.0;
      $display("Asserting that scan_en holds %.3f ns (%0d cycles), launched within %.3f ns; the constraints set no multicycle on the scan inputs",
               scan_en_budget, scan_en_cycles, input_delay);
    end
  end

  // Time every change after the clock starts
  // scan_en may change only with test_mode at 1. The AXI registers then run on core_clk, so the
  // multicycle to axi_clk never carries a transition.
  always @(scan_en) begin
    if (started) begin
      scan_en_changed = $realtime;
      scan_en_changes = scan_en_changes + 1;
      if (test_mode !== 1'b1) begin
        failures = failures + 1;
        $display("ASSERTION scan_en_test_mode: scan_en changed at %.3f ns with test_mode %b", $realtime, test_mode);
      end
    end
  end

  always @(scan_in) begin
    if (started)
      scan_in_changed = $realtime;
  end

  // Check each change against the edge that launched it and the edge that captures it
  // While scan_en is 1 every chain register launches at one edge and is captured at the next,
  // so the clock period itself must cover the multicycle of the scan inputs.
  always @(posedge clock) begin
    if (started) begin
      if (scan_en_changed > last_edge
          && (scan_en_changed - last_edge > input_delay || $realtime - last_edge < scan_en_budget))
        report("scan_en_held", scan_en_changed, scan_en_budget);
      if (scan_en === 1'b1) begin
        shift_edges = shift_edges + 1;
        if (scan_in_changed > last_edge
            && (scan_in_changed - last_edge > input_delay || $realtime - last_edge < scan_in_budget))
          report("scan_in_held", scan_in_changed, scan_in_budget);
        if ($realtime - last_edge < scan_in_budget)
          report("shift_period", last_edge, scan_in_budget);
      end
    end
    started = 1;
    last_edge = $realtime;
  end
endmodule
