Top floorplan and placement
===========================

These runs took ``ibuf_top`` from synthesis, with the slices as black boxes, through the
floorplan, slice and pin placement, the power grid, taps, global placement, repair and
detailed placement, at 1.111 ns. Timing is from placement parasitics with ideal clocks, and
the slices are timed by their abstract views, which were written from the slice's own
placed database. Every figure below is therefore an estimate.

.. image:: top_floorplan.png
   :width: 600

The picture shows the placed top of the last run. The slices are the large outlines, each
with its index and orientation. Bumps are circles, VDD red and VSS blue. In the spine, the
uplink multiplexers are blue, the arbiter and credit counters magenta and olive, the
configuration bus orange and the AXI slave green. Buffers and unnamed logic are grey.

Floorplan
---------

The die is 911.52 by 401.76 um, with the core 1.08 um inside it. The slices (214.488 by
159.84 um) stand in two rows of four, 225.504 um apart, which leaves channels of 11.016 um.
That pitch is the slice width plus 10.8 um, rounded up to 0.432 um so that every slice sits
on the site grid with its pins on M4 and M5 tracks.

.. list-table::
   :header-rows: 1

   * - Slices
     - Orientation
     - x (um)
     - y (um)
   * - 0, 1, 2, 3
     - MX
     - 9.936, 235.440, 460.944, 686.448
     - 236.520 to 396.360
   * - 4, 5, 6, 7
     - R0
     - 9.936, 235.440, 460.944, 686.448
     - 4.320 to 164.160

The spine between the rows is 72.36 um high. It is sized for the horizontal wires of the
read-out buses and the uplinks rather than for its cells, which fill 7% of its rows. Bands
of rows between the slices and the core's edge (3.24 um in the south, 4.32 um in the north
and about 9 um at each end) hold the port buffers. Rows are cut 6 um beside every slice, so
the channels hold no cells and each pass-through bit crosses its channel on M4 at one
height.

The bump map has 8 rows of 19 bumps at 50 um, VDD and VSS in a checkerboard. Each bump
covers two M9 straps of its own net, and the grid stage puts a supply pin on each of them
(288 pins), so drop analysis feeds the grid only there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (slow)
     - Setup TNS (slow)
     - Hold WNS (fast)
     - Setup WNS with routed estimate
   * - top-place-1
     - provisional slice abstract at the port budgets
     - -902.5 ps (repair)
     - 
     - 
     - 
   * - top-place-2
     - slice views, 229.7 by 173.1 um
     - -29.8 ps
     - -75.8 ps
     - -5.3 ps
     - 
   * - top-place-3
     - slice views, 214.5 by 159.8 um
     - 3.0 ps
     - 0
     - -5.4 ps
     - -121.3 ps
   * - top-place-4
     - configuration bus held in the middle
     - 2.2 ps
     - 0
     - -5.6 ps
     - -97.0 ps
   * - top-place-5
     - AXI slave held with it
     - 1.4 ps
     - 0
     - 17.7 ps
     - -120.4 ps
   * - top-place-6
     - repair to 30 ps
     - 27.0 ps
     - 0
     - 17.7 ps
     - -81.6 ps
   * - top-place-7
     - arbiter and credits held in the middle too
     - failed at detailed placement
     - 
     - 
     - 
   * - top-place-8
     - as top-place-6, new netlist and slice views
     - 22.1 ps
     - 0
     - 18.1 ps
     - -105.0 ps

The routed estimate is a global route (M2 to M7, no overflow, 11 to 30 minutes) followed
by ``estimate_parasitics -global_routing``. It is not part of the stage, and is kept here
because the placement estimate uses one average wire for every layer.

In ``shift`` the last run has no setup miss (972.7 ps of slack, on the AXI reset's bound of
one core period) and the same hold figures as in ``func``. Synthesis gave 23,442 cells. After
repair there are 40,252 besides 10,348 taps, 18,763 of them buffers: 4,885 on the ports, and
most of the rest repeaters on the read-out buses, which run up to 500 um to the uplink
multiplexers. SLVT cells are 7.1% of the total.

top-place-1
-----------

