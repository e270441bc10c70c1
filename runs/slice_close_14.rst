Slice with the class table facing its logic (slice-close-14)
============================================================

This run started from slice-close-13's scan database (commit 75940f7's synthesis, floorplan
and scan stages, whose inputs are unchanged) and ran the macro stage to global routing
with the class table turned (commit afd3553), at seven threads, from 04:50 UTC. A second
run beside it (slice-close-14b) also raised the north band; it was judged at global routing
and not routed. Timing up to global routing comes from the flow's own estimates with
propagated clocks, and every figure that involves the SRAMs or register files rests on
their typical-only views.

Why
---

After its tenth pass, 238 of slice-close-13's 255 routing violations lay on M6, M5 and V5
over the class table and the third descriptor table. A register file blocks M1 to M4, so
over it M6 is the only horizontal layer. A count of the nets whose global routes have an M6
guide over each register file, on slice-close-13's globally routed database, and of where
their other pins lie, gave:

.. list-table::
   :header-rows: 1

   * - Register file
     - x (um)
     - Nets with M6 guides over it
     - Per um of its height
     - Of which
   * - first descriptor table
     - 19.5 to 27.9
     - 209
     - 6.2
     - 182 with pins on both sides
   * - second descriptor table
     - 64.1 to 72.5
     - 292
     - 8.7
     - 272 with pins on both sides
   * - class table
     - 108.7 to 117.1
     - 323
     - 11.5
     - 242 with pins on both sides; 65 of its own nets, whose other pins lie east of it
   * - third descriptor table
     - 153.3 to 161.7
     - 418
     - 12.4
     - 383 with pins on both sides
   * - fourth descriptor table
     - 197.9 to 206.3
     - 157
     - 4.7
     - 135 with pins on both sides

M6 has 15.6 tracks per um (0.064 um pitch), and the supply straps (two 0.16 um straps every
2.7 um) take about 3 of them, so about 12.7 are free: the global route filled M6 over the
third descriptor table and the class table to about 98% and 91%, while global routing
reported no overflow. The class table's pins faced west (orientation R0), but the scheduler
that reads and writes it lies east of it, so 65 of its own nets crossed it. Most of the
other crossing nets have pins 10 to 40 um on either side of the register file: the placer
lets a cluster of logic straddle it.

Changes
-------

- slice-close-14 (commit afd3553): the class table is mirrored (MY), pins east.
- slice-close-14b: the same, and the SRAM band 6 um lower (``SLICE_NORTH_BAND`` 48 in place
  of 42, ``SLICE_NORTH_GAP`` 8), so that the north band is 49.4 um high and the register
  files have a 9.9 um channel above them. The pass-through pins then spread over 33.5 um of
  the south band instead of 37.2.

Results at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-close-13
     - slice-close-14
     - slice-close-14b
   * - Nets with M6 guides over the class table (per um)
     - 323 (11.5)
     - 260 (9.3)
     - 265 (9.5)
   * - over the third descriptor table
     - 418 (12.4)
     - 376 (11.2)
     - 385 (11.5)
   * - over the second descriptor table
     - 292 (8.7)
     - 323 (9.6)
     - 325 (9.7)
   * - over the first and fourth
     - 209 and 157
     - 210 and 165
     - 206 and 124
   * - Overflowing edges, before and after repair
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Wire length (um)
     - 855,078
     - 830,828
     - 785,916
   * - Setup after repair (ps, slow)
     - -30.9 (TNS -1,276.0)
     - -35.8 (TNS -937.3)
     - -75.4 (TNS -29,433.8)
   * - Hold after repair (ps, slow and fast)
     - +8.5 and -4.2
     - -3.1 and -16.1
     - +8.0 and +2.0
   * - Hold cells from the tree's repair
     - 96
     - 935
     - 28

The class table's load fell by a fifth and the third descriptor table's by a tenth; the
third descriptor table is still the fullest (88% of its free M6 tracks). Slice-close-14b
gave the shortest wires but moved the clock arrivals so that the input budgets missed
(``take`` -74.5 ps, ``take_uplink`` -55.4 ps, ``in_class`` -45.8 ps, ``in_valid`` -30.0 ps)
while all outputs met (``offer_length`` +39.4 ps); its TNS rules it out as it stands.

