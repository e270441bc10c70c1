// Ingress buffer slice
module ibuf_slice #(
  parameter  int CLASSES = 4,
  localparam int QUEUES = 8 * CLASSES,
  localparam int QBITS = $clog2(QUEUES)
) (
  input  logic         core_clk,
  input  logic         rst_n,
  // Scan insertion connects test_mode and scan_in to the chains it builds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [13:0]  in_length,
  input  logic [2:0]   in_port,
  input  logic [2:0]   in_class,
  output logic         offer_valid,
  output logic [13:0]  offer_length,
  output logic [2:0]   offer_port,
  output logic [2:0]   offer_class,
  output logic         offer_next_valid,
  output logic [13:0]  offer_next_length,
  input  logic         take,
  input  logic         take_uplink,
  output logic         ro_valid,
  output logic [255:0] ro_data,
  output logic         ro_sop,
  output logic         ro_eop,
  output logic [4:0]   ro_bytes,
  output logic [2:0]   ro_port,
  output logic [2:0]   ro_class,
  output logic         ro_error,
  output logic         ro_uplink,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data
);

  logic                 reset_n;
  logic                 initialized;
  logic                 schedule_ready;
  logic                 slice_ready;

  // Ingress to queues
  logic [QUEUES*10-1:0] queue_cells;
  logic [QUEUES*10-1:0] queue_threshold;
  logic                 dequeue_pending;
  logic [QBITS-1:0]     dequeue_pending_queue;
  logic [7:0]           dequeue_pending_cells;
  logic [31:0]          list_available;
  logic [27:0]          cache_top;
  logic [9:0]           free_cells;
  logic                 admit;
  logic [QBITS-1:0]     admit_queue;
  logic [9:0]           admit_occupancy;
  logic [31:0]          admit_reserve;
  logic [3:0]           cache_pop;
  logic                 enqueue_valid;
  logic [QBITS-1:0]     enqueue_queue;
  logic [8:0]           enqueue_cell;
  logic [13:0]          enqueue_length;
  logic [3:0]           cell_write_valid;
  logic [27:0]          cell_write_row;
  logic [43:0]          cell_write_data;
  logic                 count_admitted;
  logic                 count_dropped;
  logic                 count_error;

  // Ingress to cell buffer
  logic                 word_valid;
  logic [1:0]           word_bank;
  logic [7:0]           word_row;
  logic [255:0]         word_data;
  logic [2:0]           word_tag;
  logic [3:0]           bank_written;
  logic [11:0]          bank_written_tag;
  logic [35:0]          recent_cell;
  logic [3:0]           recent_pending;

  // Read-out
  logic                 read_valid;
  logic [1:0]           read_bank;
  logic [7:0]           read_row;
  logic [255:0]         read_data;
  logic                 cell_read_valid;
  logic                 cell_read_urgent;
  logic [8:0]           cell_read_cell;
  logic                 cell_read_grant;
  logic [8:0]           cell_read_next;
  logic                 cell_read_error;
  logic                 free_valid;
  logic [8:0]           free_cell;

  // Scheduler
  logic [QUEUES-1:0]    queue_nonempty;
  logic [QUEUES-1:0]    queue_head_valid;
  logic [QUEUES-1:0]    queue_single;
  logic [QUEUES*14-1:0] head_length;
  logic [QUEUES*9-1:0]  head_cell;
  logic [QUEUES-1:0]    upcoming_nonempty;
  logic [QUEUES-1:0]    upcoming_single;
  logic [QUEUES-1:0]    upcoming_head_valid;
  logic [QUEUES*14-1:0] upcoming_head_length;
  logic [QUEUES*9-1:0]  upcoming_head_cell;
  logic                 dequeue;
  logic                 dequeue_possible;
  logic [QBITS-1:0]     dequeue_queue;
  logic                 decision_send;
  logic [13:0]          decision_length;
  logic [2:0]           decision_port;
  logic [2:0]           decision_class;
  logic [8:0]           decision_cell;
  logic [13:0]          held_length;
  logic [2:0]           held_port;
  logic [2:0]           held_class;
  logic [8:0]           held_cell;
  logic                 decision_full;
  logic                 quantum_request;
  logic                 quantum_write;
  logic                 quantum_port_level;
  logic [5:0]           quantum_index;
  logic [15:0]          quantum_wdata;
  logic                 quantum_ack;
  logic [15:0]          quantum_rdata;

  assign scan_out = 8'd0;

  // Register the reset once for its fan-out
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign slice_ready = initialized & schedule_ready;

  ingress #(
    .CLASSES (CLASSES)
  ) u_ingress (
    .clock                 (core_clk),
    .reset_n               (reset_n),
    .port_reset_n          (rst_n),
    .test_enable           (scan_en),
    .ready                 (slice_ready),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .in_data               (in_data),
    .in_sop                (in_sop),
    .in_eop                (in_eop),
    .in_length             (in_length),
    .in_port               (in_port),
    .in_class              (in_class),
    .queue_cells           (queue_cells),
    .queue_threshold       (queue_threshold),
    .dequeue_pending       (dequeue_pending),
    .dequeue_pending_queue (dequeue_pending_queue),
    .dequeue_pending_cells (dequeue_pending_cells),
    .list_available        (list_available),
    .cache_top             (cache_top),
    .admit                 (admit),
    .admit_queue           (admit_queue),
    .admit_occupancy       (admit_occupancy),
    .admit_reserve         (admit_reserve),
    .cache_pop             (cache_pop),
    .enqueue_valid         (enqueue_valid),
    .enqueue_queue         (enqueue_queue),
    .enqueue_cell          (enqueue_cell),
    .enqueue_length        (enqueue_length),
    .cell_write_valid      (cell_write_valid),
    .cell_write_row        (cell_write_row),
    .cell_write_data       (cell_write_data),
    .word_valid            (word_valid),
    .word_bank             (word_bank),
    .word_row              (word_row),
    .word_data             (word_data),
    .word_tag              (word_tag),
    .bank_written          (bank_written),
    .bank_written_tag      (bank_written_tag),
    .recent_cell           (recent_cell),
    .recent_pending        (recent_pending),
    .count_admitted        (count_admitted),
    .count_dropped         (count_dropped),
    .count_error           (count_error)
  );

  cell_buffer u_cell_buffer (
    .clock            (core_clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .write_valid      (word_valid),
    .write_bank       (word_bank),
    .write_row        (word_row),
    .write_data       (word_data),
    .write_tag        (word_tag),
    .bank_written     (bank_written),
    .bank_written_tag (bank_written_tag),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_data        (read_data)
  );

  queue_manager #(
    .CLASSES (CLASSES)
  ) u_queue_manager (
    .clock                 (core_clk),
    .reset_n               (reset_n),
    .test_enable           (scan_en),
    .initialized           (initialized),
    .queue_cells           (queue_cells),
    .dequeue_pending       (dequeue_pending),
    .dequeue_pending_queue (dequeue_pending_queue),
    .dequeue_pending_cells (dequeue_pending_cells),
    .list_available        (list_available),
    .cache_top             (cache_top),
    .free_cells            (free_cells),
    .admit                 (admit),
    .admit_queue           (admit_queue),
    .admit_occupancy       (admit_occupancy),
    .admit_reserve         (admit_reserve),
    .cache_pop             (cache_pop),
    .enqueue_valid         (enqueue_valid),
    .enqueue_queue         (enqueue_queue),
    .enqueue_cell          (enqueue_cell),
    .enqueue_length        (enqueue_length),
    .cell_write_valid      (cell_write_valid),
    .cell_write_row        (cell_write_row),
    .cell_write_data       (cell_write_data),
    .cell_read_valid       (cell_read_valid),
    .cell_read_urgent      (cell_read_urgent),
    .cell_read_cell        (cell_read_cell),
    .cell_read_grant       (cell_read_grant),
    .cell_read_next        (cell_read_next),
    .cell_read_error       (cell_read_error),
    .free_valid            (free_valid),
    .free_cell             (free_cell),
    .queue_nonempty        (queue_nonempty),
    .queue_head_valid      (queue_head_valid),
    .queue_single          (queue_single),
    .head_length           (head_length),
    .head_cell             (head_cell),
    .upcoming_nonempty     (upcoming_nonempty),
    .upcoming_single       (upcoming_single),
    .upcoming_head_valid   (upcoming_head_valid),
    .upcoming_head_length  (upcoming_head_length),
    .upcoming_head_cell    (upcoming_head_cell),
    .dequeue               (dequeue),
    .dequeue_possible      (dequeue_possible),
    .dequeue_queue         (dequeue_queue)
  );

  scheduler #(
    .CLASSES (CLASSES)
  ) u_scheduler (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .ready              (schedule_ready),
    .queue_nonempty     (queue_nonempty),
    .queue_head_valid   (queue_head_valid),
    .queue_single       (queue_single),
    .head_length        (head_length),
    .head_cell          (head_cell),
    .upcoming_nonempty  (upcoming_nonempty),
    .upcoming_single    (upcoming_single),
    .upcoming_head_valid (upcoming_head_valid),
    .upcoming_head_length (upcoming_head_length),
    .upcoming_head_cell (upcoming_head_cell),
    .dequeue            (dequeue),
    .dequeue_possible   (dequeue_possible),
    .dequeue_queue      (dequeue_queue),
    .arrival_valid      (enqueue_valid),
    .arrival_queue      (enqueue_queue),
    .quantum_request    (quantum_request),
    .quantum_write      (quantum_write),
    .quantum_port_level (quantum_port_level),
    .quantum_index      (quantum_index),
    .quantum_wdata      (quantum_wdata),
    .quantum_ack        (quantum_ack),
    .quantum_rdata      (quantum_rdata),
    .decision_send      (decision_send),
    .decision_length    (decision_length),
    .decision_port      (decision_port),
    .decision_class     (decision_class),
    .decision_cell      (decision_cell),
    .held_length        (held_length),
    .held_port          (held_port),
    .held_class         (held_class),
    .held_cell          (held_cell),
    .decision_full      (decision_full)
  );

  readout u_readout (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .decision_send   (decision_send),
    .decision_length (decision_length),
    .decision_port   (decision_port),
    .decision_class  (decision_class),
    .decision_cell   (decision_cell),
    .held_length     (held_length),
    .held_port       (held_port),
    .held_class      (held_class),
    .held_cell       (held_cell),
    .decision_full   (decision_full),
    .recent_cell     (recent_cell),
    .recent_pending  (recent_pending),
    .offer_valid     (offer_valid),
    .offer_length    (offer_length),
    .offer_port      (offer_port),
    .offer_class     (offer_class),
    .offer_next_valid (offer_next_valid),
    .offer_next_length (offer_next_length),
    .take            (take),
    .take_uplink     (take_uplink),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_sop          (ro_sop),
    .ro_eop          (ro_eop),
    .ro_bytes        (ro_bytes),
    .ro_port         (ro_port),
    .ro_class        (ro_class),
    .ro_error        (ro_error),
    .ro_uplink       (ro_uplink),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_data       (read_data),
    .cell_read_valid (cell_read_valid),
    .cell_read_urgent (cell_read_urgent),
    .cell_read_cell  (cell_read_cell),
    .cell_read_grant (cell_read_grant),
    .cell_read_next  (cell_read_next),
    .cell_read_error (cell_read_error),
    .free_valid      (free_valid),
    .free_cell       (free_cell)
  );

  slice_config #(
    .CLASSES (CLASSES)
  ) u_slice_config (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .test_enable        (scan_en),
    .ready              (slice_ready),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_error          (cfg_error),
    .cfg_rdata          (cfg_rdata),
    .queue_threshold    (queue_threshold),
    .queue_cells        (queue_cells),
    .free_cells         (free_cells),
    .count_admitted     (count_admitted),
    .count_dropped      (count_dropped),
    .count_error        (count_error),
    .quantum_request    (quantum_request),
    .quantum_write      (quantum_write),
    .quantum_port_level (quantum_port_level),
    .quantum_index      (quantum_index),
    .quantum_wdata      (quantum_wdata),
    .quantum_ack        (quantum_ack),
    .quantum_rdata      (quantum_rdata)
  );

  passthrough u_passthrough (
    .clock       (core_clk),
    .test_enable (scan_en),
    .in_valid    (pt_in_valid),
    .in_data     (pt_in_data),
    .out_valid   (pt_out_valid),
    .out_data    (pt_out_data)
  );

endmodule
