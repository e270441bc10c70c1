Top runs top-route-10a and top-route-10b
========================================

These were the first top runs on the RTL with the next offer and the arbiter's view
registers (review finding R28). Both ran from synthesis to global routing at three
threads, beside slice-close-10's detailed routing, with the slice's views from
slice-close-10's clock tree (commit eda0552, ``flow-tree-views-slice``). The slice's
insertion delays were set to that tree's mean clock arrival, midway between early and late
with placement parasitics: 447 ps slow and 298 ps fast (``TOP_SLICE_INSERTION_SLOW`` and
``_FAST`` on the command line, in place of the committed 442 and 258 ps of the last routed
slice). The top's make target reads a typical view of the slice as well, which the tree
views lack, so the slow view was copied under that name; no top stage up to global routing
reads it. Timing figures are the flow's own estimates, and the slice's part of each rests on
views of an unrouted slice.

top-route-10a: the take through the length select
-------------------------------------------------

top-route-10a ran on commit eda0552. Repair after placement ended at -154.0 ps, on a path
that the plan had not foreseen, from the take register of slice 4 to its view register::

     63.0 v arbiter.take[4]$_SDFF_PN0_/QN
    386.4 v _26997_/A (AND3x1)         the length select, beside slice 4's pins
    708.0 v _48818_/B (OA21x2)         back at the arbiter
   1200.3 ^ arbiter.covers[4]$_DFF_P_/D   after the 16-bit deficit compare
   -150.5   slack (ideal clocks, placement parasitics)

The compares in the view took the length that ``show_next`` selects, and ``show_next``
depends on ``take``. The placer put the select beside the slice, where two of its three
inputs arrive, so the take crossed the spine twice and then went through the compare. After
the tree, before its repair, the offer interface was -62.2 ps and the take +30.8 ps. The run
was stopped at global routing for the RTL change below (review finding R32).

top-route-10b: the select after the compares
--------------------------------------------

Commit e30dc19 compares the deficit and both credit counts against ``offer_length`` and
``offer_next_length`` side by side, and selects a result with ``show_next``. The change
keeps the arbiter's behaviour: a Yosys equivalence run proved all 6,115 equivalence points
against the previous module (and fails with the select swapped), and the top bench passed
15 of 15 runs. The top synthesized to 29,509 cells (28,015 before, ceiling 36,000). In the
synthesized netlist the path from ``take[4]`` to the view register has 8 cell levels, 5 of
them buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at the slow corner
     - top-route-10a
     - top-route-10b
   * - After placement's repair
     - -154.0 ps (``covers[4]``)
     - +2.2 ps
   * - Offer, after the tree's repair
     -
     - +1.2 ps
   * - Take, after the tree's repair
     -
     - +36.4 ps
   * - Read-out, after the tree's repair
     -
     - +22.0 ps
   * - Design, after the tree's repair
     -
     - -65.0 ps, TNS -549 ps
   * - Design, at global routing after repair
     -
     - -106.5 ps, TNS -5,477 ps

The offer and take loop, 124 ps short after top-route-8's tree, is met after the tree and
within 5 ps at global routing, so the R28 change does what the plan said. The tree stage's
own table, before and after its repair:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, before repair
     - Setup, after
     - Hold (fast), after
   * - offer, slice to arbiter
     - -98.4 ps
     - 1.2 ps
     - 20.7 ps
   * - take, arbiter to slice
     - -22.6 ps
     - 36.4 ps
     - 74.6 ps
   * - read-out
     - -136.0 ps
     - 22.0 ps
     - 112.6 ps
   * - MAC inputs
     - -22.9 ps
     - -20.3 ps
     - -44.0 ps
   * - MAC ready
     - 38.1 ps
     - 47.8 ps
     - 235.3 ps
   * - pass-through in
     - -51.7 ps
     - -54.5 ps
     - -84.9 ps (slice 4)
   * - pass-through out
     - 368.7 ps
     - 368.6 ps
     - 16.9 ps

