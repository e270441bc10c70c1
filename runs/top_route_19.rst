Top with repeaters on the slice clock tree (top-route-19)
========================================================

Top-route-19 took top-place-18's placed top (commit cee64f9's RTL, the arbiter's uplink
choice by credits) through scan stitching, the clock tree, global and detailed routing,
the ECO and the final stage, on the final views of slice-close-17. It differs from
top-route-18 in the tree stage of commit 358a7d1, which puts repeaters on the slice clock
tree's branches. Timing up to the route stage is the flow's own, with propagated clocks
and the estimated parasitics of each stage. The ECO reads the routed and extracted top.

Cause
-----

Top-route-18's route was taken into the ECO (flow of commit 25c07a1, ten threads) before
this run. Its extracted timing read hold -97.5 ps at the fast corner on 3,045 endpoints,
nearly all MAC inputs of the slices, where global routing's estimate after repair had
shown -8.3 ps. A probe of the extracted route traced one of them
(``mac_port[12]`` into ``gen_slice[4].slice/in_port[0]``)::

   slice_clock_centre/Y  (BUFx12, 3 loads, 97 fF)       274.8 ps, fast
   slice_clock_pair_0/A  slew 421.0 ps, wire 141.0 ps   415.8 ps
   gen_slice[4].slice/core_clk                          543.6 ps
   library hold time at in_port[0]                      211.6 ps
   launching register of the input's budget (_55014_)   658.6 ps
   slack                                                -94.2 ps

The branches from the H-tree's centre buffer to the two pair buffers are 237 um of
unbuffered wire. Extracted, they put the slices' clock pins about 95 ps later than global
routing had estimated (543.6 against 451.3 ps at the fast corner, 750.6 against 653.5 ps
at the slow one), so the slices' registers ran 80 to 90 ps behind the top's and every
input into a slice lost that much hold. The ECO of top-route-18 was stopped in its
detailed routing.

From commit 358a7d1 the tree stage places a repeater on each branch at most
``TOP_SLICE_TRUNK_STEP`` (120 um) apart, one on each centre-to-pair branch; the
pair-to-column branches (118 um) need none.

Clock tree and global routing
-----------------------------

Both runs started from the same scan database (four threads for the tree and global
routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-route-18
     - Top-route-19
   * - Slice clock pins / top registers after the tree's repair, slow (ps)
     - 624.1 / 1,109.6
     - 606.1 / 1,067.7
   * - Slice clock pins / top registers after the tree's repair, fast (ps)
     - 430.6 / 696.9
     - 409.3 / 673.1
   * - Setup WNS / TNS after the tree's repair, slow (ps)
     - -114.8 / -4,943
     - -88.5 / -2,364
   * - Cells added by the tree's hold repair
     - 1,816
     - 1,764
   * - Slice clock pins at global routing, slow / fast (ps)
     - 653.2 / 451.8
     - 626.8 / 422.2
   * - Setup WNS / TNS after repair at global routing, slow (ps)
     - -105.4 / -6,086
     - -63.6 / -6,522
   * - Hold WNS / TNS after repair at global routing, fast (ps)
     - -8.3 / -100
     - -31.8 / -4,828
   * - Cells added by hold repair at global routing
     - 210
     - 609 (stopped at its limit, RSZ-0060)
   * - Wire length at global routing (um)
     - 1,380,789
     - 1,378,485

Global routing's estimate moved the slice pins 20 ps from the tree's, against 29 ps
before. Its retuning then delayed the slices by about 40 ps against the top's registers
(skew to the top from -46.6 to +0.8 ps at the slow corner), and hold repair at global
routing stopped at its buffer limit with -31.8 ps left, at the die's pass-through inputs
(1,024 endpoints on a placement estimate of the same database) and the MAC inputs.

Detailed routing
----------------

The route stage (``make flow-route-top``, twelve threads, two passes as the settings bound
it) took 15.7 and 19.6 minutes and peaked at 19.9 GB. Its violations went from 14,501 to
2,312::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0    145      0    104      0      1
   EOL                  0    196     28      0     17      0      0      0
   Metal Spacing       30     45    310      0     21      0      2      0
   Recheck              4    114    101      0     13      0      0      0
   Short                0    126     45      0      8      0      0      0
   eolKeepOut           0    825    106      0     71      0      0      0
