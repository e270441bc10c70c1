Slice clock offsets for the ports
=================================

The runs of this record built ``ibuf_slice`` from synthesis on commit d3bf1c6, whose ingress
looks up the queue's cells and threshold from the pins and from the held word side by side
and lets the hold select last. They went on from the same scan database (``9_stitch.odb``)
with five versions of the tree stage, at eight threads for the base variant and four or six
for the others. Timing up to global routing comes from the flow's own estimates with
propagated clocks, and every figure that involves the SRAMs or register files rests on their
typical-only views.

Synthesis gave 45,600 cells against the ceiling of 46,000, 689 more than slice-close-6,
nearly all of them the second lookup. The margin to the ceiling is now 0.9%.

The egress inputs' hold
-----------------------

The detailed routing of slice-close-3 did not converge in the south-west corner, where its
global route had 4,251 cells within 40 um of the corner. A probe of that database traced
749 of the hold buffers there to the D pins of the west pass-through registers, the first
stage of the egress bus. The bus's inputs may change at the registers' mean clock arrival
(their hold budget is 0 ps), and those registers sat at about the mean, so every bit needed
a hold buffer or two at the fast corner, where the derates, the uncertainty and the margin
come to about 40 ps.

The tree stage now feeds the west stage's clock gate from an earlier tree net, so that its
registers lead the mean (``SLICE_EARLY_GATES``, ``SLICE_EARLY_GATE_LEAD``). Chosen on the
slow corner's arrivals (slice-close-7a), a lead of 88 ps there was about 10 ps at the fast
corner, because the long wire to the gate scales less than the cells, and hold repair put
494 buffers on those inputs again. A dump of the timing just before hold repair showed the
cause::

   Corner: fast
   255.6   reference register's clock (input external delay 0)
   268.0   data at u_passthrough.west_data[100]/D, through the port buffer
   246.0   the register's clock
      8.7  slack (MET), under the repair's 10 ps margin

The lead is now chosen on the fast corner's early arrivals. With a goal of 40 ps
(slice-close-7c) it reached 31 ps after the tree, and 494 buffers were still added. A goal of
60 ps (slice-close-7d) reached 44 ps and left none after the tree, but global routing's
parasitics took enough of it that the global-route stage's hold repair added 422. A goal of
80 ps (slice-close-7e) reached 56 ps at the fast corner (137 ps at the slow corner)::

   Early gate u_passthrough.west_gate.latch: clock input now from delaynet_41_core_clk, its
   registers lead the mean by 56.2 ps at the fast corner (were 8.8 ps, goal 80 ps) and 137.3 ps
   at the slow corner

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Within 40 um of the south-west corner, after global routing
     - slice-close-1
     - slice-close-3
     - slice-close-7c
     - slice-close-7e
   * - cells
     - 3,614
     - 4,251
     - 2,950
     - 2,471
   * - hold buffers on the egress inputs
     - not counted
     - 749
     - 494
     - 0 (87 hold buffers in all)

The port offsets
----------------

The first tree (slice-close-7a) met the MAC inputs' budget, which the new lookup had moved
by about 80 ps, but the offer and ``in_ready`` outputs missed by 103 and 136 ps: their
registers were clocked through a far-sink buffer, 121 ps after the reference. The tree
stage now also moves late leaves from 30 ps after the median (was 60 ps), at most two onto
one net, and gives named registers an offset of their own: the class pointers and the
read-out registers that the take reaches get two delay buffers after their leaf (about
55 ps later), and the offer registers and ``in_ready``'s first registers a leaf buffer from
an earlier net (about 55 ps earlier in slice-close-7e). A named register behind a clock gate
stops the stage, since the free tree would bypass its gate. The second tree (slice-close-7b)
had named the read-out data, which is gated, and was stopped when that was seen; with the
check in place, the same setting stops the stage as it should::

   Error: tree.tcl, 369 late register u_readout.ro_data\[0\]$_SDFF_PP0_ is behind a clock gate

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - slice-close-7a
     - slice-close-7c
     - slice-close-7d
     - slice-close-7e
   * - setup after the tree's repair (WNS, TNS)
     - -106.9, -2,068 ps
     - -89.6, -550 ps
     - -78.5, -1,123 ps
     - -92.6, -515 ps
   * - hold after the tree's repair (slow, fast)
     - 13.0, 2.5 ps
     - -71.4, -58.4 ps (buffer limit)
     - 13.2, -2.5 ps
     - 12.1, 3.1 ps
   * - global routing overflow
     - 0
     - 0
     - 0
     - 0
   * - setup after global-route repair (WNS, TNS)
     - -141.6, -1,194 ps
     - -116.8, -1,297 ps
     - -102.7, -1,234 ps
     - -115.6, -398 ps
   * - hold after global-route repair (slow, fast)
     - 17.3, 8.6 ps
     - 13.7, -1.8 ps
     - 10.8, 9.4 ps
     - 13.3, 10.0 ps

After global routing of slice-close-7e, a probe with placement parasitics put the misses at
the ports::

    -95.1 u_ingress.r1_dequeue_cells -> in_ready
    -68.9 take -> u_readout.words_left
    -22.1 take -> u_scheduler.class_table.macro/raddr_in
     -5.4 u_readout.ro_data -> ro_data

``in_ready`` depends in the same cycle on the admission decision (an admitted SOP word
that carries EOP starts padding), and both ends of that path are short: the registers that
start it capture the MAC inputs with about 3 ps to spare. It needs a change of the ingress
pipeline, or of the MAC budgets, and stays open.

