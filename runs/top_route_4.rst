Top runs top-route-4 to top-route-6
===================================

This run took the top from synthesis to global routing on the revised floorplan and RTL:
a configuration stage beside each slice, no region for the configuration registers, the
arbiter's deficits updated a cycle after the choice, the taken packet's length and the
uplink gates' enables taken from registers, and a spine of 76 um at least. It used the
slice's views from that slice's clock tree stage (the routed slice was not ready), with
the slice insertion delays measured on the earlier routed slice (442 ps slow, 258 ps fast).
It stopped during hold repair at global routing, because setup was still far from met and
detailed routing would decide nothing. Timing figures are placement or global-route
estimates.

Floorplan and wiring
--------------------

The die grew from 956.88 x 421.2 um to 956.88 x 425.52 um, and the spine from 71.3 to
75.6 um. ``make flow-spine-cuts-top`` counts the nets that cross each 10 um cut of the
placed spine::

   Spine 75.6 um high, 45.4 tracks per um, 3431 tracks
   check spine_cuts PASS: worst cut at x 599.9 um, 1443 nets, 42.1% of 3431 tracks (limit 60%)

The plan's count for the worst cut was 1,924 signals, so the placement carries fewer
than planned: the read-out and uplink buses meet near the middle and not all at one cut.

A first pass of global routing overflowed 1,935 on the vertical layers, all within 5 um of
the west edge, where the port buffers of the egress bus (513 a row) stood between the
pins and the end slices' own pins. With the egress nets left unbuffered, the first pass
gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing edges (2D)
     - Overflow after layer assignment
     - M2
     - M4
     - M6
   * - top-route-3
     - not recorded
     - 10,155
     - 2,569
     - 4,537
     - 2,925
   * - top-route-4
     - 9, at x 250 to 350 um in the spine's middle
     - 6,173
     - 3
     - 243
     - 5,927

The router's congestion report lists only the nine 2D overflows, so the spine has the
tracks and the rest comes from layer assignment, which put the long east-west nets on M6
(11.6% of M6 used over the die). ``make flow-congestion-top`` maps the guides of a global
route of this run's tree database against each layer's free tracks. Its worst use over
the layers shows two hot spots, a streak at x = 250 to 400 um with the router's seven
overflowing edges, and a dense block at x = 580 to 650 um that reaches 80 to 100%. Only
three bins, all on M2, pass 100% of the free tracks, and 768 pass the router's derated
capacity.

.. image:: top_route_4_congestion.png
   :width: 720

Timing
------

After the tree the slow corner missed setup by 293 ps at the arbiter's had_quantum, take,
last_q, held_q, free and charge_q registers, and by 155 ps on the take's path to slice 4.
A probe of the tree's database (set_wire_rc on the clock, placement parasitics) traced
the worst path from slice 0::

   625.2   gen_slice[0].slice/core_clk
  1248.2 v gen_slice[0].slice/offer_length[2]
  1589.1 v place16869/Y           (wire to the arbiter, 340 ps)
  1870.1 v _29622_/Y              (deficit compare, 281 ps)
  2242.7 ^ arbiter.had_quantum[2]$_SDFFE_PN0P_/D
  2005.4   clock at the register, 147 ps earlier than the top's mean
  -293.4   slack (VIOLATED)

The offer and the take form a loop of two cycles across the spine, and its sum (2,231 ps
against 2,156) shows that no split of it between the two cycles closes it. The plan's
section on offer and take timing gives the budget. The parallel picks of the arbiter came
from this run. At global routing, after repair, setup was -287.9 ps at the same registers
and hold -54.4 ps at the MAC inputs of slice 2 (fast), where hold repair was stopped.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Die (um)
     - 956.88 x 421.2
     - 956.88 x 425.52
   * - Spine (um)
     - 71.3
     - 75.6
   * - Global routing overflow, first pass
     - 10,155
     - 6,173 (9 edges in 2D)
   * - Setup at global routing (slow)
     - -287.0 ps, deficit clock gates
     - -287.9 ps, the arbiter's decision registers
   * - Hold at global routing (fast)
     - -9.9 ps
     - -54.4 ps, hold repair stopped

Not run: detailed routing, the final stage and sign-off. The flow's 8_detail to
11_global_route stages ran from make on the worktree of this run, with the slice's views
from its tree stage.

Runs top-route-5 and top-route-6
--------------------------------

Both ran from synthesis on the same floorplan and flow, with the same slice views.
top-route-5 added the arbiter's parallel picks, and top-route-6 the core's register of the
AXI request. Both stopped at global routing, for the reason above.

A probe of top-route-5's tree database, as for top-route-4, found the arbiter's decision
registers at -140 ps (had_quantum, from -293), the take's path to slice 4 at -27 ps (from
-155), the credit counters at -10 ps (from -238), the uplink gates' enables met by 132 ps
(from -238), and the min buckets at -91 ps. The tree stage's own worst was then -235 ps at
the clock gates of the top registers' write enables, whose path began at the AXI slave's
request registers at the east end; top-route-6 registers the request in the core first.

In top-route-6 the tree stage ended with setup -249.8 ps at slice 4's decision registers
(free, take, held_q) and hold -88.3 ps at the slices' MAC inputs, where hold repair stopped
after two buffers. After its repairs the top's registers were clocked 69.7 ps ahead of the
slices' registers at the slow corner, against 5.9 ps behind before them, which costs the
offer's path as much. top-route-4 ended its tree stage the same way (68.2 ps). Global routing's first pass left 444 overflowing edges in two
dimensions and 6,862 after layer assignment (M6 6,174, M4 644). The map shows the edges
along the spine's south side above slices 4 and 5 and in the dense block at x = 600 to
700 um, with 13 bins over 100% of the free tracks (worst 120%, on M2). After setup repair
at global routing the slow corner missed by 304.5 ps at slice 4's decision registers. The
stage was stopped before its hold repair.

.. image:: top_route_6_congestion.png
   :width: 720

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
     - top-route-6
   * - Setup after the tree (slow, stage's report)
     - -293.4 ps
     - -235.5 ps
     - -249.8 ps
   * - Worst group after the tree
     - arbiter decision
     - write enables of the top registers
     - arbiter decision, slice 4
   * - Hold after the tree (fast)
     - -89.0 ps
     - -127.3 ps
     - -88.3 ps
   * - Global routing, 2D overflowing edges
     - 9
     - not run
     - 444
   * - Global routing, after layer assignment
     - 6,173
     - not run
     - 6,862
   * - Setup after repair at global routing (slow)
     - -287.9 ps
     - not run
     - -304.5 ps

The arbiter's decision moves by 100 ps or more from run to run with the placement of its
cells against slice 4, the farthest slice, so its figures are not yet stable enough to
judge a fix by one run.
