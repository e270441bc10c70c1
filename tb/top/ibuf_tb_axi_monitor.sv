// AXI4-Lite response checker
`timescale 1ns/1ps
module ibuf_tb_axi_monitor (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [1:0]  rresp,
  input  logic [31:0] rdata,
  output int          errors,
  output int          responses
);

  // A response later than this is counted as lost
  localparam int RESPONSE_TIMEOUT = 200;

  int addresses;
  int data_beats;
  int writes_answered;
  int reads;
  int reads_answered;
  int waiting;
  bit bvalid_before;
  bit rvalid_before;
  logic [1:0] bresp_before;
  logic [1:0] rresp_before;
  logic [31:0] rdata_before;

  initial begin
    errors = 0;
    responses = 0;
  end

  function automatic void complain(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR axi at %0t: %s", $realtime, message);
  endfunction

  always @(posedge axi_clk) begin

    // Forget every request on an AXI reset, because the slave drops their responses
    if (!axi_rst_n) begin
      addresses = 0;
      data_beats = 0;
      writes_answered = 0;
      reads = 0;
      reads_answered = 0;
      waiting = 0;
      bvalid_before = 1'b0;
      rvalid_before = 1'b0;
    end else begin

      // Check that each response answers exactly one earlier request
      if (bvalid && (addresses <= writes_answered || data_beats <= writes_answered))
        complain("write response without an outstanding write");
      if (rvalid && reads <= reads_answered)
        complain("read response without an outstanding read");

      // Hold a response and its payload until it is taken
      if (bvalid_before && (!bvalid || bresp !== bresp_before))
        complain("write response changed before it was taken");
      if (rvalid_before && (!rvalid || rresp !== rresp_before || rdata !== rdata_before))
        complain("read response changed before it was taken");

      if (bvalid && bready) begin
        writes_answered++;
        responses++;
      end
      if (rvalid && rready) begin
        reads_answered++;
        responses++;
      end
      // Count the handshakes of this cycle
      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        data_beats++;
      if (arvalid && arready)
        reads++;

      bvalid_before = bvalid && !bready;
      rvalid_before = rvalid && !rready;
      bresp_before = bresp;
      rresp_before = rresp;
      rdata_before = rdata;

      // Watch for a request that is never answered
      if ((addresses > writes_answered && data_beats > writes_answered) || reads > reads_answered)
        waiting++;
      else
        waiting = 0;
      if (waiting == RESPONSE_TIMEOUT)
        complain("no response within 200 AXI cycles");
    end
  end

endmodule
