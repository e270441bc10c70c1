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

The slices stand 11.0 um apart in each row, and the spine between them is sized from the
wiring that it must carry, as below. The die follows from the two rows and the spine.

The slices block M1 to M6 and M7 runs north to south, so every east-west signal of the
top runs in the spine on M2, M4 and M6. The uplink multiplexer sits near the middle of
the second column, where its output bus to the west end and the read-out buses of the
first column meet those of the third and fourth. The table counts the busiest cut, just
west of the multiplexer, and rounds each group up where the pins' positions decide it.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Signals across the worst cut
     - Count
   * - Read-out of four slices (data 256, valid, SOP, EOP, bytes 5, port 3, class 3,
       error, uplink), eastward
     - 1,088
   * - Uplink output buses (data 256, valid, SOP, EOP, bytes 5, slice 3, port 3,
       class 3, error), both uplinks, westward
     - 548
   * - Offers and next offers of four slices (valid and a 14-bit length each)
     - 120
   * - Takes of four slices and the take's uplink
     - 5
   * - Configuration: the shared request (write, address 12, data 32), and four stages'
       request, acknowledge, error and read data (35 each)
     - 185
   * - Four scan chain hops of 8 bits, four slice resets, ``test_mode`` and ``scan_en``
     - 38
   * - Total
     - 1,984

The horizontal tracks per micron of spine are counted from the technology LEF and the
core grid. M2 has seven tracks in each 270 nm row, one of them under the supply rail, and
counts at half, since the spine's cells reach their pins on it: 11.1 per um. M4 gives
20.8 (pitch 48 nm). M6 gives 15.6 (pitch 64 nm), less 2.2 under the core grid's straps:
13.4. That is 45.3 tracks per micron, and at a use of 60% the worst cut needs 1,984 /
(0.6 x 45.3) = 73 um of spine. The floorplan stage takes 76 um at least, for a use of
58%, or more where the spine's cells at 45% density need it. The configuration registers
are not held to one region: in the first full pass, a region of 50 um in the middle of
the spine held the configuration bus and the AXI slave and gave half of global routing's
overflow.

A read-out merged beside each column, with each uplink's data carried west as a chain of
registers, would cut the read-out's share of the worst cut from 1,636 to 548 signals.
It costs a cycle, which would bring the planned empty-queue latency to 14, the bound
itself, and it is not built while the spine above routes.

Power grid
~~~~~~~~~~

The supply enters only at the bumps. The top carries it down through an M9 and M8 mesh to
M7 straps that run over the whole die, and from M7 into the slices' M6 straps, which are
the slice's supply pins. Inside a slice, M6 feeds M5 straps, which reach the macros' M4
pins and, through via stacks, the M1 and M2 rails of the rows. M8 and M9 carry nothing
but the supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Vias to the layer below
   * - Slice
     - M1, M2 rails
     - horizontal
     - 0.018
     - 0.54
     - M1 to M2 along the rail
   * - Slice
     - M5 over the rows
     - vertical
     - 0.12
     - 5.4
     - a V2, V3 and V4 stack at each rail
   * - Slice
     - M5 over the macros
     - vertical
     - 0.312
     - 2.7
     - V4 of 5 cuts at each M4 pin of the macro
   * - Slice
     - M6, the pins
     - horizontal
     - 0.16
     - 2.7
     - V5 of 10 cuts (4 over the rows) at each M5 strap
   * - Top
     - M1, M2, M5 and M6 in the spine
     - as in the slice
     - 0.018, 0.12, 0.288
     - 0.54, 5.4, 5.4
     - as in the slice, stopped 1 um from the slices
   * - Top
     - M7
     - vertical
     - 0.544
     - 1.8
     - V6 of 2 x 7 cuts at each M6 strap of a slice, 4 x 7 in the spine
   * - Top
     - M8
     - horizontal
     - 2.0
     - 6.25
     - V7 of 26 x 7 cuts at each M7 strap
   * - Top
     - M9
     - vertical
     - 2.0
     - 6.25
     - V8 of 17 x 18 cuts at each M8 strap

The V6 cuts stand 0.078 um apart and the V8 cuts 0.114 um apart, because pdngen's default
arrays break the deck's cut spacing there. 2 um is the widest strap that M8 and M9 allow,
and 1.125 um between straps is above the 1 um that the deck asks between long wide wires.
The grid stages take these sizes from the settings of each level (``SLICE_GRID_*``,
``TOP_M7_*`` and ``TOP_MESH_*``).

