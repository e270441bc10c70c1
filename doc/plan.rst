Kamacite-IBUF plan
==================

Kamacite-IBUF is the oversubscription ingress buffer of a carrier-access aggregation
switch. It takes the traffic of 64 25GbE ports, buffers it in 64-byte cells and sends it
to the switch fabric on two 256-bit uplinks. Eight slices each serve eight ports. A top
level in the spine between the two rows of slices chooses among the slices by deficit
round-robin with min and max token buckets, and drives the uplinks. The block is built
in ASAP7 at 900 MHz with 104 SRAM macros.

This plan is the specification. What is seen at the ports and registers is in
:doc:`interface`, and the findings of the design review are in :doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
   * - Slice
     - ``ibuf_slice``
     - 8, hardened once
     - 8 ports, 8 x ``CLASSES`` queues, 32 KB cell buffer, 13 macros
   * - Top
     - ``ibuf_top``
     - 1
     - Uplink arbiter, uplink multiplexers and credits, AXI4-Lite slave, configuration
       bus, reset synchronizers

Classes per port
~~~~~~~~~~~~~~~~

``CLASSES`` sets the number of traffic classes per port, from 4 to 8. It does not change
throughput, because the scheduler makes one decision every two cycles whatever the number
of queues. It does set the slice's size, since every queue keeps its head, next and tail
packets and its counts in flops. The first synthesis of the slice at eight classes gave
66,744 cells, far above the planned 23,000. The counts below compare the values of
``CLASSES`` with the same Yosys script, before technology mapping, and with the ORFS
synthesis of the flow.

.. list-table::
   :header-rows: 1

   * - ``CLASSES``
     - Queues
     - Generic cells
     - ASAP7 cells
   * - 8
     - 64
     - 50,118
     - 66,744
   * - 6
     - 48
     - 40,224
     - not run
   * - 5
     - 40
     - 35,270
     - not run
   * - 4
     - 32
     - 30,791
     - 41,180

``CLASSES`` is therefore 4, the value that comes nearest 23,000 cells a slice. It also
keeps the slice below the specification's ceiling of 46,000 cells.

Sizes and margins
-----------------

