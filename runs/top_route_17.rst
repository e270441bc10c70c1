Top clock tree and global routing on the present RTL (top-route-17)
==================================================================

Top-route-17 took top-place-16's placed top (commit 32f63e1's RTL) through scan stitching,
the clock tree and global routing of the flow of commit 43c2641, at three threads beside
slice-close-17a's detailed routing. The slice views came from slice-close-17a's clock tree
database (``make flow-tree-views-slice``, one corner a session), not from a routed slice, so
the slices' clock latency and arcs are the tree's estimates. Timing is the flow's own, with
propagated clocks and the estimated parasitics of each stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After the tree's repair
     - At global routing
     - After repair at global routing
   * - Setup WNS, slow (ps)
     - -236.5
     - -52.5
     - -129.7
     - -97.5
   * - Setup TNS, slow (ps)
     - -51,853
     - -1,218
     - -48,441
     - -14,102
   * - Hold WNS, fast (ps)
     - -211.0
     - -65.7
     - -55.7
     - -85.4
   * - Hold TNS, fast (ps)
     - -215,539
     - -65,987
     - -3,721
     - -41,758

The tree's hold repair added 6,253 cells. At global routing, hold repair added 160 cells
and then spent 2,400 iterations on one endpoint, the MAC input ``in_class[2]`` of slice 6
(-44.0 ps), inserting one buffer, since a delay there breaks setup; the review's R24 (MAC
input windows) is that case. Global routing had no overflowing edge, and 1,417,590 um of
wire. The clock reached the top's registers at 1,112 ps (slow) and the slices' clock pins at
625 ps, with the slices' registers at 1,067 ps.

The interfaces after the tree's repair (worst setup and hold of each, slow and fast)::

    offer:            setup -17.1 ps (arbiter.covers[4]),       hold  34.5 ps
    read-out:         setup   9.9 ps,                           hold  64.4 ps
    MAC in:           setup  -2.9 ps (slice 2 in_class[1]),     hold -62.8 ps (slice 5 in_class[2])
    MAC ready:        setup  -5.5 ps (mac_ready[0]),            hold 177.5 ps
    pass-through in:  setup -12.4 ps (slice 0 pt_in_valid),     hold -65.7 ps (slice 4 pt_in_data[36])

A probe of the globally routed database (placement parasitics, the top's SDC read again,
both corners) grouped the fast-corner hold misses by start and end: the largest groups
are the die's pass-through inputs into the slices (1,024 endpoints, down to -150 ps) and
the MAC data inputs (2,048 endpoints, down to -88 ps), then the AXI request registers into
the configuration's registers (axi_clk to core_clk, down to -195 ps on 32 endpoints). The
probe's totals differ from the flow's (its worst is -211.7 ps against -85.4 ps), since it
leaves out the stage's global-routing parasitics; its grouping, not its figures, is what it
adds.

What was not run
----------------

Detailed routing, the ECO, the final stage and sign-off were not run on this top; its
slice views are not those of a routed slice.