The slice's abstract keeps its M6 straps as pins, and the top's M7 straps pass over every
slice. A macro grid of the top on ``ibuf_slice`` puts a V6 array at every crossing of an
M7 strap with a slice's M6 strap of the same net, about 7,700 crossings for each slice
and net. The spine's rails and its M5 and M6 straps stop 1 um from the slices, so no top
metal below M7 enters a slice.

Bump map
^^^^^^^^

The bumps form one array at a 50 um pitch, centred on the die, with as many rows and
columns as the die holds (8 by 19 on a die of 956.9 by 421.2 um, 76 bumps of each net).
VDD and VSS alternate in a checkerboard, VDD where the row and column numbers add up to
an even number. Each pad is 20 um wide. The floorplan stage writes the map, and the grid
stage reads it.

The grid stage sets the offsets of the M8 and M9 straps from the first bump row and
column, so that every bump centre lies midway between a VDD and a VSS strap. The 50 um
pitch is a whole number of half mesh pitches, so every pad of either net then covers
exactly three straps of its own net across its whole width, and the stage stops if any
pad covers a different number. Each covered strap gets a supply pin as high as the pad.
The feed points for sign-off (``signoff/ibuf_top.bumps.toml``, written by the grid stage
and compared with ``make flow-bumps-check``) stand on each covered strap at the pad's
centre and 1 um inside its two edges, since the pad holds the strap at its voltage along
its whole height: 9 points a bump, 684 for each net.

Derivation
^^^^^^^^^^

The limit is 3% at 1.25 times the workload's power, so 2.4% at the workload's own power,
at which sign-off analyses each level. Sign-off draws power at the typical corner, where
the supply is 0.70 V. The drops of the two levels add at every slice placement.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Quantity
     - Arithmetic
     - Value
   * - Drop at the workload's power
     - 3% / 1.25 x 0.70 V
     - 16.8 mV
   * - Slice share, top share
     - 0.4% and 2.0% of 0.70 V
     - 2.8 mV, 14.0 mV
   * - Slice current
     - 111.5 mW / 0.70 V
     - 159 mA
   * - 256x128 SRAM
     - 5 mW + 2.4 mW clock (1.345 pJ an edge at 900 MHz), over 16.7 x 84 um
     - about 8 mW, 11 mA
   * - Register file
     - 2 mW + 2 x 2.4 mW for its read and write clocks, over 8.4 x 28 to 33.6 um
     - about 7 mW, 10 mA
   * - Current per rail of the chip
     - (8 x 111.5 mW + an assumed 60 mW in the spine) / 0.70 V, over 76 bumps
     - 1.36 A, 18 mA a bump
   * - Current per bump over a slice
     - 159 mA / 38,400 um2 x 5,000 um2 of one net's bump
     - 21 mA

Resistances are the platform's, which the flow writes into the database: M5 0.463, M6
0.380 and M7 0.401 ohm a square, 11.8 ohm a V4 or V5 cut, 8.2 ohm a V6 or V7 cut and
6.3 ohm a V8 cut. The platform gives M8 and M9 none, and 0.4 ohm a square is used for
both, as in sign-off.

A register file sets the slice's grid. It has a quarter of an SRAM's area for nearly the
same current, under three M5 straps of the macro grid. The current leaves a strap through
V4 into the macro's pins and enters it through V5 from every M6 pin that crosses it, so
the worst point lies midway between two M6 straps. For the 64x64 register file (28 um
high, 54 V4 arrays of each net):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Part of the path
     - 0.12 um straps, M6 every 5.4 um
     - 0.312 um straps, M6 every 2.7 um
   * - Current along a strap
     - 10 mA / (3 x 28 um) = 119 uA/um
     - 119 uA/um
   * - M5 strap, i r L\ :sup:`2` / 8
     - 119 uA x 3.86 ohm/um x 5.4\ :sup:`2` / 8 = 1.7 mV
     - 119 uA x 1.48 ohm/um x 2.7\ :sup:`2` / 8 = 0.16 mV
   * - V5 at each crossing
     - 0.64 mA x 11.8 / 2 ohm = 3.8 mV
     - 0.32 mA x 11.8 / 10 ohm = 0.38 mV
   * - V4 into the macro
     - 10 mA / 54 x 11.8 / 2 ohm = 1.1 mV
     - 10 mA / 54 x 11.8 / 5 ohm = 0.44 mV
   * - Worst drop
     - 6.6 mV
     - 1.0 mV

