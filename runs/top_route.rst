Top scan chains, clock tree and routing
=======================================

These runs took the placed ``ibuf_top`` through scan stitching, the clock tree, global and
detailed routing. top-route-3 reached the GDS. Up to global routing, timing comes from the
flow's estimates with propagated clocks; the final stage's figures come from the routed and
extracted top with the routed slice's views. Every figure that involves the SRAMs or
register files rests on their typical-only views, so it is an estimate.

Scan chains
-----------

The top's 2,142 scan flops are stitched into eight chains of 266 to 268 flops, in bands of
equal count from south to north. Since top-route-3, chain *k* runs from ``scan_in[k]``
through chain *k* of slices 0 to 7 in turn, then west through its band of top flops from the
die's east end, and ends at ``scan_out[k]`` through a buffer beside the port. The last flop
of each chain then sits near its port. In top-route-2 the chains ran through the top's flops
first and ended on a 900 um link from slice 7 to the port, whose path missed setup by 259 ps
in the functional mode. The five synchronizer flops stay out of the chains, with their scan
input tied to their own data input, so no chain ends on a synchronizer's first stage.

Clock tree
----------

The slices' ``core_clk`` pins hang on a trunk and H-tree of their own, built before the
register tree. The register tree of the spine is then delayed at its root by the slices'
insertion delay (``TOP_SLICE_INSERTION_SLOW`` and ``_FAST``), so that the spine's registers
and the slices' registers are clocked together. In top-route-3 those delays were measured
on the routed slice with its extracted parasitics (442 ps slow, 258 ps fast), where
top-route-2 used the slice's tree (510 ps and 270 ps). After the tree's repair (top-route-3)::

   slow: registers 1042.4 ps, slice pins 592.3 ps, slice registers 1034.3 ps, skew to the top -8.1 ps
   fast: registers 645.9 ps, slice pins 405.3 ps, slice registers 663.3 ps, skew to the top 17.4 ps

On the routed and extracted top, the slices' registers sit -8 to +36 ps from the top's at
the slow corner and +14 to +53 ps at the fast corner: the H-tree's columns came out 573 to
618 ps after routing, with slices 2 and 6 the latest.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Stage reached
     - Setup WNS, TNS (slow)
     - Hold WNS (fast)
     - Result
   * - top-route-1
     - placed slice (no clock tree)
     - detailed routing, stopped
     - -573.7 ps, -205,652 ps at global routing
     - -30.8 ps
     - Global routing with no overflow after 14 extra iterations (35 min). The first
       detailed-routing pass took 62 min and left 24,480 violations on M2 and M4, and
       the run was stopped at 30% of the second with 20,317.
   * - top-route-2
     - slice clock tree
     - clock tree (global routing stopped)
     - -365.9 ps, -60,319 ps after the tree
     - -172.3 ps
     - Placement again with slice views that include the slices' clock tree.
   * - top-route-3
     - routed slice (final views)
     - GDS
     - -279.1 ps, -48,651 ps routed and extracted
     - -59.3 ps (SS: -22.1 ps)
     - Placement of top-route-2. Setup repair at the tree, global routing with 10,926
       overflowing edges left, two detailed-routing passes with 14,000 violations left.

top-route-3
-----------

The stitch, tree, global-routing, routing and final stages ran from the placement of
top-route-2 (``make`` with the placed database held by ``-o``), with the slice's final
views. Its grid was built before the grid stage trimmed the rails, so the global-routing
stage cut the M1 and M2 rails and their via arrays back from the slices (2,548 rail shapes
and 1,274 via arrays), and the routing stage's checks found no rail over a slice and no rail
piece without a via.

After the tree, setup repair (20 iterations) took the slow-corner setup from -375.0 ps to
-282.8 ps, and hold repair added 2,261 buffers (10% allowed), which left hold at -14.0 ps at
the fast corner::

   After the tree
     slow: setup WNS -375.0 ps TNS -43298.2 ps, hold WNS -302.4 ps TNS -11143.0 ps
     fast: setup WNS 99.7 ps TNS 0.0 ps, hold WNS -222.8 ps TNS -27127.0 ps
   After repair
     slow: setup WNS -282.8 ps TNS -39379.7 ps, hold WNS 21.9 ps TNS 0.0 ps
     fast: setup WNS 92.6 ps TNS 0.0 ps, hold WNS -14.0 ps TNS -308.6 ps

