// Slice comparison testbench

`timescale 1ns / 1ps

module compare_slice_tb #(
  // 0 keeps the slice's own CLASSES
  parameter int CLASSES = 0
);

  localparam int ENTRIES = 65536;
  localparam int RESET_CYCLES = 16;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int ACK_LIMIT = 1000;
  localparam int LONGEST_WORDS = 288;

  // Case file opcodes
  localparam logic [3:0] WORD = 4'd1;
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] WRITE = 4'd3;
  localparam logic [3:0] READ = 4'd4;
  localparam logic [3:0] TAKES = 4'd5;
  localparam logic [3:0] QUIET = 4'd6;
  localparam logic [3:0] END = 4'd15;

  // Read-out flags, printed in hex with every packet
  localparam logic [7:0] BAD_SOP = 8'h01;
  localparam logic [7:0] GAP = 8'h02;
  localparam logic [7:0] FIELDS_CHANGED = 8'h04;
  localparam logic [7:0] EARLY_ERROR = 8'h08;
  localparam logic [7:0] EARLY_BYTES = 8'h10;
  localparam logic [7:0] LATE_START = 8'h20;
  localparam logic [7:0] NOT_TAKEN = 8'h40;
  localparam logic [7:0] NOT_OFFERED = 8'h80;

  typedef struct packed {
    logic [13:0] length;
    logic [2:0]  port;
    logic [2:0]  traffic_class;
    logic        uplink;
    logic [31:0] cycle;
  } taken_t;

  // Slice ports
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [13:0]  in_length = '0;
  logic [2:0]   in_port = '0;
  logic [2:0]   in_class = '0;
  logic         offer_valid;
  logic [13:0]  offer_length;
  logic [2:0]   offer_port;
  logic [2:0]   offer_class;
  logic         offer_next_valid;
  logic [13:0]  offer_next_length;
  logic         take = 1'b0;
  logic         take_uplink = 1'b0;
  logic         ro_valid;
  logic [255:0] ro_data;
  logic         ro_sop;
  logic         ro_eop;
  logic [4:0]   ro_bytes;
  logic [2:0]   ro_port;
  logic [2:0]   ro_class;
  logic         ro_error;
  logic         ro_uplink;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;

  if (CLASSES == 0) begin : g_default
    ibuf_slice dut (.*);
  end else begin : g_classes
    ibuf_slice #(.CLASSES(CLASSES)) dut (.*);
  end

  always #0.5 core_clk = ~core_clk;

  // Load the case
  logic [63:0] entries [ENTRIES];
  string case_path;

  initial begin
    foreach (entries[index])
      entries[index] = '0;
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("ERROR no case given, use +case=FILE");
      $finish;
    end
    $readmemh(case_path, entries);
  end

  // Spread a 32-bit tag over the eight lanes of a word
  function automatic logic [255:0] expand(input logic [31:0] tag);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32*lane +: 32] = (tag * (2 * lane + 1)) ^ (lane * 32'h9E3779B9);
    return word;
  endfunction

  // Count cycles and release the reset
  int unsigned cycle = 0;
  int unsigned pc = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES)
      rst_n <= 1'b1;
    if (cycle == CYCLE_LIMIT) begin
      $display("TIMEOUT cycle=%0d entry=%0d", cycle, pc);
      $finish;
    end
  end

  // Count the cycles with in_ready low after initialization
  logic        ready_seen = 1'b0;
  int unsigned ready_low = 0;

  always @(posedge core_clk) begin : ready_counter
    if (in_ready)
      ready_seen <= 1'b1;
    else if (ready_seen)
      ready_low <= ready_low + 1;
  end

  // Replay the case entries
  int unsigned waited = 0;
  int unsigned take_limit = 0;
  int unsigned take_count = 0;
  int unsigned quiet_cycles = 0;
  int unsigned packets = 0;
  logic        active = 1'b0;
  taken_t      taken [$];

  always @(posedge core_clk) begin : sequencer
    logic [63:0] command;
    logic [3:0]  opcode;
    logic        done;

    if (rst_n) begin
      command = entries[pc];
      opcode = command[63:60];
      done = 1'b0;

      // Finish the current entry
      case (opcode)
        WORD:
          done = in_valid && in_ready;
        IDLE:
          done = waited + 1 >= command[31:0];
        WRITE, READ: begin
          if (cfg_valid && cfg_ack) begin
            if (opcode == WRITE)
              $display("WRITE address=%03x data=%08x error=%0d", cfg_addr, cfg_rdata, cfg_error);
            else
              $display("READ address=%03x data=%08x error=%0d", cfg_addr, cfg_rdata, cfg_error);
            done = 1'b1;
          end else if (waited >= ACK_LIMIT) begin
            $display("TIMEOUT no cfg_ack for address %03x at cycle %0d", cfg_addr, cycle);
            $finish;
          end
        end
        TAKES: begin
          take_limit <= command[31:0] == '1 ? '1 : take_count + command[31:0];
          done = 1'b1;
        end
        QUIET: begin
          // Count only quiet cycles inside this entry, after the takes it follows were allowed
          if (quiet_cycles >= command[31:0] && waited >= command[31:0]) begin
            $display("QUIET takes=%0d", take_count);
            take_limit <= take_count;
            done = 1'b1;
          end
        end
        END: begin
          if (active || taken.size() != 0)
            $display("UNFINISHED %0d packets taken and not read out", taken.size() + active);
          $display("INGRESS ready_low=%0d", ready_low);
          $display("DONE cycles=%0d packets=%0d", cycle, packets);
          $finish;
        end
        default: begin
          $display("ERROR bad entry %0d: %016x", pc, command);
          $finish;
        end
      endcase

      // Move to the next entry
      if (done) begin
        pc = pc + 1;
        waited = 0;
        command = entries[pc];
        opcode = command[63:60];
      end else begin
        waited = waited + 1;
      end

      // Drive the entry
      in_valid <= opcode == WORD;
      in_sop <= opcode == WORD && command[59];
      in_eop <= opcode == WORD && command[58];
      in_length <= opcode == WORD ? command[57:44] : '0;
      in_port <= opcode == WORD ? command[43:41] : '0;
      in_class <= opcode == WORD ? command[40:38] : '0;
      in_data <= opcode == WORD ? expand(command[31:0]) : '0;
      cfg_valid <= opcode == WRITE || opcode == READ;
      cfg_write <= opcode == WRITE;
      cfg_addr <= opcode == WRITE || opcode == READ ? command[43:32] : '0;
      cfg_wdata <= opcode == WRITE ? command[31:0] : '0;
    end
  end

  // Take each offer as soon as the read-out allows it
  int unsigned take_allowed = 0;

  always @(posedge core_clk) begin : taker
    take <= 1'b0;
    if (rst_n && offer_valid && !take && take_count < take_limit && cycle >= take_allowed) begin
      take <= 1'b1;
      take_uplink <= take_count[0];
      taken.push_back('{offer_length, offer_port, offer_class, take_count[0], cycle});
      take_count <= take_count + 1;
      take_allowed <= cycle + (int'(offer_length) + 31) / 32;
    end
  end

  // Check and print every read-out packet
  taken_t      expected;
  logic [31:0] checksum;
  logic [7:0]  flags;
  logic [2:0]  packet_port;
  logic [2:0]  packet_class;
  logic        packet_uplink;
  int unsigned words;
  int unsigned length;

  always @(posedge core_clk) begin : monitor
    if (!ro_valid && !take && !active && taken.size() == 0
        && !(offer_valid && take_count < take_limit))
      quiet_cycles <= quiet_cycles + 1;
    else
      quiet_cycles <= 0;

    if (ro_valid) begin

      // Open a packet on its first word
      if (!active) begin
        flags = ro_sop ? 8'h00 : BAD_SOP;
        checksum = 32'h811C9DC5;
        words = 0;
        packet_port = ro_port;
        packet_class = ro_class;
        packet_uplink = ro_uplink;
        active = 1'b1;
        if (taken.size() == 0) begin
          flags |= NOT_TAKEN;
          expected = '0;
        end else begin
          expected = taken.pop_front();
          if (cycle - 1 != expected.cycle + 3)
            flags |= LATE_START;
        end
      end else if (ro_sop) begin
        flags |= BAD_SOP;
      end

      // Fold in the word
      if (ro_port != packet_port || ro_class != packet_class || ro_uplink != packet_uplink)
        flags |= FIELDS_CHANGED;
      for (int lane = 0; lane < 8; lane++)
        checksum = (checksum ^ ro_data[32*lane +: 32]) * 32'h01000193;
      words = words + 1;
      if (!ro_eop) begin
        if (ro_error)
          flags |= EARLY_ERROR;
        if (ro_bytes != 0)
          flags |= EARLY_BYTES;
      end

      // Close it on its last word, or when it runs past the longest packet
      if (ro_eop || words > LONGEST_WORDS) begin
        length = (words - 1) * 32 + (ro_bytes == 0 ? 32 : int'(ro_bytes));
        if (!ro_eop)
          flags |= GAP;
        if (length != int'(expected.length) || packet_port != expected.port
            || packet_class != expected.traffic_class || packet_uplink != expected.uplink)
          flags |= NOT_OFFERED;
        $display("PACKET %0d port=%0d class=%0d length=%0d error=%0d uplink=%0d checksum=%08x flags=%02x",
                 packets, packet_port, packet_class, length, ro_error, packet_uplink, checksum,
                 flags);
        packets <= packets + 1;
        active = 1'b0;
      end
    end else if (active) begin
      flags |= GAP;
    end
  end

endmodule
