Slice routing with the registered head
======================================

These runs took ``ibuf_slice`` from synthesis to detailed routing after the changes that the
first clock tree called for (slice-route-1). Timing figures up to global routing come from
the flow's own estimates with propagated clocks. Every figure that involves the SRAMs or
register files rests on their typical-only views, with a 10% derate, so it is an estimate.

Causes found on the first tree
------------------------------

Two faults of slice-route-1 were traced before this run, each on a probe of its databases.

The queue state registers took the dequeue through the whole compute cycle. Their worst
path started at the scheduler's ``select`` register, went through the 32-way select of the
queues' head lengths (about 330 ps), the 16-bit deficit compare, the send decision and the
fan-out of the send into all 32 queues::

   Startpoint: u_scheduler.select[6]$_DFF_P_
   Endpoint: u_queue_manager.g_queue[0].u_queue.head_cell[7]$_DFFE_PP_
      583.2  583.2   clock network delay (propagated)
     ...
            1661.6   data arrival time
      410.7 1521.7   clock network delay (propagated)
            -184.9   slack (VIOLATED)

The same path also shows the second fault: the launching register was clocked 172 ps after
the capturing one. Grouped by the clock gate that feeds them, the registers' mean late
arrivals ran from 457 ps to 538 ps, and the free registers alone from 492 ps to 598 ps. Two
other settings of the tree builder (sink clusters of 10 in 30 um, and of 30 in 60 um with two
levels) and ``-balance_levels`` left the spread at 140 ps.

Fixes
-----

- RTL: the scheduler now registers the read queue's head (length, cell, single, present)
  in the table read cycle, from the queue's state as it will stand after that edge. Reads
  never meet a compute cycle, so no dequeue can change it in between, and an assertion
  compares the register with the queue state in every compute cycle. This is the pipeline
  that the plan describes, and it takes the 32-way select out of the compute cycle.
- RTL: the queue state, port deficit and decision register clock gates open on the decision
  cycle instead of on the send, which settles too late for the gate's latch.
- ``flow/slice/tree.tcl``: after the tree is built, each gated branch whose registers arrive
  more than 15 ps before the free registers' mean gets a ``BUFx4`` after its gate, in up to
  four rounds. The macro leads are now set at the slow corner.
- Floorplan: the core is sized at 54% for 1.35 times the scan netlist's cell area, which is
  what the clock tree, the hold buffers and routing repair had added in slice-route-1
  (5,417 to 7,046 um2). The end strips are 10 um wide.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 44,434 cells, 5,140 um2 of cells, 12,594 um2 of macros
   * - floorplan
     - core 223.1 x 167.4 um (die 225.8 x 170.1 um), 48.7% with the scan netlist
   * - detailed placement
     - setup WNS -21.3 ps at ``in_ready``, ideal clocks
   * - scan chains
     - 8 chains of 870 flops (one of 863)
   * - clock tree
     - 160 gate delay buffers, branch means from 458.4 to 494.0 ps; 3,329 hold buffers
   * - after the tree and repair
     - setup WNS -95.3 ps, TNS -2,057 ps (slow); hold +9.5 ps (slow), -2.6 ps (fast)
   * - global routing
     - 218 overflowing edges after 20 extra iterations, 28.2% usage
   * - after global-route repair
     - setup WNS -114.1 ps, TNS -133.8 ps (slow); hold WNS -13.2 ps, TNS -85.6 ps (fast)

Against slice-route-1, the tree and its repair took the slow-corner setup TNS from -93,214 ps to
-2,057 ps, and global routing ends with -134 ps of TNS where it did not finish before.

The remaining setup misses are the feed-through from the ingress occupancy registers to
``in_ready``, whose leaf clock buffer adds 216 ps, and the cell buffer's slot registers of
bank 3. The fast-corner hold misses are at the ingress occupancy and threshold registers
behind the same late leaf.

Global routing
--------------

A first global route of the tree with the old floorplan (core 211.8 x 157.7 um, 6 um strips)
ended with 1,367 overflowing edges after 50 extra iterations and stopped the stage. Binned by
10 um, the overflow lay at the south corners of the pass-through strips, where 513 registers
sit beside pins on every M4 track, and along the middle bank channel. Lowering the platform's
0.25 adjustment to 0.1 on M2, M3 and M5 cut the overflow of a single pass only from 2,307 to
2,019 edges, so it was not kept. With the larger core and the wider strips, 218 edges remain
after 20 extra iterations. Global routing now accepts that remainder and leaves it to the
detailed router.

A global-route stage also failed once after its repair, because ``repair_antennas`` found no
diode in the kit and discarded the routes (EST-0005 at the next parasitics estimate). The kit
has no antenna rules, so the stage now only checks antennas.

Detailed routing and the final database
---------------------------------------

Detailed routing ran on 11 threads and was limited to three passes, because a first
attempt ran its second pass at 30 minutes a pass with 20,222 violations to clear. The passes
left 20,222, 5,101 and 4,200 violations, most of them end-of-line keep-outs, shorts and
spacing on M2 to M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   eolKeepOut           0   5451      0    769      0   1581      0    234      0     36   (first pass)

