Top run top-route-7
===================

This run took the top from synthesis to global routing with the slice's views from its clock tree
stage at commit 3683a75, whose take path was shortened (take budget 650 ps, offer budget 880 ps).
The slice's outline in those views is 225.396 by 169.83 um, and its insertion delays stay at 442
ps slow and 258 ps fast, as measured on the earlier routed slice. Timing figures are placement or
global-route estimates. An earlier pass on the previous tree views was used to find the causes
below.

Clock skew during repair
------------------------

In top-route-6 the tree stage left the top's registers 69.7 ps ahead of the slices' registers at
the slow corner after its repairs, against 5.9 ps behind before them. Setup repair had swapped the
14 buffers of the register side's delay chain from LVT to SLVT (``BUFx4_ASAP7_75t_SL`` in
top-route-6's tree database), and 14 tree buffers and 12 of the tree builder's delay buffers with
them. The chain and the trunk are plain odb buffers, so nothing kept repair off them. The tree
stage now fixes every buffer and inverter from the clock ports to the registers and slice pins
before it repairs. Clock gates and the test clock muxes stay free, because a fixed cell's data
pins stopped ``repair_design`` at global routing::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net mux.gen_uplink\[1\].gate.enable

With the old views the skew after repair was -13.5 ps slow and +8.3 ps fast. In this run it is
-36.8 ps and -1.1 ps, the balance that the tree stage built (-30.3 and +1.8 ps).

Offer and take loop
-------------------

The tree stage now prints the worst slack of every interface across the slice edge. After the
tree, before any skew of the decision registers and before repair:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup (slow)
     - Hold (fast)
   * - Offer, slice to arbiter
     - -126.9 ps
     - 44.5 ps
   * - Take, arbiter to slice
     - -28.5 ps
     - 95.1 ps
   * - Read-out, slice to uplink multiplexer
     - -125.0 ps
     - 50.4 ps
   * - MAC inputs, ports to slices
     - -74.3 ps
     - -66.4 ps
   * - MAC ready, slice to port
     - -33.5 ps
     - 210.1 ps
   * - Configuration, top to slice and back
     - 238.0 ps, 530.2 ps
     - 7.8 ps, 21.6 ps
   * - Reset
     - 204.4 ps
     - 39.0 ps
   * - Egress bus, ports to slices 0 and 4
     - 20.8 ps
     - -70.6 ps

A lead of all the slices over all the top's registers would add to the offer, the read-out and the
MAC ready what it takes from the take, the MAC inputs and the egress bus. The MAC inputs run from
a port through one buffer to the slice pin, so repair cannot recover their setup, and the lead
stays at 0 (``TOP_SLICE_LEAD``). The registers that an offer reaches with negative slack
(had_quantum, take, last_q, held_q, free, charge_q, forfeit_q and uplink, 63 in all, on 16 leaves)
are instead clocked later, each leaf's group behind three ``BUFx4`` (77 to 84 ps at the slow
corner, ``TOP_DECISION_DELAY``). That moved the offer to -59.7 ps and the take to -106.5 ps before
repair. Their other paths, into the credit counters and the token buckets, had 11 to 55 ps of
slack in the earlier pass, and none of them is among the worst paths after repair.

The register tree also had a wire of its own from the clock port to its root buffers, beside the
slice trunk. Its root buffers now hang on the trunk's end, so both trees share the trunk, and the
timer's reconvergence credit (38.9 to 40.0 ps) removes the derates on it from every path between a
slice and a top register. That took the offer from -194.6 to -126.9 ps and the read-out from
-210.4 to -142.0 ps after the tree, and the register side's delay chain from 14 to 8 stages. Paths
from the ports gain no such credit, so the MAC inputs lost the balance's shift (about 30 ps at the
slow corner).

A probe of the tree database for slice 4, the worst after the tree's repair, at the slow corner
with derates::

   626.0   gen_slice[4].slice/core_clk
  1310.6 ^ gen_slice[4].slice/offer_length[5]
  1630.0 ^ _29700_/B                    (wire to the arbiter, 319 ps)
  2163.9 v arbiter.gen_slice[4].free$_SDFFE_PN1P_/D
  1048.1   clock at the register, 38.9 ps of reconvergence credit
   -22.4   slack (VIOLATED)

  1180.7   arbiter.take[4]$_SDFF_PN0_/CLK
  1271.0 v arbiter.take[4]$_SDFF_PN0_/QN
  1700.5 ^ gen_slice[4].slice/take      (wire back, 430 ps)
   559.7   clock at the slice pin (early), library setup -3.6 ps
   -20.4   slack (VIOLATED)