Sign-off measured 4.5 mV (VDD) and 5.0 mV (VSS) on the first grid. Scaled by the ratio of
the two sums, the new grid gives about 0.7 to 0.8 mV (0.1%). The rows need little. With the
M1 and M2 rails in parallel (28 ohm/um) fed every 5.4 um, five times the mean density
of the logic (2.6 uA per um of rail) drops 0.26 mV, so the M5 straps over the rows keep
their pitch and leave M5 to the signals.

At the top the drop is set by the spread from the bumps through the mesh. Each net's
mesh acts as a sheet of 0.4 ohm x pitch / width in each direction: 2.5 ohm a square with
the first mesh (1.6 um straps every 10 um) and 1.25 with 2 um straps every 6.25 um, the
least that the width and spacing rules allow. M7 every 1.8 um adds 1.33 ohm a square in
parallel along y, and gives 444 V7 arrays for each bump's 5,000 um2, against 93 with M7
every 5.4 um. The first mesh also put a VDD pad over three VDD straps and a VSS pad over
two that lay within 10 um of its centre, so VSS had fewer feed points in a narrower patch.
The mirrored mesh gives both nets the same three straps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst top drop over a slice, at the workload's power
     - VDD
     - VSS
   * - First grid, sign-off's ir check on the routed top
     - 28.0 mV
     - 44.0 mV
   * - First grid, estimate
     - 20.8 mV
     - 24.7 mV
   * - M7 every 2.7 um, slice pins 0.288 um wide, estimate
     - 12.9 mV
     - 12.7 mV
   * - This grid, estimate
     - 10.8 mV (1.54%)
     - 12.2 mV (1.74%)
   * - This grid, placed top with an assumed 60 mW over the spine's cells, estimate
     - 10.9 mV (1.56%)
     - 12.3 mV (1.76%), slice 1
   * - This grid, sign-off
     - not run
     - not run

The estimates come from OpenROAD's ``analyze_power_grid`` on the top's grid stage, with
111.5 mW in each slice and the supply pins under the pads as sources. In that estimate,
halving the M8 and M9 resistance took the worst VDD drop of the 2.7 um M7 grid from 12.9
to 9.1 mV, and halving M7 and the V6 to V8 cuts took it to 11.6 mV, so the mesh carries
most of the drop. The spine's own power adds only 0.1 mV. On the first grid, sign-off
read 1.35 (VDD) and 1.8 (VSS) times the estimate, with one feed point on each strap
under a pad where the estimate feeds the strap along the pad's whole height, and two
straps under each VSS pad. With three points on each strap the gap should shrink, but
it has not been measured. At 1.1 to 1.35 times the estimate, the top's share comes to
13.5 to 16.6 mV on VSS, so its 2.0% (14.0 mV) may still be missed, and top and slice
together come to 2.5% to 3.1% at 1.25 times the power. Every drop figure rests on the
SRAMs' typical-only views and is an estimate until sign-off has run on the routed levels.

Global routing checks that the supply leaves the signals their tracks. On the placed
slice, with the slice stage's settings and 20 extra iterations, the first grid left 141
overflowing edges and this grid 165, all at the pass-through strips' south corners, with
0.3% more wire. 0.288 um M6 pins at the same pitch left 1,307 there, so the pins are
0.16 um wide. On the placed top, the first pass of the top stage's routing left 7,982
overflowing edges with M7 straps every 5.4 um as in the first grid, 7,700 with M7 every
2.7 um on the same placement, and 7,516 with this grid on its own placement, all of them
on M2, M4 and M6. M7 keeps 0.62 million of its 1.37 million units of resource, of which the
router used none.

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

Registers start at random in gate-level simulation, and until the core reset has passed the
synchronizer and the reset registers, a slice can see a low pulse of up to three cycles
while the top's logic is still unknown. The slice's assertions therefore judge nothing until
its reset has been low in eight cycles, the shortest reset that :doc:`interface` allows,
and has risen again. The testbenches judge the outputs only from the first cycle after the
reset has reached the logic behind them.

The effects of each reset are listed in :doc:`interface`. In short, a core reset empties
the slices and returns all configuration to defaults, and an AXI reset touches only the
AXI channel logic. The egress pass-through registers have no reset, because the bus
belongs to the egress block, which expects it to keep running.


Slice clock tree
~~~~~~~~~~~~~~~~

