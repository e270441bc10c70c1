// Egress bus source and checker
`timescale 1ns/1ps
module ibuf_tb_passthrough (
  input  logic          core_clk,
  input  int            valid_percent,
  input  bit            enable,
  output logic [1:0]    pt_in_valid,
  output logic [1023:0] pt_in_data,
  input  logic [1:0]    pt_out_valid,
  input  logic [1023:0] pt_out_data,
  output int            errors,
  output longint        words
);

  // Four slices of two register stages each
  localparam int ROW_CYCLES = 8;

  logic [1:0] valid_history [ROW_CYCLES + 1];
  logic [1023:0] data_history [ROW_CYCLES + 1];
  int cycles_seen;

  // Keep the bus valid bits known from power-up
  initial begin
    pt_in_valid = 2'b00;
    pt_in_data = '0;
    errors = 0;
    words = 0;
    cycles_seen = 0;
    for (int i = 0; i <= ROW_CYCLES; i++) begin
      valid_history[i] = 2'b00;
      data_history[i] = '0;
    end
  end

  always @(posedge core_clk) begin
    logic [1023:0] data;
    logic [1:0] valid;

    // Record the cycle that ends at this edge
    for (int i = ROW_CYCLES; i > 0; i--) begin
      valid_history[i] = valid_history[i - 1];
      data_history[i] = data_history[i - 1];
    end
    valid_history[0] = pt_in_valid;
    data_history[0] = pt_in_data;
    cycles_seen++;

    // Compare each row with its input eight cycles earlier
    // The bus registers have no reset, so a row is judged from the first cycle in which its eight
    // registers hold driven words.
    if (cycles_seen > ROW_CYCLES) begin
      for (int row = 0; row < 2; row++) begin
        if (pt_out_valid[row] !== valid_history[ROW_CYCLES][row]
            || (pt_out_valid[row] && pt_out_data[512*row +: 512] !== data_history[ROW_CYCLES][512*row +: 512])) begin
          errors++;
          if (errors <= 5)
            $display("ERROR passthrough row %0d at %0t: valid %b data %h, expected valid %b data %h", row, $realtime,
                     pt_out_valid[row], pt_out_data[512*row +: 16], valid_history[ROW_CYCLES][row],
                     data_history[ROW_CYCLES][512*row +: 16]);
        end
        if (pt_out_valid[row])
          words++;
      end
    end

    // Drive random words, so every data bit toggles in half the cycles
    for (int i = 0; i < 32; i++)
      data[32*i +: 32] = $urandom;
    for (int row = 0; row < 2; row++)
      valid[row] = enable && ($urandom_range(99) < valid_percent);
    pt_in_valid <= valid;
    pt_in_data <= data;
  end

endmodule
