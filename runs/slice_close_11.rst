Slice with padded legalization (slice-close-11)
===============================================

This run repeats slice-close-10 on the same RTL with two changes in the placement stages
(commit a148c2a), both aimed at the detailed router's time. It ran
``make NUM_CORES=12 signoff-slice`` from 10:00 UTC; synthesis was unchanged, so ORFS kept
its netlist, and every stage from the floorplan on ran again. Timing up to global routing
comes from the flow's own estimates with propagated clocks, and every figure that involves
the SRAMs or register files rests on their typical-only views.

Why
---

slice-close-10's router took 34 to 59 minutes a pass and still had 986 violations in its
seventh pass when the session ended. Its report after the sixth pass (1,070 violations)
put 94% of them in three places: the west strip (271), the east strip (349) and the
queue occupancies' clock gates between x = 168 and 192 um, y = 10 and 20 um (389). A
density map of its global route (cell area over 6 x 5 um bins) showed those places packed
to 61 to 69% while most of the south band below the SRAMs, from x = 12 to 160 um, held
almost no cells. Legalization there had no padding, so cells abutted. The changes:

- Every slice stage that legalizes keeps one free site on each side of each cell
  (``DETAIL_PAD_SITES = 1``, set by the shared open script). The strip registers, which
  the placement stage fixes beside their pins, are placed with the same gap.
- ``buffer_ports`` skips the 1,026 pass-through nets, as the trial slice-close-10s did,
  since their registers already sit beside their pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan to detailed placement
     - 7 min (10:00 to 10:08); setup after placement's repair +0.1 ps (ideal clocks)
   * - Clock tree, with repair
     - 13 min; registers' mean arrival 446.0 ps; the west pass-through stage leads the mean
       by 59.6 ps at the fast corner (goal 80 ps); 2,537 hold cells; after repair setup
       -63.0 ps (TNS -2,699.7 ps), hold -17.7 ps (slow) and -20.7 ps (fast)
   * - Global routing
     - 10 min; no overflowing edge before or after repair; after repair setup -44.4 ps
       (TNS -2,406.7 ps), hold 9.5 ps (slow) and -12.1 ps (fast); 52,549 cells
   * - Detailed routing
     - from 10:31 at twelve threads, peak 26.6 GB; violations after passes 0 to 7:
       23,133, 5,047, 3,704, 1,187, 816, 654, 546 and 448 (25, 38, 31, 38, 33, 33, 30 and
       30 min); slice-close-10 after passes 0 to 6: 23,438, 5,986, 4,603, 1,708, 1,354,
       1,070 and 986 (34, 59, 39, 40, 35, 31 and more than 25 min). A clean-clone CI run
       (48 min) shared the machine during passes 3 and 4.

Cell density at global routing (cell area over the box, taps and fill left out):

.. list-table::
   :header-rows: 1

   * - Box
     - slice-close-10
     - slice-close-11
   * - West strip, x < 12 um, y 10 to 30 um
     - 853 cells, 61%
     - 593 cells, 53%
   * - East strip, x > 213 um, y < 30 um
     - 1,334 cells, 54%
     - 926 cells, 47%
   * - Clock gates of the queue occupancies, x 180 to 192 um, y 10 to 20 um
     - 544 cells, 69%
     - 509 cells, 64%

After detailed placement the clock gates' box held 45%; the tree's hold cells and clock
buffers, and repair at global routing, brought it back to 64%. Padding at legalization
does not spread cells that global placement put together.

Port budgets at global routing
------------------------------

A probe of the globally routed database, timed as the stage times it::

    +41.4 u_ingress.r1_eop -> in_ready
     +0.4 u_readout.offer_length -> offer_length
    +15.5 u_readout.offer_valid -> offer_valid
    +27.2 u_readout.offer_next_valid -> offer_next_valid
     -9.5 u_readout.offer_next_length -> offer_next_length
     +1.2 u_readout.ro_data -> ro_data
    +39.6 take -> u_readout.offer_next_length[7]  (R30)

The worst internal endpoints are the ingress's input clock gate from ``in_valid``
(-45.0 ps), the write slots from the ingress occupancy (-44.4 ps) and the queue manager's
pending cells from the scheduler's dequeue queue (-38.7 ps).

Trial at a lower placement density
----------------------------------

A trial ran global and detailed placement of the same floorplan at a placement density
of 0.45 (in place of 0.55), at three threads beside the router. It spread the south band
evenly (about 30% in every bin from x = 30 to 120 um) and took the clock gates' box from 45
to 34% after detailed placement, but setup after placement's repair fell from +0.1 ps to
-38.6 ps (TNS -3,167 ps, 482 endpoints). It was not taken further, and the flow keeps 0.55.

Not done in this session
------------------------

Detailed routing was in its ninth pass (448 violations after the eighth, 4 h 28 min) when
this record was written, so the ECO, the final stage and sign-off have no figures here.
The padding took about a quarter off each of the first passes and left fewer violations
after each pass than slice-close-10 had, but the later passes still take about 30 minutes
each, and at this rate the router alone needs more than five hours. The session's end
stopped the router in that pass, so no routed database was saved (slice-close-12 routes
its first passes as a stage of their own for that reason).