The slice's tree is built from ``BUFx12`` buffers on the M5 wire estimate, with the
macros' clock pins taken off before the build and hung back 50 ps ahead of the registers'
mean, so that the read data of the SRAMs and register files has the time that their
clock-to-output takes. Gated branches are delayed to within 15 ps of the free registers,
and a leaf that comes more than 30 ps after the median is fed from an earlier net nearby.
The port budgets count from the registers' mean arrival, so a register that captures a
late input or launches an early output is given its own offset:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Registers
     - Offset
     - Reason
   * - West pass-through stage (its clock gate's branch)
     - about 55 ps early at the fast corner (goal 80 ps)
     - The egress bus's inputs may change at the mean arrival, so their hold is bought
       with the clock in place of about 500 hold buffers in the strip's south end
   * - The reader's start registers that the take reaches (word count, descriptor and
       prefetch flags, uplink)
     - about 55 ps late
     - The take arrives 650 ps after the mean, and these registers launch nothing urgent
   * - The offer registers, the next offer's ``offer_next_valid`` and length, and
       ``in_ready``'s first registers
     - about 55 ps early (goal 80 ps)
     - Their outputs must leave within 198 ps (offer and next offer) and 578 ps
       (``in_ready``) of the mean. The take reaches the offer and next-offer registers in
       about 340 ps with setup.

The figures are from the tree of run slice-close-7e. The slow corner's lead of the west
stage comes out near 140 ps, which the egress inputs' setup budget of 666 ps easily
leaves. A lead is reached by feeding the clock gate or a new leaf buffer from an earlier
tree net, so the wire to it is long, and global routing's parasitics take part of it
(in run slice-close-7d a lead of 44 ps after the tree left 422 egress inputs short of
hold again). The goal is set above the lead that hold needs for that reason.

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

``in_ready`` is formed from the resets, the initialization, the SOP and EOP flags of the
input register and the writer's state. It does not wait for the admission decision, because the threshold and
free-list compares start from registers that capture the MAC inputs late in the cycle and
would leave too little of it for the output budget. A SOP word that carries EOP belongs to
a short packet or an invalid one, since the shortest packet has two words. ``in_ready`` is
therefore low in the cycle in which such a word is judged. An admitted packet is padded
from that cycle on, and a dropped one costs the MAC one cycle. The writer's padding flag
loads the same term. A SOP word that arrives before the packet in front of it has reached
its stated end cuts that packet short. It waits in the input register with ``in_ready``
low while the cut packet is padded to its stated end, and is judged in the cycle after, so
for a SOP word with EOP the low cycle follows the padding.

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
  backlogged class in round-robin order. ``Dp`` and the port visit are left as they are.
- ``Ep < L``: the port visit ends with ``Dp = Ep``, and the scheduler moves to the next
  backlogged port. The class visit of port *p* stays in progress with ``Dc = Ec``, and
  resumes without a new quantum when the port is visited again.

When both ``Ec < L`` and ``Ep < L``, the class visit ends (the second outcome).

A pointer moves when its visit ends, by the backlog at that decision. The class pointer
moves to the next backlogged class of the port after it, or with none to the class after
it. The port pointer moves to the next backlogged port after it, whose visit starts at
its first backlogged class at or after its class pointer. The backlog at a decision holds
every packet enqueued up to its read cycle (see the pipeline below), and packets that
arrive later do not change these choices. A reset clears every deficit, puts the port pointer at port 0
and each class pointer at class 0, and leaves no visit in progress. With no port
backlogged the scheduler is idle, and the first packet to arrive makes its queue the
current one, whether or not the decision queue has room. An arriving packet never takes
the place of a packet that is already waiting.

Because every quantum covers the largest packet, a new visit always sends at least one
packet, a packet at an empty queue goes on its first visit, and a deficit never exceeds
65,535. Because an interrupted class visit resumes without a new quantum, each class gets
its quantum once per visit of its own whatever the port quantum. When one queue holds all
the traffic, its visits follow one another without a lost decision, so the slice sends a
packet every two cycles.

Pipeline. A decision takes exactly two cycles. In the first, the regfile entry of the
current queue is read, and the head length, the port's deficit and quantum, the
round-robin picks and the backlog flags are registered. A port quantum written in that
cycle is registered from the write. The head, the picks and the backlog flags are taken
as the queues will hold them after that edge, so a packet enqueued or a link that lands
in the same cycle is seen, and no dequeue can fall in a read cycle. A packet enqueued in
the second cycle counts as arriving after the decision. In the second, the regfile output is compared and updated against *L*,
the next class and port are chosen, and the deficit is written back with ``wmask_in``
on bits 31:16 only. The next decision reads in the following cycle, so it sees the
write. A configuration write of a class quantum uses the write port in the first cycle
of a decision (or any cycle while idle), with ``wmask_in`` on bits 15:0 only. If it hits
the entry being read at that edge, the second cycle takes the new quantum from the write
(the bypass of the write in flight). A configuration read uses the read port while the
pipeline does not.

