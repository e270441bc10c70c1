Slice placement
===============

These runs took ``ibuf_slice`` from synthesis through the floorplan, the scan flop swap,
macro and pin placement, the power grid, taps, global placement, repair and detailed
placement, at 1.111 ns. Timing is from placement parasitics with ideal clocks, so every
figure that involves the SRAMs or register files rests on their typical-only Liberty views
(derated by 10%) and is an estimate.

.. image:: slice_placed.png
   :width: 600

The picture shows the placed slice of the last run. Register colours follow the module:
queue manager green, scheduler magenta, cell buffer orange, read-out violet, ingress blue,
configuration olive and the pass-through strips red. Unnamed logic is grey.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - Setup WNS (slow)
     - Setup TNS (slow)
     - Hold WNS (fast)
     - Placement overflow
     - Cell area, utilization
   * - slice-place-1
     - 8 classes, 66,744 cells
     - detailed placement
     - -144.1 ps
     - -89,103 ps
     - -12.9 ps
     - 0.099
     - 9,818 um2, 57.9%
   * - slice-place-2
     - 4 classes, 41,180 cells
     - detailed placement
     - -33.0 ps
     - -33.0 ps
     - -12.3 ps
     - 0.099
     - 6,188 um2, 56.4%
   * - slice-place-3
     - 4 classes, 41,180 cells
     - detailed placement
     - -7.2 ps
     - -7.2 ps
     - -12.3 ps
     - 0.099
     - 6,264 um2, 56.7%

Utilization counts cells and macros over the core of 211.8 by 157.1 um (die 214.5 by
159.8 um). The SRAM band sets the width, so the core is 1.35 to 1 rather than 4 to 3. The
last run has 46,411 cells after repair (6,946 scan flops, 126 clock gates), of which 34.2%
are LVT, 57.1% RVT and 8.7% SLVT. Shift mode has no setup miss (8,882 ps of slack) and the
same hold figure.

slice-place-1
-------------

The first timing-driven global placement reported a worst slack of -1.37 ns. Every one of
the worst paths ran from ``scan_en`` through a chain of ``BUFx16f`` buffers, 2.1 ns long, to
the scan enables.
The enable only changes between shift cycles, so the flow now gives it nine functional
cycles (sign-off holds it constant in both modes). After repair, 3,354 endpoints still
failed::

   [INFO RSZ-0094] Found 4617 endpoints with setup violations.
       final |      21 |    2658 |      197 |      0 |   267 |    +0.2% | -147.767 |   -19885.9 |   -84528.4 |   3354 | in_ready

Almost all of them were the scheduler's decision cycle: the selected head length, the
deficit compare and ``send``, then the dequeue into the head, next and count registers of
every queue, which were spread over the whole slice. The picture of that run also showed
about 200 east pass-through registers in the channel of bank 3, because a region without a group
is ignored by the placers.

Fencing the pass-through stages, and the queue state in the north band, through groups
stopped global placement in both variants::

   [INFO GPL-0019] Utilization:                    -1.142 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer charged each region with the fixed area of the whole core. The pass-through
registers are therefore placed by the flow, each beside its pins in a strip at the west or
east end, two bits to a row, and fixed before global placement.

slice-place-2 and slice-place-3
-------------------------------

With four classes the netlist fell to 41,180 cells. With the strips placed by the flow,
the scan flops free to be upsized, and the default repair moves, one endpoint was left::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: in_ready (output port clocked by core_clk)
                         400.0  400.0 v input external delay
        2   26.9   16.0   25.9  437.3 v wire5260/Y (BUFx16f_ASAP7_75t_SL)
        1    2.7   25.0   95.6  532.9 v _38382_/Y (AND5x2_ASAP7_75t_SL)
                              -7.2   slack (VIOLATED)

``in_ready`` is gated by the reset pin itself, so the path is a feed-through from the north
edge to the south edge inside the 178 ps that the two port budgets leave. In slice-place-2
``rst_n`` sat three quarters of the way along the north edge and the path missed by 33 ps.
Placing ``rst_n`` next to the clock at the middle of the north edge, and ``in_ready`` at
the middle of the south edge, brought it to -7.2 ps. Every other endpoint has at least
1.6 ps of slack.

Worst paths of slice-place-3
----------------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - -7.2
     - ``rst_n``
     - ``in_ready``
     - 4
   * - 1.6 to 4.5
     - ``u_scheduler.select[20]``
     - head and head length registers of queue 26 (seven endpoints)
     - 29
   * - 2.7
     - ``in_class[0]``
     - ``u_ingress.r1_threshold[2]``
     - 15
   * - 4.4
     - ``u_scheduler.class_table`` read data
     - ``u_queue_manager.g_queue[7].u_queue.head_length[8]``
     - 20

The scheduler paths are the decision cycle described above. They now meet, but with under
5 ps of margin before the clock tree and routing.

slice-place-4
-------------

The same flow ran again on the RTL of commit 7d30278, in which the scheduler keeps one
decision behind the offer register and its class pointer moves past a class whose visit
ends. It gave 46,666 cells (6,960 scan flops), 56.6% utilization and 7.6% SLVT, with the
slow-corner setup at -28.6 ps (TNS -38.7 ps)::

   Corner slow
     setup WNS    -28.6 ps  TNS      -38.7 ps
   Corner fast
     hold  WNS    -12.3 ps  TNS   -11529.4 ps

The worst endpoint is still ``in_ready`` from ``rst_n``, followed by ``in_class`` into the
ingress's occupancy lookup. The feed-through is the next fix: a reset budget of about
300 ps, which the one spine register that drives ``rst_n`` can meet, would leave it about
70 ps of margin, and it needs the top's flat timing to confirm.

What was not checked
--------------------

- Hold misses up to -12.3 ps (9.8 ns in total) lie on the SRAM and register file inputs,
  whose 50 ps hold time is met only once the clock tree lets the macros lead their
  registers. No clock tree was built.
- The scan chains are not stitched. Each scan flop shifts its own output and
  ``scan_out`` is tied low.
- No global or detailed routing was run, and no parasitics were extracted. The placement
  overflow is the global placer's own figure (target 0.1).
- Shift mode was timed with ``scan_en`` free, because OpenSTA passes no clock through a
  clock gate whose test enable is held at 1.
