Top run top-route-8
===================

This run took the top from synthesis to global routing at four threads, with the slice's
views from the clock tree of slice-close-7d (commit 6dd50d9): the ingress lookups side by
side, and the slice's west pass-through stage clocked 44 ps ahead of its registers' mean at
the fast corner. The slice's insertion delays were set to that tree's mean arrivals, 407 ps
slow and 248 ps fast (placement parasitics), in place of the 442 and 258 ps of the last
routed slice. Timing figures are the flow's placement and global-route estimates, and the
slice's part of every figure rests on views of an unrouted slice.

Clock insertion
---------------

The tree stage balanced the top's registers to the slices' registers::

   slow: registers 1044.5 ps, slice pins 599.4 ps, slice registers 1006.4 ps, skew to the top -38.1 ps
   fast: registers 651.4 ps, slice pins 411.6 ps, slice registers 659.6 ps, skew to the top 8.3 ps

Every path between a die port or the spine and a slice's register thus carries about 1 ns of
clock insertion at the slow corner, of which the two ends share only the trunk, and the
5% derates on the rest cost tens of picoseconds on each such path (review finding R27).

Interfaces
----------

The tree stage's own table, after the decision registers' delay and before repair:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Interface
     - Setup (slow)
     - Hold (fast)
   * - offer, slice to arbiter
     - -75.5 ps
     - 57.6 ps
   * - take, arbiter to slice
     - -48.2 ps
     - 173.0 ps
   * - read-out
     - -159.5 ps
     - 103.2 ps
   * - MAC inputs
     - 20.1 ps
     - -57.8 ps
   * - MAC ready
     - -51.3 ps
     - 208.3 ps
   * - pass-through in
     - 10.7 ps
     - -99.5 ps (slice 4, ``pt_in_data[480]``)

The loop is now 124 ps short over its two cycles, against 43 ps in top-route-7, and the
read-out lost 160 ps. Neither was traced in this run; the slice's tree-stage views and the
insertion figures above are the first suspects. The egress inputs of the first slice of
each row still miss hold by about 100 ps (R25), although the slice's west stage leads its
mean by 44 ps in these views.

After the tree's repair, setup was -65.7 ps (TNS -9,771 ps) and hold -97.7 ps at the fast
corner (TNS -98,504 ps); hold repair added 72 hold buffers and left most of the egress
inputs' misses.

Global routing
--------------

The first route had no overflowing edge. At global routing, setup was -209.1 ps
(TNS -51,514 ps) and hold -88.5 ps (fast). Setup repair ended at -103.2 ps. Hold repair then
worked on the egress bus, reached its buffer limit, and put 576 hold buffers on its nets at
the west edge and in the 11 um channels between slices (the hop from one slice to the next
had 9.1 ps of hold after the tree, under the 10 ps margin)::

   final |       2 |     576 |            0 |    +0.0% | -67.430 | -60348.355 | gen_slice[0].slice/pt_in_data[457]
   [ERROR RSZ-0060] Max buffer count reached.

The incremental route that followed left 94,578 overflowing edges, and the figures after
repair were -667.7 ps of setup (slow) and -78.7 ps of hold (fast). A probe that routed the
saved database again found the worst path on the egress bus from slice 1 to slice 2, through
a hold buffer whose detoured net had 657 ps of slew::

   681.4 ^ gen_slice[1].slice/core_clk
  1287.6 ^ gen_slice[1].slice/pt_out_data[493]      70.5 fF, 388 ps slew
  2588.3 ^ hold30548/Y (HB4xp67_ASAP7_75t_R)         26.7 fF, 657 ps slew
  2669.0 ^ gen_slice[2].slice/pt_in_data[493]
  -672.2   slack (VIOLATED)

The run was not routed. The egress bus's hold has to be met without cells in the channels and
at the top's west edge, which is what R25 and R27 ask.

Congestion of the first global route, as ``make flow-congestion-top`` draws it (with 4 of
its 2.28 um bins over the free tracks):

.. image:: top_route_8_congestion.png
   :width: 720
