// Uplink multiplexers
module uplink_mux (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic [7:0]        ro_valid,
  input  logic [7:0][255:0] ro_data,
  input  logic [7:0]        ro_sop,
  input  logic [7:0]        ro_eop,
  input  logic [7:0][4:0]   ro_bytes,
  input  logic [7:0][2:0]   ro_port,
  input  logic [7:0][2:0]   ro_class,
  input  logic [7:0]        ro_error,
  input  logic [7:0]        ro_uplink,
  input  logic [1:0]        start_valid,
  input  logic [8:0]        start_words,

  output logic [1:0]        up_valid,
  output logic [1:0][255:0] up_data,
  output logic [1:0]        up_sop,
  output logic [1:0]        up_eop,
  output logic [1:0][4:0]   up_bytes,
  output logic [1:0][2:0]   up_slice,
  output logic [1:0][2:0]   up_port,
  output logic [1:0][2:0]   up_class,
  output logic [1:0]        up_error
);

  for (genvar u = 0; u < 2; u++) begin : gen_uplink
    logic [7:0]   select;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic [2:0]   slice;
    logic [2:0]   port;
    logic [2:0]   class_number;
    logic         error;
    logic         load;
    logic         start_q;
    logic         start_qq;
    logic [8:0]   words_q;
    logic [8:0]   words_qq;
    logic [8:0]   remaining;
    logic         expected;
    logic         gated_clock;
    logic         valid_q;
    logic [255:0] data_q;
    logic         sop_q;
    logic         eop_q;
    logic [4:0]   bytes_q;
    logic [2:0]   slice_q;
    logic [2:0]   port_q;
    logic [2:0]   class_q;
    logic         error_q;

    // Select the slices streaming to this uplink
    // Reset blocks the selection, so a packet is cut in the multiplexers' first cycle of reset.
    assign select = ro_valid & (u == 1 ? ro_uplink : ~ro_uplink) & {8{reset_n}};

    // OR the selected read-out words
    always_comb begin
      data = '0;
      sop = 1'b0;
      eop = 1'b0;
      bytes = '0;
      slice = '0;
      port = '0;
      class_number = '0;
      error = 1'b0;
      for (int s = 0; s < 8; s++) begin
        data = data | ({256{select[s]}} & ro_data[s]);
        sop = sop | (select[s] & ro_sop[s]);
        eop = eop | (select[s] & ro_eop[s]);
        bytes = bytes | ({5{select[s]}} & ro_bytes[s]);
        slice = slice | ({3{select[s]}} & 3'(s));
        port = port | ({3{select[s]}} & ro_port[s]);
        class_number = class_number | ({3{select[s]}} & ro_class[s]);
        error = error | (select[s] & ro_error[s]);
      end
    end

    // Mark a word on the uplink
    always_ff @(posedge clock) begin
      valid_q <= select != 8'd0;
    end

    // Count the words that the takes announce
    // A take in cycle t brings its words on ro_ in cycles t+3 to t+2+W, so the gate's enable comes from
    // registers and not from the slices' read-out outputs across the spine.
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        start_q <= 1'b0;
        start_qq <= 1'b0;
      end else begin
        start_q <= start_valid[u];
        start_qq <= start_q;
      end
    end

    always_ff @(posedge clock) begin
      words_q <= start_words;
      words_qq <= words_q;
    end

    always_ff @(posedge clock) begin
      if (!reset_n)
        remaining <= 9'd0;
      else if (start_qq)
        remaining <= words_qq;
      else if (remaining != 9'd0)
        remaining <= remaining - 9'd1;
    end

    assign expected = remaining != 9'd0;

    // Check that every word came when announced
    always_ff @(posedge clock) begin
      if (reset_n) begin
        assert (!(select != 8'd0 && !expected))
          else $error("read-out word on uplink %0d in a cycle that no take announced", u);
      end
    end

    // Load each announced word, and once more after a packet to return the outputs to 0
    assign load = expected | valid_q | !reset_n;

    ibuf_clock_gate gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data_q <= data;
      sop_q <= sop;
      eop_q <= eop;
      bytes_q <= bytes;
      slice_q <= slice;
      port_q <= port;
      class_q <= class_number;
      error_q <= error;
    end

    assign up_valid[u] = valid_q;
    assign up_data[u] = data_q;
    assign up_sop[u] = sop_q;
    assign up_eop[u] = eop_q;
    assign up_bytes[u] = bytes_q;
    assign up_slice[u] = slice_q;
    assign up_port[u] = port_q;
    assign up_class[u] = class_q;
    assign up_error[u] = error_q;
  end

endmodule
