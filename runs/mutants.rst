Mutant survivors after the RTL freeze
=====================================

Sign-off's mutant draw on the RTL of commit ab3ebd5 left three survivors at the slice and
seven at the top (whose bench contains the eight slices). Each was worked through by hand on
a copy of the RTL. An equivalent mutant was also run side by side with the original design on
the same inputs, through every run of the bench, comparing every output in every cycle. That
comparison is simulation evidence, not a proof. A harness fault on ``ro_bytes`` gave 1,152
mismatching output cycles, so it does see a difference.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Survivor
     - Mutation
     - Verdict
   * - slice 15
     - ``u_scheduler.first_data[2]`` stuck at 1 on the decision register's hold path
     - Equivalent. The register is empty in every compute cycle, since a read needs room and
       a compute cycle follows its read. Without a send it stays empty, and the next send
       writes all 29 bits. Every reader is gated by the valid bit.
   * - slice 102
     - ``head_present`` stuck at 1 in the class table's write enable
     - Equivalent. A compute cycle always has a present head, which an RTL assertion checks
       in every run.
   * - slice 109
     - ``reader_wants`` of list 1 stuck at 1 in the descriptor read enable
     - Equivalent. Every client samples the read data only in the cycle after its own
       granted read, so the extra reads land in cycles that nobody samples.
   * - top 11
     - ``axi.cut`` stuck at 0 in the slave's waiting state
     - Survives. After a cut, an access held behind it gets its ``SLVERR`` one AXI cycle
       earlier. The interface gives no latency for that answer, so no test from the
       specification can kill it.
   * - top 12
     - a bucket's ``positive`` flag reset to 1
     - Equivalent. The wrong value shows for one cycle after the arbiter's reset, while every
       slice is still in reset and offers nothing.
   * - top 91, 104, 107
     - ingress ``start``, and the queue state's ``enqueue && single`` stuck at 1
     - Equivalent. Each corrupts a field only while its valid flag is low, and the field is
       reloaded before the flag rises.
   * - top 101
     - one write enable of a free list's cache inverted
     - Killed by the new run ``top:refill``.
   * - slice 17 (draw below)
     - ``reset_n`` inverted in the reset of port 4's class pointer
     - Killed by the new pointer check in ``slice:reset``.

Survivor 101 is a real fault that the bench missed. When a cell is freed into the cache in the
same cycle as another is allocated from it, the mutant also copies cache entry 3 into entry 2.
That matters only after a list has run empty and refilled from freed cells: a free cell is
lost and a cell that still holds a packet is allocated again. No run emptied a list, refilled
it under allocation and emptied it again.

``top:refill`` does that from port behaviour alone. Every slice receives only 64-byte packets
into one queue behind an empty max bucket, so all 512 cells fill (``FREE_CELLS`` = 0,
``RX_PACKETS`` = 512). Two slices at a time then get both uplinks for 300 cycles while
packets keep arriving at 140% of line rate, are held and fill again. The run ends with a full
drain and checks every word and counter. It takes about 8,100 cycles. Applied in turn to each
of the 32 free lists, the mutant was caught by ``top:refill`` every time, and the other ten
runs still passed. A draw of the top with the new run gave:

::

   all:     28 of 30 caught; survivors 11 and 12
   control: 17 of 20 caught; survivors 91, 104 and 107 (16 of 20 before)

The kill depends on the read-out's timing. A load of 130% instead of 140% caught the mutant in
only 28 of the 32 lists, so an RTL change that moves the read-out could make the run miss it
without failing. The run was not simulated on the gate-level netlists, and no equivalent
mutant was proved formally.

Draw on the revised RTL
-----------------------

The revision of the top (configuration stages, the arbiter's split deficit update and
parallel picks, registered lengths, the uplink gates' announced word counts, the core's
register of the AXI request and the multiplexers' reset from the synchronizer's second
stage) and the slices' assertion guard move the draw. The draw of ``make test-mutants`` on
the revised RTL left these survivors:

