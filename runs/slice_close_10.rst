Slice with the next offer (slice-close-10)
=========================================

This was the first slice layout on the RTL with the next offer and the third decision
(review finding R28). It ran ``make NUM_CORES=12 signoff-slice`` on commit eda0552 in an
empty build folder from 02:33 UTC. Timing up to global routing comes from the flow's own
estimates with propagated clocks, and every figure that involves the SRAMs or register
files rests on their typical-only views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 45,805 cells against the ceiling of 46,000
   * - Synthesis to the scan chains
     - 12 min (02:33 to 02:45)
   * - Clock tree, with repair
     - 17 min; 14 leaf buffers for the early registers; registers' mean arrival 447.3 ps;
       the west pass-through branch leads the mean by 59.0 ps at the fast corner (goal
       80 ps); after the tree's repair setup -72.8 ps (TNS -3,090.9 ps) at the slow corner,
       hold -25.4 ps (slow) and -38.6 ps (fast)
   * - Global routing, first attempt
     - stopped on GRT-0116: the first route had no overflowing edge, but after hold repair
       (268 cells) the incremental route left four edges one track over, because an
       incremental route has no overflow iterations
   * - Global routing, with a full route after repair (commit e0ddba1)
     - 21 min; no overflowing edge (the last route converged in 7 of its 20 iterations);
       at global routing setup -95.5 ps (TNS -25,853.5 ps), after repair -27.0 ps
       (TNS -1,313.2 ps) and hold 10.9 ps (slow) and -4.6 ps (fast)
   * - Detailed routing
     - from 03:42 at twelve threads; violations after passes 0 to 4: 23,438, 5,986, 4,603,
       1,708 and 1,354 (34, 59, 39, 40 and 35 min); peak 27.6 GB

The global routing stage of slice-close-9 (the RTL before R28) had ended at -55.9 ps
(TNS -13,518 ps); this one ends at -27.0 ps with a tenth of the TNS.

Port budgets and the next offer
-------------------------------

A probe of the globally routed database, timed as the stage times it::

    +13.7 u_ingress.word_index -> in_ready
    -13.3 u_readout.offer_length -> offer_length
    -13.1 u_readout.offer_next_valid -> offer_next_valid
    +13.9 u_readout.offer_next_length -> offer_next_length
    +41.9 u_readout.offer_valid -> offer_valid
     -4.4 u_readout.ro_data -> ro_data
    -15.7 take -> u_readout.offer_next_length[13]  (R30)
    +88.4 worst path into u_readout.offer_next_valid  (R31)

``in_ready`` keeps its budget (R26). The take now reaches the next offer's length
registers, which are clocked early, and misses there by 15.7 ps (R30 put it at about -22 ps),
while ``send`` into ``offer_next_valid`` has 88.4 ps to spare, so the miss estimated for R31
did not appear. The worst internal endpoints are a class pointer from a queue count
(-27.0 ps), a write slot's clock gate enable from the ingress occupancy (-25.0 ps), the
decision length from the descriptor memory (-20.0 ps) and the queue occupancies (-19.1 ps).

Detailed routing
----------------

The router's first five passes took 3 h 28 min and left more violations than
slice-close-9's (19,858, 4,454, 3,648, 1,222 and 823). During the second pass the machine was nearly idle
(load 2 to 3, the router on one core for minutes at a time), so the router's own serial
work on its last boxes sets the pass time, not other jobs. Those boxes are in the
pass-through strips. The strips hold, for each of the 513 bits, the input or output port
buffer, the stage register, the inverter behind its inverted output and a repeater
(slice-close-9's placement, west strip below 40 um: 527 registers, 765 BUFx2 and 282 INVx2
in 12 x 40 um). Taking the port buffers off the pass-through pins would remove about a
thousand cells from the strips; its effect on the top's egress hold (R25) and on the
router has not been tried.

Trial without port buffers on the pass-through pins
---------------------------------------------------

A trial (slice-close-10s) ran the same commit from synthesis to global routing at three
threads, with one change in the detailed placement stage: the 1,026 pass-through nets were
marked don't-touch while ``buffer_ports`` ran, so that it buffered 670 ports in place of
1,696. The strips below 40 um then held 30% fewer cells:

.. list-table::
   :header-rows: 1

   * - At global routing
     - slice-close-10
     - slice-close-10s
   * - West strip (x < 12 um), cells and density
     - 1,651, 58%
     - 1,157, 50%
   * - East strip (x > 212 um), cells and density
     - 1,856, 54%
     - 1,367, 47%
   * - Setup after repair (slow)
     - -27.0 ps, TNS -1,313 ps
     - -68.7 ps, TNS -4,910 ps
   * - Hold after repair (fast)
     - -4.6 ps
     - -32.8 ps
   * - ``pt_in`` setup and hold
     - -15.3 ps, 18.6 ps
     - 9.9 ps, 10.5 ps
   * - ``pt_out`` setup and hold
     - 313.0 ps, 50.7 ps
     - 294.1 ps, 53.8 ps

The trial's worst setup paths are internal (the descriptor memory's read address from the
reader's free cell, -68.7 ps), away from the strips, so the difference in the design's
figures comes from a different placement rather than from the change, which was not
traced further. The change costs 8 ps of hold at the egress inputs, which the top already
misses between slices (R25). Its effect on the router was not measured, since a detailed
routing pass of it would have needed another 22 GB beside the running router. The flow
is unchanged.

Not done in this session
------------------------

The router's sixth pass ended with 1,070 violations (59 min) and its seventh stood at 986
after 90% of its boxes when the session's end stopped the run at 08:16 UTC, so no routed
database was written. Its report after the sixth pass put 271 violations in the west strip
(x < 12 um), 349 in the east strip (x > 216 um) and 389 between x = 168 and 192 um,
y = 10 and 20 um, where the queue occupancies' clock gates and their leaf buffers sit:
94% of the total in three boxes of 12 to 24 um by 10 to 40 um. By type: 377 end-of-line keep-outs,
326 shorts, 185 metal spacings, 79 cut spacings and 73 end-of-line spacings, 396 of them
on M4 and 326 on M2. Slice-close-11 follows from that.

Detailed routing was still running when the session's records were written, so the ECO,
the final stage and sign-off have no figures here. A run of this length (about 5 h of
detailed routing at this rate) cannot reach sign-off in one session, which is the open
item on the run time of ``make signoff``.
