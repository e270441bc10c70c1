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

ECO and final stage
-------------------

The ECO (``make flow-eco-top``, twelve threads, flow of commit 5830cad) took three starts.
The first stopped in setup repair on RSZ-0074 at a net whose saved routes reach two of its
three pins, which only ``repair_design`` had been guarded against; the second, with every
repair guarded, stopped there again because setup repair took out the driver of a net left
as routed; the third ran setup repair without buffer removal and reached the end. Its hold
mend could not put a cell ahead of 915 die pass-through inputs of slices 0 and 4 (RSZ-3017)
and now lists such pins as left negative. Six nets were left as routed.

.. list-table::
   :header-rows: 1

   * - Extracted, slow setup / fast hold
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Before the ECO, setup
     - -102.1
     - -5,255
     - 281
   * - Before the ECO, hold
     - -40.9
     - -13,045
     - 1,625
   * - After the ECO, setup
     - -33.4
     - -324
     - 47
   * - After the ECO, hold
     - -30.9
     - -196
     - 12

Repair added 1,601 cells (521 hold buffers and 7 mended endpoints among them) and resized
487, nearly all by threshold swaps. The ECO's detailed routing went from the route stage's
wires through eight passes (43.7 minutes, peak 23.7 GB) and ended with no violation::

   pass       0       1       2     3     4     5     6    7
   left  11,129   2,709   2,633    59    19    15    12    0

The routes total 1,294 mm (M2 557, M3 188, M4 383, M5 50, M6 116). The final stage
(``make flow-final-top``) read the ECO's database and extracted it once for both corners.
Its worst setup endpoints are uplink data outputs (``up_data[253]`` -33.4 ps) and slice 0's
``in_valid`` (-11.2 ps), its worst hold endpoints the MAC inputs ``in_port[0]`` of slices
1 and 5 (-30.9 ps). The H-tree's extracted slice pins now differ by 28 ps (578.6 to 606.9
ps at the slow corner), the inner columns (slices 1, 2, 5 and 6) being the late ones, and
the slices' registers lie 0 to 36 ps after the top's mean.

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 6 --record`` ran on the final database, GDS and
synthesis netlist, with slice-close-17's GDS, views and sign-off report for the slices. Its
largest process reached 24.5 GB and the machine's use 32 GB of 47 with other runs beside
it (a log of ``free`` and the largest process every 30 s), and the LVS check, which
top-route-3's layout with its thousands of shorts had taken past 44 GB, ended 32 minutes
into the run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - lock, rebuilt, design, size, equiv, placement, bench, structure, coverage, parasitics,
       corners, rtl, grid, power, macros, exceptions, constrained, sdc, mutants
     - pass
   * - crossings, gatesim, ir, routing, lvs
     - pass; their old rows in ``signoff/pending`` were removed (crossings, gatesim, ir and
       routing failed only on those rows). The drop is 1.72% (VDD) and 1.73% (VSS) against
       2%. Routing finds no open, short or rule violation. The bench, fixed in commit
       5a8be74 to judge the uplinks from the first cycle the multiplexers show in reset,
       passes at gate level from every start.
   * - electrical
     - fail: 2,052 egress ports of the die without a port buffer (the detail stage leaves
       them unbuffered); one pin at 321.3 ps of slew against 320 ps (``output20008/A``, SS)
   * - slack
     - open: func setup -120.8 ps on 28 endpoints (TNS -476 ps), the scan links from slice 3
       to slice 4 (-120.8, -104.3 and -98.6 ps), then -12.8 ps and less at the MAC and
       pass-through inputs of slices 0 and 4 and the configuration clock gates; output
       setup -31.7 ps at ``up_data[253]`` (20 outputs); func hold -32.2 ps (FF, 12
       endpoints) and -20.9 ps (TT, 8) at the MAC inputs of slices 1, 2, 5 and 6; shift
       hold -20.2 (SS), -19.6 (TT) and -31.9 ps (FF) at the AXI inputs and the same MAC
       inputs
   * - clocks
     - open: port skew 58.8 ps against 55.6 ps at ``resets.gen_slice[5].reset_q``; 34 clock
       pins at up to 103.4 ps of slew against 60 ps (TT), the configuration registers on the
       leaves of the gated ``configuration.request_clock``
   * - drc
     - open: 23,343 markers of M4.W.3 (an M4 shape whose vertical width is an even multiple
       of the minimum) in the 826 of 4,128 windows drawn, every one on the M4 pad
       (0.312 x 0.096 um) of a ``VIA45_1_5_58_58`` supply via inside a slice. The slice's GDS
       holds the same shape at the same place (checked in both GDS files at one marker),
       and slice-close-17's own run, over 83 of 414 windows, reported no M4.W.3 marker. Why
       the two runs differ was not found.

The scan links cross the die from the east end of the north row to the south row. The flow
gives the slices' ``scan_in`` pins a 9-cycle setup multicycle in func mode, since scan_en
holds them still there, while sign-off's func mode reads the slice's Liberty view, which has
no scan enable, and times them at the functional period. The clock slew misses lie on the
configuration request clock, whose leaf buffers each drive registers up to 170 um apart
along the spine (``cfg_addr[3]`` at x = 620 um and ``cfg_addr[5]`` at 785 um on one leaf).

``make flow-targets`` on the two final databases and both sign-off drop results passes
utilization, channels (11.0 um) and the SLVT shares (9.41% slice, 17.56% top), and fails the
drop added at each slice's place, scaled to 1.25 times the power: VSS 3.34% at slice 1,
3.30% at slice 5 and 3.17% at slice 2 against 3%, VDD 2.73% at most.

The run ended SIGNOFF FAIL: crossings, gatesim, ir and routing failed only on pending rows
under which nothing failed any more, and electrical on the egress port buffers, which no
row listed. Its figures are in ``runs/signoff.csv``::

   SIGNOFF FAIL ibuf_top (not signed off): 21 passed; failed: gatesim, crossings, routing,
   ir, electrical; open: drc, slack, clocks, levels

What was not run
----------------

The pending rows were checked by a second run of the changed checks alone
(``--only crossings,gatesim,ir,electrical,slack,clocks``, its own ``--out``), not by a second
whole run. The drc row's reason was rewritten after the run without running drc again,
since its key did not change. No mend of the misses above was tried on this layout.
