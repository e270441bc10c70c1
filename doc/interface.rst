Interface
=========

This page specifies what you see at the ports and registers of ``ibuf_slice`` and
``ibuf_top``. It is written to be verified from: every rule that a testbench needs is
stated once, here or in the plan.

Conventions
-----------

Every port is synchronous to the rising edge of ``core_clk`` unless a table says
otherwise. Cycle *t* is the time between edge *t* and edge *t+1*. A signal that is high
in cycle *t* is sampled at edge *t+1*. A transfer on a valid/ready pair happens in a
cycle in which both are high.

Packets are carried in 32-byte words. Byte *i* of a packet lies in word *i/32* at bits
``8*(i%32)+7 : 8*(i%32)``. A packet of *L* bytes has ``ceil(L/32)`` words and occupies
``ceil(L/64)`` cells. Lengths run from 64 to 9,216 bytes.

``CLASSES`` is the number of classes per port, fixed at build time (the plan gives
the value). Queue *q* of a slice is ``8*port + class`` in register addresses, whatever
``CLASSES`` is.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - Core clock, 900 MHz.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, driven by a register in the top.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls, 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains. ``scan_out`` is tied low until scan insertion.
   * - ``in_valid``, ``in_ready``
     - in, out
     - Ingress handshake.
   * - ``in_data[255:0]``
     - in
     - Ingress word.
   * - ``in_sop``, ``in_eop``
     - in
     - First and last word of a packet.
   * - ``in_length[13:0]``, ``in_port[2:0]``, ``in_class[2:0]``
     - in
     - Packet length in bytes, source port and class, valid with ``in_sop``.
   * - ``offer_valid``
     - out
     - The slice has a packet to send.
   * - ``offer_length[13:0]``, ``offer_port[2:0]``, ``offer_class[2:0]``
     - out
     - The offered packet.
   * - ``offer_next_valid``
     - out
     - The slice has a packet to offer after the current one.
   * - ``offer_next_length[13:0]``
     - out
     - Length of that packet.
   * - ``take``, ``take_uplink``
     - in
     - The top takes the offered packet for the named uplink.
   * - ``ro_valid``, ``ro_data[255:0]``
     - out
     - Read-out word.
   * - ``ro_sop``, ``ro_eop``
     - out
     - First and last word of the packet.
   * - ``ro_bytes[4:0]``
     - out
     - Valid bytes of the word modulo 32. A full word shows 0.
   * - ``ro_port[2:0]``, ``ro_class[2:0]``, ``ro_uplink``
     - out
     - Source port, class and uplink of the packet, on every word.
   * - ``ro_error``
     - out
     - On the last word only: the packet's EOP disagreed with its length.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration request.
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata[31:0]``
     - out
     - Configuration response.
   * - ``pt_in_valid``, ``pt_in_data[511:0]``
     - in
     - Egress bus from the west neighbour.
   * - ``pt_out_valid``, ``pt_out_data[511:0]``
     - out
     - Egress bus to the east neighbour.

Top ports
---------

Slice *s* lies in lane *s* of each ``mac_`` bus, for example ``mac_data[256*s+255:256*s]``
and ``mac_length[14*s+13:14*s]``. Uplink *u* lies in lane *u* of each ``up_`` bus. Row 0
of the egress bus crosses slices 0 to 3 and row 1 crosses slices 4 to 7, each in lane
*row* of the ``pt_`` buses.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``axi_clk``
     - in
     - Core clock, and the AXI clock at half its rate with rising edges aligned.
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - Resets of the two domains, active low, asynchronous to the clocks.
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Test controls and scan chains. ``scan_out`` is tied low until scan insertion.
   * - ``mac_valid[7:0]``, ``mac_ready[7:0]``, ``mac_data[2047:0]``, ``mac_sop[7:0]``,
       ``mac_eop[7:0]``, ``mac_length[111:0]``, ``mac_port[23:0]``, ``mac_class[23:0]``
     - in, out
     - Ingress of each slice, as the slice's ``in_`` ports.
   * - ``up_valid[1:0]``, ``up_data[511:0]``, ``up_sop[1:0]``, ``up_eop[1:0]``,
       ``up_bytes[9:0]``, ``up_slice[5:0]``, ``up_port[5:0]``, ``up_class[5:0]``,
       ``up_error[1:0]``
     - out
     - Uplink words, as the slice's ``ro_`` ports with the slice number added.
   * - ``up_credit[1:0]``
     - in
     - One pulse returns one word of fabric buffer to the uplink.
   * - ``up_link_ready``
     - out
     - The credit counters are out of reset and counting.
   * - ``pt_in_valid[1:0]``, ``pt_in_data[1023:0]``, ``pt_out_valid[1:0]``,
       ``pt_out_data[1023:0]``
     - in, out
     - Egress buses, west edge in and east edge out.
   * - ``s_axi_*``
     - in, out
     - AXI4-Lite slave on ``axi_clk``, 16-bit addresses and 32-bit data.

