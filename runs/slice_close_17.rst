Slice with the small clock gates spread (slice-close-17)
=======================================================

These runs took slice-close-15's placed and stitched database (commit 511cdc3's RTL, commit
8a03ab3's placement) through new clock trees, global routing and, for two of them, detailed
routing. Slice-close-17a used the tree of commit 43c2641, slice-close-17 that of commit
adcdf12; trials 17c, 17d and 17e ran at three threads beside them. Timing up to global
routing comes from the flow's own estimates with propagated clocks, and every figure that
involves the SRAMs or register files rests on their typical-only views.

Why
---

Slice-close-15's detailed routing spent passes 6 to 8 (30 to 43 minutes each) on one router
worker in the 20 um square at x 180 to 200 um, y 20 to 40 um, which held 52% cell area: 169
of the threshold bank's registers, its 32 clock gates, and under each gate a tree of three
BUFx12 (a root and two leaves) for ten registers. Over the whole slice, the 80 gates with 16
registers or fewer carried 247 tree buffers.

Slice-close-17a (commit 43c2641) kept only the root buffer under such a gate, moved to its
registers' centre (214 tree cells removed). A first form that let the ICGx1 drive its ten
registers alone gave 232 ps of clock slew at the slow corner, against 83 ps at worst
elsewhere, so the buffer stays. Its detailed routing still left 146 of 166 violations after
pass 5 in the same square, nearly all between clock nets of the bank (its gates' outputs,
root buffers, delay buffers and the leaf that feeds the gates), in one 4 um window at x 188
to 192 um, y 28 to 32 um with 67 clock pins. The bank's registers lie in bit columns, so every
gate's registers span the same 45 um and have about the same centre; 11 of the 32 gates
stood one a row in that window, and all 32 buffers had been moved to the same centre.

Slice-close-17 (commit adcdf12) puts each small gate and its buffer beside one of its own
registers, the one that the gate's count picks along its registers sorted by x, with six
free sites on each side.

Results at the clock tree and global routing
--------------------------------------------

The densest 4 um window of clock pins and the square's cell area were counted on each
database by scripts of the session (not in the tree); the clock slew by a probe with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-close-15
     - 17a
     - 17e
     - 17
   * - Small gates
     - three BUFx12 each
     - one buffer at the registers' centre
     - one buffer beside the gate, 12 free sites
     - gate and buffer beside one register, 6 free sites
   * - Densest 4 um window after the tree (clock pins)
     - 67
     - 68
     - 55
     - 43 (middle of the die)
   * - Worst register clock slew, slow corner, after the tree (ps)
     - 83.0
     - 83.0
     - not measured
     - 83.0
   * - Setup after the tree's repair (ps, slow)
     - -56.9 (TNS -10,131)
     - -51.9 (TNS -5,356)
     - -42.7 (TNS -565)
     - -45.6 (TNS -610)
   * - Cell area in the square at global routing
     - 52%
     - 50%
     - not measured
     - 48%
   * - Wire length at global routing (um)
     - 833,765
     - 820,194
     - not measured
     - 826,062
   * - Setup after repair at global routing (ps, slow)
     - -66.7 (TNS -636)
     - -19.4 (TNS -347)
     - -20.4 (TNS -493)
     - -33.0 (TNS -643)
   * - Hold after repair at global routing (ps, slow and fast)
     - +2.9 and -2.4
     - -2.8 and -6.7
     - +2.8 and -3.9
     - +1.4 and -9.6
   * - Overflowing edges
     - 0
     - 0
     - 0
     - 0

Nets with M6 guides over each register file, per um of its height, on slice-close-17's
globally routed database (``scripts/regfile_m6_load.tcl``): 3.2, 10.6, 10.4 and 4.6 over the
descriptor tables from west to east and 9.1 over the class table, as in slice-close-15.

The congestion picture of slice-close-17's tree (``make flow-congestion-slice``, one
thread) has 9 bins over 100% of their free tracks, the worst 108% on M4 along the east
pass-through strip, and M6 just below the middle register file; the south band's east end,
where the bank stands, reads 80 to 95%.

.. image:: slice_close_17_congestion.png
   :width: 720

Trial 17d (six free sites, buffer beside its gate, no move) left 65 pins in the window and
was stopped after its tree. Padding alone does not part gates that stand one a row in a
column.

Trial 17c capped the cell density at 70% of the area over x 140 to 222 um, y 0 to 40 um
during global placement (a partial placement blockage, removed after it), with 17a's tree.
The square fell from 43% to 31% at placement and to 38% at global routing, but the cells
went into the neighbouring bins rather than to the empty west end of the band, the wire
length grew to 851,549 um and setup after repair at global routing read -64.3 ps (TNS
-9,912). The cap was not adopted, and its hook is not in the flow.