The loop's own terms come to 2,078 ps against the two periods less two uncertainties (2,156 ps),
with the take's own path and setup at 438 ps after the slice's mean clock. The derates on the two
cycles' clock paths cost 121 ps more after the reconvergence credit, which leaves the loop of
slice 4 short by 43 ps over both cycles after the tree and by 62 ps at global routing. Slice 0 is
short by 40 and 36 ps.

.. list-table::
   :header-rows: 1

   * - Slice
     - Offer, after the tree
     - Take, after the tree
     - Offer, global routing
     - Take, global routing
   * - 0
     - -13.5
     - -25.9
     - -81.9
     - 46.2
   * - 1
     - 34.2
     - 81.2
     - -7.4
     - 61.5
   * - 3
     - 19.3
     - 35.6
     - 28.6
     - -9.9
   * - 4
     - -22.4
     - -20.4
     - -71.1
     - 8.9
   * - 7
     - 57.1
     - 59.0
     - 34.7
     - 6.4

Figures are in ps, after each stage's repair. Slices 2, 5 and 6 had 100 ps or more on both.

Late leaves at the west end
---------------------------

With the new views the placement put the core reset synchronizers, the uplink multiplexers' valid
registers, the credit return registers and the reset registers of slices 0 and 4 at the spine's
west end. The tree builder reached them through a branch that ran east to 671 um, turned back at
557 um and crossed 490 um through four repeaters, so that they were clocked 300 ps late. The
synchronized reset then missed setup by 234 ps at the clock gates that it feeds. The tree stage
now feeds every leaf buffer whose input comes more than 100 ps after the median leaf's from the
tree net within 250 um whose arrival, with 0.5 ps for each micron, comes nearest the median::

   Late leaf clkbuf_leaf_80_core_clk_regs at 1119.9 ps, median 1018.4 ps: now fed from net24859
   Late leaf clkbuf_leaf_79_core_clk_regs at 1240.3 ps, median 1018.4 ps: now fed from clknet_leaf_0_core_clk
   Late leaf clkbuf_leaf_78_core_clk_regs at 1221.0 ps, median 1018.4 ps: now fed from delaynet_49_core_clk
   Fed 3 late leaves from earlier nets, 33 repeaters removed

Of the 33 buffers removed, 31 were a chain of the tree builder's delay buffers that drove nothing
once the test clock gates had been hung elsewhere. The setup after the tree's repair went from
-234.4 to -79.2 ps.

MAC inputs and hold repair
--------------------------

In top-route-6 hold repair did not stop after two buffers. Its last line counts only its last
pass. It had added 7,229 ``HB4xp67`` cells, one on each of the 2,048 ``in_data`` pins among them,
and its worst slack then stayed at -88.9 ps at ``in_class[2]`` for its last 3,800 iterations. A
probe of that tree database gave ``in_class[2]`` 118.5 ps of setup at the slow corner and -94.7 ps
of hold at the fast one. A hold cell that adds 95 ps at the fast corner adds about 170 ps at the
slow one, so no cell fits in that window, and repair rightly refused.

In the new views the slice's ``in_class`` setup arc is 96 to 108 ps at the slow corner, against 18
to 21 ps before, so the window is now negative. ``in_class[2]`` misses setup by 79.2 ps after the
tree's repair and ``in_port[2]`` misses hold by 51.9 ps. About 80 ps of each is the 5% derate on
the two clock paths, the top's registers (1,068 ps at the slow corner) and the slice pins (596
ps), which share only the port as far as a path from an input port is concerned. The top cannot
close either. The fix lies in the slice's ingress, which takes these pins through logic ahead of
its first register, or in the MAC input budget.

The egress bus inputs miss hold by 66.2 ps at slices 0 and 4. Their nets are kept unbuffered
between the ports and the end slices, so that the west edge's vertical layers do not overflow, and
hold repair cannot touch them.

Global routing
--------------

With no extra iterations, the first pass on the tree database of the run before the late leaves'
fix left 413 overflowing edges in two dimensions and 1,897 after layer assignment::

   M4             2642286        609711           23.08%             2 /  0 / 429
   M6             1633796        170287           10.42%             7 /  0 / 1453
   Total         13633707       2141120           15.70%            10 /  1 / 1897

