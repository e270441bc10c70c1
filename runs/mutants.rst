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