The final stage extracted the routed wires once for both corners and timed them::

   Routed and extracted
     slow: setup WNS -84.4 ps TNS -2661.0 ps, hold WNS -9.6 ps TNS -31.6 ps
     fast: setup WNS 112.7 ps TNS 0.0 ps, hold WNS -11.1 ps TNS -60.5 ps

The routed slice has 53,673 cells without fill and taps, 7,283 um2 of cells and taps, and
53.2% utilization. Its views were written from the final database, one corner a session,
from constraints without a driving cell (``make flow-final-views-slice``).

Scan shift
----------

``make flow-scan-shift`` passed on the final netlist, 870 flops in chains 0 to 6 and 863 in
chain 7, and ``make flow-scan-shift-fails`` failed on the copy with two scan outputs swapped,
as it should::

   chain 7: 863 flops, 263 bits compared, 0 wrong
   PASS: every chain shifts its pattern through

Sign-off
--------

``signoff run signoff/ibuf_slice.toml`` ran whole on the final database, GDS and synthesis
netlist, in both modes. Nineteen checks passed, among them the testbench, gate-level
simulation, equivalence of the synthesized netlist, coverage, mutants, crossings, the grid,
the macros, power, the constraints and the corners. These failed:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -86.3 ps at ``in_ready`` and -48.6 ps inside (150 endpoints) in ``func`` at SS;
       hold -11.1 ps (FF) and -9.6 ps (SS) in both modes
     - the ingress registers' late leaf buffer; the descriptor fetch and the registered head
   * - clocks
     - port skew 63 ps against 56 ps at 16 port registers; one clock pin at 76 ps slew
     - the same late leaf buffer
   * - electrical
     - 22 pins up to 349 ps slew against 320 ps
     - nets at the congested strip corners
   * - routing, drc, lvs
     - 4,002 router markers, 599 deck markers in rules that stock blocks pass, 317 shorts
       in LVS; 832 places where the M2 supply rails touch the macros' obstructions
     - detailed routing stopped after three passes; the grid's M2 rails reach the macros'
       edges, not traced further
   * - ir
     - 0.65% (VDD) and 0.61% (VSS) against 0.4% at the workload's 111.5 mW
     - M5 and M6 straps too sparse for the SRAMs' 95 mW
   * - rtl
     - 2,663 of 6,939 register next states and 66 macro inputs not proved against the RTL
     - 6 RTL registers (``class_next``, ``admit_queue``) find no partner among 16 that
       synthesis left with generic names; not traced further
   * - structure
     - ``test_mode`` unread
     - the slice reads no ``test_mode``; listed under ``[[allow]]`` since, and passed alone
   * - record
     - no row in ``runs/signoff.csv``
     - the run was repeated with ``--record``

Every remaining miss has a row in ``signoff/pending``. The repeated run with ``--record``
ended ``SIGNOFF FAIL`` with 20 checks passed, routing failed and seven checks open, because
the supply rails' shorts against the macros' obstructions were not yet in the list. They have
a row since, and no run has followed.

Rails over the macros
---------------------

The 832 shorts came from the grid stage. pdngen lays the M1 and M2 rails along the rows as
they stand, and the rows are cut around the macros only later, at the tap stage, so every
rail ran straight across every macro, with one M1 to M2 via array along its whole length.
The five shorts that the report names lie on the SRAMs' bottom edges (y = 41.04 um), where
a rail overlaps the macro's M2 obstruction by half its width.

``flow/scripts/trim_rails.tcl`` now cuts each rail and its via array into the pieces outside
each macro grown by the row halo (2 um), and gives each piece an array of its own. The grid
stage runs it after pdngen, and checks that no rail enters a macro and that every M1 and M2
rail piece keeps a via up from it. The final stage runs it too, so the routed database of
slice-route-3 could be trimmed without routing again: nothing under a macro is a cell or a
signal. A first version of the trim removed the whole via arrays that it met, which left the
rail pieces beside the macros on M1 alone; sign-off's grid check failed on 2,000 cut-off pins
and LVS on two opens, and the check of the rail pieces' vias was extended to M1 after that
run. ``make flow-rails-check-fails`` shows both checks failing on a faulty grid.

The final stage, the GDS, the views and sign-off then ran again on slice-route-3 with the
rails trimmed. Sign-off ended ``SIGNOFF OPEN``: 20 checks passed, and every miss stands in
``signoff/pending``. The shorts against the macros are gone. The static drop on VSS rose from
0.61% to 0.71% with the rails under the macros taken away; VDD stayed at 0.65%. Setup is -85.2 ps at ``in_ready`` and hold -11.1 ps at FF, as before.

What failed or was not checked
------------------------------

- Global routing was not brought to zero overflow before detailed routing, and detailed
  routing was stopped after three passes with 4,200 violations.
- The late leaf buffer at the ingress registers was found but not fixed.
- No ECO stage has run on the routed slice for timing or routing violations; the rail trim
  in the final stage is the only change made to the routed database.
- The grid stage's trim has run in a slice flow through global placement (the flow's CI
  stages), but no slice has been routed from a grid that was trimmed at the grid stage.
