Slice rebuilt from a clean checkout with spread pass-through registers (slice-close-13)
========================================================================================

This run rebuilt the slice from an empty build folder: ``make NUM_CORES=12 signoff-slice``
from 22:42 UTC on commit 07db178, with the change of commit 89699fc made before its
placement stage (so the run is that commit's flow). Nothing else ran on the machine except
the probes named below and, from 00:40 to 01:16, a clean-clone CI run. Timing up to global
routing comes from the flow's own estimates with propagated clocks, and every figure that
involves the SRAMs or register files rests on their typical-only views.

Why
---

The last routing violations of slice-close-7e, slice-close-10 and slice-close-11 lay in the
pass-through strips at both ends of the south band and in the box of the queue
occupancies' clock gates, and the router's passes took about 30 minutes each there. The
placement stage put the 513 pass-through registers of each end beside their pins, four
to a row and abutted, so their rows were full over a block about 6 um wide, while most of
the south band held no cells. Commit 89699fc leaves ``SLICE_STRIP_GAP`` (1.62 um, 30 sites)
between the registers of a row, so each end's registers stand in four upright columns
over about 12.5 um with free rows of sites between the columns.

Stages
------

Times are from the stage's start to the time its database was written; peak memory is the
largest process's resident size, sampled every 10 s, or the router's own report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis
     - 1 min 44 s
     - 0.8 GB
     -
   * - Floorplan, scan, macros, pins, grid, taps
     - 1 min 13 s
     - 0.6 GB
     - pass-through pins from 1.600 to 38.790 um, 0.073 um apart
   * - Global placement
     - 2 min 12 s
     - 1.6 GB
     -
   * - Repair and detailed placement
     - 1 min 17 s
     - 1.6 GB
     - setup +0.5 ps (ideal clocks; a probe of the database with the flow's timing script)
   * - Scan stitching
     - 32 s
     - 1.1 GB
     -
   * - Clock tree, with repair and spreading
     - 8 min 26 s
     - 1.6 GB
     - registers' mean arrival 442.3 ps; west pass-through stage leads by 57.8 ps (fast);
       3,469 hold cells; worst 6 um bin 70.1% after spreading (24 bins above 55%);
       after repair setup -27.5 ps (TNS -886.6 ps), hold -51.0 ps (slow, one endpoint) and
       -40.5 ps (fast)
   * - Global routing, with repair
     - 6 min 55 s
     - 2.6 GB
     - no overflowing edge before or after repair; at global routing before repair setup
       -94.3 ps, after it -30.9 ps (TNS -1,276.0 ps), hold +8.5 ps (slow) and -4.2 ps
       (fast); 175 hold cells; wire length 855,078 um
   * - Detailed routing, first attempt (the split stages of commit 8534f18)
     - 1 h 4 min for the first stage, then 39 min of the second
     - 27.4 GB (router's report)
     - first stage, passes 0 to 3: 19,852, 3,468, 2,759 and 849 violations in 12.3, 20.9,
       15.4 and 15.7 min (slice-close-12: 21,123, 4,515, 3,104 and 1,006 in 31, 46, 30
       and 31 min); the second stage's first pass on those wires took 11.5 min and left
       1,621, its second left 1,621 again, and its third stopped the stage with DRT-1231
       (``u_ingress.current_cell[7]/SI`` has no access point), a net that no repair had
       touched
   * - Detailed routing, one stage (commit 34ce757), from 00:39
     - 3 h 34 min to pass 15, not finished
     - 27.8 GB (router's report)
     - passes 0 to 7: 19,852, 3,468, 2,759, 849, 672, 569, 547 and 489 violations in 13.4,
       22.6, 16.6, 16.7, 10.3, 11.4, 11.5 and 11.0 min; passes 8 to 14: 440, 391, 255,
       223, 153, 140 and 127 in 10.7, 11.0, 8.8, 9.7, 12.7, 11.9 and 16.4 min; in pass 15
       at 04:13, 3 h 34 min after the stage began, when the session's records were written

Detailed routing
----------------

Spreading the pass-through registers more than halved the first passes (12 to 21 min
against 30 to 46 min) and left fewer violations after each of them. Passes 0 to 3 repeated
exactly in both attempts, so the router is deterministic at twelve threads.

A second ``detailed_route`` on routed wires does not go on from them as the first call
would: its first pass took as long as a pass from the guides (11.5 min) and left more
violations (1,621) than the first stage had ended with (849), so its first passes rip up
and route every net again. A trial with the router's single-step commands on the
platform's gcd, on a database routed for one pass (48 violations by ``check_drc``), showed
that a shorter schedule does not help either: one ``drt::step_dr`` pass in each of the
rip-up modes 0, 2 and 3 (the modes that the later passes use rip up only where the router
has found violations) changed nothing in a new session (48 left), apparently because the
router's violations are not kept in the database, while a pass in mode 1, which rips up
everything, took the count to 25. The split stage therefore cost about three passes and saved nothing, and commit
34ce757 routes in one stage again. The ECO stage's detailed routing is subject to the same
three passes.

The passes after the third take 10 to 12 min each with two to four of the twelve threads busy
on average (CPU time 25 to 36 min a pass), and lower the count by only 4 to 21% a pass. The
router's report after pass 5 (569 violations) places them:

.. list-table::
   :header-rows: 1

   * - Place
     - Violations
     - Layers
   * - North band, x = 108 to 168 um, y = 120 to 168 um: over and beside the class table
       (x = 108.7 to 117.1 um) and the third descriptor table (x = 153.3 to 161.7 um)
     - 377
     - M6 212, M5 70, M4 52, V5 39
   * - Queue occupancies' clock gates, x = 168 to 192 um, y = 0 to 24 um
     - 187
     - M3 64, M4 42, M2 41, M5 20
   * - Elsewhere
     - 5
     -
   * - Pass-through strips
     - 0
     -

After pass 10 (255 violations) the router's report put 238 in the north band (M6 157, M5
31, V5 31, M4 19) and 17 in the clock gates' box, so the clock gates' box had largely
cleared and the register files are what is left.

Most in the north band are shorts and spacing on M6, the only horizontal layer over a
register file. Counting the global route's M6 guides that cross the middle of each register
file gives 363 over the third descriptor table and 283 over the class table, against about
430 and 360 free M6 tracks there (after the supply straps), so about 80% of them; the other
three register files have 30 to 60%. Global routing reports no overflow, but the router
cannot place so many wires and their vias on M6 beside the straps.

``make flow-congestion-slice`` draws the use of the free tracks from the guides of the first
global routing pass on this run's tree database, before repair and with the platform's
adjustment taken off M4 and M6 as in the stage (run at 02:30, three threads). The class table
in the middle of the north band and the third descriptor table east of it stand out at 80
to 105% on M6, beside the south-east corner of the ingress and the clock gates' box on M2;
the router reports no overflowing edge:

.. image:: slice_close_13_congestion.png
   :width: 720

Two global routing trials on this run's tree database (three threads, beside the router)
held back part of M6 over the register files (``set_global_routing_region_adjustment``).
With 0.3 and with 0.15 held back, the first global route still had overflowing edges after
its 20 extra iterations, took the non-default rule off a clock net and began its
iterations again; each trial was stopped there, about ten minutes in. The north band
between the SRAM band and the north edge (about 42 um) has no other horizontal room for
the nets that cross the register files, so the fix lies in the floorplan (the register
files' places or the band's height) or in the M6 straps over them, not in the global
router's settings. Neither was tried in this run.

The clock gates' box is the one that slice-close-11 and slice-close-12 found: the spreading
script leaves its registers, clock gates and critical cells in place, and its worst bin
stayed at 71% after the tree.

Port budgets at global routing
------------------------------

A probe of the globally routed database, timed as the stage times it (worst path to each
output group and from each input group, slow corner)::

    +21.4 rst_n -> in_ready
    -24.8 u_readout.offer_length[6] -> offer_length
    -26.7 u_readout.offer_valid -> offer_valid
    -17.1 u_readout.offer_next_valid -> offer_next_valid
    -13.7 u_readout.offer_next_length[3] -> offer_next_length
    -17.9 u_readout.ro_data[88] -> ro_data
     -2.7 take -> u_readout.words_left[2]
    +8.6 in_class -> u_ingress.r1_threshold[8]
   +57.2 in_valid -> u_ingress.u_input_gate (clock gate enable)

The offer outputs lost 7 to 35 ps against slice-close-12 with the new placement. The worst
internal endpoints are the cell buffer's first slot clock gate (-30.9 ps) and a queue's
cell count (-29.7 ps). Hold at the fast corner was -4.2 ps, at a scan input.

Not done in this run
--------------------

The route stage was in its sixteenth pass (127 violations after the fifteenth) when this
record was written, and ends with the session, so the ECO, the final
stage, the slice's views and sign-off have no figures here, and no routed slice database
exists. At 9 to 16 min a pass and about 10% fewer violations a pass near the end, the router
needs more passes than the session had left.
