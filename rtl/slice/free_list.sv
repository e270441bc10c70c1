// Free list of one descriptor table
module free_list #(
  parameter logic [1:0] LIST = 2'd0
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       pop,
  output logic [6:0] top_row,
  input  logic       reserve,
  input  logic [7:0] reserve_cells,
  output logic [7:0] available,
  input  logic       free_valid,
  input  logic [6:0] free_row,
  output logic       refill_request,
  output logic [6:0] refill_row,
  input  logic       refill_grant,
  input  logic       refill_return,
  input  logic [6:0] refill_next_row,
  output logic       append_request,
  output logic [6:0] append_row,
  output logic [6:0] append_next_row,
  input  logic       append_grant
);

  localparam int SPILL = 4;

  logic [6:0] cache_row [4];
  logic [2:0] cache_count;
  logic [6:0] spill_row [SPILL];
  logic [1:0] spill_read;
  logic [1:0] spill_write;
  logic [2:0] spill_count;
  logic [6:0] list_head;
  logic [6:0] list_tail;
  logic [7:0] list_length;
  logic       head_pending;
  logic       room;
  logic       spill_nonempty;
  logic [6:0] spill_head;
  logic       free_to_cache;
  logic       free_to_spill;
  logic       spill_to_cache;
  logic       refill_allowed;
  logic       refill_direct;
  logic       refill_take;
  logic       append_wanted;
  logic       append_direct;
  logic       append_take;
  logic       spill_pop;
  logic       push;
  logic [6:0] push_row;

  // Route a freed cell to the cache, else to the spill queue
  assign room = cache_count != 3'd4;
  assign spill_nonempty = spill_count != 3'd0;
  assign spill_head = spill_row[spill_read];
  assign free_to_cache = free_valid & room;
  assign free_to_spill = free_valid & ~room;
  assign spill_to_cache = ~free_valid & spill_nonempty & room;

  // Refill from the list head only while nothing else feeds the cache
  assign refill_allowed = ~free_valid & ~spill_nonempty & ~head_pending & (cache_count <= 3'd2);
  assign refill_request = refill_allowed & (list_length > 8'd1);
  assign refill_direct = refill_allowed & (list_length == 8'd1);
  assign refill_take = (refill_request & refill_grant) | refill_direct;
  assign refill_row = list_head;

  // Link spilled cells to the list tail
  assign append_wanted = spill_nonempty & ~spill_to_cache;
  assign append_request = append_wanted & (list_length != 8'd0);
  assign append_direct = append_wanted & (list_length == 8'd0);
  assign append_take = (append_request & append_grant) | append_direct;
  assign append_row = list_tail;
  assign append_next_row = spill_head;
  assign spill_pop = spill_to_cache | append_take;

  assign push = free_to_cache | spill_to_cache | refill_take;
  assign push_row = free_to_cache ? free_row : (spill_to_cache ? spill_head : list_head);
  assign top_row = cache_row[0];

  // Update the cache as a stack with its top in entry 0
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cache_row[0] <= 7'd0;
      cache_row[1] <= 7'd1;
      cache_row[2] <= 7'd2;
      cache_row[3] <= 7'd3;
      cache_count <= 3'd4;
    end else if (push && pop) begin
      cache_row[0] <= push_row;
    end else if (push) begin
      cache_row[3] <= cache_row[2];
      cache_row[2] <= cache_row[1];
      cache_row[1] <= cache_row[0];
      cache_row[0] <= push_row;
      cache_count <= cache_count + 3'd1;
    end else if (pop) begin
      cache_row[0] <= cache_row[1];
      cache_row[1] <= cache_row[2];
      cache_row[2] <= cache_row[3];
      cache_count <= cache_count - 3'd1;
    end
  end

  // Update the spill queue
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      spill_read <= 2'd0;
      spill_write <= 2'd0;
      spill_count <= 3'd0;
    end else begin
      if (free_to_spill)
        spill_write <= spill_write + 2'd1;
      if (spill_pop)
        spill_read <= spill_read + 2'd1;
      spill_count <= spill_count + 3'(free_to_spill) - 3'(spill_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (free_to_spill)
      spill_row[spill_write] <= free_row;
  end

  // Update the linked list, rows 4 to 127 after a reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      list_head <= 7'd4;
      list_tail <= 7'd127;
      list_length <= 8'd124;
      head_pending <= 1'b0;
    end else begin
      if (refill_return)
        list_head <= refill_next_row;
      else if (append_take && list_length == 8'd0)
        list_head <= append_next_row;
      if (append_take)
        list_tail <= append_next_row;
      if (refill_take)
        list_length <= list_length - 8'd1;
      else if (append_take)
        list_length <= list_length + 8'd1;
      if (refill_return)
        head_pending <= 1'b0;
      else if (refill_request && refill_grant)
        head_pending <= 1'b1;
    end
  end

  // Count the free cells not reserved
  always_ff @(posedge clock) begin
    if (!reset_n)
      available <= 8'd128;
    else
      available <= available - (reserve ? reserve_cells : 8'd0) + 8'(free_valid);
  end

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

  // Check the cache and the spill queue
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(pop && cache_count == 3'd0))
        else $error("list %0d: allocation from an empty cache", LIST);
      assert (!(free_to_spill && spill_count == 3'(SPILL)))
        else $error("list %0d: spill queue overflow", LIST);
      assert (!(reserve && reserve_cells > available))
        else $error("list %0d: reservation beyond the free cells", LIST);
      assert (!(refill_take && append_take))
        else $error("list %0d: refill and append together", LIST);
    end
  end

endmodule