Global routing's first pass left 10,155 overflowing edges, all but 124 on the horizontal
layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2644750        991000           37.47%            10 /  0 / 2569
   M3             3284883        252214            7.68%             0 /  1 / 62
   M4             2534295        590097           23.28%             8 /  0 / 4537
   M5             2420684         76302            3.15%             0 /  1 / 62
   M6             1570447        255710           16.28%             5 /  0 / 2925
   M7             1360126           703            0.05%             0 /  0 /  0

Binned along the die on a probe of the same first pass, half of the horizontal overflow that
the congestion report lists (3,952 of 7,553) lies between x = 500 and 550 um, the 50 um of
the spine's middle where the placement holds the configuration registers and the AXI slave,
and another 1,579 between x = 200 and 300 um. The spine carries all east-west wiring on M2,
M4 and M6, since the slices block M1 to M6 and M7 runs north-south. A first attempt with
extra iterations ran 30 of them, up to 20 minutes each, without clearing the overflow, and
was stopped; another with ten allowed was stopped as well. The stage now takes the first
pass to the detailed router, and routes every net again after each repair, because the
incremental router had spent over 25 minutes rerouting the nets near the overflowing edges
after the first repair. After the repairs the stage left 10,926 overflowing edges, setup at
-287.0 ps and hold at -9.9 ps (fast).

Detailed routing ran on 12 threads for two passes, 25 and 32 minutes, with a peak of 18.4 GB.
They left 27,589 and 14,000 violations, most of them shorts and end-of-line keep-outs on M2
and M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    433      0    279      0     42      0    147      0
   EOL                  0    603      0    307      0    288      0     48      0     12      0      0
   Metal Spacing       14    430      0    692      0    344      0     48      0     25      0     31
   Recheck              2     65      0     40      0      5      0      0      0      0      0      0
   Short                0   2262     83    629     20   1134     11     72      2    374      0     10
   eolKeepOut           0   2370      0   1051      0   1792      0    265      0     70      0      0

The routes total 1,260 mm: 560 mm on M2, 154 mm on M3, 349 mm on M4, 46 mm on M5,
151 mm on M6 and 0.7 mm on M7. The final stage extracted them once for both corners::

   Routed and extracted
     slow: setup WNS -279.1 ps TNS -48650.8 ps, hold WNS -22.1 ps TNS -64.3 ps
     fast: setup WNS 73.9 ps TNS 0.0 ps, hold WNS -59.3 ps TNS -9499.9 ps

The worst setup paths end at the uplink arbiter's deficit clock gates
(``arbiter.gen_slice[*].deficit_gate``, -279 to -223 ps), at the deficit registers themselves
and at the configuration block's read data (-225 ps). The worst hold paths are the MAC
inputs of slices 2 and 6 (``in_port``, ``in_length``, -59 ps), whose clock pins came out
latest on the H-tree. The GDS (``make flow-final-top``) merges the slice's GDS.

Sign-off
--------

``signoff run signoff/ibuf_top.toml --record`` ran on the final database, GDS and synthesis
netlist of top-route-3. A first start stopped at once on the ``structure`` check: two
constant AXI response bits and six unread protection inputs, which the interface
specification gives, and which ``signoff/ibuf_top.toml`` now allows with that reason. The
second start ran 20 minutes and was then killed by the machine's out-of-memory handler, when
one of its processes passed 43 GB, while ``routing`` and ``drc`` were running and before
``lvs`` had started. It wrote no report and no record. Its finished checks:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Result
     - Cause
   * - lock, design, bench, size, structure, equiv, placement, coverage, rtl, parasitics,
       corners, power, grid, macros, mutants
     - pass (mutants: survivors 11, 12, 91, 104 and 107, as listed in :doc:`mutants`)
     -
   * - crossings
     - fail: the core reset synchronizer's first stage feeds two second stages
     - the copy of the second stage that serves the uplink multiplexers; it has to come
       from the second stage, an RTL change
   * - gatesim
     - fail: every run, on the synthesized and the final netlist, from every start
     - the slices' RTL assertions (``free_list``'s spill check) act at 1 ns, before the
       reset has passed the top's synchronizer and the slice's reset registers
   * - electrical
     - fail: 17 pins over the slew limit, worst 3.2 ns
     - ``test_mode`` runs unbuffered across the die: repair leaves an input under case
       analysis alone
   * - slack
     - fail: setup -279 ps (531 endpoints), output setup -100 ps at ``up_link_ready``,
       hold -60 ps at FF (1,017 endpoints)
     - as in the flow's final report above
   * - ir
     - fail: 6.3% (VSS) and 4.0% (VDD) against 2%
     - worst over slices 4 and 6; the path from the bumps to the slices' M6 is not analysed

