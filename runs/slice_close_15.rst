Slice with the class table beside the scheduler (slice-close-15)
================================================================

This run rebuilt the slice from an empty build folder with the scheduler's mended backlog
flags (commit 511cdc3's RTL), port buffers on the pass-through pins and the class table
fourth from the west (commit 8a03ab3's flow), at twelve threads, from 22:19 UTC. Two trials
ran before it on the previous RTL (commit ad03256's) with the same flow, at six threads
each, to global routing: slice-close-15a with the class table in the middle, as in slice-close-14, and
slice-close-15b with it fourth from the west. Timing up to global routing comes from the
flow's own estimates with propagated clocks, and every figure that involves the SRAMs or
register files rests on their typical-only views.

Why
---

Slice-close-14's last routing violations lay beside the third descriptor table, where 114
nets between the class table and the scheduler's logic east of that table crossed it on
M6, the only horizontal layer over a register file (about 12.7 free tracks per um). With
the class table fourth from the west and its pins east, those nets no longer cross a
register file. The order of the others is kept, and the descriptor tables west of the
class table face east.

Sign-off's electrical check wants a buffer or pad on every digital port, and the slice's
1,026 pass-through ports had none. Each now gets its port buffer, moved before
legalization into the strip gap beside its register (1.62 um, 30 sites).

Results at global routing
-------------------------

Nets with M6 guides over each register file, per um of its height, counted on each globally
routed database by ``scripts/regfile_m6_load.tcl`` (which stops on a database without
guides):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-close-14
     - slice-close-15a
     - slice-close-15b
     - slice-close-15
   * - RTL
     - previous
     - previous
     - previous
     - mended scheduler
   * - Class table position
     - middle
     - middle
     - fourth
     - fourth
   * - First descriptor table
     - 6.2
     - 6.2
     - 2.7
     - 3.2
   * - Second descriptor table
     - 9.6
     - 9.6
     - 10.8
     - 10.7
   * - Third descriptor table
     - 11.2
     - 11.2
     - 9.6
     - 10.4
   * - Class table
     - 9.3
     - 9.5
     - 10.2
     - 9.1
   * - Fourth descriptor table
     - 4.9
     - 4.9
     - 4.3
     - 4.5
   * - Overflowing edges
     - 0
     - 0
     - 0
     - 0
   * - Wire length (um)
     - 830,828
     - 850,868
     - 810,548
     - 833,765
   * - Setup after repair (ps, slow)
     - -35.8 (TNS -937)
     - -71.5 (TNS -2,737)
     - -32.7 (TNS -638)
     - -66.7 (TNS -636)
   * - Hold after repair (ps, slow and fast)
     - -3.1 and -16.1
     - +13.0 and -4.9
     - -6.9 and -4.4
     - +2.9 and -2.4
   * - Hold cells from the tree's repair
     - 935
     - 3,426
     - 3,685
     - 3,002

The busiest register file now takes 10.7 nets per um against 11.2, and no table is above
85% of its free M6 tracks. In slice-close-15 the synthesized slice has 46,662 cells
against 45,805 on the previous RTL: the mended picks need round-robin finders over the
queues' next state beside those over their present state.

Slice-close-15's worst paths after repair, from a probe of its database routed again
globally (slow corner)::

    -51.8  u_scheduler.decision_port -> u_scheduler.decision_length (5 endpoints)
    -27.2  u_scheduler.decision_length -> u_queue_manager.g_queue[*].u_queue.head_length (16)
    -21.7  take -> u_readout.offer_next_length (14)
    -18.6  u_scheduler.decision_length -> u_scheduler.class_table.macro/wdata_in (1)
    -17.9  pt_in_valid -> u_passthrough.west_gate.latch/ENA (1)

The scheduler's compute cycle misses more than in slice-close-15b, although the mend left
it as it was. After the tree, a hold buffer (HB4, 122 ps) sits on ``decision_length``'s
output, which feeds both the queue state and the early-clocked next offer.

The congestion picture of slice-close-15's tree (``flow/scripts/congestion_guides.tcl`` and
``congestion_picture.py`` as ``make flow-congestion-slice`` runs them, two threads) has 12
bins over 100% of their free tracks: on M6 just below the register file in the middle
(x 107 to 112 um, y 125 um, 104%) and on M4 along the east pass-through strip (x 221 um,
up to 105%). The register files themselves stay below 90%.

.. image:: slice_close_15_congestion.png
   :width: 720

Detailed routing
----------------

Detailed routing started at 22:53 at twelve threads, beside helper simulations and CI at a
lower priority for its first two hours. Violations after each pass, and the pass's time in
minutes (the router's report)::

    pass  0- 5: 19,038 (22.0)  3,048 (22.9)  2,228 (18.2)  336 (17.9)  120 (14.0)  97 (11.5)
    pass  6- 8: 77 (40.0)  47 (42.9)  43 (31.4)

Slice-close-14 had 17,832, 2,715, 1,917, 236, 125, 83, 82, 82 and 63 after its first nine passes.
The router's report after pass 5 places 89 of its 97 violations at x 180 to 200 um, y 20
to 40 um, on M2 to M5. That 20 um square holds 52% cell area: 169 registers of the
configuration's threshold bank, 70 clock buffers of its gated clock, 86 hold buffers and
134 repair buffers. From the sixth pass on, one router worker in that square takes most of
each pass while the others wait, so the machine's load stays near one thread. The next
floorplan or placement change has to spread the threshold bank and its clock buffers.

What was not run
----------------

The ECO, the final stage, the GDS, the views and sign-off did not run on this slice in the
session, so nothing here is signed off, the new pass-through port buffers have not been
judged by sign-off's electrical check, and hold after routing is unknown.
