Slice with spread bins and held-back lower layers (slice-close-12)
==================================================================

This run repeats slice-close-11 from its scan netlist (the floorplan to the scan stitch
were unchanged and kept) with two changes aimed at the detailed router's time, in commit
36176cc. It ran ``make NUM_CORES=12 signoff-slice`` from 15:59 UTC, restarted at the clock
tree twice as described below. Timing up to global routing comes from the flow's own
estimates with propagated clocks, and every figure that involves the SRAMs or register
files rests on their typical-only views.

Why
---

slice-close-11's report after its sixth routing pass put about half of its 654 violations
in one box of 12 x 12 um at x = 176 to 188 um, y = 8 to 20 um, and most of the rest in the
east strip. The box holds the clock gates of the 32 queue occupancies, whose registers are
interleaved over about 40 x 22 um, with their clock buffers and hold cells. A density map
of 6 um bins put it at 74%, the densest bin of the slice, against 42% over the 45 x 24 um
around it. Detailed placement had left it at 45%, and the tree and hold repair filled it.
Most violations there were shorts and spacing on M2 to M4.

The changes:

- After the tree's hold repair and again after repair at global routing, each 6 um bin
  above 55% density gives its logic cells two more free sites on each side, for up to four
  rounds, and legalizes (``flow/scripts/spread.tcl``). Registers, clock gates, clock
  buffers and cells with less than 60 ps of setup slack stay where they are.
- Global routing holds back 0.45 of M2 and 0.4 of M3 (the platform holds 0.25), so that
  the guides leave more of the lower layers to the cells' pins. On slice-close-11's tree
  this moved the global routes' M2 demand from 247,000 to 189,000 and M3 from 284,000 to
  242,000, onto M4 to M6, with no overflow and the same wire length. The ECO stage uses
  the same adjustments.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - slice-close-12a, every cell of a crowded bin spread
     - worst bin 73.6% to 59.7% after the tree, but a chain of ten cells at the north edge
       moved 10 to 16 um each, and setup after the tree's repair fell to -187.3 ps (TNS
       -6,077 ps; slice-close-11 -63.0 ps). Setup repair at global routing stalled at
       -86.5 ps. Stopped there.
   * - slice-close-12, clock tree with repair
     - 13 min; the tree and its repair as in slice-close-11 (registers' mean arrival
       446.0 ps, west lead 59.6 ps at the fast corner); spreading took the worst bin from
       73.6% to 61.4% (11 bins above 55%, was 33) with moves of up to 19 um; after repair
       setup -63.0 ps (TNS -3,005.2 ps), hold -17.6 ps (slow) and -20.5 ps (fast)
   * - slice-close-12, global routing
     - 18 min; no overflowing edge before or after repair; at global routing before repair
       setup -107.4 ps, after it -40.1 ps (TNS -1,116.7 ps; slice-close-11 -44.4 and
       -2,406.7 ps), hold +10.3 ps (slow) and -6.3 ps (fast, slice-close-11 -12.1 ps);
       341 hold cells, and spreading again took the worst bin from 62.5% to 61.2%; wire
       length 826,057 um (slice-close-11 799,117 um)
   * - slice-close-12, detailed routing in one stage
     - from 17:10 at twelve threads, peak 26.5 GB; violations after passes 0 to 2: 21,123,
       4,515 and 3,104 (31, 43 and 37 min; slice-close-11 23,133, 5,047 and 3,704 in 25, 38
       and 31 min). A top global routing trial ran beside it at three threads. Stopped in
       its fourth pass to start the split route below.

Port budgets at global routing
------------------------------

A probe of the globally routed database, timed as the stage times it::

    +47.5 rst_n -> in_ready
     -4.9 u_readout.offer_length -> offer_length
     +8.1 u_readout.offer_valid -> offer_valid
     -4.2 u_readout.offer_next_valid -> offer_next_valid
     -7.2 u_readout.offer_next_length -> offer_next_length
     +7.7 u_readout.ro_data -> ro_data
    +37.1 take -> u_readout.offer_next_length[6]  (R30)

The worst internal endpoints are the ingress's input clock gate from ``in_valid``
(-39.4 ps) and the write slots from the ingress occupancy (-36.4 ps), as in
slice-close-11.

Split routing
-------------

Detailed routing has never finished within a session, and no stage saved the router's
work, so every session so far began it again from the global route. Commit 8534f18 makes
the first passes a stage of their own (``12_route_first.odb``), and the route stage goes
on from their wires. Its setting of 3 is the last pass's number, so the stage runs four
passes, 0 to 3 (the commit's message says three). A trial on the platform's gcd showed that a second
``detailed_route`` starts from the wires it finds: after two passes and 9 violations, the
second call began at 13 violations (63 from the guides alone) and routed clean in four
passes.

The split route ran from 19:20 at twelve threads (``make NUM_CORES=12 signoff-slice``, with
the earlier stages kept by ``make -o``). Its first stage repeated the one-stage route's
passes exactly (21,123, 4,515 and 3,104 violations) and left 1,006 after pass 3
(slice-close-11: 1,187), in 31, 46, 30 and 31 minutes; a clean-clone CI run and two top
trials shared the machine during passes 1 to 3. It wrote ``12_route_first.odb`` at 21:38,
2 h 17 min in all, with a peak of 27.4 GB. The route stage then started from it and was
still in its first pass when this was recorded, so the later passes, the ECO, the final
stage and sign-off have no figures here.

Whether the spreading shortens the later passes, where slice-close-11 spent about 30
minutes each on a few crowded boxes, is not yet measured: the first passes are as long as
before, and pass 3 took 31 minutes against 38.

slice-close-13 later showed that the route stage does not go on from the first stage's
wires: a second ``detailed_route`` routes every net again in its first passes (11.5 min
and 1,621 violations in its first pass from 849), so the split was taken out again.