The checks that the killed run did not finish ran alone, each with its own ``--out``:

- ``--only lvs``: its one process passed 44 GB and was stopped before the machine's 47 GB
  ran out. The row in ``signoff/pending`` starts
  with ``tool:``, and ``make flow-route-shorts-top`` stands in: it reads the router's last
  report and fails on its 4,597 shorts (4,481 on metal, 116 on cuts; 337 of them touch a
  supply net). It proves nothing about opens or the merged GDS.
- ``--only routing,drc``: routing finds no open net (0 of 52,179) and fails on 3,940 shorts
  and on the router's rule violations, 13,910 in all, of which 12,242 lie between x = 500
  and 550 um, the 50 um where the configuration registers are held. drc ran the deck on 826
  of the die's 4,128 windows (100 minutes) and fails on 3,150 markers in 16 rules that stock
  blocks pass, most of them M4 spacing and bends (M4.S.2 1,110, M4.AUX.3 646, M4.S.1 590).
- ``--only exceptions,clocks,constrained,sdc,levels,goals``: exceptions, constrained and
  sdc pass. clocks fails on port skew (130 ps against 56 ps at the slices' reset registers,
  which get the clock 130 ps after the mean) and on those registers' clock slew (161 ps
  against 60 ps at the typical corner). levels is open, since the slice's run is open.
  goals had no bench figures in a run without the bench, so it says nothing here.

Every miss above has a row in ``signoff/pending``. No whole run of the top has finished, so
``runs/signoff.csv`` has no row for the top.

Causes
------

The views of the placed slice have no clock tree, so their clock-to-output arcs are about
440 ps shorter than those of a slice with its tree (189 ps against 624 ps for ``ro_valid`` at
the slow corner), and some are negative. The top of top-route-1 was placed against them and
never saw the paths from the slices' offers into the uplink arbiter. ``make
flow-tree-views-slice`` now writes views from the slice's clock tree, and top-route-2 was
placed against those.

The deficit clock gates' enables start at the slices' offers, which leave a slice about
620 ps after its clock pin, and pass through the whole uplink decision (about 650 ps of logic
on the placed top-route-2, with long wires from the slices into the spine). Setup repair
sized that path but cannot shorten it by the 280 ps that it misses. The clock gate also
takes the edge earlier than the registers that it feeds, by the depth of its own branch.

top-route-1 took the adjustment off M4 and M6 as the slice does, which loaded M4 with 395 mm
of wire against 1.4 mm on M7. The top's global routing now keeps the platform's adjustment.

What failed or was not checked
------------------------------

- top-route-2 ran its placement, stitch and tree stages by calling the flow with the
  slice's clock-tree views (``flow-tree-views-slice``) in place of the final views that
  ``make`` gives the top, because the slice was still being routed. top-route-3 kept that
  placement; the abstract of the slice is the same file in both sets of views, but the
  placement's timing-driven steps saw the tree views' timing.
- Global routing overflows by about 10,000 edges and detailed routing was stopped after two
  passes with 14,000 violations, so the top's layout has shorts. The overflow at the spine's
  middle needs a wider region for the configuration registers, or a taller spine, and a
  placement again.
- Setup misses by up to 279 ps at the deficit clock gates, and hold by up to 59 ps at the
  MAC inputs of slices 2 and 6. Neither was repaired after routing; no ECO stage has run on
  the routed top.
- The top's shift mode was timed only at the tree of a trial run, where the test clock mux
  gave the AXI registers 644 ps of extra latency. ``flow/top/tree.tcl`` now hangs the test
  clock gate on a core-tree net of the right arrival, which left shift hold at -114 ps.