::

   slice: 15, 102, 109 (the same mutations as above)
   top all:     10, 14 (axi.cut, was 11), 15 (a bucket's positive reset, was 12)
   top control: 91, 105, 108 (ingress start and enqueue && single, were 91, 104, 107)

Survivor top 10 is new. It inverts bit 8 of the first register of uplink 1's announced word
count. It is equivalent at the ports. The gate's enable also holds while the last cycle had
a word, so from a packet's second word on the count does not decide the load, and for the
first word any count of one or more opens the gate. A count made larger only loads zeros in
more idle cycles. The multiplexer's RTL assertion would see the count of a packet over 255
words cut short, but the mutant draw runs the testbench without assertions. This was worked
out by hand and not simulated.

Class pointers through a reset
------------------------------

The draw moved with the change that lets the take select the scheduler's pointers last, and
it left a fourth slice survivor on that RTL. Survivor 17 inverts ``reset_n`` in the reset of
port 4's class pointer, so the pointer keeps its value through a reset. An arrival at an
idle scheduler sets the pointer of its port, so a stale pointer shows only when a port's
visit starts from it at a port move or a search. No run started such a visit after a reset
with a backlog that tells a stale pointer apart from class 0.

The plan's section on the scheduler now gives the state after a reset (pointers at 0, no
visit in progress), and ``slice:reset`` checks it twice. Class 2 traffic on every port
leaves each class pointer at class 2 or 3, and ``rst_n`` is held low for 8 cycles in
mid-packet. After initialization, four packets of one port (port 0, then port 7) hold the
decision queue while classes 3 and 1 of the other seven ports arrive. The reference model
checks every offer, so each of those ports must start at class 1. The result was the same
from power-up values of all zeros, all ones and two random seeds. The run takes 2,973 cycles
instead of 1,805. A copy of the RTL without the class pointer reset fails it, and so does
the mutant:

::

   no class pointer reset: FAIL cycle 2306: offer 5 of queue 11 (64 bytes) breaks the round-robin order, expected queue 9 (64 bytes)
   mutant 17:              FAIL cycle 2318: offer 11 of queue 35 (64 bytes) breaks the round-robin order, expected queue 33 (64 bytes)

.. list-table::
   :header-rows: 1

   * - Slice draw
     - Before
     - After
   * - all
     - 28 of 30, survivors 4 and 17
     - 29 of 30, survivor 4
   * - control
     - 18 of 20, survivors 102 and 109
     - 18 of 20, survivors 102 and 109

Survivors 4, 102 and 109 are the mutations listed above as 15, 102 and 109. The draw moved
again with the registered port deficit of commit 7ac87ce, which numbers the class pointer's
reset 18. On the RTL of commit c427aac, with the new check, the slice draw leaves survivors 15,
102 and 109 (all 29 of 30, control 18 of 20), and the top draw on commit 3683a75 left the
survivors listed above (top 10, 14, 15, 91, 105 and 108). A deeper decision
queue would let the held port's decisions all go before the other ports fill, and the check
would then fail on a correct design rather than pass without judging. The check was not run
on the gate-level netlists.

Ingress lookups side by side
----------------------------

The draw of ``make test-mutants`` on commit d3bf1c6, whose ingress looks up the queue from
the pins and from the held word side by side, left the same mutations as survivors: slice
15, 102 and 109, and top 10, 14, 15, 91, 105 and 108 (top 91 is the ingress's ``start``
stuck at 1, now on line 331). Line and branch coverage came to 100% and 98.8% in the slice
and 100% and 98.8% in the top.

Next offer and arrivals at a departing queue
--------------------------------------------

The next-offer register and the arbiter's view registers moved the draws again. The slice
draw on the RTL of commit cb17346 gave 28 of 30 (all) and 19 of 20 (control):

::

   survivor 17 (all): rtl/slice/queue_state.sv:100: 'enqueue && single' inverted as the condition of 'end else if (enqueue && single) begin', in the logic of u_queue_manager.g_queue[5].u_queue.head_cell
   survivor 22 (all): rtl/slice/queue_state.sv:123: u_queue_manager.g_queue[22].u_queue.enqueue inverted in 'enqueue && count == 10'd2', in the logic of u_queue_manager.g_queue[22].u_queue.next_valid
   survivor 105 (control): rtl/slice/scheduler.sv:252: u_scheduler.head_present stuck at 1 in 'compute & head_present', in the logic of u_scheduler.table_write_enable