The slice views did not exist yet, so a provisional abstract gave the slice its planned
outline, its pins where the slice's pin script puts them, and timing arcs at the slice's
port budgets. The floorplan, grid and placement scripts ran through, but the arcs left the
arbiter 250 ps after an offer, and repair stopped far short::

       final |       5 |    1470 |       10 |      0 |    10 |    +0.0% | -902.542 |   -17644.5 |  -469889.6 |   1408 | credit.credits\[23\]$_SDFF_PN0_/D

The run showed only that the stages work. The real views replaced the abstract from then on.

top-place-2 and top-place-3
---------------------------

With the slice's own views the worst paths were the configuration bus's broadcast of
``cfg_addr`` to slices 0 and 4, at the west end::

   gen_slice[4].slice/cfg_addr[6] (ibuf_slice)  546.89  576.73  -29.84 (VIOLATED)

The slice needs ``cfg_addr`` 531 ps before the clock. Its registers sat beside the AXI
slave at the east end (x of 853 um on average), because each of them drives all eight
slices, whose pins span the die wherever the register is, and wire length alone then
pulls it to the one AXI register that feeds it. The smaller slice of the next views made
the die 60 um narrower, and the placement estimate passed, but the routed estimate
still failed by 121 ps on ``cfg_wdata[3]`` to slice 0.

top-place-4 to top-place-6
--------------------------

The configuration bus was put in a placement region 40 um wide in the middle of the
spine. A region alone is ignored by the placers, so its cells join a group of that region.
The registers then sat at 480 um, and the worst routed path moved to the request from the
AXI slave at the east end to the response registers of the bus::

   axi.request_write$_SDFFE_PN0P_/QN  configuration.response_data[12]$_SDFF_PN0_/D  -97.03

The AXI slave's port budget leaves 1.1 ns on its own clock for the wire from the east
edge, so the slave joined the region, which grew to 50 um. The AXI input ports' hold
misses at the fast corner (5.6 ps) went with it, because the wire from the pins now
delays them. Repair then aimed 30 ps past zero, which cost 54 buffers and 215 resized
cells and left the placement estimate at 27.0 ps.

In top-place-7 the arbiter and the credit counters joined the region, now 100 um wide.
Only registers keep their module's name after flat synthesis, so only they were held, and
the legalizer could not place 935 cells around them::

   [INFO DPL-0034] Detailed placement failed on the following 935 instances:
   [ERROR DPL-0036] Detailed placement failed.

The region went back to the configuration bus and the AXI slave. By then the top RTL had
grown to 23,442 cells and the slice's new views had moved 112 of its spine-side pins by up
to 0.8 um, so top-place-8 ran again from synthesis with the settings of top-place-6.

top-place-9
-----------

The spine's 2,146 flops were swapped for SDFH scan flops after the floorplan, with the
stage that the slice uses, and the token buckets charge both saturation outcomes in
parallel (commit e243448). The run started again from synthesis, with the slice views of
top-place-8::

   Swapped 2146 flops: SDFHx1_ASAP7_75t_L 2146
   Corner slow
     setup WNS     30.8 ps  TNS        0.0 ps
   Corner fast
     hold  WNS     15.8 ps  TNS        0.0 ps

The worst endpoint is still a min bucket's positive flag (+30.8 ps), followed by the
credit return registers and the uplink output registers. The placed top has 38,709 cells
besides 10,348 taps, 11.1% of them SLVT. In ``shift`` setup has 838.4 ps of slack, on the
AXI reset's bound. The global-route estimate was not repeated for this run. The early
sign-off run on this database passed in both modes::

   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 111 s
   PASS  sdc          21 of 21 items passed, 117 s

Limiting paths
--------------

The worst paths of the last run are all one cycle by design, and are deep rather than
long:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Logic
     - Slack
   * - ``configuration.gen_slice[0].max_rate_register.value[14]``
     - ``arbiter.gen_slice[0].max_bucket.positive``
     - rate addition, limit to the burst, length subtraction and sign, about 30 cells
     - 22.1 ps
   * - ``arbiter.gen_slice[4].deficit[2]``
     - ``arbiter.gen_slice[4].deficit[13]``
     - deficit compare, slice choice and deficit update, about 30 cells
     - 34.0 ps
   * - ``mux.gen_uplink[0].data_q[88]``
     - ``up_data[88]``
     - output register to the west edge
     - 36.2 ps
   * - ``resets.core_synchronizer.data_out``
     - ``mux.gen_uplink[1].gate.latch/ENA``
     - core reset across the spine, then the uplink select and its reduction
     - 40.1 ps

