// Slice four-state check
`timescale 1ps / 1ps

`define WATCH(signal) \
  fourstate_watch #(.NAME(`"signal`"), .WIDTH($bits(signal))) watch_``signal ( \
    .clock (core_clk), .enable (checking), .report (report), .cycle (cycle), .value (signal));

module ibuf_slice_fourstate;

  localparam RESET_CYCLES = 8;
  localparam INIT_CYCLES = 128;
  localparam CHECK_CYCLES = 200;

  reg     core_clk = 1'b0;
  reg     rst_n = 1'b0;
  reg     checking = 1'b0;
  reg     report = 1'b0;
  integer cycle = 0;

  wire [7:0]   scan_out;
  wire         in_ready;
  wire         offer_valid;
  wire [13:0]  offer_length;
  wire [2:0]   offer_port;
  wire [2:0]   offer_class;
  wire         offer_next_valid;
  wire [13:0]  offer_next_length;
  wire         ro_valid;
  wire [255:0] ro_data;
  wire         ro_sop;
  wire         ro_eop;
  wire [4:0]   ro_bytes;
  wire [2:0]   ro_port;
  wire [2:0]   ro_class;
  wire         ro_error;
  wire         ro_uplink;
  wire         cfg_ack;
  wire         cfg_error;
  wire [31:0]  cfg_rdata;
  wire         pt_out_valid;
  wire [511:0] pt_out_data;

  // Hold every input known and idle
  ibuf_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (256'd0),
    .in_sop       (1'b0),
    .in_eop       (1'b0),
    .in_length    (14'd0),
    .in_port      (3'd0),
    .in_class     (3'd0),
    .offer_valid  (offer_valid),
    .offer_length (offer_length),
    .offer_port   (offer_port),
    .offer_class  (offer_class),
    .offer_next_valid  (offer_next_valid),
    .offer_next_length (offer_next_length),
    .take         (1'b0),
    .take_uplink  (1'b0),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_sop       (ro_sop),
    .ro_eop       (ro_eop),
    .ro_bytes     (ro_bytes),
    .ro_port      (ro_port),
    .ro_class     (ro_class),
    .ro_error     (ro_error),
    .ro_uplink    (ro_uplink),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .pt_in_valid  (1'b0),
    .pt_in_data   (512'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // Watch every output
  `WATCH(scan_out)
  `WATCH(in_ready)
  `WATCH(offer_valid)
  `WATCH(offer_length)
  `WATCH(offer_port)
  `WATCH(offer_class)
  `WATCH(offer_next_valid)
  `WATCH(offer_next_length)
  `WATCH(ro_valid)
  `WATCH(ro_data)
  `WATCH(ro_sop)
  `WATCH(ro_eop)
  `WATCH(ro_bytes)
  `WATCH(ro_port)
  `WATCH(ro_class)
  `WATCH(ro_error)
  `WATCH(ro_uplink)
  `WATCH(cfg_ack)
  `WATCH(cfg_error)
  `WATCH(cfg_rdata)
  `WATCH(pt_out_valid)
  `WATCH(pt_out_data)

  // Run the core clock at 1.111 ns
  always begin
    #556 core_clk = 1'b1;
    cycle = cycle + 1;
    #555 core_clk = 1'b0;
  end

  initial begin
    $display("fourstate: rst_n low from time 0 for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release the reset and check from the first edge that samples it high
    rst_n <= 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    $display("fourstate: rst_n released, checking outputs from cycle %0d", cycle);

    // Cover the register stage, free-list initialization and idle cycles after it
    repeat (CHECK_CYCLES) @(negedge core_clk);
    #1 checking = 1'b0;
    $display("fourstate: checked cycles %0d to %0d (%0d cycles, %0d of them initialization)",
             cycle - CHECK_CYCLES + 1, cycle, CHECK_CYCLES, INIT_CYCLES);
    report = 1'b1;
    #1;
    $display("fourstate: done");
    $finish;
  end

endmodule
