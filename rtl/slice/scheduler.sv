// Slice scheduler
module scheduler #(
  parameter  int CLASSES = 8,
  localparam int QUEUES  = 8 * CLASSES,
  localparam int QBITS   = $clog2(QUEUES)
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  output logic                 ready,
  input  logic [QUEUES-1:0]    queue_nonempty,
  input  logic [QUEUES-1:0]    queue_head_valid,
  input  logic [QUEUES-1:0]    queue_single,
  input  logic [QUEUES*14-1:0] head_length,
  input  logic [QUEUES*9-1:0]  head_cell,
  input  logic [QUEUES-1:0]    upcoming_nonempty,
  input  logic [QUEUES-1:0]    upcoming_single,
  input  logic [QUEUES-1:0]    upcoming_head_valid,
  input  logic [QUEUES*14-1:0] upcoming_head_length,
  input  logic [QUEUES*9-1:0]  upcoming_head_cell,
  output logic                 dequeue,
  output logic                 dequeue_possible,
  output logic [QBITS-1:0]     dequeue_queue,
  input  logic                 arrival_valid,
  input  logic [QBITS-1:0]     arrival_queue,
  input  logic                 quantum_request,
  input  logic                 quantum_write,
  input  logic                 quantum_port_level,
  input  logic [5:0]           quantum_index,
  input  logic [15:0]          quantum_wdata,
  output logic                 quantum_ack,
  output logic [15:0]          quantum_rdata,
  output logic                 decision_send,
  output logic [13:0]          decision_length,
  output logic [2:0]           decision_port,
  output logic [2:0]           decision_class,
  output logic [8:0]           decision_cell,
  output logic [13:0]          held_length,
  output logic [2:0]           held_port,
  output logic [2:0]           held_class,
  output logic [8:0]           held_cell,
  input  logic                 decision_full
);

  localparam logic [15:0] QUANTUM_RESET = 16'd9216;

  // Lowest set bit
  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i])
        lowest = 3'(i);
    end
  endfunction

  // First set bit at or after start, wrapping
  function automatic logic [2:0] first_from(input logic [7:0] mask, input logic [2:0] start);
    logic [7:0] upper;
    upper = mask & (8'hFF << start);
    if (upper != 8'd0)
      first_from = lowest(upper);
    else
      first_from = lowest(mask);
  endfunction

  // Class after a class, wrapping at CLASSES
  function automatic logic [2:0] class_after(input logic [2:0] class_index);
    class_after = (int'(class_index) == CLASSES - 1) ? 3'd0 : class_index + 3'd1;
  endfunction

  // Queue index of a port and class
  function automatic logic [QBITS-1:0] queue_of(input logic [2:0] port, input logic [2:0] class_index);
    queue_of = QBITS'(int'(port) * CLASSES + int'(class_index));
  endfunction

  logic [5:0]  init_entry;
  logic        initializing;
  logic        active;
  logic        compute;
  logic        read_pending;
  logic [2:0]  port_pointer;
  logic        port_visit;
  logic [2:0]  class_pointer [8];
  logic [7:0]  class_visit;
  logic [7:0][15:0] port_deficit;
  logic [7:0][15:0] port_quantum;

  logic [7:0]  class_backlog [8];
  logic [7:0]  port_backlog;
  logic [2:0]  entry_class [8];
  logic [7:0]  upcoming_class_backlog [8];
  logic [7:0]  upcoming_port_backlog;
  logic [2:0]  upcoming_entry_class [8];
  logic [2:0]  current_class;
  logic [QBITS-1:0] current_queue;
  logic [7:0]  class_others;
  logic [7:0]  port_others;
  logic [2:0]  port_next;
  logic [2:0]  search_port;
  logic [2:0]  arrival_port;
  logic [2:0]  arrival_class;

  logic        other_class;
  logic [2:0]  class_next;
  logic        other_port;
  logic [2:0]  port_next_pick;
  logic [2:0]  port_next_class;

  logic        room;
  logic        idle;
  logic        normal_read;
  logic        fast_read;
  logic        pipeline_read;
  logic [QBITS-1:0] read_queue;
  logic [QBITS-1:0] decision_queue;
  logic [QUEUES-1:0] select;

  logic        class_access;
  logic        config_write;
  logic        config_read;
  logic        port_access;
  logic        bypass_hit;
  logic [15:0] bypass_quantum;

  logic        table_read_enable;
  logic [5:0]  table_read_address;
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [13:0] selected_length;
  logic [8:0]  selected_cell;
  logic        selected_single;
  logic        head_present;
  logic [13:0] live_length;
  logic [8:0]  live_cell;
  logic        live_single;
  logic        live_present;

  logic [15:0] length;
  logic [15:0] class_deficit;
  logic [15:0] class_quantum;
  logic [16:0] class_shortfall;
  logic [15:0] class_sum;
  logic [15:0] class_sum_left;
  logic        class_cover;
  logic [2:0]  read_port;
  logic [15:0] held_port_deficit;
  logic [15:0] held_port_quantum;
  logic [15:0] port_deficit_current;
  logic [15:0] port_quantum_current;
  logic [16:0] port_shortfall;
  logic [15:0] port_sum_left;
  logic        port_cover;

  logic        class_visit_current;
  logic        class_hold;
  logic        port_keep;
  logic        port_ok;
  logic        decided;
  logic        send;
  logic        class_end;
  logic        port_end;
  logic        last_class;
  logic        class_advance;
  logic        port_move;
  logic        go_idle;
  logic        find;
  logic        visit_start;
  logic [2:0]  start_port;
  logic        send_if_cover;
  logic        send_if_short;
  logic [15:0] deficit_if_cover;
  logic [15:0] deficit_if_short;
  logic [15:0] new_class_deficit;
  logic [15:0] new_port_deficit;

  logic [28:0] decision_data;
  logic [28:0] first_data;
  logic        first_clock;

  // Split the backlog by port
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      class_backlog[port] = 8'(queue_nonempty[port*CLASSES +: CLASSES]);
      port_backlog[port] = |queue_nonempty[port*CLASSES +: CLASSES];
      entry_class[port] = first_from(class_backlog[port], class_pointer[port]);
    end
  end

  // Split the backlog after this edge by port
  // The picks are registered in the read cycle and used in the compute cycle, so they take the
  // queues' next state, which counts an enqueue in the read cycle. No dequeue falls in a read cycle.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      upcoming_class_backlog[port] = 8'(upcoming_nonempty[port*CLASSES +: CLASSES]);
      upcoming_port_backlog[port] = |upcoming_nonempty[port*CLASSES +: CLASSES];
      upcoming_entry_class[port] = first_from(upcoming_class_backlog[port], class_pointer[port]);
    end
  end

  // Find the current queue and the candidates after it
  assign current_class = class_pointer[port_pointer];
  assign current_queue = queue_of(port_pointer, current_class);
  assign class_others = upcoming_class_backlog[port_pointer] & ~(8'd1 << current_class);
  assign port_others = upcoming_port_backlog & ~(8'd1 << port_pointer);
  assign port_next = first_from(port_others, port_pointer);
  assign search_port = first_from(port_backlog, port_pointer);
  assign arrival_port = 3'(int'(arrival_queue) / CLASSES);
  assign arrival_class = 3'(int'(arrival_queue) % CLASSES);

  // Register the picks with the read
  // A read at an enqueue starts new visits on a new pointer, so its picks are cleared here.
  always_ff @(posedge clock) begin
    other_class <= (|class_others) & !fast_read;
    // The pointer moves past a class whose visit ends: to the next backlogged class, else to
    // the class after it. A read at an enqueue decides the arriving class, set at this edge.
    if (fast_read)
      class_next <= class_after(arrival_class);
    else if (|class_others)
      class_next <= first_from(class_others, current_class);
    else
      class_next <= class_after(current_class);
    other_port <= (|port_others) & !fast_read;
    port_next_pick <= port_next;
    port_next_class <= upcoming_entry_class[port_next];
  end

  // Choose what reads the class table
  // A read needs only an empty decision register: no decision is made in a read cycle, so the
  // register is still empty when the read's own decision arrives.
  // An idle scheduler holds a backlog only in the cycle after an enqueue that was not read at
  // once, and enqueues are at least two cycles apart, so a fast read never passes over a backlog.
  assign room = !decision_full;
  assign idle = ready & !active & !compute;
  assign normal_read = room & active & !compute & queue_head_valid[current_queue];
  assign fast_read = room & idle & arrival_valid;
  assign pipeline_read = normal_read | fast_read;
  assign read_queue = active ? current_queue : arrival_queue;

  // Serve configuration around the pipeline
  assign class_access = ready & quantum_request & !quantum_port_level;
  assign config_write = class_access & quantum_write & !compute;
  assign config_read = class_access & !quantum_write & !read_pending & !pipeline_read;
  assign port_access = ready & quantum_request & quantum_port_level;
  assign quantum_ack = config_write | read_pending | port_access;
  assign quantum_rdata = quantum_port_level ? port_quantum[quantum_index[2:0]] : table_read_data[15:0];

  // Count the table entries through initialization
  assign initializing = reset_n & !ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      init_entry <= 6'd0;
      ready <= 1'b0;
    end
    else if (!ready) begin
      init_entry <= init_entry + 6'd1;
      ready <= init_entry == 6'd63;
    end
  end

  // Drive the class table
  assign table_read_enable = pipeline_read | config_read;
  assign table_read_address = 6'(pipeline_read ? read_queue : quantum_index[QBITS-1:0]);
  assign table_write_enable = initializing | (compute & head_present) | config_write;
  assign table_write_address = initializing ? init_entry : compute ? 6'(decision_queue) : quantum_index;
  assign table_write_data = {32'd0, new_class_deficit, initializing ? QUANTUM_RESET : quantum_wdata};
  assign table_write_mask = {32'd0, {16{initializing | compute}}, {16{!compute}}};

  ibuf_regfile_64x64 class_table (
    .clock         (clock),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask)
  );

  // Register the read for the compute cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compute <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      compute <= pipeline_read;
      read_pending <= config_read;
    end
  end

  always_ff @(posedge clock) begin
    decision_queue <= read_queue;
    bypass_hit <= config_write & pipeline_read & (quantum_index == 6'(read_queue));
    bypass_quantum <= quantum_wdata;
    for (int queue = 0; queue < QUEUES; queue++)
      select[queue] <= read_queue == QBITS'(queue);
  end

  // Register the head of the queue being read, as it will stand in the compute cycle
  // A queue reached at its enqueue shows its head only after the read edge, so the queue's next state
  // is taken. Reads never meet a compute cycle, so no dequeue changes it.
  always_ff @(posedge clock) begin
    selected_length <= upcoming_head_length[14*read_queue +: 14];
    selected_cell <= upcoming_head_cell[9*read_queue +: 9];
    selected_single <= upcoming_single[read_queue];
    head_present <= upcoming_nonempty[read_queue] & upcoming_head_valid[read_queue];
  end

  // Register the read port's deficit and quantum for the compute cycle
  // Neither changes between the read and the compute, except a quantum written in the read
  // cycle, which is taken from the write. This keeps the eight-way select off the compute path.
  assign read_port = active ? port_pointer : arrival_port;

  always_ff @(posedge clock) begin
    held_port_deficit <= port_deficit[read_port];
    if (port_access && quantum_write && quantum_index[2:0] == read_port)
      held_port_quantum <= quantum_wdata;
    else
      held_port_quantum <= port_quantum[read_port];
  end

  // Select the head of the decided queue from the queue state, for the check below
  always_comb begin
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      logic [QUEUES-1:0] column;
      for (int queue = 0; queue < QUEUES; queue++)
        column[queue] = head_length[queue*14 + bit_index];
      live_length[bit_index] = |(column & select);
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      logic [QUEUES-1:0] column;
      for (int queue = 0; queue < QUEUES; queue++)
        column[queue] = head_cell[queue*9 + bit_index];
      live_cell[bit_index] = |(column & select);
    end
  end

  assign live_single = |(queue_single & select);
  assign live_present = |(queue_nonempty & queue_head_valid & select);

  // Compare the class deficit
  assign length = {2'd0, selected_length};
  assign class_deficit = table_read_data[31:16];
  assign class_quantum = bypass_hit ? bypass_quantum : table_read_data[15:0];
  assign class_shortfall = {1'b0, class_deficit} - {1'b0, length};
  assign class_cover = !class_shortfall[16];
  assign class_sum = class_deficit + class_quantum;
  assign class_sum_left = class_deficit + class_quantum - length;

  // Compare the port deficit
  assign port_deficit_current = held_port_deficit;
  assign port_quantum_current = held_port_quantum;
  assign port_shortfall = {1'b0, port_deficit_current} - {1'b0, length};
  assign port_cover = !port_shortfall[16];
  assign port_sum_left = port_deficit_current + port_quantum_current - length;

  // Decide the outcome
  // A visit that is not kept adds its quantum, which always covers the largest packet.
  assign class_visit_current = class_visit[port_pointer];
  assign class_hold = class_visit_current & other_class;
  assign port_keep = port_visit & (port_cover | other_port);
  assign port_ok = port_cover | !(port_visit & other_port);
  assign decided = compute & head_present;
  assign send = decided & (class_cover | !class_hold) & port_ok;
  assign class_end = decided & class_hold & !class_cover;
  assign port_end = decided & !class_end & !port_ok;
  assign last_class = selected_single & !other_class;
  assign class_advance = class_end | (send & selected_single);
  assign port_move = port_end | (send & last_class & other_port);
  assign go_idle = send & last_class & !other_port;

  // Update the class deficit
  // Both results are prepared for each outcome of the class compare, which arrives last and selects.
  assign send_if_cover = decided & port_ok;
  assign send_if_short = decided & port_ok & !class_hold;

  always_comb begin
    if (initializing || (send_if_cover && selected_single))
      deficit_if_cover = 16'd0;
    else if (send_if_cover)
      deficit_if_cover = class_visit_current ? class_shortfall[15:0] : class_sum_left;
    else
      deficit_if_cover = class_visit_current ? class_deficit : class_sum;

    if (initializing || (send_if_short && selected_single))
      deficit_if_short = 16'd0;
    else if (send_if_short)
      deficit_if_short = class_sum_left;
    else
      deficit_if_short = class_hold ? class_deficit : class_sum;
  end

  assign new_class_deficit = class_cover ? deficit_if_cover : deficit_if_short;

  // Update the port deficit
  // A port visit ends only when it is kept, so the deficit changes only when a packet goes.
  assign new_port_deficit = last_class ? 16'd0 : port_keep ? port_shortfall[15:0] : port_sum_left;

  assign dequeue = send;
  assign dequeue_possible = compute;
  assign dequeue_queue = decision_queue;

  // Start a visit when idle: at the arriving queue, else by a search
  assign find = idle & !fast_read & (|port_backlog);
  assign visit_start = fast_read | find;
  assign start_port = fast_read ? arrival_port : search_port;

  // Move the pointers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      port_pointer <= 3'd0;
      port_visit <= 1'b0;
      class_visit <= 8'd0;
      for (int port = 0; port < 8; port++)
        class_pointer[port] <= 3'd0;
    end
    else begin
      if (find)
        active <= 1'b1;
      else if (compute)
        active <= !go_idle;

      if (visit_start)
        port_pointer <= start_port;
      else if (port_move)
        port_pointer <= port_next_pick;

      if (decided && !class_end)
        port_visit <= send & !last_class;

      if (decided)
        class_visit[port_pointer] <= (send & !selected_single) | port_end;

      for (int port = 0; port < 8; port++) begin
        if (port_move && port_next_pick == 3'(port))
          class_pointer[port] <= port_next_class;
        else if (class_advance && port_pointer == 3'(port))
          class_pointer[port] <= class_next;
        else if (visit_start && start_port == 3'(port))
          class_pointer[port] <= fast_read ? arrival_class : entry_class[port];
      end
    end
  end

  // Hold the port quanta and deficits
  for (genvar port = 0; port < 8; port++) begin : port_state
    logic        deficit_enable;
    logic        deficit_clock;
    logic [15:0] deficit;
    logic        quantum_enable;
    logic        quantum_clock;
    logic [15:0] quantum;

    // Open the deficit gate in every compute cycle of this port, and load only on a send
    // The send settles too late for the gate's latch.
    assign deficit_enable = !reset_n | (compute & (port_pointer == 3'(port)));
    assign quantum_enable = !reset_n | (port_access & quantum_write & (quantum_index[2:0] == 3'(port)));

    ibuf_clock_gate deficit_gate (
      .clock       (clock),
      .enable      (deficit_enable),
      .test_enable (test_enable),
      .gated_clock (deficit_clock)
    );

    ibuf_clock_gate quantum_gate (
      .clock       (clock),
      .enable      (quantum_enable),
      .test_enable (test_enable),
      .gated_clock (quantum_clock)
    );

    always_ff @(posedge deficit_clock) begin
      if (!reset_n)
        deficit <= 16'd0;
      else if (send)
        deficit <= new_port_deficit;
    end

    always_ff @(posedge quantum_clock) begin
      if (!reset_n)
        quantum <= QUANTUM_RESET;
      else
        quantum <= quantum_wdata;
    end

    assign port_deficit[port] = deficit;
    assign port_quantum[port] = quantum;
  end

  // Hand the decision to the read-out, which keeps the decision register's full flag
  assign decision_data = {selected_length, port_pointer, current_class, selected_cell};
  assign decision_send = send;
  assign decision_length = decision_data[28:15];
  assign decision_port = decision_data[14:12];
  assign decision_class = decision_data[11:9];
  assign decision_cell = decision_data[8:0];

  // Load the decision register in every compute cycle, sent or not
  // The read-out counts it as full only after a send, which keeps the send off the data.
  ibuf_clock_gate first_gate (
    .clock       (clock),
    .enable      (compute),
    .test_enable (test_enable),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock)
    first_data <= decision_data;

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

  // Check that a decision never meets a full decision register
  always_ff @(posedge clock) begin
    if (reset_n && reset_cycles == 4'd8) begin
      assert (!(send && decision_full))
        else $error("decision made while the decision register is full");
      assert (!(compute && !head_present))
        else $error("compute cycle without a head in the queue read");
      assert (!(compute && (head_present != live_present || (live_present
                && (selected_length != live_length || selected_cell != live_cell || selected_single != live_single)))))
        else $error("registered head differs from the queue state in a compute cycle");
      assert (!(compute && (held_port_deficit != port_deficit[port_pointer] || held_port_quantum != port_quantum[port_pointer])))
        else $error("registered port deficit or quantum differs from the port's registers in a compute cycle");
      assert (!(fast_read && (|port_backlog)))
        else $error("enqueue read at once while a port is backlogged");
    end
  end

  assign held_length = first_data[28:15];
  assign held_port = first_data[14:12];
  assign held_class = first_data[11:9];
  assign held_cell = first_data[8:0];

endmodule
