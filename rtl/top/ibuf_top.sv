// Ingress buffer top level
module ibuf_top (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [7:0]    mac_valid,
  output logic [7:0]    mac_ready,
  input  logic [2047:0] mac_data,
  input  logic [7:0]    mac_sop,
  input  logic [7:0]    mac_eop,
  input  logic [111:0]  mac_length,
  input  logic [23:0]   mac_port,
  input  logic [23:0]   mac_class,

  output logic [1:0]    up_valid,
  output logic [511:0]  up_data,
  output logic [1:0]    up_sop,
  output logic [1:0]    up_eop,
  output logic [9:0]    up_bytes,
  output logic [5:0]    up_slice,
  output logic [5:0]    up_port,
  output logic [5:0]    up_class,
  output logic [1:0]    up_error,
  input  logic [1:0]    up_credit,
  output logic          up_link_ready,

  input  logic [1:0]    pt_in_valid,
  input  logic [1023:0] pt_in_data,
  output logic [1:0]    pt_out_valid,
  output logic [1023:0] pt_out_data,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  logic              axi_clock;
  logic              core_reset_n;
  logic              mux_reset_n;
  logic              axi_reset_n;
  logic [7:0]        slice_reset_n;

  logic [7:0]        offer_valid;
  logic [7:0][13:0]  offer_length;
  logic [7:0]        offer_next_valid;
  logic [7:0][13:0]  offer_next_length;
  logic [7:0]        take;
  logic              take_uplink;

  logic [7:0]        ro_valid;
  logic [7:0][255:0] ro_data;
  logic [7:0]        ro_sop;
  logic [7:0]        ro_eop;
  logic [7:0][4:0]   ro_bytes;
  logic [7:0][2:0]   ro_port;
  logic [7:0][2:0]   ro_class;
  logic [7:0]        ro_error;
  logic [7:0]        ro_uplink;

  logic [7:0]        cfg_request;
  logic              cfg_write;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        cfg_response;
  logic [7:0]        cfg_error;
  logic [7:0][31:0]  cfg_rdata;

  logic [7:0]        slice_cfg_valid;
  logic [7:0]        slice_cfg_write;
  logic [7:0][11:0]  slice_cfg_addr;
  logic [7:0][31:0]  slice_cfg_wdata;
  logic [7:0]        slice_cfg_ack;
  logic [7:0]        slice_cfg_error;
  logic [7:0][31:0]  slice_cfg_rdata;

  logic [1:0][11:0]  credits;
  logic [1:0][11:0]  credits_next;
  logic [1:0]        start_valid;
  logic [8:0]        start_words;

  logic [7:0][15:0]  slice_quantum;
  logic [7:0][15:0]  min_rate;
  logic [7:0][15:0]  min_burst;
  logic [7:0][15:0]  max_rate;
  logic [7:0][15:0]  max_burst;

  logic              request;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic              response_error;
  logic [31:0]       response_data;
  logic              core_ready;
  logic              core_busy;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0][7:0]   scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][4:0]   egress_valid;
  logic [1:0][4:0][511:0] egress_data;

  // Give the AXI registers the core clock in test mode
  ibuf_clock_mux axi_clock_mux (
    .functional_clock (axi_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (axi_clock)
  );

  reset_sync resets (
    .core_clock       (core_clk),
    .axi_clock        (axi_clock),
    .core_reset_pin_n (core_rst_n),
    .axi_reset_pin_n  (axi_rst_n),
    .core_reset_n     (core_reset_n),
    .mux_reset_n      (mux_reset_n),
    .axi_reset_n      (axi_reset_n),
    .slice_reset_n    (slice_reset_n)
  );

  // Chain the slices' scan ports
  // The last slice's chain output reaches scan_out at scan insertion, so the pins are held low until then.
  assign scan_chain[0] = scan_in;
  assign scan_out = 8'd0;

  // Chain each row's egress bus west to east
  for (genvar row = 0; row < 2; row++) begin : gen_row
    assign egress_valid[row][0] = pt_in_valid[row];
    assign egress_data[row][0] = pt_in_data[512*row +: 512];
    assign pt_out_valid[row] = egress_valid[row][4];
    assign pt_out_data[512*row +: 512] = egress_data[row][4];
  end

  // Leave the offer's port and class open, since the arbiter needs only the length
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    ibuf_slice slice (
      .core_clk          (core_clk),
      .rst_n             (slice_reset_n[s]),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_chain[s]),
      .scan_out          (scan_chain[s+1]),
      .in_valid          (mac_valid[s]),
      .in_ready          (mac_ready[s]),
      .in_data           (mac_data[256*s +: 256]),
      .in_sop            (mac_sop[s]),
      .in_eop            (mac_eop[s]),
      .in_length         (mac_length[14*s +: 14]),
      .in_port           (mac_port[3*s +: 3]),
      .in_class          (mac_class[3*s +: 3]),
      .offer_valid       (offer_valid[s]),
      .offer_length      (offer_length[s]),
      .offer_port        (),
      .offer_class       (),
      .offer_next_valid  (offer_next_valid[s]),
      .offer_next_length (offer_next_length[s]),
      .take              (take[s]),
      .take_uplink       (take_uplink),
      .ro_valid          (ro_valid[s]),
      .ro_data           (ro_data[s]),
      .ro_sop            (ro_sop[s]),
      .ro_eop            (ro_eop[s]),
      .ro_bytes          (ro_bytes[s]),
      .ro_port           (ro_port[s]),
      .ro_class          (ro_class[s]),
      .ro_error          (ro_error[s]),
      .ro_uplink         (ro_uplink[s]),
      .cfg_valid         (slice_cfg_valid[s]),
      .cfg_write         (slice_cfg_write[s]),
      .cfg_addr          (slice_cfg_addr[s]),
      .cfg_wdata         (slice_cfg_wdata[s]),
      .cfg_ack           (slice_cfg_ack[s]),
      .cfg_error         (slice_cfg_error[s]),
      .cfg_rdata         (slice_cfg_rdata[s]),
      .pt_in_valid       (egress_valid[s/4][s%4]),
      .pt_in_data        (egress_data[s/4][s%4]),
      .pt_out_valid      (egress_valid[s/4][s%4+1]),
      .pt_out_data       (egress_data[s/4][s%4+1])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Register each slice's configuration bus beside the slice
  for (genvar s = 0; s < 8; s++) begin : gen_config
    config_stage stage (
      .clock           (core_clk),
      .reset_n         (core_reset_n),
      .scan_enable     (scan_en),
      .request         (cfg_request[s]),
      .request_write   (cfg_write),
      .request_address (cfg_addr),
      .request_data    (cfg_wdata),
      .response        (cfg_response[s]),
      .response_error  (cfg_error[s]),
      .response_data   (cfg_rdata[s]),
      .cfg_valid       (slice_cfg_valid[s]),
      .cfg_write       (slice_cfg_write[s]),
      .cfg_addr        (slice_cfg_addr[s]),
      .cfg_wdata       (slice_cfg_wdata[s]),
      .cfg_ack         (slice_cfg_ack[s]),
      .cfg_error       (slice_cfg_error[s]),
      .cfg_rdata       (slice_cfg_rdata[s])
    );
  end

  uplink_arbiter arbiter (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .offer_valid       (offer_valid),
    .offer_length      (offer_length),
    .offer_next_valid  (offer_next_valid),
    .offer_next_length (offer_next_length),
    .take              (take),
    .take_uplink       (take_uplink),
    .credits           (credits),
    .credits_next      (credits_next),
    .start_valid       (start_valid),
    .start_words       (start_words),
    .slice_quantum     (slice_quantum),
    .min_rate          (min_rate),
    .min_burst         (min_burst),
    .max_rate          (max_rate),
    .max_burst         (max_burst)
  );

  uplink_credit credit (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .credit_return (up_credit),
    .start_valid   (start_valid),
    .start_words   (start_words),
    .credits       (credits),
    .credits_next  (credits_next),
    .link_ready    (up_link_ready)
  );

  uplink_mux mux (
    .clock       (core_clk),
    .reset_n     (mux_reset_n),
    .scan_enable (scan_en),
    .ro_valid    (ro_valid),
    .ro_data     (ro_data),
    .ro_sop      (ro_sop),
    .ro_eop      (ro_eop),
    .ro_bytes    (ro_bytes),
    .ro_port     (ro_port),
    .ro_class    (ro_class),
    .ro_error    (ro_error),
    .ro_uplink   (ro_uplink),
    .start_valid (start_valid),
    .start_words (start_words),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_sop      (up_sop),
    .up_eop      (up_eop),
    .up_bytes    (up_bytes),
    .up_slice    (up_slice),
    .up_port     (up_port),
    .up_class    (up_class),
    .up_error    (up_error)
  );

  axi_lite_slave axi (
    .clock           (axi_clock),
    .reset_n         (axi_reset_n),
    .scan_enable     (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_ready      (core_ready),
    .core_busy       (core_busy)
  );

  config_bus configuration (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_response    (cfg_response),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .uplink_credits  (credits),
    .slice_quantum   (slice_quantum),
    .min_rate        (min_rate),
    .min_burst       (min_burst),
    .max_rate        (max_rate),
    .max_burst       (max_burst)
  );

endmodule
