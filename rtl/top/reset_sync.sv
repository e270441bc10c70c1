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
  ibuf_synchronizer core_synchronizer (
    .clock    (core_clock),
    .data_in  (core_reset_pin_n),
    .data_out (core_reset_n)
  );

  ibuf_synchronizer axi_synchronizer (
    .clock    (axi_clock),
    .data_in  (axi_reset_pin_n),
    .data_out (axi_reset_n)
  );

  // Register the core reset for the uplink multiplexers
  // The reset gates their 256-bit selects, so it gets a register of its own beside them. It is fed
  // from the second stage, because a synchronizer's first stage must feed exactly one register.
  (* keep *)
  always_ff @(posedge core_clock) begin
    mux_reset_n <= core_reset_n;
  end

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
