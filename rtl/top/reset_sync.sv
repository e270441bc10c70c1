// Reset synchronizers
module reset_sync (
  input  logic       core_clock,
  input  logic       axi_clock,
  input  logic       core_reset_pin_n,
  input  logic       axi_reset_pin_n,
  output logic       core_reset_n,
  output logic       mux_reset_n,
  output logic       axi_reset_n,
  output logic [7:0] slice_reset_n
);

  // Synchronize both edges of each reset
  // The uplink multiplexers get a copy of their own, because the reset gates their 256-bit selects
  // and the shared copy fans out across the whole spine.
  ibuf_synchronizer #(
    .COPIES (2)
  ) core_synchronizer (
    .clock    (core_clock),
    .data_in  (core_reset_pin_n),
    .data_out ({mux_reset_n, core_reset_n})
  );

  ibuf_synchronizer axi_synchronizer (
    .clock    (axi_clock),
    .data_in  (axi_reset_pin_n),
    .data_out (axi_reset_n)
  );

  // Register the core reset once for each slice
  // Keep stops synthesis from merging the eight registers, which are placed beside their slices.
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    logic reset_q;

    (* keep *)
    always_ff @(posedge core_clock) begin
      reset_q <= core_reset_n;
    end

    assign slice_reset_n[s] = reset_q;
  end

endmodule