Hold repair at the tree added 3,959 hold buffers and stopped short of its margin on the
die's pass-through inputs. Global routing then had no overflowing edge, before and after
its repair (340 more hold buffers), unlike top-route-8, whose hold repair put 576 buffers in
the channels and left 94,578 overflowing edges. After repair, setup was -106.5 ps (TNS
-5,477 ps) at the slow corner and hold -47.6 ps (TNS -55,333 ps) at the fast corner. A probe
of the saved database, timed as the stage times it, grouped the misses (worst slack and
endpoint count)::

   SETUP  -113.6    2 pt_in_valid[*] -> gen_slice[*].slice/pt_in_valid
   SETUP   -93.6    1 resets.core_synchronizer.data_out -> axi.r_gate.latch/ENA
   SETUP   -86.7    1 resets.core_synchronizer.data_out -> up_link_ready
   SETUP   -82.0    8 mac_valid[*] -> gen_slice[*].slice/in_valid
   SETUP   -69.2    4 configuration min_rate registers -> arbiter min_bucket.level
   SETUP   -51.8   89 gen_slice[*].slice/ro_uplink -> mux.gen_uplink[*].data_q[*]
   SETUP    -4.9    1 gen_slice[*].slice/offer_length[*] -> arbiter.covers[*]
   HOLD    -45.9    2 pt_in_valid[*] -> gen_slice[*].slice/pt_in_valid
   HOLD    -45.0 1024 pt_in_data[*] -> gen_slice[*].slice/pt_in_data[*]
   HOLD    -35.6    8 mac_valid[*] -> gen_slice[*].slice/in_valid
   HOLD    -16.4  999 gen_slice[*].slice/pt_out_data[*] -> gen_slice[*].slice/pt_in_data[*]

Every large miss left is at a die port or between slices, where the top's clock reaches a
slice register about 1 ns after the clock pin at the slow corner (slice pins at 598 ps and
the slice's registers at 1,045 ps after the tree's repair). That is review finding R27, with
R24 (MAC inputs) and R25 (pass-through inputs) as its hold side.

Congestion of the first global route, as ``make flow-congestion-top`` draws it. One bin of
78,540 goes over the free tracks, 106% on M2 at x = 563 um and y = 210 um in the spine's
middle, where the arbiter sits, and M7 carries no signal:

.. image:: top_route_10_congestion.png
   :width: 720

Synthesis to global routing took 1 h 26 min at three threads, with a peak of 6.9 GB. The
run was not taken to detailed routing, which would have had to share the machine's memory
with the slice's router (26 GB), and its slice views are from an unrouted slice.

top-route-10c: the balance retuned at global routing
----------------------------------------------------

A probe of top-route-10b's global route had found the top's registers about 52 ps later
than on the tree stage's M5 estimate at both corners, and the slices' clock pins 8 ps
later (R27). Commit 13b43e2 has the global route stage measure the balance on its routes
and lengthen or shorten the delay chain at the trunk's end by the mean error over both
corners, then route again in full. top-route-10c ran that stage alone on top-route-10b's
tree database (commit 13b43e2, three threads, beside the slice's router), with the same
slice views and insertion delays::

   Balance at global routing
     slow: registers 1121.4 ps, slice pins 582.6 ps, slice registers 1029.6 ps, skew to the top -91.8 ps
     fast: registers 696.6 ps, slice pins 392.6 ps, slice registers 690.6 ps, skew to the top -6.1 ps
   Delay chain of 7 stages of 23.0 ps, balance error -48.9 ps: -2 stages
   Balance after retuning
     slow: registers 1080.2 ps, slice pins 590.1 ps, slice registers 1037.1 ps, skew to the top -43.1 ps
     fast: registers 673.9 ps, slice pins 398.9 ps, slice registers 696.9 ps, skew to the top 23.0 ps

None of the three global routes (before retuning, after it and after repair_design) had an
overflowing edge. The skew is now nearly equal and opposite at the two corners, as the tree stage leaves it
(-33.3 and +37.7 ps there). Setup repair after it ended at -65.5 ps at ``up_link_ready``
(TNS -1,111 ps over 118 endpoints; top-route-10b -106.5 ps after its whole repair), and hold
repair began at -79.7 ps on ``pt_in_valid`` into slice 4. The run was stopped during hold
repair to leave the machine's memory to the slice's router, so it has no figures after
repair and saved no database.

Three attempts failed on the way and are kept in the stage's comments: odb edits of the
chain left repair_design with an inconsistent parasitics state (EST-0104), after an
incremental and after a full route, and ``remove_buffers`` keeps a stage whose loads are
dont_touch, so stages are removed from the chain's start with the whole chain's dont_touch
lifted. A second run of the stage with the slices set to lead by 100 ps (top-route-10d),
which asked for two more stages, stopped with a floating-point exception in the legalizer
inside ``insert_buffer``, before the stage had legalized anything. The stage now only
removes stages and reports when it would add them. About 1,000 EST-0026 warnings (a pin without
a route) follow ``remove_buffers`` on the global routes and stop at the message limit, so
whether any remain after the full route was not read.