Each decision goes into a queue of three entries: the offer, the next offer and the
decision register behind them (see `Read-out`_). The scheduler reads the class table only
while the decision register is empty. No decision is computed in a read cycle, so the
register is still empty when the read's own decision arrives, and the room check needs
nothing but that register. The take therefore does not reach the scheduler. Up to three
packets can be chosen and not yet taken, one more than the top can see. When the
scheduler is idle with no port backlogged and a packet arrives, its queue is chosen at its
enqueue and read at once, so the next offer follows the enqueue by two cycles. Otherwise
the packet is found by a search of the backlog from the pointers in the cycle after its
enqueue, ahead of any later arrival. This happens to a packet enqueued while the decision
register is full, or in the second cycle of a decision that leaves no port backlogged.

Read-out
~~~~~~~~

The read-out holds the two packets that the top can see, the offer and the next offer.
With the scheduler's decision register behind them they form one queue in decision
order.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Register
     - Holds
     - Loads
   * - Offer
     - ``offer_valid``, length, port, class and first cell (the reader works out the word
       count from the length at the take)
     - From the next offer, at an edge after a cycle in which ``offer_next_valid`` is high
       and either ``take`` is high or ``offer_valid`` is low
   * - Next offer
     - ``offer_next_valid``, length, port, class and first cell, with a full flag and a
       written flag
     - Whenever it is empty or moves on: from the decision register when that is full,
       otherwise from the decision being computed, whether or not it is sent
   * - Decision register, in the scheduler
     - Length, port, class and first cell
     - In every compute cycle. It counts as full only when a decision is sent and the next
       offer could not take it at that edge.

The data registers of the next offer and of the decision register load without waiting
for ``send``, so that ``send`` reaches only the full flags and ``offer_next_valid``. A
loaded entry whose full flag stays low is never used.

The written flag is high once the packet's first four words (all of them, for a shorter
packet) are in the cell buffer. ``offer_next_valid`` is a register of its own, loaded with
the full and written flags as they will stand after the edge, because the arbiter judges
the next offer a cycle before it becomes the offer. The written flag is therefore computed
from the write buffer's pending flags after this cycle's bank writes, for one cell. A next
offer whose first words are still pending cannot move, so the lookup checks its own first
cell while it waits, and otherwise the first cell of the packet that would move into it
(the decision register's when that is full, otherwise the new decision's). The cell is
chosen by the registered full and written flags. A next offer whose first words are still
pending holds every entry behind it.

The take must select last. The next state of every next-offer register, of its flags and
of the decision register's full flag is computed twice, for ``take`` low and for ``take``
high, and ``take`` chooses between the two results at the register's input or load
enable. The decision register's full flag is kept in the read-out with the
other two entries' flags. The take reaches only these selects and the reader's start
registers. It passes no compare and never reaches the scheduler, whose room check reads
that full flag.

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
   * - ``config_stage``
     - One register stage of a slice's configuration bus in each direction, placed
       beside that slice
   * - ``reset_sync``
     - The synchronizers of both resets and the slices' reset register

Uplink arbiter
~~~~~~~~~~~~~~

The arbiter takes at most one packet per cycle, and raises ``take`` from a register.
A slice is *ready* in a cycle when its offer is valid (``view_valid``), its ``take`` is
low in this cycle, its read-out will be free when the packet's first word comes, its
max bucket holds a positive number of tokens, and it is not held. An uplink is *free*
when it is not holding a packet and its current packet ends before a packet taken now
would start.

The deficit round-robin runs in rounds. Each slice has a deficit ``Ds`` (16 bits) and a
flag saying that it has had its quantum in this round. A ready slice *can go* if ``Ds``
covers its offered length (its visit goes on), or if it has not had its quantum in this
round (a new visit, which adds ``Qs`` to ``Ds``). A visit carried over from an earlier
round therefore still gets this round's quantum once ``Ds`` no longer covers the offer,
and ``Ds + Qs`` fits 16 bits.

The arbiter chooses among the ready slices in three groups, in this order:

#. Slices whose min bucket holds a positive number of tokens, whatever their deficit
   and round. Their packets are not charged to ``Ds`` and leave the quantum flag alone.
#. Slices with a visit carried over from an earlier round, whose ``Ds`` covers the
   offer while they have not had this round's quantum.
#. The other slices that can go.

