// Cell buffer banks
module cell_buffer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  input  logic [2:0]   write_tag,
  output logic [3:0]   bank_written,
  output logic [11:0]  bank_written_tag,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data
);

  logic [127:0] low_data [4];
  logic [127:0] high_data [4];
  logic [1:0]   data_bank;

  // Count reset cycles for the checks
  // Registers start at random in simulation, so the checks judge only after reset_n has been low
  // in eight cycles, the shortest reset that the interface allows, and is high again.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = 4'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (!reset_n && reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         reader_on;
    logic         slot_load;
    logic         slot_valid;
    logic [7:0]   slot_row;
    logic [2:0]   slot_tag;
    logic [255:0] slot_data;
    logic         slot_clock;

    assign reader_on = read_valid & (read_bank == 2'(b));
    assign slot_load = write_valid & (write_bank == 2'(b));
    assign bank_written[b] = slot_valid & ~reader_on;
    assign bank_written_tag[3*b +: 3] = slot_tag;

    // Keep the word until the reader leaves this bank
    always_ff @(posedge clock) begin
      if (!reset_n)
        slot_valid <= 1'b0;
      else
        slot_valid <= slot_load | (slot_valid & reader_on);
    end

    ibuf_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_row <= write_row;
      slot_tag <= write_tag;
      slot_data <= write_data;
    end

    // Give the bank to the reader first
    ibuf_sram_256x128 u_low (
      .clock      (clock),
      .enable     (reader_on | slot_valid),
      .write      (~reader_on),
      .address    (reader_on ? read_row : slot_row),
      .write_data (slot_data[127:0]),
      .read_data  (low_data[b])
    );

    ibuf_sram_256x128 u_high (
      .clock      (clock),
      .enable     (reader_on | slot_valid),
      .write      (~reader_on),
      .address    (reader_on ? read_row : slot_row),
      .write_data (slot_data[255:128]),
      .read_data  (high_data[b])
    );

    // Check the write buffer bound and the read-after-write order
    always_ff @(posedge clock) begin
      if (reset_n && reset_cycles == 4'd8) begin
        assert (!(slot_load && slot_valid && reader_on))
          else $error("write buffer overflow on bank %0d", b);
        assert (!(reader_on && slot_valid && slot_row == read_row))
          else $error("bank %0d row %0d read before its write", b, read_row);
      end
    end
  end

  // Select the bank that was read
  always_ff @(posedge clock) begin
    if (read_valid)
      data_bank <= read_bank;
  end

  assign read_data = {high_data[data_bank], low_data[data_bank]};

endmodule
