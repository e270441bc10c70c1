Slice congestion and clock gate experiments
===========================================

These runs looked for the causes of the two faults left by the slice's clock tree and
routing runs: 53,870 overflowing edges at global routing, and a slow-corner setup miss of
about 160 ps at the clock gates' enables. They started from the databases of those runs
(the synthesis of 18:30 UTC, 4 classes) and were judged at global routing or right after
the tree. No detailed routing was run. Every figure that involves the SRAMs or register
files rests on their typical-only views and is an estimate.

Congestion
----------

The congestion report was binned into 8 um squares. The overflow sits over the SRAMs, not
in the bank channels. It is heaviest over the inner macro pairs (bank 0 low with bank 1
high, bank 1 low with bank 2 high, bank 2 low with bank 3 high), from the bottom to the top
of the band. The four 15 um channels carry little of it, and the outer macros carry none.
The SRAMs block M1 to M4 over their whole outline, and the pairs stand 2 um apart, so a
horizontal route that stays inside the band's height can cross it on M6 alone. Between
1,000 and 1,150 nets cross each vertical cut through the band with both ends inside its
height, and about 440 of them at the western cuts are the pass-through bus. Its pins were
placed on every third M4 track across the band's height, so each bit ran from the west
strip to the east strip over four macro pairs on M6. The router assigned what M6 could not
take to M4, which is why M4 shows most of the overflow.

A wider ``SLICE_BANK_CHANNEL`` adds no horizontal capacity across the band, because the
macros still block M4, and it widens the core by four times the added width. It was not
run. Two changes were tried on ``8_detail.odb``, first one at a time and then together:

- slice-exp-A1: the platform's 25% adjustment taken off M4 and M6, leaving it on M2, M3
  and M5.
- slice-exp-A2: the pass-through pins moved into the south band, on every M4 track from
  3.56 to 28.14 um, below the SRAMs' keep-out. The pass-through strips follow the pins, so
  the placement was run again from the pins.

The change to ``flow/slice/pins.tcl`` in slice-exp-A2 was:

.. code-block:: tcl

   # Give each pass-through bit one height on both edges, on every M4 track of the south band
   # The SRAMs block M1 to M4, so a bus at the band's height can cross them on M6 alone.
   set pass_in [concat pt_in_valid [bus pt_in_data 512]]
   set pitch $track_pitch
   set span [expr {([llength $pass_in] - 1) * $pitch}]
   set south_top [expr {$band_bottom - $::env(MACRO_ROWS_HALO_Y)}]
   set first [on_track [expr {([$core yMin] / double($dbu) + $south_top - $span) / 2}]]

Each route was one pass without the extra iterations (``global_route
-congestion_iterations 0 -allow_congestion``).

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Change
     - Overflow
     - M4
     - M6
     - Placed setup WNS (slow)
   * - slice-route (record)
     - ``10_tree.odb``
     - none
     - 53,870
     - 39,260
     - 2,372
     - -7.2 ps
   * - slice-exp-A0
     - ``8_detail.odb``
     - none
     - 52,089
     - 42,422
     - 1,919
     - -7.2 ps
   * - slice-exp-A1
     - ``8_detail.odb``
     - M4 and M6 at 0
     - 6,811
     - 4,603
     - 448
     - -7.2 ps
   * - slice-exp-A1
     - ``10_tree.odb``
     - M4 and M6 at 0
     - 11,671
     - 7,480
     - 476
     - -213.4 ps at global routing (-216.4 before)
   * - slice-exp-A2
     - new ``8_detail.odb``
     - pass-through pins in the south band
     - 12,423
     - 7,907
     - 332
     - -16.1 ps
   * - slice-exp-A3
     - new ``8_detail.odb``
     - both
     - 3,196
     - 1,748
     - 129
     - -16.1 ps

The core stays at 211.8 by 157.1 um (die 214.5 by 159.8 um) in every run, and the
utilization at 56.7% (57.1% with taps and tie cells counted). The placed setup figure of
slice-exp-A2 is the same ``rst_n`` to ``in_ready`` feed-through as before, 9 ps worse;
every other endpoint has at least 0.9 ps of slack.

After slice-exp-A2 the band is clear. The overflow left in slice-exp-A3 lies at the two
strips in the south band, where a pin on every M4 track and five or six registers to a row crowd
the corner, and around the register files in the north band, whose pins also face
channels on M4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              555229        207070           37.29%             7 /  0 / 800
   M3              742928        267113           35.95%             0 /  4 / 168
   M4              776819        212587           27.37%             7 /  0 / 1748
   M5              675817        103992           15.39%             0 /  4 / 351
   M6              820427        310763           37.88%             3 /  0 / 129
   Total          3571220       1101525           30.84%            17 /  8 / 3196

Clock gates
-----------

