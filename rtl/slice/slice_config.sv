// Slice configuration registers
module slice_config #(
  parameter  int CLASSES = 8,
  localparam int QUEUES  = 8 * CLASSES
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 ready,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [11:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic                 cfg_error,
  output logic [31:0]          cfg_rdata,
  output logic [QUEUES*10-1:0] queue_threshold,
  input  logic [QUEUES*10-1:0] queue_cells,
  input  logic [9:0]           free_cells,
  input  logic                 count_admitted,
  input  logic                 count_dropped,
  input  logic                 count_error,
  output logic                 quantum_request,
  output logic                 quantum_write,
  output logic                 quantum_port_level,
  output logic [5:0]           quantum_index,
  output logic [15:0]          quantum_wdata,
  input  logic                 quantum_ack,
  input  logic [15:0]          quantum_rdata
);

  localparam logic [31:0] QUANTUM_MIN   = 32'd9216;
  localparam logic [31:0] QUANTUM_MAX   = 32'd56320;
  localparam logic [31:0] THRESHOLD_MAX = 32'd512;
  localparam logic [9:0]  THRESHOLD_RESET = 10'd512;

  logic        start;
  logic        busy;
  logic        respond;
  logic        response_load;
  logic        request_clock;
  logic        response_clock;

  logic        aligned;
  logic [3:0]  region;
  logic [5:0]  slot;
  logic        class_exists;
  logic [5:0]  slot_queue;
  logic        quantum_in_range;
  logic        threshold_in_range;
  logic        mapped;
  logic        writable;
  logic        in_range;
  logic        decoded_error;
  logic [5:0]  decoded_index;

  logic        request_quantum;
  logic        request_port_level;
  logic        request_threshold;
  logic        request_cells;
  logic        request_write;
  logic        request_error;
  logic [5:0]  request_index;
  logic [15:0] request_data;
  logic [QUEUES-1:0] request_select;

  logic        threshold_write;
  logic [QUEUES-1:0][9:0] thresholds;
  logic [2:0]  count_strobe;
  logic [2:0][31:0] packet_counts;
  logic [9:0]  threshold_read;
  logic [9:0]  cells_read;
  logic [31:0] local_rdata;
  logic [31:0] response_rdata;

  // Decode the address
  assign aligned = cfg_addr[1:0] == 2'd0;
  assign region = cfg_addr[11:8];
  assign slot = cfg_addr[7:2];
  assign class_exists = int'(slot[2:0]) < CLASSES;
  assign slot_queue = 6'(int'(slot[5:3]) * CLASSES + int'(slot[2:0]));
  assign quantum_in_range = (cfg_wdata >= QUANTUM_MIN) & (cfg_wdata <= QUANTUM_MAX);
  assign threshold_in_range = cfg_wdata <= THRESHOLD_MAX;

  always_comb begin
    writable = 1'b0;
    in_range = 1'b0;
    decoded_index = slot_queue;
    case (region)
      4'h0: begin
        mapped = class_exists;
        writable = 1'b1;
        in_range = quantum_in_range;
      end
      4'h1: begin
        mapped = slot[5:3] == 3'd0;
        writable = 1'b1;
        in_range = quantum_in_range;
        decoded_index = {3'd0, slot[2:0]};
      end
      4'h2: begin
        mapped = class_exists;
        writable = 1'b1;
        in_range = threshold_in_range;
      end
      4'h3: begin
        mapped = class_exists;
      end
      4'h4: begin
        mapped = slot[5:2] == 4'd0;
        decoded_index = {4'd0, slot[1:0]};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign decoded_error = !aligned | !mapped | (cfg_write & !(writable & in_range));

  // Sequence each request once
  // The requester holds cfg_valid through the acknowledge cycle, so a request starts only from idle.
  assign start = cfg_valid & ready & !busy & !respond;

  assign response_load = busy & (!request_quantum | quantum_ack);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      respond <= 1'b0;
    end
    else begin
      busy <= start | (busy & !response_load);
      respond <= response_load;
    end
  end

  // Register the request
  ibuf_clock_gate request_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_quantum <= (region <= 4'h1) & !decoded_error;
    request_port_level <= region == 4'h1;
    request_threshold <= region == 4'h2;
    request_cells <= region == 4'h3;
    request_write <= cfg_write;
    request_error <= decoded_error;
    request_index <= decoded_index;
    request_data <= cfg_wdata[15:0];
    for (int queue = 0; queue < QUEUES; queue++)
      request_select[queue] <= slot_queue == 6'(queue);
  end

  assign quantum_request = busy & request_quantum;
  assign quantum_write = request_write;
  assign quantum_port_level = request_port_level;
  assign quantum_index = request_index;
  assign quantum_wdata = request_data;

  // Hold the queue thresholds
  assign threshold_write = busy & request_threshold & request_write & !request_error;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : threshold_bank
    logic       threshold_enable;
    logic       threshold_clock;
    logic [9:0] threshold;

    assign threshold_enable = !reset_n | (threshold_write & request_select[queue]);

    ibuf_clock_gate threshold_gate (
      .clock       (clock),
      .enable      (threshold_enable),
      .test_enable (test_enable),
      .gated_clock (threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
      if (!reset_n)
        threshold <= THRESHOLD_RESET;
      else
        threshold <= request_data[9:0];
    end

    assign thresholds[queue] = threshold;
  end

  assign queue_threshold = thresholds;

  // Count the packets
  assign count_strobe = {count_error, count_dropped, count_admitted};

  for (genvar counter = 0; counter < 3; counter++) begin : packet_counter
    logic        count_enable;
    logic        count_clock;
    logic [31:0] count;

    assign count_enable = !reset_n | count_strobe[counter];

    ibuf_clock_gate count_gate (
      .clock       (clock),
      .enable      (count_enable),
      .test_enable (test_enable),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!reset_n)
        count <= 32'd0;
      else
        count <= count + 32'd1;
    end

    assign packet_counts[counter] = count;
  end

  // Read the local registers
  // The queue is selected one-hot, because a binary index would drive every input of two wide multiplexers.
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      logic [QUEUES-1:0] threshold_column;
      logic [QUEUES-1:0] cells_column;
      for (int queue = 0; queue < QUEUES; queue++) begin
        threshold_column[queue] = thresholds[queue][bit_index];
        cells_column[queue] = queue_cells[queue*10 + bit_index];
      end
      threshold_read[bit_index] = |(threshold_column & request_select);
      cells_read[bit_index] = |(cells_column & request_select);
    end
  end

  always_comb begin
    if (request_threshold)
      local_rdata = {22'd0, threshold_read};
    else if (request_cells)
      local_rdata = {22'd0, cells_read};
    else begin
      if (request_index[1:0] == 2'd3)
        local_rdata = {22'd0, free_cells};
      else
        local_rdata = packet_counts[request_index[1:0]];
    end
  end

  // Answer the request
  assign response_rdata = (request_write | request_error) ? 32'd0 : request_quantum ? {16'd0, quantum_rdata} : local_rdata;

  ibuf_clock_gate response_gate (
    .clock       (clock),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock)
    cfg_rdata <= response_rdata;

  always_ff @(posedge clock) begin
    if (!reset_n)
      cfg_error <= 1'b0;
    else if (response_load)
      cfg_error <= request_error;
  end

  assign cfg_ack = respond;

endmodule
