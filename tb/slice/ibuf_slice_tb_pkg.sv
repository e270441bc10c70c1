// Slice testbench classes
package ibuf_slice_tb_pkg;

  typedef enum int {ADMIT, DROP, MAYBE} admission_t;
  typedef enum int {FATE_UNKNOWN, FATE_ADMITTED, FATE_DROPPED} fate_t;

  // One packet as sent and as it must be read out
  class packet_record;
    int id;
    int port;
    int traffic_class;
    int length;
    int words;
    int cells;
    admission_t admission;
    bit bad;
    bit error;
    int received;
    int sop_cycle;
    int threshold;
    int fate;
    int first_list;
    int ro_start;
    logic [255:0] data[$];

    function new(int id, admission_t admission);
      this.id = id;
      this.admission = admission;
      this.fate = FATE_UNKNOWN;
    endfunction
  endclass

  // A taken packet and its read-out
  class read_job;
    int start;
    int port;
    int traffic_class;
    int length;
    bit uplink;
    int log_index;
    bit reported;
    packet_record record;
  endclass

  // Two-level deficit round-robin of the slice scheduler
  class drr_reference;
    int classes;
    bit class_first;
    int class_quantum[64];
    int class_deficit[64];
    bit class_visit[8];
    int class_pointer[8];
    int next_class[8];
    int port_quantum[8];
    int port_deficit[8];
    bit port_visit;
    int port_pointer;
    int next_port;
    int last_length;
    int lengths[64][$];

    // Pick the reading used when both deficits fall short together
    function new(int classes, bit class_first);
      this.classes = classes;
      this.class_first = class_first;
      for (int q = 0; q < 64; q++) begin
        class_quantum[q] = 9216;
        class_deficit[q] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        class_visit[p] = 0;
        class_pointer[p] = 0;
        next_class[p] = 0;
        port_quantum[p] = 9216;
        port_deficit[p] = 0;
      end
      port_visit = 0;
      port_pointer = 0;
      next_port = 0;
      last_length = 0;
    endfunction

    function void push(int queue, int length);
      lengths[queue].push_back(length);
    endfunction

    function bit port_backlogged(int port);
      for (int c = 0; c < classes; c++)
        if (lengths[8 * port + c].size() > 0)
          return 1;
      return 0;
    endfunction

    function bit any_backlogged();
      for (int p = 0; p < 8; p++)
        if (port_backlogged(p))
          return 1;
      return 0;
    endfunction

    function int first_class(int port, int start);
      for (int step = 0; step < classes; step++) begin
        int c = (start + step) % classes;
        if (lengths[8 * port + c].size() > 0)
          return c;
      end
      return -1;
    endfunction

    function int first_port(int start);
      for (int step = 0; step < 8; step++) begin
        int p = (start + step) % 8;
        if (port_backlogged(p))
          return p;
      end
      return -1;
    endfunction

    // Run decisions until a packet goes, and return its queue (-1 when idle)
    function int decide();
      for (int step = 0; step < 64; step++) begin
        int p;
        int c;
        int q;
        int length;
        int class_effective;
        int port_effective;
        bit other_class;
        bit other_port;

        if (!any_backlogged())
          return -1;

        // Choose the port and its class
        if (!port_visit)
          port_pointer = first_port(next_port);
        p = port_pointer;
        if (!class_visit[p])
          class_pointer[p] = first_class(p, next_class[p]);
        c = class_pointer[p];
        q = 8 * p + c;
        length = lengths[q][0];

        // Compute the effective deficits
        other_class = 0;
        for (int k = 0; k < classes; k++)
          if (k != c && lengths[8 * p + k].size() > 0)
            other_class = 1;
        other_port = 0;
        for (int k = 0; k < 8; k++)
          if (k != p && port_backlogged(k))
            other_port = 1;
        if (class_visit[p] && (class_deficit[q] >= length || other_class))
          class_effective = class_deficit[q];
        else
          class_effective = class_deficit[q] + class_quantum[q];
        if (port_visit && (port_deficit[p] >= length || other_port))
          port_effective = port_deficit[p];
        else
          port_effective = port_deficit[p] + port_quantum[p];

        // Send the head packet
        if (class_effective >= length && port_effective >= length) begin
          last_length = lengths[q].pop_front();
          class_deficit[q] = class_effective - length;
          port_deficit[p] = port_effective - length;
          class_visit[p] = 1;
          port_visit = 1;
          if (lengths[q].size() == 0) begin
            class_deficit[q] = 0;
            class_visit[p] = 0;
            next_class[p] = (c + 1) % classes;
          end
          if (!port_backlogged(p)) begin
            port_deficit[p] = 0;
            port_visit = 0;
            next_port = (p + 1) % 8;
          end
          return q;
        end

        // End the class visit or the port visit
        if (class_effective < length && (class_first || port_effective >= length)) begin
          class_deficit[q] = class_effective;
          class_visit[p] = 0;
          next_class[p] = (c + 1) % classes;
          port_deficit[p] = port_effective;
          port_visit = 1;
        end else begin
          port_deficit[p] = port_effective;
          port_visit = 0;
          next_port = (p + 1) % 8;
          class_deficit[q] = class_effective;
          class_visit[p] = 1;
        end
      end
      return -2;
    endfunction
  endclass

endpackage
