// Fabric credit model for one uplink
`timescale 1ns/1ps
module ibuf_tb_fabric (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_ready,
  input  logic word_valid,
  input  logic hold,
  input  int   pool,
  input  int   delay,
  output logic credit,
  output logic idle
);

  int owed;
  bit linked;
  logic [63:0] in_flight;

  initial begin
    credit = 1'b0;
    owed = 0;
    linked = 1'b0;
    in_flight = '0;
  end

  assign idle = linked && owed == 0 && in_flight == '0 && !credit;

  always @(posedge core_clk) begin
    int due;

    // Lose everything in the link on a core reset, as the top does
    if (!core_rst_n) begin
      owed <= 0;
      linked <= 1'b0;
      in_flight <= '0;
      credit <= 1'b0;
    end else begin

      // Return each received word after the round trip
      due = owed + int'(in_flight[delay - 1]);
      in_flight <= {in_flight[62:0], word_valid};

      // Send the whole buffer once the link is up
      if (!linked && link_ready) begin
        linked <= 1'b1;
        due = due + pool;
      end

      // Send at most one credit per cycle
      if (due > 0 && !hold) begin
        owed <= due - 1;
        credit <= 1'b1;
      end else begin
        owed <= due;
        credit <= 1'b0;
      end
    end
  end

endmodule