In the first group the slice nearest its burst goes first, that is the one with the
least *headroom*, the burst less the bucket's count in whole bytes. A tie goes to the
lower slice number. The order is registered, from the counts as they stand in the cycle
before the decision, so a take reaches it three cycles after its decision. In the other
two groups the first in round-robin order after the slice chosen last is chosen. One
pointer serves both uplinks and all three groups.

When an uplink is free and some slice is ready but none is in the first group and none
can go, a new round begins in that cycle: slices with no offer lose their deficit, every
slice may have its quantum again, and a packet is chosen in the same cycle. A slice that
is held, or whose ``take`` is high in this cycle, still shows the packet already charged,
and the round leaves its deficit alone. A slice whose ``take`` was high in the cycle
before is ready again, because its view registers then hold the packet behind the taken
one, so a slice that streams 64-byte packets is taken every two cycles.

Backlogged slices without min tokens share the uplinks in proportion to their quanta,
because each of them takes one quantum in every round. One slice can fill only one
uplink (32 bytes a cycle, less the padding of its packets), so a slice with a large
quantum can still be sending when the others have spent theirs and a new round begins.
Its carried visit then goes ahead of the new visits, and it misses no round as long as
its share fits its uplink. A slice whose share would not fit takes most of its uplink,
about nine tenths of its words with four times the quantum of three others, because after
its carried visit it goes on in the third group, in turn with the other slices, which can
take the uplink when it frees. The others share the rest in proportion to their quanta.
For example, one slice with twice the quantum of three others takes 2/5 of the bytes,
25.6 bytes a cycle with both uplinks full.

The arbiter decides from registers only. In every cycle it loads view registers for each
slice with the offer that the slice will show in the next cycle, and with the compares
against it. That offer is the slice's next offer when ``take`` to the slice is high or
``offer_valid`` is low in this cycle, and its offer otherwise, as the interface's rule for
the offer states.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Loaded with
   * - ``view_valid``
     - ``offer_next_valid`` or ``offer_valid``, by the choice above
   * - ``view_length``
     - ``offer_next_length`` or ``offer_length``, by the same choice
   * - ``view_covers``
     - The deficit as this cycle's update leaves it is at least the chosen length, and a
       new round in this cycle does not forfeit the slice's deficit
   * - ``view_enough[1:0]``
     - For each uplink, 32 times the credit counter's next value (with this cycle's return
       and this cycle's start) is at least the chosen length
   * - ``nearer``
     - For each pair of slices, whether the first one's min bucket has no more headroom
       than the second's, from this cycle's counts (one register for all slices)

Every path from a slice's offer pins therefore ends at a view register after a select and
one compare. The deficits' and the counters' next values and the forfeit come from the
arbiter's own registers and settle before the offers have crossed the spine. The decision then takes its
valid, cover and credit terms from the view registers, and ``enough`` is the view of the
uplink that the decision chooses. The offer does not change before the edge after its take,
so ``view_length`` in the take's cycle is the taken packet's length, and it serves the
credit start, the read-out count, the token buckets and the credit check of a held packet.

The deficit is still updated in the cycle after the choice, from the registered charge,
``view_covers`` and ``view_length``, to keep the adder and the deficit's clock gate off the
decision. A charged slice is busy in the next cycle, so its view in that cycle is not used,
and the view loaded in that cycle already sees the updated deficit.

The arbiter's outputs are the same, cycle for cycle, as with the compares in the
decision's own cycle. The deficit after this cycle's update is the next cycle's deficit, a
forfeit in this cycle is the one that the next cycle's compare would have masked, and the
counter's next value is the next cycle's count. The counter's register would not do. It
lacks this cycle's start, so a packet could be taken without its credits on an uplink that
took a 64-byte packet in the cycle before. It also lacks this cycle's return, so a packet
whose last credit came in that return would be held for a cycle instead of taken.

A slice whose visit is interrupted, because its read-out is busy, its max bucket is
empty or the other uplink was chosen, keeps its deficit and resumes its visit without a
new quantum. One slice can fill only one uplink, so two visits can be in progress at
once.

When both uplinks are free, a chosen packet is given to the one that holds credits for
all its words, and to uplink 0 when both or neither do. When one uplink is free, the
packet is given to it. If that uplink holds the credits, the take is raised at once.
Otherwise the uplink keeps the packet and waits for its credits, the slice is held for
it, and the uplink is given no other packet meanwhile. Each slice's choice is formed
ahead of the pick from its ``view_enough`` registers and the uplinks' free flags, all of
which come from registers, so only an AND-OR over the slices follows the pick to select
the uplink of the take.