395 of the two-dimensional edges lie on one net, the ``take_uplink`` of slices 2, 3 and 7, laid
along the gcell row 3.7 um inside the north slices where no horizontal track is free. The guides
put the rest on M6 in the rows of the core grid's M6 strap pairs and in the rows cut by the
slices' edges, while the spine's M6 was 10% used. The router had been held to its first pattern
routes because each iteration had taken up to 20 minutes on some 10,000 overflowing edges. With 20
iterations allowed (``TOP_CONGESTION_ITERATIONS``) the first pass ends with no overflow on any
layer, and so do the passes after each repair::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total         13633727       2137186           15.68%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:28

The router on three dimensions (``-use_cugr``) was tried on the same database and left 8,035 of
wire overflow. ``make flow-congestion-top`` maps the routed first pass: three of 78,353 bins pass
100% of the free tracks, all on M2, the worst (114%) at x = 590 um in the dense block of the
spine's middle and one at x = 285 um.

.. image:: top_route_7_congestion.png
   :width: 720

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - Slice views
     - tree stage, take budget 400 ps
     - tree stage, commit 3683a75, take budget 650 ps
   * - Skew of the slices to the top after the tree's repair (slow, fast)
     - +69.7 ps, +28.3 ps
     - -36.8 ps, -1.1 ps
   * - Setup after the tree's repair (slow), WNS and TNS
     - -249.8 ps, -68,578 ps
     - -79.2 ps, -3,413 ps, MAC inputs
   * - Hold after the tree's repair (fast), WNS and TNS
     - -88.3 ps, -71,935 ps
     - -66.2 ps, -66,288 ps, egress bus inputs
   * - Offer and take after the tree's repair, worst of each
     - -249.8 ps, not reported
     - -22.4 ps, -25.9 ps
   * - Global routing, first pass, 2D edges
     - 444
     - 0
   * - Global routing, after layer assignment
     - 6,862 (M6 6,174)
     - 0
   * - Setup at global routing before and after repair (slow)
     - -316.0 ps, -304.5 ps
     - -222.4 ps, -128.0 ps, MAC inputs
   * - Hold at global routing before and after repair (fast)
     - -71.9 ps, not run
     - -75.1 ps, -68.6 ps
   * - Hold repair at global routing
     - not run
     - 218 cells

After global routing's repair the worst setup paths are the MAC inputs (-128.0 ps, ``in_class`` of
slices 2, 3, 6 and 7), then the offer of slice 0 (-81.9 ps) and the AXI read gate's enable (-38.0
ps). The TNS is -23,125 ps at the slow corner.

Detailed routing trial
----------------------

To learn the spine's routability, the memory and the run time, detailed routing then ran on
this global route at eight threads, with the stage's setting of two passes
(``TOP_ROUTE_ITERATIONS`` 1). It took 52 min, 22.5 min for the first pass and 27.6 for the
second, and peaked at 17.6 GB. The violations fell from 13,357 to 2,073, against about 14,000
after two passes in top-route-3. Of the 2,073, 1,938 lie in the spine (y 175 to 250 um), most
between x = 200 and 700 um, and most are end-of-line keep-outs, spacing and shorts on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     96      0     65      0      1
   EOL                  0    189      0     14      0     16      0      1      0
   Metal Spacing       19     54      0    218      0     24      0      4      0
   Short                0    144      5     45      0     16      0      0      0
   eolKeepOut           0    786      0     67      0     68      0      3      0

The routed database showed a flow fault: the 48 decision delay buffers had been inserted after
the tree stage's last supply connection and were then fixed against repair, and
``global_connect`` skips fixed cells, so 96 of their supply pins were never connected. The tree
stage now connects the supplies before it fixes the clock cells, and stops on any floating
supply pin (``flow/scripts/supply_check.tcl``), a check that reads 96 on this routed database
and passes on its scan database. Run again from the same scan database with the fix, the
tree stage passed the check and ended with the same setup after repair (-79.2 ps, TNS
-3,412.6 ps at the slow corner). Global and detailed routing were not run again, and nothing
after detailed routing ran on the trial.

Not run and open
----------------

The final stage and sign-off were not run, because setup at global routing is 128 ps from
met, although global routing has no overflow. The MAC inputs' window and the egress
bus inputs' hold are left to the slice or the budgets, as above. The slice's insertion delays were
not measured again on the new slice. A run with the decision registers 150 ps late (offer -54.9
ps, take -197.0 ps before repair) stopped with a Tcl error, because its script was edited while it
ran, and a run without the late leaves' fix ended its tree at -234.4 ps. The late leaves now hang
on unbuffered wires of 187 to 245 um, and their buffers' inputs see 200 to 297 ps of slew at the
slow corner at global routing. The registers behind them have not been checked against sign-off's
clock slew limit (60 ps at the typical corner), and a repeater on each of those wires is the next
step.
