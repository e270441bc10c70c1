Top scan chains, clock tree and routing
=======================================

These runs took the placed ``ibuf_top`` through scan stitching, the clock tree and global
routing. No run has reached a routed top yet, so the top has no GDS and no sign-off run.
Timing comes from the flow's estimates with propagated clocks and rests on slice views that
were written before the slice was routed, so every figure here is an estimate.

Scan chains
-----------

The top's 2,142 scan flops are stitched into eight chains of 266 to 268 flops, in bands of
equal count from south to north. Chain *k* runs from ``scan_in[k]`` east along its band and
back, then through chain *k* of slices 0 to 7 in turn, and ends at ``scan_out[k]``. The five
synchronizer flops stay out of the chains, with their scan input tied to their own data
input, so no chain ends on a synchronizer's first stage.

Clock tree
----------

The slices' ``core_clk`` pins hang on a trunk and H-tree of their own, built before the
register tree, and arrive within 1 ps of one another. The register tree of the spine is then
delayed at its root by the slices' insertion delay (``TOP_SLICE_INSERTION_SLOW`` and
``_FAST``, measured on the slice's tree), so that the spine's registers and the slices'
registers are clocked together::

   slow: registers 1109.8 ps, slice pins 593.9 ps, slice registers 1103.9 ps, skew to the top -5.9 ps
   fast: registers 679.7 ps, slice pins 406.5 ps, slice registers 676.5 ps, skew to the top -3.2 ps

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

Causes
------

The views of the placed slice have no clock tree, so their clock-to-output arcs are about
440 ps shorter than those of a slice with its tree (189 ps against 624 ps for ``ro_valid`` at
the slow corner), and some are negative. The top of top-route-1 was placed against them and
never saw the paths from the slices' offers into the uplink arbiter. ``make
flow-tree-views-slice`` now writes views from the slice's clock tree, and top-route-2 was
placed against those.

After the tree of top-route-2, the worst setup paths end at clock gate enables in the spine
(``arbiter.gen_slice[1].deficit_gate``, the configuration registers' gates), which are
clocked about 300 ps before the registers that their enables come from. The register tree
takes its 1.1 ns of latency mostly from the delay chain at its root, and the gates sit ahead
of it. Hold repair stopped at its limit of 5% (2,528 buffers) with -172.3 ps left at the fast
corner, mostly on the scan path and on the MAC and pass-through inputs that go straight into
the slices.

top-route-1 took the adjustment off M4 and M6 as the slice does, which loaded M4 with 395 mm
of wire against 1.4 mm on M7. The top's global routing now keeps the platform's adjustment.

What failed or was not checked
------------------------------

- top-route-2 ran its placement, stitch and tree stages by calling the flow with the
  slice's clock-tree views (``flow-tree-views-slice``) in place of the final views that
  ``make`` gives the top, because the slice was still being routed. Its global routing was
  stopped after 26 extra iterations to free the machine for the slice's detailed routing.

- No top run was routed in detail, so the top has no GDS, no SPEF, no DRC count and no
  sign-off run in either mode.
- The clock gates of the spine need the same treatment as the slice's, or a tree built from
  a later tap, and hold at the fast corner is not met.
- The top's shift mode was timed only at the tree of a trial run, where the test clock mux
  gave the AXI registers 644 ps of extra latency. ``flow/top/tree.tcl`` now hangs the test
  clock gate on a core-tree net of the right arrival, which left shift hold at -114 ps.
