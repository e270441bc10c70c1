// Scan-shift testbench for the stitched slice
`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = 8;
  localparam EXTRA = 256;
  // Drive the pins 100 ps after the clock edge, within the constraints' input delay
  localparam real DRIVE_DELAY = 0.1;

  reg core_clk = 0;
  reg scan_en = 0;
  reg test_mode = 1;
  reg rst_n = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  ibuf_slice dut (
    .core_clk(core_clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer errors [0:CHAINS-1];
  integer failed;
  reg [31:0] lfsr [0:CHAINS-1];
  reg [8*16-1:0] name;
  integer value;
  reg sent [0:CHAINS-1][0:8191];
  reg expected;

  // Run the shift clock at 10 ns unless +half_period_ps says otherwise
  realtime half_period = 5.0;
  integer half_period_ps;
  initial
    if ($value$plusargs("half_period_ps=%d", half_period_ps))
      half_period = half_period_ps / 1000.0;
  always #(half_period) core_clk = ~core_clk;

  scan_multicycle_check #(.CHAINS(CHAINS)) multicycles (
    .clock(core_clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in)
  );

  initial begin
    // Read each chain's length from the stitch record
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      errors[chain] = 0;
      lfsr[chain] = 32'h1234_5678 * (chain + 1) + 17;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL: +length%0d is missing", chain);
        $finish;
      end
      length[chain] = value;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + EXTRA;
    $display("Shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    // Raise scan_en just after a clock edge, as a tester does from its shift clock
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY) scan_en = 1'b1;

    // Drive a different random stream into each chain just after each rising edge, and compare the
    // output at the falling edge, delayed by the chain's length and inverted when the length is odd
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      if (cycle % 200 == 0)
        $display("  cycle %0d", cycle);
    end

    // Lower scan_en just after a clock edge and capture twice
    @(posedge core_clk);
    #(DRIVE_DELAY) scan_en = 1'b0;
    repeat (2) @(posedge core_clk);

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], cycles - length[chain], errors[chain]);
      if (errors[chain] != 0)
        failed = failed + 1;
    end
    $display("multicycles: %0d changes of scan_en, %0d shift edges, %0d assertions failed",
             multicycles.scan_en_changes, multicycles.shift_edges, multicycles.failures);
    if (failed)
      $display("FAIL: %0d chains shift wrongly", failed);
    else if (multicycles.failures != 0)
      $display("FAIL: %0d multicycle assertions failed", multicycles.failures);
    else if (multicycles.scan_en_changes < 2)
      $display("FAIL: scan_en changed %0d times, so its multicycle was not exercised", multicycles.scan_en_changes);
    else
      $display("PASS: every chain shifts its pattern through, within the multicycles");
    $finish;
  end
endmodule
