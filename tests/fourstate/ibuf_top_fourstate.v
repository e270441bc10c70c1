// Top four-state check
`timescale 1ps / 1ps

`define WATCH(signal) \
  fourstate_watch #(.NAME(`"signal`"), .WIDTH($bits(signal))) watch_``signal ( \
    .clock (core_clk), .enable (checking), .report (report), .cycle (cycle), .value (signal));

module ibuf_top_fourstate;

  localparam CORE_RESET_CYCLES = 8;
  localparam AXI_RESET_CYCLES = 8;
  localparam INIT_CYCLES = 128;
  localparam CHECK_CYCLES = 200;

  reg     core_clk = 1'b0;
  reg     axi_clk = 1'b0;
  reg     core_rst_n = 1'b0;
  reg     axi_rst_n = 1'b0;
  reg     checking = 1'b0;
  reg     report = 1'b0;
  integer cycle = 0;

  wire [7:0]    scan_out;
  wire [7:0]    mac_ready;
  wire [1:0]    up_valid;
  wire [511:0]  up_data;
  wire [1:0]    up_sop;
  wire [1:0]    up_eop;
  wire [9:0]    up_bytes;
  wire [5:0]    up_slice;
  wire [5:0]    up_port;
  wire [5:0]    up_class;
  wire [1:0]    up_error;
  wire          up_link_ready;
  wire [1:0]    pt_out_valid;
  wire [1023:0] pt_out_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;

  // Hold every input known and idle, with the AXI master ready for responses
  ibuf_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .mac_valid     (8'd0),
    .mac_ready     (mac_ready),
    .mac_data      (2048'd0),
    .mac_sop       (8'd0),
    .mac_eop       (8'd0),
    .mac_length    (112'd0),
    .mac_port      (24'd0),
    .mac_class     (24'd0),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_sop        (up_sop),
    .up_eop        (up_eop),
    .up_bytes      (up_bytes),
    .up_slice      (up_slice),
    .up_port       (up_port),
    .up_class      (up_class),
    .up_error      (up_error),
    .up_credit     (2'd0),
    .up_link_ready (up_link_ready),
    .pt_in_valid   (2'd0),
    .pt_in_data    (1024'd0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Watch every output
  `WATCH(scan_out)
  `WATCH(mac_ready)
  `WATCH(up_valid)
  `WATCH(up_data)
  `WATCH(up_sop)
  `WATCH(up_eop)
  `WATCH(up_bytes)
  `WATCH(up_slice)
  `WATCH(up_port)
  `WATCH(up_class)
  `WATCH(up_error)
  `WATCH(up_link_ready)
  `WATCH(pt_out_valid)
  `WATCH(pt_out_data)
  `WATCH(s_axi_awready)
  `WATCH(s_axi_wready)
  `WATCH(s_axi_bvalid)
  `WATCH(s_axi_bresp)
  `WATCH(s_axi_arready)
  `WATCH(s_axi_rvalid)
  `WATCH(s_axi_rdata)
  `WATCH(s_axi_rresp)

  // Run the core clock at 1.111 ns and the AXI clock at half its rate
  // Both clocks rise in one step, as the AXI clock is divided from the core clock.
  always begin
    #556 core_clk = 1'b1;
    axi_clk = ~axi_clk;
    cycle = cycle + 1;
    #555 core_clk = 1'b0;
  end

  // Release the core reset after its minimum
  initial begin
    $display("fourstate: core_rst_n low from time 0 for %0d core cycles", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("fourstate: core_rst_n released after core cycle %0d", cycle);
  end

  initial begin
    $display("fourstate: axi_rst_n low from time 0 for %0d AXI cycles", AXI_RESET_CYCLES);
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    $display("fourstate: axi_rst_n released after core cycle %0d", cycle);

    // Check from the first AXI edge that samples its reset high
    @(posedge axi_clk);
    checking = 1'b1;
    $display("fourstate: checking outputs from core cycle %0d", cycle);

    // Cover the synchronizers, slice initialization and idle cycles after it
    repeat (CHECK_CYCLES) @(negedge core_clk);
    #1 checking = 1'b0;
    $display("fourstate: checked core cycles %0d to %0d (%0d cycles, %0d of them slice initialization)",
             cycle - CHECK_CYCLES + 1, cycle, CHECK_CYCLES, INIT_CYCLES);
    report = 1'b1;
    #1;
    $display("fourstate: done");
    $finish;
  end

endmodule