Trials 17g and 17h placed the netlist again with a cap over the threshold bank's own box
(x 158 to 212 um, y 24 to 40 um), at 60% and 75% of the area, and took it through commit
adcdf12's tree to global routing, at four threads each beside slice-close-17's detailed
routing. The cap is a partial placement blockage that only global placement reads (the
hook was removed from the flow after the trials, so it is not in the tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-close-17
     - 17g (60%)
     - 17h (75%)
   * - Cell area in the bank's box at global routing
     - 46%
     - 17%
     - 35%
   * - Setup after the tree's repair (ps, slow)
     - -45.6 (TNS -610)
     - -78.2 (TNS -1,016)
     - -65.7 (TNS -2,080)
   * - Setup after repair at global routing (ps, slow)
     - -33.0 (TNS -643)
     - -23.6 (TNS -183)
     - -21.1 (TNS -482)
   * - Hold after repair at global routing (ps, slow and fast)
     - +1.4 and -9.6
     - -0.7 and -8.6
     - -4.2 and -22.3
   * - Wire length at global routing (um)
     - 826,062
     - 841,586
     - 847,034

Trial 17g empties the bank's box at no cost in setup at global routing; it has not been
routed.

Detailed routing of slice-close-17a
-----------------------------------

At twelve threads, from 04:10 UTC; violations after each pass and the pass's time in
minutes::

    pass  0- 5: 20,476 (16.1)  3,707 (21.4)  2,789 (19.8)  631 (18.3)  282 (12.0)  166 (11.7)
    pass  6- 8: 142 (8.0)  102 (9.4)  72 (8.2)

Pass 9 had not reached 10% after 21 minutes, with one worker running, when the run was
stopped to route slice-close-17.

Detailed routing of slice-close-17
----------------------------------

At fourteen threads, from 06:37 UTC, 3 h 31 min in all; violations after each pass and the
pass's time in minutes::

    pass  0- 5: 21,045 (9.9)  3,379 (15.9)  2,455 (10.7)  332 (8.9)  153 (5.9)  72 (5.1)
    pass  6-11: 56 (25.2)  34 (9.5)  19 (8.8)  19 (9.5)  15 (6.7)  13 (6.3)
    pass 12-17: 13 (6.0)  4 (21.0)  4 (2.3)  4 (2.3)  2 (13.0)  2 (2.9)
    pass 18-27: 2 (1.7)  2 (5.5)  2 (1.8)  2 (5.3)  2 (3.7)  2 (1.7)  2 (9.2)  2 (2.0)  2 (5.6)  2 (4.2)

The router's report after pass 10 listed 15 violations: 14 on M2 (spacing and shorts)
between the threshold bank's clock nets (the root nets of its gates' single buffers) and
logic nets, at x 163 to 207 um, y 24 to 36 um, and one cut spacing on V4. The bank's
registers stand in bit columns, so each of its 32 gated clocks crosses all ten columns.
Routing ended with 2 violations, both on M2 at x 180.4 to 180.8 um, y 32.5 to 33.4 um: a
spacing between ``clknet_0_u_slice_config.threshold_bank[13].threshold_clock`` and a logic
net, and a short between two logic nets. The antenna check found no violation, and the
stage wrote ``12_route.odb``.

The ECO on the routed slice
---------------------------

The ECO stage (``make flow-eco-slice``, fourteen threads) extracted the routed slice and
read, in ``func`` mode::

    Before the ECO, extracted
      slow: setup WNS -51.7 ps TNS -1888.3 ps, hold WNS -14.3 ps TNS -64.5 ps, 117 setup and 10 hold endpoints failing
      fast: setup WNS 106.2 ps TNS 0.0 ps, hold WNS -16.8 ps TNS -155.0 ps, 0 setup and 32 hold endpoints failing
      slew: 15 pins over their limit, worst slack -53.6 ps; capacitance: 0 pins over
    After the threshold swaps
      slow: setup WNS -21.1 ps TNS -269.8 ps, hold WNS -14.3 ps TNS -64.5 ps, 20 setup and 10 hold endpoints failing

The worst setup endpoint after the swaps is ``u_readout.offer_next_length[9]``. That run
then stopped in ``repair_design`` with RSZ-0074: the global routes rebuilt from the
database's guides reach 32 of the 33 sinks of net ``net13360`` (driven by ``place13361``),
although each of its 34 pins lies under one of its 96 guide boxes.

Probes on the routed database, each a repair_design after loading routes (four threads):

