Top clock tree and routing with the uplink choice by credits (top-route-18)
==========================================================================

Top-route-18a and top-route-18 took top-place-18's placed top (commit cee64f9's RTL, the
arbiter's uplink choice by credits) through scan stitching, the clock tree and global
routing of the flow of commit fccb90e, at four threads, and top-route-18 on through the
route stage. Top-route-18a read the slice views
of slice-close-17a's clock tree database, as top-route-17 did. Top-route-18 read the final
views of slice-close-17, the first slice of the present RTL routed and taken through its
ECO (``make flow-final-views-slice``, one corner a session). Timing is the flow's own, with
propagated clocks and the estimated parasitics of each stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-route-18a (tree views)
     - Top-route-18 (routed slice's views)
   * - Setup WNS, slow, after the tree (ps)
     - -309.5
     - -309.5
   * - Hold WNS, fast, after the tree (ps)
     - -185.7
     - -185.7
   * - Hold TNS, fast, after the tree (ps)
     - -237,576
     - -36,062
   * - Setup WNS / TNS, slow, after the tree's repair (ps)
     - -52.5 / -1,850
     - -114.8 / -4,943
   * - Hold WNS, slow / fast, after the tree's repair (ps)
     - -10.2 / -51.4
     - +9.1 / +6.8
   * - Cells added by the tree's hold repair
     - 5,571
     - 1,816
   * - Setup WNS / TNS, slow, at global routing (ps)
     - -97.6 / -19,798
     - -138.1 / -29,185
   * - Hold WNS, fast, at global routing (ps)
     - -76.9
     - -39.2
   * - Setup WNS / TNS, slow, after repair at global routing (ps)
     - -65.2 / -3,405
     - -105.4 / -6,086
   * - Hold WNS / TNS, fast, after repair at global routing (ps)
     - -97.8 / -92,043
     - -8.3 / -99.9
   * - Overflowing edges / wire length (um)
     - 0 / 1,382,073
     - 0 / 1,380,789

With the routed slice's views the hold misses at the die's pass-through and MAC inputs
into the slices, which the tree views had shown (R24, R25), are gone after the tree's
repair, and global routing leaves -8.3 ps of hold at the fast corner. In top-route-18a
the hold repair at global routing stopped at its buffer limit (RSZ-0060) with 613 buffers
in. The setup misses grow instead: the worst endpoint after repair at global routing is
slice 0's ``pt_in_valid``, a die pass-through input (-88.5 ps on the repair's own estimate,
which was also the worst after the tree's repair at -115.6 ps), which is the clock insertion of R27 (the top's registers are clocked at 1,121 ps and the
slices' registers at 1,096 ps at the slow corner, the slices' clock pins at 654 ps).

Detailed routing of top-route-18
--------------------------------

The route stage (``make flow-route-top``, six threads, two passes as the settings bound it)
ran from about 15:25 to 16:16 UTC beside other runs. Its violations went from 14,795 after
pass 0 to 2,283 after pass 1, and the antenna check found none. By type, from the router's
report:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
   * - End-of-line keep-out (Lef58EolKeepOut)
     - 981
   * - Metal spacing
     - 368
   * - Cut spacing table
     - 267
   * - End-of-line spacing
     - 247
   * - Recheck
     - 228
   * - Short
     - 190
   * - Cut short
     - 2

By x, 1,016 of them lie between 500 and 600 um and 406 between 600 and 700 um, in the
spine's centre, where top-route-3's violations also gathered. The trial on top-route-7's
global route had left 2,073 after the same two passes.

What was not run
----------------

The ECO, the final stage and sign-off were not run on either top, so the top's LVS, whose
row in the pending list starts with ``tool:``, was not tried again. The setup misses at the
die's pass-through inputs were not probed further.
