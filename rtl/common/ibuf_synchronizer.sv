// Two-register synchronizer
module ibuf_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              data_in,
  output logic [COPIES-1:0] data_out
);

  logic first_stage;

  always_ff @(posedge clock)
    first_stage <= data_in;

  // Copy the second stage for separate fan-outs
  // Keep stops synthesis from merging the copies, so each can be placed beside its own loads.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    logic second_stage;

    (* keep *)
    always_ff @(posedge clock)
      second_stage <= first_stage;

    assign data_out[copy] = second_stage;
  end

endmodule