Each token bucket holds a signed count in 1/1,024 byte. In every cycle it gains its
rate but never holds more than its burst. A packet subtracts its length from its slice's
max bucket, and from the min bucket if the first group chose it, when that bucket holds
a positive count in the cycle of the take. In a cycle with both, the gain is capped at
the burst before the length is subtracted. A bucket at zero or
below is not charged, so it never falls below minus one packet. Over *W* cycles a slice
therefore takes at most ``rate * W / 1024`` bytes of its max bucket plus its burst and
one packet. After a core reset, each bucket holds its burst.

A slice that stays backlogged for *W* cycles takes at least ``rate * W / 1024`` bytes
less its burst and one packet of the longest length that any slice sends, when the
conditions below hold. Its min bucket loses tokens only when it is full and the slice is
not taken, and the conditions keep a slice with tokens from waiting that long.

An uplink carries at most ``L / ceil(L / 32)`` bytes a cycle of a packet of *L* bytes
(32 for 64-byte packets, 21.7 for 65-byte packets, 31.9 for 1,500-byte packets). For
each slice with a min rate, take the least of this over the lengths that it sends, and
divide its min rate in bytes a cycle by it, which gives the share of one uplink that the
rate needs. Let *Wmax* be the word count of the longest packet of any slice (47 for
1,500 bytes).

A slice with min tokens waits only behind slices nearer their burst. While it waits its
headroom falls by its rate, and a slice that is taken moves back by its packet's length,
so the waiting slice becomes the nearest. It then goes when an uplink ends its packet,
unless a slice that the lagging order still shows nearer goes first, and that slice can
hold the uplink for one more packet. The wait is therefore at most ``Wmax + 4`` cycles
when no other slice has a min rate, and ``2 * Wmax + 4`` cycles otherwise. After the
wait the slice catches up only at the part of its uplink that its rate leaves free, and
it can be passed over again before it has, so the burst must hold more than the rate
gains in one wait. One and a half times that gain is enough in the reference model.

The bound holds when:

- its burst is at least ``1.5 * rate * wait / 1024`` bytes (1,530 bytes at 20 bytes a
  cycle as the only slice with a min rate, with *Wmax* 47, and 2,940 bytes with other
  slices that have min rates),
- the shares of one uplink that the min rates need add up to at most 1.6, and none
  exceeds 0.95,
- its max bucket allows the rate, and the fabric returns credits as fast as the uplink
  sends.

The margins in the shares are needed because packets are not split and the order is by
bytes, so the slices that lag take turns on the uplinks a packet at a time. They were
found with the reference model over random configurations with every slice backlogged.
With the shares adding up to 1.7 the model already finds configurations that miss the
bound by several packets.

The slice takes its deficit round-robin share on top of its min rate, because it is
chosen by the deficit only when its min bucket is at zero or below, and the min bucket
pays only for packets that the first group chose. Its total is still capped by its one
uplink. For example, a slice with a min rate of 16 bytes a cycle among three slices of
equal quantum, all sending 64-byte packets, takes its 16 and up to a third of the
other 48, at most the 32 bytes a cycle that its uplink carries.

Offer and take timing
~~~~~~~~~~~~~~~~~~~~~

An offer and its take cross the spine in three cycles, each from a register to a
register. In the first, the slice's offer and next offer reach the arbiter's view
registers. In the second, the arbiter decides from its own registers into the take
register. In the third, the take crosses back and selects at the slice's offer registers
and the reader. Each cycle must fit one period less the setup uncertainty, 1,078 ps at the
slow corner, and no cycle lends time to another.

A slice that streams 64-byte packets is still taken every two cycles. In the take's cycle
the view registers load from the next offer, so the decision in the cycle after needs
nothing that the take changes. Registering the offers alone, without the next offer, would
allow one take in three cycles (design review, R19).

The figures below are estimates at the slow corner for slice 0, the farthest from the
arbiter in the placement of top-route-8. The offer's delay to the pin, the spine's wire and
the old decision's 456 ps are from that run. The compare's share of the 456 ps is
estimated from its logic depth, and the take's figures are from top-route-7.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Cycle
     - Step
     - ps
   * - Offer
     - Offer register to the slice's pin, after the top's registers' clock
     - 258
   * -
     - Wire from slice 0 to the arbiter, with repeaters
     - 416
   * -
     - Choice of the offer or the next offer
     - 30
   * -
     - Length compare, and the view register's setup
     - 190
   * -
     - Total
     - 894
   * - Decision
     - View register to its output, and the pick into the take register with its setup
     - 370
   * - Take
     - Take register to its output
     - 90
   * -
     - Wire back to the slice
     - 430
   * -
     - Take to the offer registers and the reader, and their setup
     - 200
   * -
     - Total
     - 720