The tree builder treats the 126 gates as the sinks of the root tree, builds the 1,042
ungated registers a tree of their own (``core_clk_regs``), and builds a separate tree below
each gate. It then balances the gated registers against the free ones by delay
buffers ahead of the shallow gates (39 to 49 of them, ``delaybuf_*``). The gate's clock pin
therefore arrives earlier than its registers by the gate and its own tree. On
``10_tree.odb`` that lead is 96 ps on average and 150 to 165 ps at the worst gates (the
queue state gates of queues 12, 13 and 24 to 26, each 28 to 64 um from the centre of its
67 registers).
The enable is launched by registers of other queues and of the scheduler, which sit at the
registers' level::

   Startpoint: u_scheduler.select[11]$_DFF_P_
   Endpoint: u_queue_manager.g_queue[26].u_queue.u_state_gate.latch_copy_1
      0.6  434.5 ^ u_scheduler.select[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      9.4 1487.6 v u_queue_manager.g_queue[26].u_queue.u_state_gate.latch_copy_1/ENA (ICGx4_ASAP7_75t_L)
      0.8 1414.9 ^ u_queue_manager.g_queue[26].u_queue.u_state_gate.latch_copy_1/CLK (ICGx4_ASAP7_75t_L)
    -33.0 1381.9   clock uncertainty
    -44.1 1337.8   library setup time
          -149.8   slack (VIOLATED)

Each run below rebuilt the tree on ``9_stitch.odb`` with ``flow/slice/tree.tcl`` up to its
first timing report, before setup and hold repair, and changed only the gates:

- slice-exp-B1: every gate upsized from ``ICGx1`` to ``ICGx4_ASAP7_75t_L`` and moved to
  the centre of its registers before the tree.
- slice-exp-B2: as B1, with sink clusters of 70 in 80 um to make each gated tree shallower.
- slice-exp-B3: as B1, with the registers of each gate split into groups of up to 20 by
  position and one gate copy at the centre of each group (231 copies, 357 gates).
- slice-exp-B4: as B3, with ``repair_design`` after the split, because in B3 one
  ``INVx1`` drove 14 copies' enables (410 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (slow)
     - Setup TNS (slow)
     - Gates' mean clock
     - Registers' mean clock
     - Gate to register, mean
     - Failing gates
   * - slice-route, tree before repair (record)
     - -165.2 ps
     - -74,880 ps
     -
     -
     -
     -
   * - ``10_tree.odb``, after hold repair
     - -162.3 ps
     - -74,774 ps
     - 386.9 ps
     - 478.4 ps
     - 95.9 ps
     - 18 of 126
   * - slice-exp-B1
     - -153.6 ps
     - -85,435 ps
     - 373.6 ps
     - 458.0 ps
     - 94.7 ps
     - 20 of 126
   * - slice-exp-B2
     - -161.9 ps
     - -102,453 ps
     - 350.9 ps
     - 449.6 ps
     - 94.6 ps
     - 22 of 126
   * - slice-exp-B3
     - -368.1 ps
     - -93,366 ps
     - 336.3 ps
     - 417.9 ps
     - 77.2 ps
     - 144 of 357
   * - slice-exp-B4
     - -149.8 ps
     - -85,587 ps
     - 339.7 ps
     - 420.9 ps
     - 77.1 ps
     - 117 of 357

Arrivals are late arrivals at the slow corner. Moving and upsizing the gates, and
splitting them, shortened the worst gates' lead from about 160 ps to 80 ps, but the worst
slack gained only 15 ps and the total became worse. The worst enables are about 1,050 ps
of logic after the scheduler's ``select`` register (the dequeue decode into the queue state
enables), so even a gate clocked exactly with its launching registers would miss by about
20 ps after 33 ps of uncertainty and the gate's 44 ps of setup. The clock tree alone can't
close these paths. The enables need to be computed a cycle earlier, or the queue state
registers loaded through their own enable multiplexers, whose check is made at the
registers' own clock.

The worst path on ``10_tree.odb`` after hold repair was the class table's read address,
not a gate: the macro's clock arrives at 305 ps at the slow corner against 492 ps at its
launching register. ``tree.tcl`` sets the macro leads from the fast corner's early
arrivals, so at the slow corner the lead grows from 50 ps to about 185 ps.

Changes for the repository
--------------------------

- ``flow/slice/pins.tcl``: place the pass-through pins in the south band as in
  slice-exp-A2 above. The comment in ``flow/slice/place.tcl`` that allows two bits to a row
  then no longer holds, since five or six bits share a row. The strip code already takes any count.
- ``flow/slice/global_route.tcl``: after ``source $::env(FASTROUTE_TCL)``, add
  ``set_global_routing_layer_adjustment M4 0`` and ``set_global_routing_layer_adjustment M6 0``.
- Keep ``tree.tcl`` as it is. The gate split of slice-exp-B4 halves the gates' lead but
  adds 231 gates and doesn't reduce TNS. The fix belongs in the RTL of the queue state
  enables.
- Measure the macro clock leads at the slow corner as well as the fast one in ``tree.tcl``.

What failed or was not checked
------------------------------

- Overflow is not zero in any run. 3,196 edges remain in slice-exp-A3, at the strip
  corners and the register file channels, and none of the runs used the router's extra
  iterations or was detail-routed. A zero adjustment on M4 and M6 leaves the detailed
  router no margin on those layers, and has not been tried there.
- With the pins in the south band, the pass-through pins move in the top's floorplan too.
  The top was not placed again, and the neighbour slices' pins still line up only because
  every slice is the same.
- slice-exp-A2 and A3 were not taken through the tree. Their timing is from placement with
  ideal clocks.
- A repeat of the stock tree on ``9_stitch.odb`` (slice-exp-B0) was stopped to keep two
  runs at a time, so the B runs are compared with the record's figure (-165.2 ps) and a
  timing probe of ``10_tree.odb``.
- No hold repair was run after B1 to B4. Their hold at the slow corner was -71 to
  -106 ps before repair, against -87.9 ps for the record's tree.
- The gate copies of B3 and B4 were not checked for equivalence or scan shift.
- Timing with propagated clocks on ``8_detail.odb`` reads -4.6 to -5.4 ns, because the
  clock net has no tree yet. Those figures were discarded.