.. list-table::
   :header-rows: 1

   * - Routes loaded from
     - Nets that stopped repair_design
   * - the database's guides
     - 14, then repair_design completed with no slew miss left (128 s)
   * - the detailed wires (``global_route`` on the routed database)
     - stopped at the first, ``net12700`` (1 of 4 pins reached)
   * - guides from a fresh global route of ``11_global_route.odb`` after ``pin_access``,
       written and read back
     - 165 and rising when stopped
   * - the database's guides, after reconnecting a sink of ``net13360`` and closing the
       incremental route
     - the same error on ``net13360``

The two sinks of ``net13360`` whose centres lie in gcell (144, 193) have no guide in that
gcell. Their pins straddle the gcell's edges and touch guides in the gcells beside it, so
the saved guides cover them, but the route that the router rebuilds from the guides does
not reach the gcell that it assigns to them. The ECO of commit fccb90e therefore marks
each net that stops repair_design ``dont_touch``, so that the repairs leave it as routed,
and repairs again.

The ECO of commit fccb90e (ten threads, 12:03 to 14:01 UTC) left 14 nets as routed, and
then read::

    Repair inserted 318 cells, resized 40 and removed 0
    Detailed routing left 0 violations
    After the ECO, extracted
      slow: setup WNS -20.1 ps TNS -280.6 ps, hold WNS 10.1 ps TNS 0.0 ps, 29 setup and 0 hold endpoints failing
      fast: setup WNS 106.3 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps, 0 setup and 0 hold endpoints failing
      slew: 0 pins over their limit, worst slack 0.0 ps; capacitance: 0 pins over

Setup repair stopped at -13.0 ps on the estimate, worst at the pass-through west clock
gate's enable (``u_passthrough.west_gate.latch/ENA``), and hold repair inserted 196
buffers to a margin of 10 ps. Detailed routing of the 678 touched nets went 5,702, 2,939,
2,869, 76, 31, 30, 23, 23, 1, 1 and 1 violations in passes 0 to 10, and none after pass 11
(1 h 50 min).

Sign-off
--------

A whole ``signoff run`` on the ECO's final database (commit fccb90e) ended SIGNOFF FAIL. Its
rtl, drc and slack checks named pending rows under which nothing failed any more (the
register and macro matches, the DRC rules, hold and the output budgets), the record check
found the recorded figures out of date, and its LVS, routing and parasitics checks found
two nets open::

    fail opens: 2 of 57352 signal nets open: net16095 (u_cell_buffer.g_bank[1].u_high.macro/we_in on M4 at 79.564 124.044 um does not reach _47888_/A2), net14791 (u_cell_buffer.g_bank[1].u_high.macro/ce_in on M4 at 79.564 124.332 um does not reach u_cell_buffer.g_bank[1].u_low.macro/ce_in)

