Slice rebuild with the shorter take path
========================================

These runs built ``ibuf_slice`` again from synthesis with the flow of the present main line:
the power grid derived from the drop budget, the slice-close-1 fixes, the ECO stage, and the
offer and take budgets of 880 and 650 ps that the loop across the spine needs (the plan's
section on offer and take timing). Timing up to global routing comes from the flow's own
estimates with propagated clocks, and every figure that involves the SRAMs or register
files rests on their typical-only views. No run of this record reached the final stage or
sign-off.

slice-close-2: the take selects last
------------------------------------

Commit 3683a75 lets the room check, which the take decides, select the scheduler's prepared
pointer values at the registers. After detailed placement the take's paths met the new
budget, with 2.8 ps left at the class table's read address, against 67 ps at the 400 ps
budget of slice-close-1, where the same path crossed fifteen gates::

   SL      2.8 u_scheduler.class_table.macro/raddr_in[]
   SL      3.6 u_scheduler.class_pointer[][]$_SDFFE_PN0P_/D
   SL     32.9 u_readout.offer_words[]$_DFFE_PP_/D

The offer output took 185 ps against the 198 ps that its budget leaves. After the clock tree
and its repair, though, 1,740 endpoints missed setup by up to 94 ps (TNS -69,487 ps), nearly
all from the scheduler's port pointer through the eight-way deficit select, the port compare
and the dequeue into the queue state::

   503.3   clock at u_scheduler.port_pointer[2]   (452 ps in slice-close-1)
   590.3 v u_scheduler.port_pointer[2]$_SDFF_PN0_/QN
   746.4   six buffers on the pointer's fan-out
  1137.0   port compare, 37 loads of the dequeue
  1514.2 ^ u_queue_manager.g_queue[2].u_queue.count[1]$_SDFF_PN0_/D
   364.0   clock at the capture register
   -94.3   slack (VIOLATED)

The tree clocked the scheduler about 45 ps later than in slice-close-1, and the path itself
was 42 ps longer. The run was stopped during global routing, and commit 7ac87ce registers the
read port's deficit and quantum in the read cycle, with an RTL assertion that they equal the
port's registers in every compute cycle.

slice-close-3: registered port deficit
--------------------------------------

Synthesis gave 44,363 cells (43,837 before), and the sized core 223.02 x 167.4 um (die
225.72 x 170.1 um, 38,395 um2 against the specification's 38,600). After the tree the compute
path was within 25 ps, and what was left came from the ports::

   -132.9 u_ingress.r1_dequeue_cells -> in_ready
    -35.0 take -> u_scheduler.class_table.macro/raddr_in
    -36.1 u_readout.offer_valid -> offer_valid
    -24.6 u_scheduler.dequeue_queue -> u_queue_manager.g_queue[].u_queue.next_length

Hold repair after the tree stopped at its buffer limit (2,854 buffers, RSZ-0060) with -67.3 ps
left at the fast corner, at ``u_passthrough.west_valid``. That register's clock came 584 ps
after the edge, against a mean of 471 ps, because the tree fed its leaf buffer in the
south-west corner from a wire buffer that legalizing had pushed into a bank channel 126 um
away. Global routing had no overflow, and its repair ended at -150.4 ps of setup (slow) and
-1.7 ps of hold (fast), with ``in_ready`` and the take's paths to the class table worst.

Detailed routing did not converge. Its violations after each pass were 23,429, 6,639, 5,031,
2,876, 2,213, 2,072, 1,884, 1,785, 1,676, 1,472, 1,333, 1,260, 1,202 and 1,117, against
18,085, 3,969, 2,850, 558 and 419 for the first five passes of slice-close-1. The first pass
took 22 min at eight threads and the run peaked at 23.9 GB. The later passes took 5 to 10 min
each, and the run was stopped in the fifteenth pass, 2 h 34 min after detailed routing
began, with 1,108 violations left. After the fifth pass 1,752 of the
2,072 markers lay within 40 um of the die's south-west corner, most of them end-of-line
keep-outs and shorts on M2 and M4 between the egress pins' nets and their neighbours. The
global placer had put 2,764 cells there, against 1,957 in slice-close-1, among them 100 of
the queue manager's registers and about 560 more AO21, OA21, NAND2 and NOR2 gates, and 544 of
its own buffers against 386::

   Cells within 40 um of the south-west corner   slice-close-1   slice-close-3
   after global placement                         1,957           2,764
   after detailed placement                       2,520           3,323
   after global routing                           3,614           4,251

slice-close-4: late leaves fed early
------------------------------------

The tree stage now feeds a leaf buffer whose input comes more than 60 ps after the median
leaf's from an earlier tree net within 80 um (``SLICE_CLOCK_LATE_LEAF``,
``SLICE_CLOCK_LATE_REACH``). Run from the scan database of slice-close-3 at four threads, it
moved one leaf, the one above, from 508.4 ps to the median's 429.1 ps::

   Late leaf clkbuf_leaf_123_core_clk_regs at 508.4 ps, median 429.1 ps: now fed from delaynet_19_core_clk