The top draw of the same RTL (before commit cb17346, which changed only the slice testbench)
left 10, 14, 91, 105, 109 and the new survivor 107, ``u_readout.own_written`` stuck at 1 in
``rtl/slice/readout.sv``. Survivors 10, 14, 91, 105 (slice and top) and 109 are the mutations
argued above.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Survivor
     - What changes at the ports
     - Test
   * - slice 17
     - When the only packet of a queue goes in the cycle in which the next one is enqueued,
       the new head keeps the first cell of the packet that left. That packet's cells are
       read out again under the new packet's length.
     - ``slice:queues``
   * - slice 22
     - A decision that leaves one packet in the queue marks a next packet that does not
       exist, and one that meets an arrival loses the arrival as the next packet. The first
       corrupts the head at a later departure that meets an arrival, the second leaves a
       packet that is never offered.
     - ``slice:queues``
   * - top 107
     - A next offer whose first words are still in the write buffer becomes valid in the
       cycle after it is loaded. When the reader holds a bank that one of those words needs,
       the packet is offered, and at the top taken, a cycle early.
     - ``slice:next_offer``, ``top:latency``

Both queue survivors need a departure and an arrival on one queue in one cycle, with one or
two packets in the queue. ``slice:queues`` placed its single take one to three cycles after
the first of two packets, which reaches the queue's decision only after the first arrival,
so a queue of one packet never met an arrival. The run now also starts with no packet
waiting behind the three held decisions, sends three packets in a row for each take and
places the take one to five cycles after the first SOP.

For the next offer, ``slice:next_offer`` takes a lone 1,500-byte packet and starts a second
one at twelve phases near the end of its read-out, and ``top:latency`` does the same in
slice 2 before its other trials. The bench works out from the bank rule of the cell buffer
when the new packet's first four words can all be written: word *i* in cycle SOP + *i* + 2 at
the earliest, and never in a cycle in which the reader uses its bank (word *k* of a packet
taken in cycle *t* is read in cycle *t* + 1 + *k*). Every packet of these trials has 24 cells,
so each starts on list 0. The next offer must not show the packet before that cycle, and at
the top its first word must not be on an uplink less than six cycles after it. Both benches
fail when no phase delays a first word, so a change of the read-out's timing cannot make the
trials pass without judging.

Results and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ibuf_slice.toml --only design,bench`` on commit d8142e2 (the RTL of
edf489b) passed 12 of 12 runs. In every phase of ``slice:next_offer`` the next offer came
exactly in the cycle that the bank rule gives, and one phase of twelve made a first word wait:

::

   next_offer: phase 0: SOP in cycle 1364, first four words written by cycle 1371, next offer in cycle 1371
   next_offer: phase 1: SOP in cycle 1599, first four words written by cycle 1605, next offer in cycle 1605
   next_offer: 1 of 12 phases delayed a first word behind the reader

A clean-clone run of ``make test`` on commit 6f7d226 then ran both draws with the new
checks. The slice gave 28 of 30 (all) and 19 of 20 (control) with survivors 17, 22 and
105 unchanged, so the longer ``slice:queues`` run does not reach the departure and arrival
in one cycle that 17 and 22 need, and both stay open survivors that need a better test. The
top gave survivors 10, 14, 91, 105 and 108, the mutations argued above, and no longer draws
107. The top's ``design,bench`` passed 15 of 15 runs on the same RTL, with an empty-queue
latency of 12 cycles, 2.0 words per cycle from two slices on 64-byte packets and 1.9987 in
the credits run.

Departures swept over arrivals
------------------------------