The token buckets and the deficit update take the whole cycle in logic, so any wire
added by routing or the clock tree shows there first. The core reset reaches every
register of the spine and the uplink select from one synchronizer, through a buffer tree
about 600 ps long. With the routed estimate it is the worst path of the last run, through
the select into every ``data_q`` register (TNS -13.2 ns)::

   resets.core_synchronizer.data_out$_DFF_P_/QN  mux.gen_uplink[1].data_q[180]$_DFF_P_/D  -104.96

Checks
------

Sign-off's early run on the last placement passed lock, taps, exceptions, constraints and
the SDC's limits in both modes and at every corner (SIGNOFF PARTIAL). The floorplan check
(``scripts/check_top_floorplan.tcl``) passed its seven items on the same database, and
failed as it should on settings with M8 as the top routing layer and on a bump map with one
bump on the wrong net.

What was not checked
--------------------

- Hold is not repaired before the clock tree, and no clock tree was built.
- No routing, drop analysis or drop check was run. The grid's connectivity was checked
  with ``check_power_grid`` on the grid of top-place-1 only (all shapes of VDD and VSS
  connected), which took over 8 minutes for each net and is not part of the stage.
- In ``shift`` the flow holds ``scan_en`` at 1, and OpenSTA then passes no clock edge
  through the clock gates, so the flow's shift figures leave the gated registers untimed.
- The slice's typical view is written by the top's flow from the slice's placed database,
  since sign-off times the top at the typical corner too.
- The slice's abstract covers M1 to M6 with obstructions that also cover its pins. Whether
  the router reaches the pins at the slice edges has not been tried.
- The routed estimate puts 41% of M2 and 26% of M4 in use but less than 12% of M6 and
  almost nothing on M7, so the long buses run on the slower lower layers.

Present RTL (top-place-16)
--------------------------

Top-place-16 placed the top of commit 32f63e1, with the uplink arbiter's min group, its
nearest-burst order and the carried visits, on slice views written from slice-close-15's
clock tree database (``flow/slice/views.tcl`` with ``VIEW_TREE=1``, one corner a session),
at two threads beside slice-close-15's detailed routing. The flow's own timing of the
placed database (``flow/scripts/timing.tcl``, func mode, placement parasitics, ideal
clocks at the top) read::

    Corner slow
      setup WNS      3.2 ps  TNS        0.0 ps
      hold  WNS     11.9 ps  TNS        0.0 ps
    Corner fast
      setup WNS    153.4 ps  TNS        0.0 ps
      hold  WNS      0.3 ps  TNS        0.0 ps

The worst core paths are ``up_link_ready`` (+3.2 ps) and the arbiter's ``view_enough``
registers (+18.8 ps); the AXI slave's paths, now with 58 ps of inter-clock uncertainty,
keep 38.9 ps. The ``shift`` mode, the clock tree, routing and sign-off were not run, and
the slice views are the tree's, not a routed slice's.

Uplink choice by credits (top-place-18)
---------------------------------------

Top-place-18 placed the top of commit cee64f9, whose arbiter gives a packet to the free
uplink that holds its credits (R36), on the slice views of slice-close-17a's clock tree, at
three threads beside slice-close-17's ECO. Synthesis gave 30,046 cells (29,496 for commit
32f63e1). The flow's own timing of the placed database, func mode, read::

    Corner slow
      setup WNS     26.8 ps  TNS        0.0 ps
      hold  WNS     11.3 ps  TNS        0.0 ps
    Corner fast
      setup WNS    191.2 ps  TNS        0.0 ps
      hold  WNS     -1.1 ps  TNS       -6.1 ps

The worst core paths end at the arbiter's ``view_enough`` and ``covers`` registers
(+26.8 ps) and at ``up_data`` (+33.2 ps); no path through the new uplink choice is among
the ten worst. Shift mode read +1,053.1 ps of setup and +15.3 ps of hold. Hold at the fast
corner is repaired after the clock tree, which was not built in this run.