Hold repair again stopped at 2,854 buffers, with the other endpoints' misses the same, but
it ended at -10.0 ps (slow) and -20.1 ps (fast) instead of -50.1 and -67.3, and setup TNS at
-614.9 ps instead of -1,308.5. The run was stopped in global routing to free the cores, so
this change has not been routed.

slice-close-6: the MAC inputs' budget
-------------------------------------

The top cannot meet the MAC inputs' setup and hold together (review finding R24), because
the slice's input budget of 500 ps left the top no room for its port buffer, its wire and the
clock derates that its port paths do not share with the slice's tree. Commit 1253e8a gives
the slice's ``in_*`` inputs 580 ps, and looks up the ingress queue from the port and class
bits side by side instead of through an adder. Built from synthesis to the clock tree at four
threads (12 min), with 44,911 cells synthesized, the tree stage fed no late leaf and its hold
repair added 3,785 cells without reaching its limit. After its repair, setup was -75.6 ps
(TNS -2,482 ps) and hold -3.4 ps (slow) and -3.1 ps (fast). A probe of the tree's database
(placement parasitics) put the misses at the ports::

   -83.7 in_class -> u_ingress.r1_threshold           (8 endpoints)
   -74.5 take -> u_scheduler.class_pointer            (23 endpoints)
   -58.3 take -> u_scheduler.class_table.macro/raddr_in
   -19.7 u_scheduler.class_table.macro/rdata_out -> u_queue_manager.g_queue[].u_queue.next_length

So the slice does not yet meet the MAC inputs' new budget, and the take's paths, which met
their budget at placement in slice-close-2 and missed by 35 ps after the tree of
slice-close-3, moved by 40 ps more with this tree. The run was not routed.

A density cap that was tried and dropped
----------------------------------------

A partial placement blockage of 20 x 40 um at 40% beside each strip's south end
(slice-close-5, not kept) changed nothing at global placement, which had left that area at
31% (251 um2) already: the crowding comes from the port, repair and hold buffers added after
it and from the queue logic placed around the area. The detailed placer also took the
blockage as a hard one and failed its row check on every cell inside it (DPL-0033).

The slice's outline
-------------------

The three builds of this record and slice-close-1 sized the core from the synthesized area
and gave dies 225.774, 225.396 and 225.720 um wide. Each width moves the top's die and its
bump feed points, which sign-off's ``rebuilt`` check holds to the committed copy. The
floorplan now fixes the core at 223.02 x 167.4 um and stops if that gives more than one point
over the planned 54% (it gives 53.9% on this RTL). Forced to 200.016 um, it stopped as it
should::

   Error: floorplan.tcl, 72 the fixed core gives 60.1% planned utilization, over 54% by more than one point

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slice-close-1
     - slice-close-3
     - slice-close-4
   * - take path with setup, placed (slow)
     - 611 ps
     - 378 ps (slice-close-2)
     - as slice-close-3
   * - setup after the tree's repair, slow (WNS, TNS)
     - -41.8 ps, -50.9 ps
     - -114.2 ps, -1,308.5 ps
     - -114.2 ps, -614.9 ps
   * - hold after the tree's repair (slow, fast)
     - -14.2 ps, -2.3 ps
     - -50.1 ps, -67.3 ps
     - -10.0 ps, -20.1 ps
   * - global routing overflow
     - 0
     - 0
     - not finished
   * - setup and hold after global-route repair
     - -45.7 ps, 8.3 ps
     - -150.4 ps, -1.7 ps
     - not finished
   * - detailed routing
     - 0 after 15 passes
     - 1,117 after 14 passes, not converging
     - not run

Not run: the final stage, the ECO on a routed database, sign-off, DRC and the drop on the new
grid. Next: keep the queue logic out of the strips' south ends at placement, and route the
slice with the late-leaf step.