Survivors 17 and 22 are now killed by ``slice:queues``, which sweeps one take across two
arrivals at each queue in place of the five keyed takes above. With takes withheld, three
packets of the queue fill the offer, the next offer and the decision register, and none, one
or two packets of the queue wait behind them. Two packets of the queue then arrive back to
back, and a single take is placed in each cycle from five cycles before the first SOP to
2\ *W* + 9 cycles after it (*W* words a packet). The queue is then drained and judged by the
read-out checks, the drain and the admission rule. The bench fails if the takes do not reach
from 3 cycles before the first SOP to 2\ *W* + 5 after it, so a change of the ingress latency
cannot move the sweep off the arrivals without failing.

The take empties the decision register, so the scheduler reads the queue in the next cycle
and takes its head one cycle later. A packet is enqueued two cycles after its SOP word is
accepted. A take in the first SOP's own cycle therefore meets the first arrival's enqueue,
and a take *W* cycles after it meets the second's. Every queue is swept with 64-byte packets
and none, one or two waiting. Classes ``p mod CLASSES`` and ``(p + 1) mod CLASSES`` of each
port *p* are swept again with 65, 128 and 320-byte packets and one or two waiting. That is
4,352 placed takes.

Each mutation was applied by hand to a copy of the RTL, changed only in the named queue
(internal queue 5 is port 1, class 1, which the bench calls queue 9, and internal queue 22
is port 5, class 2, the bench's queue 42). The bench was built with the Verilator options of
the bench check (Verilator 5.046) and run without the RTL's assertions, as the draw runs it.
Both mutants fail exactly where the timing above puts the coincidence:

::

   mutant 17: FAIL cycle 39339: read-out of packet 4133, which is not waiting in queue 9
              queues: queue 9 with 1 waiting failed, take 0 cycles after the first SOP of two 64-byte packets
   mutant 22: FAIL cycle 195238: queues: queue 42 with 1 waiting, take 2 cycles after the first SOP: packet 19884 of queue 42 was never offered

Mutant 17 reads out the departed packet's cells again under the new head's length, and
failed at all four lengths, each time with one packet waiting and the take in the SOP's
cycle. No trial with none waiting failed. Mutant 22 loses the second arrival as the next
packet of a queue of two, which is then never offered, and the queue stays stuck until the
watchdog.

.. list-table::
   :header-rows: 1

   * - ``slice:queues``
     - Before
     - After
   * - Cycles
     - 16,708
     - 282,070
   * - Run time on clean RTL
     - 3.5 s
     - 3.9 s
   * - Mutant 17
     - passes
     - BENCH FAIL, 27 errors, 3.8 s
   * - Mutant 22
     - passes
     - BENCH FAIL at the watchdog, 5.4 s

The queue's packets are now judged by the admission rule after every trial instead of once
at the end of the run, which keeps the run short. On the unmutated RTL all nine slice runs
passed with the same build, taking 9.7 s together, and ``slice:queues`` also passed from a
start of all ones. The bench's keyed take, which no run used any more, was removed after the
mutant runs, so the final bench was run on the unmutated RTL only. The mutant draw itself,
``signoff run --only design,bench``, coverage and the gate-level runs were not run, so the
draw's new survivor count and the time of the longer run on the netlists are still unknown.

The sweep replaced the five keyed takes of the earlier ``slice:queues``, and the next draw
(commit a9b093f, ``signoff run --only mutants``) caught 17 and 22 but let a new survivor
through, 25 (``'land && !head_valid'`` inverted in ``rtl/slice/queue_state.sv``, line 107,
in the logic of queue 4's ``head_valid``), which the keyed takes had caught. The keyed takes
now run again after each queue's sweep. The draw on that bench caught 30 of 30 (all) and 19
of 20 (control), with only the argued survivor 105 left, and the slice's ``design,bench``
passed 12 of 12 runs.

Uplink choice by credits
------------------------

The top draw on the RTL of commit cee64f9, which gives a packet to the free uplink that
holds its credits (R36), left survivors with the same numbers as the draw on the RTL before
it (commit ea34785), 10, 14, 91, 105 and 108. Survivor 10 is a different mutation in the two
draws:

::

   ea34785, survivor 10 (all): rtl/top/uplink_mux.sv:102: mux.gen_uplink[1].words_q[8] inverted (Yosys's $dff, pin Q, bit 8 of 9)
   cee64f9, survivor 10 (all): rtl/top/uplink_arbiter.sv:169: 'ready != 8'd0' stuck at 1, in the logic of arbiter.give

The other four are the same in both draws:

::

   survivor 14 (all): rtl/top/axi_lite_slave.sv:192: axi.cut stuck at 0 in 'answer | cut', in the logic of axi.waiting_q
   survivor 91 (control): rtl/slice/ingress.sv:341: gen_slice[6].slice.u_ingress.start stuck at 1 as the condition of 'if (start) begin', in the logic of gen_slice[6].slice.u_ingress.enqueue_cell
   survivor 105 (control): rtl/slice/queue_state.sv:130: gen_slice[6].slice.u_queue_manager.g_queue[1].u_queue.enqueue stuck at 1 in 'enqueue && single', in the logic of gen_slice[6].slice.u_queue_manager.g_queue[1].u_queue.next_cell
   survivor 108 (control): rtl/slice/queue_state.sv:100: 'enqueue && single' stuck at 1 as the condition of 'end else if (enqueue && single) begin', in the logic of gen_slice[6].slice.u_queue_manager.g_queue[10].u_queue.head_length

Bit 8 of the announced word count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument under "Draw on the revised RTL" that inverting bit 8 of uplink 1's announced
word count changes nothing at the ports is wrong, and so is every later statement above
that counts top survivor 10 among the argued mutations. A packet of exactly 256 words
(8,161 to 8,192 bytes) announces a count whose only set bit is bit 8, so the mutant announces
0 words. When the uplink carried no word in the cycle before, no word is then expected in
the cycle of the packet's first word, so the gate stays shut and the first word is never
loaded. Every other count keeps a set bit after the inversion. ``top:uplink_choice`` sends 8,192-byte packets on
both uplinks, and the draw of cee64f9 numbers this mutation 9 and catches it in that run.

Round-robin order after idle cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 10 of cee64f9 loads the arbiter's register of the slice chosen last in every cycle
in which an uplink is free, not only when a slice is ready. In a cycle with an uplink free
and no slice ready the pick is empty, so the register is cleared and the next choice starts
its round-robin at slice 0 instead of after the slice chosen last. The plan's section on the
uplink arbiter gives the first ready slice after the slice chosen last, so the mutant
changes which packet goes first whenever slices on both sides of the last one become ready
together after such a cycle. It is not equivalent. The deficits keep the byte shares
whatever the order, and ``top:workload`` checks the order only while every slice is
backlogged, when no uplink stands free with nothing ready, so no run saw it.

``top:arbiter`` now starts with three trials of the order after idle cycles. Each trial sends
a 64-byte packet alone from every contender and then from the slice to be chosen last, each
at an idle slice in a cycle that is a multiple of 8. After the last packet has left, one
packet from each contender is sent in the same such cycle, and their first words must reach
the uplinks in round-robin order after the slice chosen last.

.. list-table::
   :header-rows: 1

   * - Slice chosen last
     - Contenders
     - Order of the rule
     - Order from slice 0
   * - 5
     - 2, 6
     - 6, 2
     - 2, 6
   * - 6
     - 1, 4, 7
     - 7, 1, 4
     - 1, 4, 7
   * - 3
     - 0, 3, 5
     - 5, 0, 3
     - 0, 3, 5

The order is judged only when the contenders reach the arbiter in the same cycle. The run
therefore fails unless every lone packet of a trial takes the same number of cycles from its
SOP to ``up_sop``, every contender's SOP is accepted in the planned cycle, and the first
contender taken starts as early as a lone packet. Every lone packet took 10 cycles. The trials
add 446 cycles to the run (26,276 in place of 25,830).

The mutation was applied by hand to a copy of the RTL, and the bench was built with the
Verilator options of the bench check and run without the RTL's assertions, as the draw runs
it. The mutant fails all three trials, and the present RTL passes them:

::

   mutant:  ERROR [cycle 373] after a lone packet of slice 5 and idle cycles, slices 01000100 were taken in order 2 6, not 6 2
   mutant:  ERROR [cycle 534] after a lone packet of slice 6 and idle cycles, slices 10010010 were taken in order 1 4 7, not 7 1 4
   mutant:  ERROR [cycle 694] after a lone packet of slice 3 and idle cycles, slices 00101001 were taken in order 0 3 5, not 5 0 3
   mutant:  BENCH FAIL (3 errors)
   present: [cycle 373] arbiter: lone packets took 10 cycles; taken in order 6 2, round-robin order after slice 5 is 6 2
   present: BENCH PASS

With the new trials, ``signoff run signoff/ibuf_top.toml --only lock,design,bench`` passed
(bench 16 of 16 items, all twelve runs), and the draw of ``--only mutants`` caught mutant 10
in ``top:arbiter``:

.. list-table::
   :header-rows: 1

   * - Top draw of cee64f9
     - Before
     - After
   * - all
     - 28 of 30, survivors 10 and 14
     - 29 of 30, survivor 14
   * - control
     - 17 of 20, survivors 91, 105 and 108
     - 17 of 20, survivors 91, 105 and 108

Survivor 14 gives an access held behind a cut its ``SLVERR`` one AXI cycle earlier, a
latency that the interface leaves free. Survivors 91, 105 and 108 are the ingress ``start``
and ``enqueue && single`` mutations of the first section, whose equivalence rests on
reasoning by hand and side-by-side simulation, not on a proof. The new trials were not run on
the gate-level netlists, and coverage was not measured again.

Uplink credit registers
-----------------------

A one-line fault in the read-out of the top registers passed every test: in
``rtl/top/config_bus.sv``, line 195, ``uplink_credits[register_index[0]]`` replaced by
``uplink_credits[register_index[1]]``. ``UPLINK_CREDITS[1]`` (``0x0104``, register index 1)
then reads uplink 0's counter. The bench judged the two registers' values only at rest
(at the end of ``top:credits``, ``top:uplink_choice``, ``top:core_reset`` and
``top:config``), after every credit had come back, when both counters hold the same pool,
so the two reads could not tell the counters apart.

``top:uplink_choice`` now reads both registers each time it has brought the uplinks to a
chosen number of credits: the fabric then holds its credits and no packet moves, so each
register must read the count of its own uplink. Six of the seven such points hold different
numbers on the two uplinks (89 and 40, 46 and 47, 288 and 256, 256 and 288, 335 and 10,
47 and 336). The reads add 180 cycles to the run (5,054 in place of 4,874).

The fault was applied by hand to a copy of the RTL of commit dff4549, with the new bench, and
``signoff run signoff/ibuf_top.toml --only bench`` was run on the copy and on the present
RTL. The bench check runs with the RTL's assertions; the failures below come from the
bench's own register judge, not from an assertion:

::

   fault:   ERROR [cycle 713] read of 0104: 89, expected 40
   fault:   ERROR [cycle 1185] read of 0104: 46, expected 47
   fault:   ERROR [cycle 1737] read of 0104: 288, expected 256
   fault:   ERROR [cycle 2229] read of 0104: 256, expected 288
   fault:   ERROR [cycle 2767] read of 0104: 335, expected 10
   fault:   ERROR [cycle 3655] read of 0104: 47, expected 336
   fault:   BENCH FAIL (6 errors); bench 15 of 16 items
   present: [cycle 714] uplink_choice: UPLINK_CREDITS read back as uplinks 89 and 40 held
   present: BENCH PASS; bench 16 of 16 items

On the present RTL with the new bench, ``--only lock,design,bench`` passed (bench 16 of 16
items), ``--only coverage`` passed (3 of 3 items), and the draw of ``--only mutants`` gave
the same result as before, 29 of 30 (all, survivor 14) and 17 of 20 (control, survivors
91, 105 and 108); the draw does not contain this fault. The new reads were not run on the
gate-level netlists.
