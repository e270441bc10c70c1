Top trials top-route-9a and top-route-9b
========================================

Both trials started from the synthesis, floorplan and grid of top-route-8 (commit 6dd50d9,
slice views from the clock tree of slice-close-7d, slice insertion 407 ps slow and 248 ps
fast) and ran at four threads to the clock tree. Each tested one idea for the offer and take
loop, which top-route-8 left 124 ps short after the tree. Neither was kept, and neither
change is in the flow. Figures are the flow's placement estimates.

Where the loop's time goes
--------------------------

A probe on top-route-8's tree database listed the worst offer and take path of each slice.
The arbiter had been placed at x = 592 to 613 um, while the slices' offer and take pins lie at
x = 166 to 889 um, so the first column's slices (0 and 4) are 424 um away and the last
column's 286 um::

   slice 0 offer slack  -65.7  gen_slice[0].slice/offer_length[7] -> arbiter.had_quantum[2] (592,213)
   slice 3 take  slack  -44.1  arbiter.take[3] (613,211) -> gen_slice[3].slice/take
   slice 4 offer slack  -61.9  gen_slice[4].slice/offer_length[1] -> arbiter.take[6] (606,204)
   slice 4 take  slack  -43.3  arbiter.take[4] (582,210) -> gen_slice[4].slice/take
   slice 6 offer slack  154.8  (beside the arbiter)

On slice 0's offer path the slice's view gives 703 ps from its clock pin to ``offer_length``,
the spine's wire and repeaters take 416 ps to the arbiter's first gate, and the decision
from the offer length to ``had_quantum`` takes 456 ps. The take path back to slice 4 ends on
a single wire of 104 ps with 318 ps of slew at the slice's pin.

top-route-9a: the arbiter in a band at the loop's middle
--------------------------------------------------------

The placement stage held every cell named ``arbiter.*`` (698 cells) in a band 60 um wide
across the spine, midway between the outermost offer pins (x = 497 to 557 um). Detailed
placement then failed on 381 cells outside the group that the global placer had put in the
band (DPL-0036), because legalizing keeps other cells out of a region's rows. With the band
freed after global placement, repair after placement ended at -830.3 ps (top-route-8:
+30.0 ps), on a path from a slice's minimum-rate register through the arbiter's token bucket::

   final |  0 | 4265 | 494 | 0 | 293 | +0.0% | -830.307 | ... | arbiter.gen_slice[6].min_bucket.level[19]$_DFF_P_/D

The group holds only the cells that keep the arbiter's hierarchical names. The bucket's
combinational cells on that path carry synthesized names (``_38192_`` and on) and were not
in it, and the path ran through 14 repeaters; where those cells were placed was not traced.
The run was stopped before the tree. Moving the decision registers alone would only trade slices 0 and 4
against slices 3 and 7, since the band's middle is 355 um from both ends.

top-route-9b: a bound on wire length in repair
----------------------------------------------

Repair after placement, stitching and global routing was given ``-max_wire_length 150``
(um). A first version also set a 120 ps slew limit on the design, which inserted 22,032
buffers after placement and failed the test_mode tree's own slew check; it was stopped. With
the bound alone, repair inserted 5,720 buffers (top-route-8: 5,032), and the tree stage gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree, decision registers delayed
     - top-route-8
     - top-route-9b
   * - Offer, setup (slow)
     - -75.5 ps
     - -66.4 ps
   * - Take, setup (slow)
     - -48.2 ps
     - -56.0 ps
   * - Read-out, setup (slow)
     - -159.5 ps
     - -157.7 ps
   * - MAC inputs, hold (fast)
     - -57.8 ps
     - -57.3 ps
   * - Pass-through in, hold (fast)
     - -99.5 ps
     - -98.9 ps
   * - After the tree's repair, setup WNS and TNS (slow)
     - -65.7 ps, -9,771 ps
     - -63.0 ps, -9,406 ps

The loop's sum did not change, so the spine's buffering is not what limits it. The bound was
not kept, since it adds about 700 buffers to the spine for 3 ps.

What follows
------------

The loop's shortfall rests on the decision's 456 ps from the offer length, which the
deficit and credit compares put on the path, and on the derates of R27. The compares cannot
move a cycle earlier, because a slice that streams a 64-byte packet is free again in the
cycle in which its next offer first appears (R19), so a change here needs the offer to carry
what the compares need a cycle ahead. That is an interface change and was not started.