Both wires already ended short of the pin in ``12_route.odb``: the router ran the nets'
M4 wires to x 79.713 and 79.857 um on the pins' tracks and stopped there, 0.14 and 0.29 um
from the 24 nm pins of the mirrored SRAM, and reported no violation. The patch stage of
commit c762df9 (``flow/scripts/patch.tcl``) adds the missing M4 segments from each pin's
centre along its track. Routing the two nets again by detailed routing was tried first;
the router began a full pass over the slice (1,800 violations at 60% of its first pass,
against 5,702 after the ECO's first pass) and was stopped.

The run on the patched final database (commit c762df9, 22 minutes at eight cores,
``--record``) ended::

    SIGNOFF OPEN ibuf_slice (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs, routing, parasitics
     - pass, no open or short left
   * - drc
     - pass on the 83 of 414 windows that the deck drew
   * - electrical
     - pass, every port with its buffer
   * - slack
     - open: setup -21.3 ps (func, SS) on 33 of 15,633 endpoints, TNS -316 ps, worst from
       ``take`` to ``u_readout.offer_next_length[9]``; hold and every other mode and corner
       pass
   * - clocks
     - open: port skew of ``core_clk`` 164 ps (SS), 116 ps (TT) and 89 ps (FF) against
       55.6 ps, at 541, 521 and 512 of 1,865 port registers, earliest the west pass-through
       registers (``u_passthrough.west_data[149]`` at 286 ps against a mean of 450 ps at SS);
       one clock pin's slew 64.1 ps against 60 ps (``u_scheduler.first_data[7]``, TT)
   * - ir
     - open: 0.94% (VSS) and 0.47% (VDD) against 0.4%, worst at the SRAMs' clock buffers
       along the north edge
   * - rtl, equiv, bench, coverage, mutants, gatesim
     - pass

A probe of the final database traced both clock misses. The west pass-through clock gate
(``u_passthrough.west_gate``) is one of ``SLICE_EARLY_GATES``, whose branches the tree stage
leaves early in place of hold buffers on the pass-through inputs: it is fed from
``delaybuf_36_core_clk`` beside the root across 133 um, with two buffers before the gate and
three under it, against ten buffers on the path to ``u_readout.offer_next_length[9]``. The slew miss is at a register
(36.0, 114.5 um) that ``clock_far_buffer_20`` drives from the mean of its far sinks
(120.0, 128.2 um), 84 um away. No run has tried to mend the setup miss, the skew, the
clock slew or the drop.

Trial 17i: the west pass-through branch balanced
------------------------------------------------

Trial 17i ran the tree and global routing stages again from slice-close-17's scan database
with ``SLICE_EARLY_GATES`` empty (make's command line, flow of commit 29fecf8, six threads),
so that the tree stage balances the west pass-through gate's branch like any other:

.. list-table::
   :header-rows: 1

   * - After repair at global routing
     - slice-close-17
     - 17i
   * - Setup WNS / TNS, slow (ps)
     - -33.0 / -643
     - -49.6 / -1,539
   * - Hold WNS, slow / fast (ps)
     - +1.4 / -9.6
     - -23.0 / -29.9
   * - Wire length (um)
     - 826,062
     - 850,779

The tree stage delayed 69 gated branches in its first round, against 68. Balancing the
branch cost 20 ps of hold at the fast corner and 17 ps of setup at global routing, so the
early branch is worth its place for timing, and the port skew check is what it costs.
Where 17i's hold misses lie was not probed, and the trial was not routed.

Trial 17j: far clock sinks split into groups
--------------------------------------------

The clock slew miss of the sign-off run lies at a register that a far-sink buffer drives
from 84 um away: the tree stage gave all the far sinks of a net one buffer at their mean
position, and the four far sinks of ``clknet_2_1__leaf_u_scheduler.first_clock`` lie at
both ends of the slice. From commit 65a6410 the tree stage splits a net's far sinks into
groups within half the far distance (25 um) of each group's first sink, with a buffer for
each group. Trial 17j ran the tree and global routing stages with it from slice-close-17's
scan database (six threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-close-17
     - 17j
   * - Buffers for far clock sinks
     - 62
     - 80
   * - Worst register clock slew after the tree, slow, placement parasitics (ps)
     - 83.0 (``packet_counter[2].count[8]``)
     - 52.3 (``g_queue[3].count[8]``)
   * - Clock slew at ``u_scheduler.first_data[7]``, same conditions (ps)
     - 76.7
     - 13.7
   * - Setup WNS / TNS after the tree's repair, slow (ps)
     - -45.6 / -610
     - -48.2 / -1,302
   * - Setup WNS / TNS after repair at global routing, slow (ps)
     - -33.0 / -643
     - -47.2 / -1,060
   * - Hold WNS after repair at global routing, slow / fast (ps)
     - +1.4 / -9.6
     - -2.8 / -1.6

Global routing had no overflowing edge. The clock slew misses are gone at the tree stage,
while setup at global routing reads 14 ps worse; the worst setup endpoint of the repair
there moved from ``u_passthrough.west_gate.latch/ENA`` to ``u_readout.offer_next_length[12]``,
and whether the difference comes from the new buffers or from the spreading and the second
global route after repair was not probed. Trial 17j was not routed.

Trial 17k: balanced west branch with far-sink groups
----------------------------------------------------

Trial 17k ran the tree and global routing stages of commit 25c07a1 (far-sink groups) from
slice-close-17's scan database with ``SLICE_EARLY_GATES`` empty on make's command line,
four threads, so both 17i's and 17j's changes were in:

.. list-table::
   :header-rows: 1

   * - After repair at global routing
     - slice-close-17
     - 17k
   * - Setup WNS / TNS, slow (ps)
     - -33.0 / -643
     - -64.6 / -2,485
   * - Hold WNS, slow / fast (ps)
     - +1.4 / -9.6
     - -17.8 / -34.0
   * - Wire length (um)
     - 826,062
     - 853,450

A probe of its global route (the placement's global routing again, with the stage's layer
adjustments) lists the worst setup endpoints by group:

::

   3   -62.9  pt_in_data[*] -> u_passthrough.west_data[*]/D
   5   -60.2  u_queue_manager.flight_queue[*] -> u_scheduler.decision_cell[*]/D
   4   -40.7  u_ingress.enqueue_queue[*] -> u_scheduler.decision_cell[*]/D
  14   -38.2  take -> u_readout.offer_next_length[*]/D

The worst path is a pass-through input on which the tree stage's hold repair put two
``HB4xp67`` delay cells (197 and 125 ps at the slow corner) around the port buffer, ahead
of a register that the balanced branch clocks at 450 ps against the input's reference of
511 ps. The input's budget (666 ps, minimum 0) leaves 391 ps for the port buffer and the
wire, so the branch can be balanced only if hold repair at those inputs stays within that.
Trial 17k was not routed, and why the repair chose two delay cells for a register clocked
ahead of the reference was not probed.