Port budgets of slice-close-14 at global routing, from a probe of its database timed as the
stage times it (worst path of each group, slow corner)::

    +24.0 u_ingress.word_index[8] -> in_ready
    -47.3 u_readout.offer_length[5] -> offer_length
    -31.2 u_readout.offer_valid -> offer_valid
    -24.4 u_readout.offer_next_valid -> offer_next_valid
    -30.3 u_readout.offer_next_length[5] -> offer_next_length
    -16.4 u_readout.ro_data[103] -> ro_data
    +19.6 take -> u_readout.packet_port[1]
     +9.6 in_class -> u_ingress.r1_threshold[8]

The probe reads -47.3 ps where the stage's own report after repair gave -35.8 ps (on
slice-close-13's database both read -30.9 ps); the cause was not traced. The offer outputs
are finding R30.

Stages
------

Times are from the stage log's first to its last write, with slice-close-14b running beside
it at seven threads each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Macros, pins, grid, taps
     - 1 min 4 s
   * - Global placement
     - 2 min 36 s
   * - Repair and detailed placement
     - 1 min 30 s
   * - Scan stitching
     - 38 s
   * - Clock tree, with repair and spreading
     - 9 min 54 s
   * - Global routing, with repair
     - 7 min 16 s

Detailed routing
----------------

Slice-close-14 went on to detailed routing at fourteen threads from 05:19, alone on the
machine but for the probes.

Violations after each pass, and the pass's time in minutes (the router's report)::

    pass  0-5:  17,832 (13.9)  2,715 (22.0)  1,917 (15.4)  236 (9.8)  125 (7.0)  83 (6.2)
    pass  6-11:     82 (16.5)     82 (14.3)     63 (16.7)   63 (7.2)   63 (7.6)  34 (3.4)
    pass 12-17:     34 (7.0)      23 (2.6)      23 (4.9)    23 (4.7)   19 (1.6)  21 (0.7)
    pass 18-23:     20 (4.9)      20 (4.9)      20 (4.7)    11 (1.3)   11 (5.0)  11 (4.6)
    pass 24-29:     11 in each

slice-close-13 had 849 violations after four passes and 127 after fifteen; this run had 236
and 23. The stage ended at 08:46 (3 h 27 min with antenna check and fill, peak 28.7 GB) with
11 violations left, all within x = 150 to 170 um and y = 130 to 150 um, beside the third
descriptor table (after pass 20: 14 on M6, 5 on M4, 1 on V5). The database goes on with them:
sign-off's routing and LVS checks will count them.

A global routing trial on this run's tree with 0.15 of M6 held back over the third descriptor
table alone (``set_global_routing_region_adjustment``, three threads) stopped on 10
overflowing edges (GRT-0116), so the room that the router lacks there is not to be found by
the global router either. Tracing the crossing nets' registers shows what crosses that
table on M6: 114 nets to and from the class table, from the scheduler's logic east of the
third descriptor table, and 129 write nets into the three other descriptor tables, from
the ingress's enqueue logic in the south-east. The next floorplan change has to give that
traffic another way, for example the class table east of the third descriptor table or a
wider channel beside it.

``make flow-congestion-slice`` on this run's tree (run at 07:05, four threads) draws the
use of the free tracks; the class table is at 60 to 70% on M6, and the third descriptor
table still shows bins at 90 to 107%:

.. image:: slice_close_14_congestion.png
   :width: 720

ECO
---

The ECO stage now swaps threshold flavors for setup first (commit 7a69c8c), since the kit's
SL, L and R cells differ only in their threshold layer, and on the slice stops there without
routing again. Its first run on this route (from 08:48 UTC) read, after extraction, setup -63.1 ps
(TNS -4,239.9 ps, 265 endpoints), hold -42.6 ps at the slow corner and -24.3 ps at the fast
corner (89 and 131 endpoints), and 2 pins over their slew limit; 309 swaps took setup to
-20.3 ps (TNS -196.9 ps, 24 endpoints). It then stopped on its own check: with the global
router's incremental routes loaded, the swaps had left nets without wires (a test swap by
odb alone left the design routed). The stage now swaps without the global router and reads
the extracted parasitics back. It was started again at 10:21 and had not finished when this
record was written, so this run has no final database, views or sign-off figures.

A trial that swapped cells to slower flavors for hold on the globally routed database,
keeping a swap only where the fast corner's hold TNS read better, left the worst miss at
-16.1 ps and the TNS worse (-33.7 to -39.2 ps), so hold is not repaired by swaps; the
slice's hold misses stay open.