The figures below follow from the port rates and the 900 MHz clock (period 1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Ingress per slice
     - 8 x 25 Gb/s
     - 200 Gb/s
   * - Slice word rate
     - 256 bits x 900 MHz
     - 230.4 Gb/s
   * - 64-byte packets per slice at line rate
     - 8 x 25 Gb/s / (84 bytes x 8), preamble and gap included
     - 297.6 Mpacket/s, 0.33 per cycle
   * - Words for 64-byte packets
     - 2 words a packet
     - 0.66 word per cycle
   * - Words for 65-byte packets
     - 8 x 25 Gb/s / (85 x 8) x 3 words
     - 0.98 word per cycle
   * - Cells for 65-byte packets
     - 2 cells a packet
     - 0.65 cell per cycle
   * - Decisions needed
     - one a packet
     - 0.33 per cycle, against 0.5 available
   * - Uplink rate
     - 2 x 256 bits x 900 MHz
     - 460.8 Gb/s
   * - Oversubscription
     - 64 x 25 Gb/s / 460.8 Gb/s
     - 3.5 to 1
   * - Cell buffer
     - 512 cells x 64 bytes
     - 32 KB a slice
   * - Largest packet
     - 9,216 bytes
     - 288 words, 144 cells
   * - Largest deficit
     - 56,320 + 9,215
     - 65,535, 16 bits
   * - Credit pool per uplink
     - 288 words plus the credit round trip
     - at least 288 + R words

A slice must therefore write and read one word in every cycle in the worst case
(65-byte packets), and decide at most every two cycles. The top must take one packet
per cycle when both uplinks carry 64-byte packets.

Floorplan
---------

A slice is placed eight times, in two rows of four around the spine, the north row
mirrored so that every slice faces the spine with its read-out and configuration pins.
Its core is sized at RTL freeze for 54% utilization, counted as cells plus macros over the
core, from the cell area of the routed slice: 1.35 times the scan netlist's 5,594 um2, with
12,594 um2 of macros. That gives a core of 223.1 by 167.4 um, a 4:3 rectangle (die 225.8 by
170.1 um). The four SRAM pairs sit in a band across the slice with 15 um channels between
the macros of each pair, the register files in the north band, and the pass-through
registers in 10 um strips at the west and east ends, beside their pins in the south band.

The top's die is 956.9 by 421.2 um. The slices stand 11.0 um apart in each row, and the
spine between the rows is 71.3 um high.

RTL freeze
----------

The RTL is frozen at commit ab3ebd5. Any later change to ``rtl/`` needs a reason from a
report, a review or a failing test, which its commit message names.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - input port
     - 1.111 ns
     - slices and the spine
   * - ``axi_clk``
     - input port, ``core_clk`` divided by two outside, rising edges aligned
     - 2.222 ns
     - AXI4-Lite slave
   * - ``core_clk`` in ``shift``
     - input port
     - 10 ns
     - every register

``axi_clk`` is declared in the constraints as a generated clock of ``core_clk``, so the
paths between the domains are timed as synchronous paths. An AXI cycle spans two core
cycles. A level from the AXI domain is therefore seen twice by the core, and a one-cycle
core pulse launched at the aligned edge is never seen by the AXI domain. Every event
between the domains is held as a level until the other side acknowledges it (a
four-phase handshake), so neither hazard can lose or repeat an access.

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1. A test clock mux (the wrapper
``ibuf_clock_mux``) then gives the AXI registers ``core_clk``, so every chain shifts on
one clock. Clock gates (the wrapper ``ibuf_clock_gate``) are open while ``scan_en`` is 1.

Each reset pin is asynchronous. Both of its edges pass through a two-register
synchronizer (the wrapper ``ibuf_synchronizer``) without asynchronous clear, and only its
output is used, also to gate the ready outputs. Each first register feeds its second
register and nothing else. A reset that reached the flops directly could release some of
them in one cycle and some in the next, and ASAP7 scan flops have no asynchronous reset,
so every register is reset synchronously. The top drives each slice's ``rst_n`` from its
synchronized core reset through one register, and each slice registers it once more for
its own fan-out. A slice's ``in_ready`` is gated by both the pin and the internal reset.
The uplink multiplexers, whose selects the core reset gates, also take it through a
register of their own fed by the second register. They enter and leave reset on the same
edge as the slices' ``rst_n``, one cycle after the rest of the spine.

The effects of each reset are listed in :doc:`interface`. In short, a core reset empties
the slices and returns all configuration to defaults, and an AXI reset touches only the
AXI channel logic. The egress pass-through registers have no reset, because the bus
belongs to the egress block, which expects it to keep running.


Timing exceptions
~~~~~~~~~~~~~~~~~

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in both modes. The flow leaves
``scan_en`` free, so that shift paths get hold repair, and then sets multicycles on it and
on the scan inputs in ``func`` mode only. In ``shift`` the clock already has the 10 ns shift
period and every chain register shifts at each edge, so no multicycle applies there. Each
multicycle below holds only if ``scan_en`` and the scan data change at the pace of the shift
clock. The scan shift testbenches of both levels assert this at every rising edge of
``core_clk``, with the functional period, the test ports' input delay and the cycle counts
read from the constraints. A failed assertion prints a line that starts with ``ASSERTION``
and its name, and fails the run.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Exception
     - Level
     - Assertion
     - What the assertion requires
   * - ``scan_en`` to ``core_clk``, setup 9, hold 8
     - slice and top
     - ``scan_en_held``
     - Every change of ``scan_en`` comes within the input delay after a rising edge, and
       the next rising edge follows at least nine functional cycles after that edge.
   * - ``scan_en`` to ``axi_clk``, setup 5, hold 4
     - top
     - ``scan_en_test_mode``
     - ``scan_en`` changes only while ``test_mode`` is 1. The AXI registers then run on
       ``core_clk``, so the paths to ``axi_clk`` never carry a transition.
   * - Scan inputs (every ``SI`` pin and the slices' ``scan_in``), setup 9, hold 8
     - top
     - ``scan_in_held``, ``shift_period``
     - While ``scan_en`` is 1, every change of ``scan_in`` comes within the input delay
       after a rising edge, and rising edges lie at least nine functional cycles apart, so
       each chain register is captured nine cycles after it launches.

The hold multicycles only return the hold check to the launching edge, as for a
single-cycle path, and assume nothing more. The reset pins are bounded by
``set_max_delay`` to the synchronizers' first stages, with hold left out. They cross into a
clock domain, and sign-off's crossings check judges the synchronizers that they feed.

Each assertion is shown to fail on a bench that breaks its assumption. A shift clock at
the functional period fails ``scan_en_held``, ``scan_in_held`` and ``shift_period``, and
``scan_en`` raised one cycle ahead of ``test_mode`` fails ``scan_en_test_mode``.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``ingress``
     - Registers the ingress word, checks the packet against its length, decides
       admission at SOP, allocates cells and steers each word to its bank
   * - ``cell_buffer``
     - Four banks of two ``fakeram_256x128`` each, with the bank arbitration and the
       write buffer
   * - ``queue_manager``
     - Four free lists and the descriptors in four ``fakeregfile_128x64``, and the queue
       state in flops
   * - ``scheduler``
     - Two-level deficit round-robin, with class quanta and deficits in one
       ``fakeregfile_64x64`` and port quanta and deficits in flops
   * - ``readout``
     - Walks the taken packet's cells and drives the read-out register
   * - ``slice_config``
     - Configuration endpoint: thresholds, counters and the routing of quantum accesses
   * - ``passthrough``
     - Two 513-bit register stages of the egress bus

Cell buffer
~~~~~~~~~~~

Cell *c* (0 to 511) holds two words. Word *w* of cell *c* lives in bank ``2*w + c[0]``
at row ``c[8:1]``. Each bank is two ``fakeram_256x128`` side by side, for the low and the
high 128 bits, sharing one address. A bank does one access per cycle.

Each bank is arbitrated on its own in every cycle, and the reader goes first. The writer
puts each accepted word into a write buffer of four entries, and in each cycle writes
from it at most one word into every bank that the reader is not using. Consecutive words
of a packet alternate between banks 0 and 1 and banks 2 and 3, and consecutive cells of
a packet alternate in ``c[0]``, so a reader and a writer that follow each other never
meet on one bank twice in a row, and no bank carries more than three quarters of an
access per cycle.

A word is read only once it has left the write buffer. A packet is offered only once
its first four words (all of them, if it has fewer) have left the write buffer. The
writer then stays at least four words ahead of a cut-through reader, so the read-out
needs no gap.

Descriptors and free lists
~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptor *c* lives in regfile ``c[1:0]`` at row ``c[8:2]``, and each regfile keeps the
free list of its 128 cells, linked through the descriptors' next-cell fields. Cells are
allocated from the four lists in turn, so ``c[0]`` and ``c[1]`` alternate along every
packet and from one packet to the next.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Written
   * - 8:0
     - Next cell of the packet, or of the free list
     - When the packet's next cell is allocated, or when the cell is freed
   * - 9
     - Last cell of the packet
     - With the last cell, when the packet is complete
   * - 10
     - Packet error, in the last cell
     - With the last cell
   * - 19:11
     - First cell of the next packet in the queue
     - At that packet's SOP, with ``wmask_in``
   * - 33:20
     - Length of the next packet in the queue
     - At that packet's SOP, with ``wmask_in``

Each free list keeps a cache of up to four free cells in flops, from which the writer
allocates without waiting. Freed cells go into the cache while it has room and onto the
tail of the linked list otherwise, and the cache is refilled from the head of the list
by one descriptor read per cell. In steady traffic most cells pass through the cache and
never touch the regfile.

The read and write ports of each regfile are arbitrated per cycle among their clients,
never on fixed cycles, because 65-byte packets at line rate need two thirds of a cell per
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Clients, highest priority first
   * - Read
     - Reader (next cell and last-cell flags), cache refill, packet-link fetch
   * - Write
     - Writer (descriptor of each finished cell), packet-link write, initialization,
       freed cells that do not fit in the cache

After a core reset, every list is rebuilt by writing its 128 links, one per regfile
per cycle, which takes 128 cycles. ``in_ready`` stays low until then.

Queues
~~~~~~

Each queue keeps in flops its packet count, its cell occupancy, the first cell and
length of its first two packets (the head and the next), and the first cell of its
last packet (the tail packet). A packet's length and first cell are known at its SOP,
so the queue, the tail drop and the scheduler can use them at once.

When a packet arrives at a queue that holds two packets or more, the link to it (its
first cell and length) is written into the tail packet's first-cell descriptor with
``wmask_in``. When the head leaves, the next packet becomes the head in the same cycle,
and the link of the new head is read to find the next one. The scheduler therefore always
knows the two packets at the head of each queue, and one queue alone can send a packet
every two cycles.

Ingress and admission
~~~~~~~~~~~~~~~~~~~~~

The ingress registers the word, then decides admission at SOP in the next cycle, by the
rules in :doc:`interface`, and enqueues the packet. The queue threshold counts cells,
0 to 512, and is 512 at reset, which leaves the whole buffer to any queue. A packet is
admitted only if each free list holds its share, so an admitted packet never finds an
empty list and ``in_ready`` never falls inside it. Cells are reserved at SOP.

A short packet is padded with zero words at one per cycle with ``in_ready`` low, and a
long one is cut at its stated length, so the writer produces exactly one word per cycle
from SOP to the stated end. The error flag is written with the last cell's descriptor.

Scheduler
~~~~~~~~~

The scheduler is a deficit round-robin in the classic form of Shreedhar and Varghese, as
described in *A Deficit Round Robin Input Arbiter for NetFPGA* (section 2.2): a quantum
is added to a queue's deficit when its visit starts, packets go while the deficit covers
their length, and a queue that empties loses its deficit. It works at two levels, over
the classes of a port and over the ports of the slice. A packet goes only when both its
class deficit and its port deficit cover it, and both are charged. As in section 3.4 of
that paper, the next packet is chosen while the current one streams out.

State:

- For each port *p*, the port deficit ``Dp`` (16 bits), the class pointer ``cp`` and a
  flag saying that the visit of class ``cp`` is in progress.
- The port pointer and a flag saying that the visit of that port is in progress.
- For each queue, in the 64x64 regfile, the class quantum ``Qc`` (bits 15:0) and the
  class deficit ``Dc`` (bits 31:16). Port quanta ``Qp`` are in flops.

Each decision looks at the current port *p* and its current class *c*, whose queue is
not empty, with head length *L*. The effective deficits are

- ``Ec = Dc`` if the class visit is in progress and either ``Dc >= L`` or another class
  of the port is backlogged, and ``Ec = Dc + Qc`` otherwise (a new visit),
- ``Ep = Dp`` if the port visit is in progress and either ``Dp >= L`` or another port is
  backlogged, and ``Ep = Dp + Qp`` otherwise.

Then exactly one of these happens:

- ``Ec >= L`` and ``Ep >= L``: the head packet goes. ``Dc = Ec - L`` and ``Dp = Ep - L``.
  If the queue is now empty, ``Dc = 0`` and the class visit ends. If the port has no
  backlogged class left, ``Dp = 0`` and the port visit ends.
- ``Ec < L``: the class visit ends with ``Dc = Ec``, and the port moves to its next
  backlogged class in round-robin order.
- ``Ep < L``: the port visit ends with ``Dp = Ep``, and the scheduler moves to the next
  backlogged port. The class visit of port *p* stays in progress with ``Dc = Ec``, and
  resumes without a new quantum when the port is visited again.

When both ``Ec < L`` and ``Ep < L``, the class visit ends (the second outcome).

A pointer moves when its visit ends, by the backlog at that decision. The class pointer
moves to the next backlogged class of the port after it, or with none to the class after
it. The port pointer moves to the next backlogged port after it, whose visit starts at
its first backlogged class at or after its class pointer. Packets that arrive later do
not change these choices. With no port backlogged the scheduler is idle, and the first
packet to arrive makes its queue the current one at its enqueue, whether or not the
decision queue has room.

Because every quantum covers the largest packet, a new visit always sends at least one
packet, a packet at an empty queue goes on its first visit, and a deficit never exceeds
65,535. Because an interrupted class visit resumes without a new quantum, each class gets
its quantum once per visit of its own whatever the port quantum. When one queue holds all
the traffic, its visits follow one another without a lost decision, so the slice sends a
packet every two cycles.

Pipeline. A decision takes exactly two cycles. In the first, the regfile entry of the
current queue is read, and the head length, the round-robin picks and the backlog flags
are registered. The head is taken as the queue will hold it after that edge, so a packet
enqueued or a link that lands in the same cycle is seen, and no dequeue can fall in a read
cycle. In the second, the regfile output is compared and updated against *L*,
the next class and port are chosen, and the deficit is written back with ``wmask_in``
on bits 31:16 only. The next decision reads in the following cycle, so it sees the
write. A configuration write of a class quantum uses the write port in the first cycle
of a decision (or any cycle while idle), with ``wmask_in`` on bits 15:0 only. If it hits
the entry being read at that edge, the second cycle takes the new quantum from the write
(the bypass of the write in flight). A configuration read uses the read port while the
pipeline does not.

Each decision goes into a two-entry queue: the offer register and one decision behind
it. While both are full, the scheduler waits. When the scheduler is idle and a packet
arrives at an empty queue, the queue is chosen at its enqueue and read at once, so the
offer follows the enqueue by two cycles.

Read-out
~~~~~~~~

A take loads the offer into the reader. The reader reads one word per cycle, first from
the offer's first cell, then from each next cell in its descriptor, and drives the
read-out register, as timed in :doc:`interface`. It fetches descriptors ahead of the
words, so that a lost cycle at a regfile port never delays a word. Each cell is freed
once its last word is read.

Pass-through
~~~~~~~~~~~~

Two register stages carry ``pt_in`` to ``pt_out``: the first in a strip at the west end
of the slice and the second at the east end. The data registers load only when the
valid bit is set, through a clock gate, and none of them is reset.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``uplink_arbiter``
     - Deficit round-robin over the slices, with min and max token buckets, assigning
       each packet to an uplink
   * - ``uplink_mux``
     - Two 8-to-1 multiplexers of the read-out buses onto ``up0`` and ``up1``, and the
       output registers
   * - ``uplink_credit``
     - One credit counter per uplink
   * - ``axi_lite_slave``
     - AXI4-Lite slave in the AXI domain and the handshake to the core domain
   * - ``config_bus``
     - Top registers, and the per-slice configuration requests and responses
   * - ``reset_sync``
     - The synchronizers of both resets and the slices' reset register

Uplink arbiter
~~~~~~~~~~~~~~

The arbiter takes at most one packet per cycle, and raises ``take`` from a register.
A slice is *ready* in a cycle when its offer is valid, it was not taken in the cycle
before, its read-out will be free when the packet's first word comes, and its max
bucket holds a positive number of tokens. An uplink is *free* when its current packet
ends before a packet taken now would start.

The deficit round-robin runs in rounds. Each slice has a deficit ``Ds`` (16 bits), a
flag saying that its visit is in progress and a flag saying that it has had its quantum
in this round. A ready slice *can go* if ``Ds`` covers its offered length (its visit
goes on), or if it has not had its quantum in this round (a new visit, which adds ``Qs``
to ``Ds``). A visit carried over from an earlier round therefore still gets this round's
quantum once ``Ds`` no longer covers the offer, and ``Ds + Qs`` fits 16 bits. Among the
slices that can go, those whose min bucket holds a positive number of tokens come first,
and within each group the first in round-robin order after the slice chosen last is
chosen. One pointer serves both uplinks.

When an uplink is free and some slice is ready but none can go, a new round begins in
that cycle: slices with no offer lose their deficit, every slice may have its quantum
again, and a packet is chosen in the same cycle. A slice that is held, or was taken in
the cycle before, still shows the packet already charged, and the round leaves its
deficit alone.

A slice whose visit is interrupted, because its read-out is busy, its max bucket is
empty or the other uplink was chosen, keeps its deficit and resumes its visit without a
new quantum. One slice can fill only one uplink, so two visits can be in progress at
once.

A chosen packet is given to a free uplink, uplink 0 when both are free. If the uplink
holds credits for all the packet's words, the take is raised at once. Otherwise the
uplink keeps the packet and waits for its credits, the slice is held for it, and the
uplink is given no other packet meanwhile.

Each token bucket holds a signed count in 1/1,024 byte. In every cycle it gains its
rate but never holds more than its burst. A packet subtracts its length from each of its
slice's buckets that holds a positive count in the cycle of the take. A bucket at zero or
below is not charged, so it never falls below minus one packet. Over *W* cycles a slice
therefore takes at most ``rate * W / 1024`` bytes plus its burst and one packet, and a
backlogged slice that the arbiter never leaves waiting at a full bucket takes at least
``rate * W / 1024`` bytes less its burst and one packet. After a core reset, each bucket
holds its burst.

Uplink credits and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress register, admission and enqueue
     - 2
   * - Class decision, read at the enqueue, into the offer register
     - 1
   * - First four words out of the write buffer
     - 2
   * - Arbitration into the ``take`` register
     - 1
   * - Reader start, bank read and read-out register
     - 3
   * - Uplink multiplexer and output register
     - 1
   * - Worst alignment of the arbiter's round and the uplink
     - 2
   * - Total
     - 12, against a bound of 14

AXI slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave accepts a write after both its address and data handshakes, and a read
after its address handshake. It then raises a request level to the core domain, holding
the address and data, and waits for the core's acknowledge level. The core serves the
request once (top register, or a slice over its configuration bus), raises the
acknowledge with the response, and lowers it after the request falls. Both levels last
at least one AXI cycle, so each side sees the other's edge exactly once.

After an AXI reset the slave accepts nothing until the core's acknowledge is low, and
then no access is outstanding in the core. While the core domain is in reset or
initializing, the slave refuses with ``SLVERR`` any access it has accepted and accepts no
new one. The core's ready level is registered in the core domain and read by the AXI
domain as a level.