Detailed routing
----------------

Detailed routing of slice-close-7c was started and stopped after its first pass (21,850
violations), when slice-close-7e was ready. That of slice-close-7e ran at eight threads and
held 24.6 GB. Its violations after each pass, against the two earlier builds:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - Run
     - pass 0
     - pass 1
     - pass 2
     - pass 3
     - pass 4
     - pass 5
   * - slice-close-1
     - 18,085
     - 3,969
     - 2,850
     - 558
     - 419
     -
   * - slice-close-3
     - 23,429
     - 6,639
     - 5,031
     - 2,876
     - 2,213
     - 2,072
   * - slice-close-7e
     - 22,045
     - 5,411
     - 4,401
     - 1,853
     - 1,290
     - 965

Later passes of slice-close-7e: 845, 802, 687, 552, 294, 206, 134, 120, 89, 85, 84, 81, 62, 43, 43, 12, 12, 12, 12, 12, 11 and 11 after passes 6 to 27. The run was still routing in its twenty-ninth pass when this record was written, 3 h 53 min after the stage started, with the last markers stuck in the pass-through strips, so no final stage, ECO or sign-off has run on it.

A second routing of slice-close-7e's global route, with the stage bounded to 30 passes and
routed again in 10 after antenna repair, was followed by the ECO, the final stage and
sign-off in one chain at eight threads. That chain ran on a machine that was replaced before
it ended; its databases and logs went with it, and none of its figures is recorded here. The
slice was next built from synthesis with the ingress change of review finding R26
(slice-close-8).

After pass 10 (294 violations) the south band's east end had cleared, and what was left lay
in the two pass-through strips, 162 markers within 10 um of the west edge and about 125
within 15 um of the east edge, mostly end-of-line keep-outs (127) and shorts (82) on M2 and
M4 beside the egress pins.

The south-west corner is no longer where most markers lie. Of the 965 after pass 5, 320 lie
within 30 um of the die's south-west corner and about 600 in the south band's east end
(x from 160 um to the edge, y below 40 um), and 320 of the markers there involve the
``pt_out_data`` nets, which run from the east pass-through registers to their pins on M4.
That region, 65 by 40 um, held at global routing the 513 east pass-through registers, 502
output buffers, 330 threshold registers of the slice configuration, 267 queue registers,
419 hold buffers (139 of them on the MAC data inputs and about 200 on scan inputs) and
about 5,000 gates. The east stage spreads well beyond its 10 um strip there, among logic
that the placer packed against the south edge.

The placement at global routing shows why (grey: buffers and gates of no unit, green: queue
manager, olive: slice configuration, blue: ingress, red: pass-through, orange: cell buffer).
The south band under the SRAMs is nearly empty west of x = 100 um, with 1 to 10% of each
10 um square in cells, while its east half holds 40 to 62%, above the placement density of
55%. The global placer itself left the band's west half empty (0 to 3% from x = 20 to
100 um in ``7_global.odb``), and the tree stage added about 15 points in the south-east,
where x = 190 to 210 um went from 45 to 61%. In slice-close-1 the same band held about 40%
from x = 30 to 130 um. The queue
registers and the slice configuration's thresholds have no reason to sit in the south-east
corner other than their nets, and the empty half of the band is where they can go.

.. image:: slice_close_7e_placed.png
   :width: 560
Tree trials on the stitched database
------------------------------------

Two more versions of the tree stage ran on slice-close-7e's scan database, at four and two
threads, to see how much of the slice's insertion and of the west stage's lead the stage can
change. Neither is in the flow.

Without the tree builder's balancing delay (``-no_insertion_delay``), the free registers came
at 276.7 ps instead of 447.2 ps at the slow corner, but the gated branches stayed at up to
516.5 ps, and the registers' mean fell only from 443.7 to 409.8 ps. After the tree's repair,
setup was -104.5 ps (TNS -14,873 ps) against -92.6 ps (TNS -515 ps), and hold at the fast
corner -3.2 ps. The balancing delay thus buys the skew between the free and the gated
registers. The insertion shrinks only if the gated branches do, with each clock gate fed from
an earlier net so that its registers land at the free registers' arrival.

With a lead of 140 ps asked for the west stage, the stage fed the gate from the tree's first
net (``clknet_0_core_clk``), the earliest that it offers, and reached 68.0 ps at the fast
corner (164.4 ps at the slow corner), against 56.2 ps in slice-close-7e. It stopped, as it
must below half the goal::

   Error: tree.tcl, 345 early clock gate u_passthrough.west_gate.latch leads by only 68.0 ps at the fast corner

A larger lead needs a path of its own from the clock pin to the south-west corner.

A third trial built the tree without the balancing delay and then fed each late clock gate
from an earlier net of the free tree, at most three gates a net. Connected directly, the 125
gates' wires loaded the early nets so much that the free registers moved from 276.7 to
454.1 ps in three rounds. With a buffer of its own beside the early net's driver for each
moved gate, the free registers stayed at 315.8 ps, but the gated branches still spread from
300.9 to 554.6 ps after three rounds and 44 delay buffers, and the west stage's lead fell to
6.8 ps at the fast corner, since the tree's first net is then no earlier than the mean. The
stage stopped on that lead. The largest gated branches need a deeper rework of the gates'
placement in the tree than this stage's moves, and the trial was not carried further.