The AXI4-Lite port has the usual signals: ``awvalid``, ``awready``, ``awaddr[15:0]``,
``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[15:0]``, ``arprot[2:0]``,
``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, each with the prefix ``s_axi_``.

Ingress
-------

The MAC block sends one packet at a time on each slice's ingress. The SOP word carries
the length, port and class, and the MAC keeps ``in_valid`` high from the SOP word to the
EOP word. The slice keeps ``in_ready`` high inside every packet, so a packet arrives at
one word per cycle. ``in_ready`` is low only in these cases:

- while the slice is in reset, and until its free lists are rebuilt after the reset
  (see `Resets`_),
- in the cycles in which the slice pads a short packet (see below),
- in the cycle after the slice accepts a SOP word that carries EOP, whether it admits
  the packet or not. For an admitted packet this is the first padding cycle.

The slice decides at the SOP word whether to admit the packet. It admits it when all of
the following hold, and otherwise drops the whole packet. A dropped packet is still
accepted word by word up to its EOP, and nothing of it is read out.

- The length is 64 to 9,216 and the class is below ``CLASSES``.
- The queue's occupancy (the cells of its packets admitted and not yet chosen by the
  scheduler) plus the packet's cells does not exceed the queue's threshold.
- Each of the four free lists holds the packet's share of cells. The packet's cells
  come from the lists in turn, starting at the list after the one that gave the last
  cell of the previous admitted packet, so a packet of *n* cells takes ``n/4`` or
  ``n/4+1`` cells from each list. After a reset the first admitted packet starts at
  list 0.

The length in the SOP word is authoritative. When the EOP word and the length disagree,
the packet is admitted as usual and read out at its stated length with ``ro_error`` on
its last word.

- EOP comes early: the missing words are padded with zeros, one per cycle, with
  ``in_ready`` low.
- The stated last word carries no EOP: the packet ends there. Later words are accepted
  and discarded up to and including the next EOP, or up to the next SOP word, which
  starts a new packet.
- ``in_valid`` is low in a cycle inside a packet: the packet ends early, as if the last
  accepted word had carried EOP, and is padded. Words that follow without SOP are
  discarded up to the next EOP. The cycle without a word counts as the first padding
  cycle, so ``in_ready`` is low for one cycle fewer than the missing words, and the next
  word is accepted in the same cycle as after an EOP on the last accepted word.
- A word without SOP between packets is discarded.
- A SOP word arrives before the packet in front of it has reached its stated end. A packet
  cut short by a SOP word is padded to its stated end and marked like one whose EOP came
  early (``ro_error``, ``ERROR_PACKETS``).

Each rejected or marked packet is counted in the slice's counters (see `Registers`_).

Offer and take
--------------

The slice's scheduler decides, by deficit round-robin (see the plan), which packet goes
next, and presents it as the offer. The packet after it is presented as the next offer
(``offer_next_valid``, ``offer_next_length``), so that the top can judge it a cycle before
it becomes the offer. All of these are register outputs. The offer and next-offer fields
have no reset and are unknown until the first offer, so each must be used only while its
valid is high. An offered packet, and the packet shown as the next offer, is committed:
its deficits are already charged and it has left its queue.

The offer changes only at an edge after a cycle in which ``take`` is high or
``offer_valid`` is low, and it then becomes the next offer of that cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In cycle *t*
     - Offer in cycle *t+1*
   * - ``take`` high, or ``offer_valid`` low
     - ``offer_valid`` and ``offer_length`` are ``offer_next_valid`` and
       ``offer_next_length`` of cycle *t*
   * - Otherwise
     - Unchanged

The next offer does not change while ``offer_next_valid`` is high, except at an edge at
which it becomes the offer. ``offer_next_valid`` can be low while a packet waits behind
the offer for its first words (see below), and then rise without a take. The next offer's
port and class are not output, because the top needs only the length before the take.

The top takes the offer by raising ``take`` for one cycle, in a cycle in which
``offer_valid`` is high, with the uplink number on ``take_uplink``. The offer then changes
at the next edge, so ``take`` must not be high in two cycles in a row.

