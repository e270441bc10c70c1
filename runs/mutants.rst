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
