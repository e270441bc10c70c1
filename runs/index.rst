Runs
====

Each flow run that decided something is listed here, with its record. Setup figures are
at the slow corner and hold figures at the fast corner, in ``func`` mode. Until the clock
tree is built, timing comes from placement parasitics with ideal clocks, and every figure
that involves the SRAMs or register files rests on their typical-only views, so it is an
estimate. Overflow is the global placer's own figure at the end of global placement, or
the global router's count of overflowing edges where the run reached it. The DRC count is
the detailed router's own count of violations at its last pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - slice-synth-1
     - slice, 8 classes
     - synthesis
     -
     -
     -
     -
     -
     - 66,744 cells, 8,067 um2
     - :doc:`slice_synth`
   * - slice-synth-2
     - slice, 4 classes
     - synthesis
     -
     -
     -
     -
     -
     - 41,180 cells, 5,124 um2
     - :doc:`slice_synth`
   * - slice-place-1
     - slice, 8 classes
     - detailed placement
     - -144.1
     - -89,103
     - -12.9
     - 0.099
     - not routed
     - 9,818 um2, 57.9%
     - :doc:`slice_place`
   * - slice-place-2
     - slice
     - detailed placement
     - -33.0
     - -33.0
     - -12.3
     - 0.099
     - not routed
     - 6,188 um2, 56.4%
     - :doc:`slice_place`
   * - slice-place-3
     - slice
     - detailed placement
     - -7.2
     - -7.2
     - -12.3
     - 0.099
     - not routed
     - 6,264 um2, 56.7%
     - :doc:`slice_place`
   * - slice-place-4
     - slice, scheduler fix
     - detailed placement
     - -28.6
     - -38.7
     - -12.3
     - 0.0995
     - not routed
     - 6,286 um2, 56.6%
     - :doc:`slice_place`
   * - top-place-1
     - top, provisional slice abstract
     - detailed placement
     - -902.5
     -
     -
     -
     - not routed
     -
     - :doc:`top_place`
   * - top-place-3
     - top
     - detailed placement
     - 3.0
     - 0
     - -5.4
     -
     - not routed
     - die 911.5 x 401.8 um
     - :doc:`top_place`
   * - top-place-6
     - top
     - detailed placement
     - 27.0
     - 0
     - 17.7
     -
     - not routed
     - die 911.5 x 401.8 um
     - :doc:`top_place`
   * - top-place-8
     - top, final rerun from synthesis
     - detailed placement
     - 22.1
     - 0
     - 18.1
     -
     - not routed
     - die 911.5 x 401.8 um
     - :doc:`top_place`
   * - top-place-9
     - top, scan flops, token bucket change
     - detailed placement
     - 30.8
     - 0
     - 15.8
     -
     - not routed
     - die 911.5 x 401.8 um
     - :doc:`top_place`
   * - top-place-16
     - top, arbiter's min group and carried visits, slice views from slice-close-15's tree
     - detailed placement
     - +3.2
     - 0
     - +0.3
     -
     - not routed
     - 29,496 cells synthesized
     - :doc:`top_place`
   * - top-route-17
     - top of top-place-16, slice views from slice-close-17a's tree
     - global routing with repair
     - -97.5
     - -14,102
     - -85.4
     - 0
     - not routed
     - hold repair stopped at a MAC input (R24); 1,417,590 um of wire
     - :doc:`top_route_17`
   * - top-place-18
     - top of commit cee64f9 (uplink choice by credits), slice views from slice-close-17a's tree
     - detailed placement
     - +26.8
     - 0
     - -1.1
     -
     - not routed
     - 30,046 cells synthesized
     - :doc:`top_place`
   * - top-route-18a
     - top of top-place-18, slice views from slice-close-17a's tree
     - global routing with repair
     - -65.2
     - -3,405
     - -97.8
     - 0
     - not routed
     - hold repair stopped at its buffer limit
     - :doc:`top_route_18`
   * - top-route-18
     - top of top-place-18, final views of slice-close-17
     - detailed routing, two passes
     - -105.4 (global routing)
     - -6,086 (global routing)
     - -8.3 (global routing)
     - 0
     - 2,283 after 2 passes
     - worst setup at slice 0's pt_in_valid (R27)
     - :doc:`top_route_18`
   * - top-route-19
     - top of top-place-18, final views of slice-close-17, repeaters on the slice clock tree
     - GDS and sign-off (SIGNOFF FAIL on outgrown pending rows and the egress port buffers; open: slack, clocks, drc)
     - -120.8 (sign-off)
     - -476 (sign-off)
     - -32.2 (sign-off)
     - 0
     - 2,312 after 2 passes; 0 after the ECO's 8
     - 48,486 cells routed without fill
     - :doc:`top_route_19`
   * - slice-route-1
     - slice, scan chains and clock tree
     - global routing, stopped
     - -216.4
     - -144,758
     - -28.6
     - 53,870 edges (global route)
     - not routed
     - 2,732 hold buffers
     - :doc:`slice_route`
   * - slice-exp-A3
     - slice, pass-through pins in the south band, no M4 and M6 adjustment
     - global routing
     - -16.1 (placed)
     -
     -
     - 3,196 edges (global route)
     - not routed
     - core unchanged
     - :doc:`slice_experiments`
   * - slice-exp-B4
     - slice, clock gates split and moved to their registers
     - clock tree, before hold repair
     - -149.8
     - -85,587
     -
     -
     - not routed
     -
     - :doc:`slice_experiments`
   * - slice-route-2
     - slice, gates opened on the decision cycle, core 211.8 x 157.7 um
     - global routing, stopped
     - -133.1 (tree)
     - -93,214 (tree)
     - +6.3
     - 1,367 edges after 50 extra iterations
     - not routed
     - 3,320 hold buffers
     - :doc:`slice_route_2`
   * - slice-route-3
     - slice, registered head, gated branches balanced, core 223.1 x 167.4 um
     - final database and GDS, sign-off run
     - -86.3 (sign-off)
     - -2,682 (sign-off)
     - -11.1 (sign-off)
     - 218 edges after 20 extra iterations
     - 4,200 after three passes
     - 7,283 um2 of cells, 53.2%
     - :doc:`slice_route_2`
   * - top-route-1
     - top, placed slice views
     - detailed routing, stopped
     - -573.7 (global route)
     - -205,652 (global route)
     - -30.8 (global route)
     - 0 edges after 14 extra iterations
     - 20,317 after 1.3 passes, stopped
     - 2,499 + 508 hold buffers
     - :doc:`top_route`
   * - top-route-2
     - top, slice views with their clock tree
     - global routing, stopped
     - -365.9 (tree)
     - -60,319 (tree)
     - -172.3 (tree)
     - stopped after 26 extra iterations
     - not routed
     - 2,528 hold buffers
     - :doc:`top_route`
   * - top-route-3
     - top, routed slice's views
     - GDS
     - -279.1 (routed)
     - -48,651 (routed)
     - -59.3 (routed)
     - 10,926 edges, no extra iterations
     - 14,000 after two passes
     - 2,261 + 194 hold buffers
     - :doc:`top_route`
   * - top-route-4
     - top, slice's tree-stage views
     - global routing, stopped in hold repair
     - -287.9
     - -67,196
     - -54.4
     - 6,173 after layer assignment, 9 edges in 2D
     - not routed
     - 41,456 cells placed
     - :doc:`top_route_4`
   * - top-route-6
     - top, slice's tree-stage views
     - global routing, stopped before hold repair
     - -304.5
     - -79,254
     - -71.9 (before repair)
     - 6,862 after layer assignment, 444 edges in 2D
     - not routed
     -
     - :doc:`top_route_4`
   * - slice-close-1
     - slice
     - GDS, sign-off's slack, electrical and routing checks
     - -71.7 (routed)
     - -205.5 (routed)
     - -12.5 (sign-off, FF)
     - 0 after 5 extra iterations
     - 0 after 15 passes
     -
     - :doc:`slice_close`
   * - slice-eco-1
     - slice ECO stage, on the globally routed slice (no routed database)
     - ECO up to detailed routing
     - no wire parasitics
     -
     -
     -
     - not routed
     - 1,034 hold cells, 37 of them mends
     - :doc:`slice_eco`
   * - slice-close-2
     - slice, take selected last
     - clock tree, stopped in global routing
     - -94.3 (tree)
     - -69,487 (tree)
     - 6.9 (tree)
     - not finished
     - not routed
     - die 225.396 x 169.83 um
     - :doc:`slice_close_2`
   * - slice-close-3
     - slice, registered port deficit
     - detailed routing, stopped
     - -150.4 (global route)
     - -623.6 (global route)
     - -1.7 (global route)
     - 0
     - 1,117 after 14 passes
     - 44,363 cells synthesized, die 225.72 x 170.1 um
     - :doc:`slice_close_2`
   * - slice-close-4
     - slice, late leaves fed early
     - clock tree
     - -114.2 (tree)
     - -614.9 (tree)
     - -20.1 (tree)
     - not finished
     - not routed
     -
     - :doc:`slice_close_2`
   * - slice-close-6
     - slice, MAC inputs at 580 ps
     - clock tree
     - -75.6 (tree)
     - -2,482 (tree)
     - -3.1 (tree)
     - not run
     - not routed
     - 44,911 cells synthesized
     - :doc:`slice_close_2`
   * - top-route-7
     - top, the tree-stage views of slice-close-2
     - global routing with repair
     - -128.0
     - -23,125
     - -68.6
     - 0 in the first pass, 2D and after layer assignment
     - 2,073 after the stage's two passes (trial)
     -
     - :doc:`top_route_7`
   * - slice-close-7a
     - slice, lookups side by side, west stage early (slow corner)
     - global routing with repair
     - -141.6
     - -1,194
     - 8.6
     - 0
     - not routed
     - 45,600 cells synthesized
     - :doc:`slice_close_7`
   * - slice-close-7c
     - slice, port offsets, west lead 40 ps (fast)
     - detailed routing, stopped after its first pass
     - -116.8 (global route)
     - -1,297 (global route)
     - -1.8 (global route)
     - 0
     - 21,850 after the first pass
     -
     - :doc:`slice_close_7`
   * - slice-close-7d
     - slice, west lead 60 ps, read-out take registers late
     - global routing with repair
     - -102.7
     - -1,234
     - 9.4
     - 0
     - not routed
     -
     - :doc:`slice_close_7`
   * - slice-close-7e
     - slice, leads of 80 ps asked
     - detailed routing
     - -115.6 (global route)
     - -398 (global route)
     - 10.0 (global route)
     - 0
     - 11 after 28 passes
     -
     - :doc:`slice_close_7`
   * - slice-close-8
     - slice, in_ready off the admission compares (R26)
     - detailed routing (stopped with the session)
     - -58.8 (global route)
     - -14,233 (global route)
     - 1.1 (global route)
     - 0
     - 92 after 20 passes
     - 45,519 cells synthesized
     - :doc:`slice_close_8`
   * - slice-close-9
     - slice, the writer's count clocked early
     - ECO (stopped with the session)
     - -45.9 (routed, extracted)
     - -8,319 (routed, extracted)
     - -19.4 (routed, extracted)
     - 0
     - 3 after 30 passes
     - 45,519 cells synthesized
     - :doc:`slice_close_9`
   * - slice-close-10
     - slice, next offer and third decision (R28)
     - detailed routing (stopped by the session's end in its seventh pass)
     - -27.0
     - -1,313
     - -4.6
     - 0
     - 1,070 after 6 passes
     - 45,805 cells synthesized
     - :doc:`slice_close_10`
   * - slice-close-11
     - slice, padded legalization, no port buffers on the pass-through pins
     - detailed routing (stopped by the session's end in its ninth pass)
     - -44.4
     - -2,407
     - -12.1
     - 0
     - 448 after 8 passes
     - 45,805 cells synthesized
     - :doc:`slice_close_11`
   * - slice-close-12
     - slice, crowded bins spread, M2 and M3 held back at global routing
     - detailed routing, first stage saved (passes 0 to 3), route stage running when recorded
     - -40.1
     - -1,117
     - -6.3
     - 0
     - 1,006 after 4 passes
     - 45,805 cells synthesized
     - :doc:`slice_close_12`
   * - slice-close-13
     - slice, clean rebuild, pass-through registers spread in their rows
     - detailed routing in one stage, in pass 15 when recorded
     - -30.9
     - -1,276
     - -4.2
     - 0
     - 127 after 15 passes
     - 45,805 cells synthesized
     - :doc:`slice_close_13`
   * - slice-close-13 trials
     - slice, part of M6 held back over the register files at global routing (0.3, 0.15)
     - global routing, stopped with overflow after 20 extra iterations
     -
     -
     -
     - not cleared
     - not routed
     -
     - :doc:`slice_close_13`
   * - slice-close-14
     - slice, class table turned to face its logic
     - detailed routing (30 passes); the ECO stage stopped on its check for unrouted nets
     - -35.8
     - -937
     - -16.1
     - 0
     - 11 after 30 passes
     - 45,805 cells synthesized; wire length 830,828 um at global routing
     - :doc:`slice_close_14`
   * - slice-close-14b
     - slice, class table turned and the SRAM band 6 um lower
     - global routing with repair
     - -75.4
     - -29,434
     - +2.0
     - 0
     - not routed
     - wire length 785,916 um at global routing; input budgets miss (take -74.5 ps)
     - :doc:`slice_close_14`
   * - slice-close-14 trial
     - slice-close-14's tree, 0.15 of M6 held back over the third descriptor table
     - global routing, stopped on overflow (GRT-0116)
     -
     -
     -
     - 10 edges
     - not routed
     -
     - :doc:`slice_close_14`
   * - slice-close-15a
     - slice, previous RTL, pass-through port buffers, class table in the middle
     - global routing with repair
     - -71.5
     - -2,737
     - -4.9
     - 0
     - not routed
     - wire length 850,868 um at global routing
     - :doc:`slice_close_15`
   * - slice-close-15b
     - slice, previous RTL, pass-through port buffers, class table fourth from the west
     - global routing with repair
     - -32.7
     - -638
     - -4.4
     - 0
     - not routed
     - wire length 810,548 um at global routing
     - :doc:`slice_close_15`
   * - slice-close-15
     - slice, mended scheduler, as slice-close-15b
     - detailed routing, ended with the session in its tenth pass
     - -66.7
     - -636
     - -2.4
     - 0
     - 43 after nine passes
     - 46,662 cells synthesized; wire length 833,765 um at global routing
     - :doc:`slice_close_15`
   * - slice-close-17a
     - slice, one tree buffer under each small clock gate, at its registers' centre
     - detailed routing, stopped in its tenth pass
     - -19.4
     - -347
     - -6.7
     - 0
     - 72 after nine passes
     - wire length 820,194 um at global routing
     - :doc:`slice_close_17`
   * - slice-close-17c
     - slice, as 17a with a density cap over the south band's east end
     - global routing with repair
     - -64.3
     - -9,912
     - -6.4
     - 0
     - not routed
     - wire length 851,549 um at global routing
     - :doc:`slice_close_17`
   * - slice-close-17e
     - slice, one tree buffer beside each small gate, 12 free sites
     - global routing with repair
     - -20.4
     - -493
     - -3.9
     - 0
     - not routed
     -
     - :doc:`slice_close_17`
   * - slice-close-17g
     - slice, as slice-close-17 with a 60% density cap over the threshold bank
     - global routing with repair
     - -23.6
     - -183
     - -8.6
     - 0
     - not routed
     - wire length 841,586 um at global routing
     - :doc:`slice_close_17`
   * - slice-close-17h
     - slice, as slice-close-17 with a 75% density cap over the threshold bank
     - global routing with repair
     - -21.1
     - -482
     - -22.3
     - 0
     - not routed
     - wire length 847,034 um at global routing
     - :doc:`slice_close_17`
   * - slice-close-17i
     - slice, as slice-close-17 with the west pass-through branch balanced
     - global routing with repair
     - -49.6
     - -1,539
     - -29.9
     - 0
     - not routed
     - wire length 850,779 um
     - :doc:`slice_close_17`
   * - slice-close-17j
     - slice, as slice-close-17 with far clock sinks split into groups
     - global routing with repair
     - -47.2
     - -1,060
     - -1.6
     - 0
     - not routed
     - wire length 824,572 um
     - :doc:`slice_close_17`
   * - slice-close-17k
     - slice, as slice-close-17 with the west pass-through branch balanced and far clock sinks in groups
     - global routing with repair
     - -64.6
     - -2,485
     - -34.0
     - 0
     - not routed
     - wire length 853,450 um
     - :doc:`slice_close_17`
   * - slice-close-17
     - slice, small gates and their buffers beside one of their registers
     - GDS and sign-off (SIGNOFF OPEN: ir, slack, clocks)
     - -21.3 (sign-off)
     - -316 (sign-off)
     - +3.6 (ECO, extracted; sign-off's hold passes)
     - 0
     - 2 after 28 passes; 0 after the ECO
     - wire length 723,951 um routed (sign-off)
     - :doc:`slice_close_17`
   * - top-route-8
     - top, the tree-stage views of slice-close-7d
     - global routing with repair
     - -667.7
     - -26,428
     - -78.7
     - 0 in the first pass, 94,578 after hold repair
     - not routed
     - 27,131 cells synthesized
     - :doc:`top_route_8`
   * - top-route-9a
     - top, arbiter held in a band at the loop's middle
     - repair after placement (stopped)
     - -830.3
     - -635,598
     -
     -
     - not routed
     -
     - :doc:`top_route_9`
   * - top-route-9b
     - top, repair wires bound to 150 um
     - clock tree with repair
     - -63.0
     - -9,406
     - -99.4
     -
     - not routed
     - 5,720 buffers from repair after placement
     - :doc:`top_route_9`
   * - top-route-10a
     - top, next offer and view registers (R28), slice-close-10's tree views
     - global routing (stopped)
     - -154.0 (placed)
     -
     -
     -
     - not routed
     - the take through the length select (R32)
     - :doc:`top_route_10`
   * - top-route-10b
     - top, compares before the take's select (R32)
     - global routing with repair
     - -106.5
     - -5,477
     - -47.6
     - 0
     - not routed
     - 29,509 cells synthesized; offer +1.2 ps and take +36.4 ps after the tree
     - :doc:`top_route_10`
   * - top-route-10c
     - top, balance retuned at global routing (R27), on top-route-10b's tree
     - global routing, stopped during hold repair
     - -65.5 after setup repair
     - -1,111 over 118 endpoints
     - -79.7 before hold repair
     - 0 in all three routes
     - not routed
     - slices' registers -43.1 ps (slow) and +23.0 ps (fast) against the top's after retuning
     - :doc:`top_route_10`

Slice utilization counts cells and macros over the core. The slice runs from
slice-place-2 on use four classes. A global route of top-place-6 and top-place-8, used
only as an estimate, gave -120 ps and -105 ps of setup slack.

The own target checks, flat timing and the scan shift through both levels are recorded in
:doc:`targets`, the mutant survivors of the frozen RTL in :doc:`mutants`, and sign-off's
figures of each recorded run in ``signoff.csv``. The core reset synchronizer's fix, the
scan multicycles' assertions, flat timing's constraint check in ``shift`` and the
``test_mode`` tree were tried on unrouted data, as recorded in :doc:`test_controls`.