When ``take`` is high in cycle *t*, the packet's *W* words appear on ``ro_`` in cycles
*t+3* to *t+2+W*, one per cycle with ``ro_valid`` high in each. The stream has no gaps
and no back-pressure. A slice streams one packet at a time, so the top may take a slice's
next packet in cycle *t'* only if its first word, in *t'+3*, comes after the last word of
the packet before. Back-to-back packets are allowed.

``ro_sop`` marks the first word and ``ro_eop`` the last. ``ro_port``, ``ro_class`` and
``ro_uplink`` hold for the whole packet. ``ro_bytes`` is 0 except on the last word, where
it gives the packet length modulo 32 (0 for a full word). ``ro_data`` carries the words
as received, with padded words as zeros. When ``ro_valid`` is low, the other ``ro_``
outputs are 0.

A packet is offered, or shown as the next offer with ``offer_next_valid`` high, only when
its first four words (all of them, for a shorter packet) are in the cell buffer, so a
packet that is still arriving is read out cut-through without gaps.

Uplinks and credits
-------------------

The top sends each taken packet on one uplink. The ``up_`` outputs are registered and
show the slice's read-out words one cycle later: a word on a slice's ``ro_`` in cycle *t*
is on ``up_`` in cycle *t+1*, with ``up_slice`` set to the slice number. A packet's words
on an uplink are contiguous.

Each uplink has a credit counter, which counts words of fabric buffer. It is 0 after a
core reset. Each cycle in which ``up_credit[u]`` is high adds one. The top starts a packet
of *W* words on uplink *u* only when the counter holds at least *W*, and subtracts *W* at
the take. Once an uplink has been given a packet, it waits for that packet's credits
and is not given another packet meanwhile. A pulse in cycle *p* counts toward a packet
whose first word is on ``up_`` in cycle *p+7* or later. A packet held for its credits
starts on ``up_`` in cycle *p+8* after the pulse *p* that completes them.

The fabric must have at least 288 words of buffer on each uplink plus its credit round
trip, and return all of it as credits after each core reset. It must send no credit
before it has sampled ``up_link_ready`` high: a pulse counts only in a cycle in which
``up_link_ready`` is high. Each counter is 12 bits wide and does not saturate, so the
credit that the fabric returns and has not yet seen used must never exceed 4,095 words
on an uplink. With ``core_rst_n`` low from cycle *a* and
high again from cycle *b*, ``up_link_ready`` is low from cycle *a+2* and rises in cycle
*b+3*, the first cycle in which the credit counters count.

The credit round trip *R* is the number of cycles from a cycle in which a word is on
``up_`` to the cycle in which the fabric raises ``up_credit`` for it, plus 6 cycles in
the top. With 288 + *R* words of credit, an uplink never waits for credits.

Latency
-------

A packet that arrives at an empty queue shows its first word on ``up_`` at most 14 cycles
after its SOP word was accepted: if the SOP word is accepted in cycle *t*, ``up_sop`` is
high by cycle *t+14*. This holds for every length, at the smallest quanta, when its slice
is idle with a positive max bucket, no other slice is ready to send, and an uplink that
is idle in cycle *t* holds credits for all the packet's words. The packet is then given
to such an uplink.

Configuration
-------------

The configuration bus of a slice carries one request at a time. The requester raises
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them until
``cfg_ack``. ``cfg_ack`` is high for one cycle, and ``cfg_error`` and ``cfg_rdata`` are
valid in that cycle. The request ends at that edge, and the requester may present the
next request in the following cycle. ``cfg_ack`` is high by cycle *t+15* for a request
first presented in cycle *t*, except during reset and initialization, when the slice does
not acknowledge.

``cfg_addr`` is a byte address. An address that is not a multiple of 4, not in the map,
or in the map of a class at or above ``CLASSES`` gives ``cfg_error``, and so does a write
to a read-only register or a value outside a register's range. A request with
``cfg_error`` changes nothing. ``cfg_rdata`` is 0 for writes and for errors.