The clock derates of review finding R27 are not in these figures. They cost 121 ps over
the two cycles of the old loop in top-route-7, about 60 ps a cycle, which would leave
about 120 ps in the offer cycle and about 300 ps in the take cycle. The registers that the
offers reach no longer need a later clock than the top's others, so the tree stage delays
none of them.

The slice's constraints keep the offer and the next offer within 198 ps of the clock and
the take's own path within 395 ps with its setup, counted from the registers' mean clock.
The take no longer reaches the class pointers, but it still ends at the offer registers
and at the next offer's ``offer_next_valid`` and ``offer_next_length``, which drive pins and
are clocked about 55 ps early (see `Slice clock tree`_). Their share of the take is
therefore about 340 ps with setup, and the margin is small. In slice-close-2 the take to
the offer's word count met 395 ps by 32.9 ps, which would be about -22 ps with the early
clock and the select of the next offer added, and in slice-close-7e the take to the
reader's word count missed by 68.9 ps. This is why the take only selects between two
prepared next states. The reader's start
registers, which drive no pin, keep their late clock.

The scheduler's ``send`` now reaches the ``offer_next_valid`` register in a compute cycle
that finds the next offer empty, for example a 64-byte packet at an empty queue. Its path
is the class table's read data, the 16-bit class compare, ``send``, the full flag and the
AND with the written flag, ending at a register clocked about 55 ps early. In slice-close-8
the queue state's registers, which ``send`` reaches through its fan-out to every queue,
missed by 58.8 ps on the normal clock. The fan-out is estimated at about 80 ps and the two
gates after ``send`` at about 25 ps, so this path is expected to miss by about 60 ps
(estimate) until the compute cycle itself is shortened. The next offer's data registers
load without ``send`` and are not on this path.

Uplink credits and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress register, admission and enqueue
     - 2
   * - Class decision, read at the enqueue, into the next offer
     - 1
   * - First four words out of the write buffer
     - 2
   * - Next offer into the arbiter's view registers
     - 1
   * - Arbitration into the ``take`` register
     - 1
   * - Reader start, bank read and read-out register
     - 3
   * - Uplink multiplexer and output register
     - 1
   * - Worst alignment of the arbiter's round and the uplink
     - 2
   * - Total
     - 13, against a bound of 14

The view registers' cycle counts only where the write buffer, and not the decision, is the
last step before the offer, because the written flag must be registered before the arbiter
sees it. A packet whose first words are still being written when its decision arrives
therefore reaches the uplink a cycle later than before. A 64-byte packet, whose two words
are written by then, is not delayed. The latency run measured 11 cycles before this change, so 12 are expected.

AXI slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave accepts a write after both its address and data handshakes, and a read
after its address handshake. It then raises a request level to the core domain, holding
the address and data, and waits for the core's acknowledge level. The core registers the
level, address and data before it decodes them, so the decode and the registers' write
enables start beside the configuration bus and not at the AXI slave. The core serves the
request once (top register, or a slice over its configuration bus), raises the
acknowledge with the response, and lowers it after the request falls. Both levels last
at least one AXI cycle, so each side sees the other's edge exactly once.

After an AXI reset the slave accepts nothing until the core's busy level is low. That
level is high from the core's acceptance of a request until its acknowledge falls, so
once it is low no access is outstanding in the core. While the core domain is in reset or
initializing, the slave refuses with ``SLVERR`` any access it has accepted and accepts no
new one. The core's ready level is registered in the core domain and read by the AXI
domain as a level.

Each slice's configuration bus passes through a ``config_stage`` placed beside that
slice's configuration pins, so every wire across the spine runs from a register to a
register. The bus sends the stage a request for one cycle with the write flag, address
and data. The stage registers them, raises ``cfg_valid`` and holds the request until the
slice's ``cfg_ack``. It sees ``cfg_ack`` directly, so ``cfg_valid`` is low in the cycle
after the acknowledge, as the slice's configuration interface requires. The stage
registers the acknowledge, error and read data and returns them to the bus a cycle later.
The bus has one slice access outstanding at a time and takes the response from the stage
that it addressed. A core reset clears the stage's request with the bus's, so no access
accepted before the reset reaches a slice after it. A slice access takes two cycles more
than the slice's own acknowledge, which the AXI handshake absorbs.