The AXI4-Lite slave serves one access at a time. It accepts a write when both ``AW`` and
``W`` have been transferred, in either order, and answers on ``B``; a read is answered on
``R``. Each of ``awready``, ``wready`` and ``arready`` stays low from its handshake until
the response of that access has been taken, and rises no earlier than the cycle after the
response handshake, so at most one write and one read wait at a
time. When the slave becomes free with both waiting, the write goes first. A refused access answers ``SLVERR`` (``2'b10``), a good one ``OKAY``. A write with
``wstrb`` other than ``4'b1111`` is refused. ``awprot`` and ``arprot`` are ignored. A
register write is applied in the core domain in one cycle, after both handshakes, so it
takes effect entirely or not at all.

Registers
---------

The AXI address space holds the top's registers from ``0x0000`` and slice *s*'s
registers from ``0x8000 + 0x1000*s``. Every register is 32 bits, and bits beyond a
field read as 0. Quanta, rates and thresholds reset to the value shown.

Top registers:

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 14 30

   * - Address
     - Register
     - Access
     - Reset
     - Field and range
   * - ``0x0000 + 4*s``
     - ``SLICE_QUANTUM[s]``
     - RW
     - 9,216
     - Bytes, 9,216 to 56,320
   * - ``0x0040 + 4*s``
     - ``MIN_RATE[s]``
     - RW
     - 0
     - 1/1,024 byte per cycle, 0 to 65,535
   * - ``0x0060 + 4*s``
     - ``MIN_BURST[s]``
     - RW
     - 0
     - Bytes, 0 to 65,535
   * - ``0x0080 + 4*s``
     - ``MAX_RATE[s]``
     - RW
     - 65,535
     - 1/1,024 byte per cycle, 0 to 65,535
   * - ``0x00A0 + 4*s``
     - ``MAX_BURST[s]``
     - RW
     - 65,535
     - Bytes, 0 to 65,535
   * - ``0x0100 + 4*u``
     - ``UPLINK_CREDITS[u]``
     - RO
     - 0
     - Credits held by uplink *u*, 12 bits

Only the addresses in this table are mapped. Any other address below ``0x8000`` (for
example ``0x0020`` to ``0x003C``, after the eight ``SLICE_QUANTUM`` registers) answers
``SLVERR`` and changes nothing, and a refused read returns 0.

Slice registers, at offsets from the slice's base:

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 14 30

   * - Offset
     - Register
     - Access
     - Reset
     - Field and range
   * - ``0x000 + 4*q``
     - ``CLASS_QUANTUM[q]``
     - RW
     - 9,216
     - Bytes, 9,216 to 56,320
   * - ``0x100 + 4*p``
     - ``PORT_QUANTUM[p]``
     - RW
     - 9,216
     - Bytes, 9,216 to 56,320
   * - ``0x200 + 4*q``
     - ``QUEUE_THRESHOLD[q]``
     - RW
     - 512
     - Cells, 0 to 512
   * - ``0x300 + 4*q``
     - ``QUEUE_CELLS[q]``
     - RO
     - 0
     - Cells held by queue *q*
   * - ``0x400``
     - ``RX_PACKETS``
     - RO
     - 0
     - Packets admitted
   * - ``0x404``
     - ``DROP_PACKETS``
     - RO
     - 0
     - Packets refused for the threshold or the free lists
   * - ``0x408``
     - ``ERROR_PACKETS``
     - RO
     - 0
     - Packets with a bad length or class (dropped) or with an EOP that disagrees
       with the length (admitted)
   * - ``0x40C``
     - ``FREE_CELLS``
     - RO
     - 512
     - Cells in the free lists, reserved cells excluded

The counters wrap at 2^32. ``QUEUE_CELLS`` counts the cells of packets admitted to the
queue and not yet chosen by the scheduler. A chosen packet waits as the offer, as the next
offer or in the one decision behind them. A chosen packet's cells leave ``QUEUE_CELLS`` one
cycle after the packet leaves its queue, so a read can still count it in the first cycle in
which it shows as the next offer.

Scheduling
----------

The slice's two-level deficit round-robin, the top's deficit round-robin over slices and
its token buckets are specified in the plan, in the sections on the scheduler and the
uplink arbiter. Their rules decide the order of packets; the testbenches check byte
shares and bounds from them.

Resets
------

Each domain has its own reset input, asynchronous at the pin. It must be held low for
at least eight cycles of its clock, with the clock running. Both of its edges pass
through a two-register synchronizer, whose output is the domain's reset. ``core_rst_n``
reaches the slices and the uplink multiplexers through one more register stage. The logic
of a domain is in reset from the second edge after the pin is sampled low, to the second
edge after it is sampled high, plus the register stage for the slices and the uplink
multiplexers.

A core reset alone:

- empties every queue, drops the packets in the buffer and the one arriving, and
  cuts a packet being sent on an uplink (``up_valid`` falls without ``up_eop``),
- returns every quantum, rate, threshold and counter of the slices and the top to its
  reset value, clears every deficit and refills every token bucket to its burst,
- sets the credit counters to 0 and lowers ``up_link_ready``,
- rebuilds the free lists, which takes 128 cycles after the slice's reset ends, during
  which ``in_ready`` stays low and configuration requests are not acknowledged
  (with ``rst_n`` high from cycle *b*, ``in_ready`` rises no earlier than cycle *b+129*),
- does not touch the egress buses: ``pt_out`` keeps following ``pt_in`` two cycles per
  slice through the reset, so ``pt_in_valid`` must be known from power-up, and the core
  reset must be held at least eight cycles at power-up,
- makes the AXI slave answer any access it had accepted and not yet answered with
  ``SLVERR``. The slave sees the core reset through a register of its own, so
  ``awready``, ``wready`` and ``arready`` are low in every AXI cycle that begins at or
  after the second core edge after ``core_rst_n`` is sampled low, until the core domain
  has finished initializing. An access accepted in the AXI cycle under way at that edge
  is answered with ``SLVERR``. A response that the slave registers at or before the
  second core edge after ``core_rst_n`` is sampled low keeps its outcome, and every later
  response to an access accepted before the reset is ``SLVERR``.

No ready output is high in a cycle in which the logic behind it is in reset: each is
gated by the reset itself. An access in the first cycle after a reset ends waits until
the logic behind the port is ready, and is then served as usual.

An AXI reset alone resets the AXI channel logic only: ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` are low during it. Traffic and configuration are not
disturbed. A register access that had reached the core domain is completed there, so a
write takes effect entirely, and its response is dropped. After the reset, the slave
accepts nothing until no access is outstanding in the core domain.

Requests that meet
------------------

Where two requests can meet on one register, table or port, the outcome is as below. A
row that says the order is free leaves it to the implementation, and a testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An AXI write and an AXI read waiting together, to one register or two
     - The write goes first, and the read starts once the core has lowered the write's
       acknowledge. A read of the register just written returns the new value, or the
       old one if the write was refused. A write counts as waiting only once both ``AW``
       and ``W`` have been transferred, so a read that waits while the write still lacks
       one of them goes first.
   * - A ``SLICE_QUANTUM`` write and the deficit update of that slice in one cycle
     - The update uses the old quantum, and every later update the new one. The write
       leaves the deficit as it is.
   * - A rate or burst write and its token bucket's update
     - The bucket uses the new value from the cycle after the write. A bucket that holds
       more than a new, smaller burst is cut to that burst in that cycle. The write adds
       no tokens.
   * - An ``UPLINK_CREDITS`` read and a credit return or packet start
     - The read returns the counter as it stood at the start of the cycle in which the
       core decodes the request. A return or start in that cycle is not included.
   * - A credit return and a packet start on one uplink
     - Both count. The start is judged against the credits before the return.
   * - Two or more slices offering, for one uplink or for both
     - The arbiter raises ``take`` for at most one slice in a cycle, over both uplinks, by
       the rules of the plan. The release of a packet held for its credits goes before any
       new choice in its cycle. When both uplinks release in one cycle, uplink 0 goes
       first and uplink 1 in the next cycle.
   * - A ``CLASS_QUANTUM`` write and the scheduler's use of the class table
     - The table's write port belongs to the deficit update in the second cycle of each
       decision, so the configuration write waits for another cycle, at most one. If the
       scheduler reads the same entry in the cycle of the write, the decision takes the
       new quantum from the write. Both the quantum and the deficit of the entry take
       effect, since each is written with its own mask, and every decision after the
       write's acknowledgement uses the new quantum.
   * - A ``CLASS_QUANTUM`` read and the scheduler's read of the class table
     - The scheduler reads first. The configuration read takes the next cycle without a
       decision read, at most one cycle later, since decisions read at most every other
       cycle.
   * - A ``PORT_QUANTUM`` write and a decision of that port in one cycle
     - The decision uses the old quantum, and every later decision the new one.
   * - A read of a counter, ``QUEUE_CELLS`` or ``FREE_CELLS`` while it changes
     - The read returns the value that the register holds in the cycle before
       ``cfg_ack``. A change in that cycle or later is not included.
   * - A threshold write and an SOP word for that queue
     - Admission may use either threshold. The order is free.
   * - An arrival and a departure on one queue
     - Both take effect. If the departure empties the queue, whether the queue keeps
       its deficit is free.
   * - A read and a write on one bank of the cell buffer
     - The read goes first, and the write waits in the write buffer. Neither is seen at
       the ports: ``in_ready`` stays high and the read-out has no gap.
   * - Several clients of one descriptor table port
     - Arbitrated per cycle. Allocation never waits, and the read-out has no gap.
   * - A configuration request and initialization after a reset
     - The request waits until initialization ends.
   * - An access in the first cycle after a reset
     - Served once the logic behind the port is ready, as above.
