Slice scan chains, clock tree and routing
=========================================

These runs took the placed ``ibuf_slice`` (slice-place-3, 4 classes) through scan stitching,
the clock tree with hold repair, and into global routing. Detailed routing, the GDS, the final
views and a sign-off run were not reached. Timing below is from placement or global-route
parasitics with propagated clocks, with the port budgets taken again from the built tree.

.. image:: slice_routed.png
   :width: 600

The picture shows the slice after the clock tree and hold repair, not a routed layout. Colours
are those of the placement record. The 15 um channels beside the buffer SRAMs are full of
cell buffer and read-out registers, with hold buffers among the grey cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Run time
     - Result
   * - scan chains
     - ``9_stitch.odb``
     - 0.5 min
     - 8 chains of 869 flops (one of 863), 16 port buffers, 13 repair buffers
   * - clock tree and hold repair
     - ``10_tree.odb``
     - 10.3 min
     - 1,258 clock nets, 18 macro clock buffers, 2,732 hold buffers
   * - global routing
     - not written
     - stopped after 20 min
     - 53,870 overflow, 12 of 50 extra iterations done
   * - detailed routing, fill, GDS, views
     - not run
     -
     -

Scan chains
-----------

The scan flops are split by x into eight upright stripes of equal count. Each chain runs down
the west half of its stripe and back up the east half, in 5.4 um bands, so that it starts and
ends at the north edge beside the scan ports. Every ``scan_in`` bit drives its chain through a
``BUFx2``, and every ``scan_out`` bit is driven by a ``BUFx2`` from the last flop's ``QN``,
in place of the tie cell that the RTL leaves there. The stitch record is
``scan_chains.txt`` beside the databases. The slice has no synchronizer, so no chain can end
on a first stage. No lockup latch was added: the gated branches share one clock, and hold
repair covers the skew between them.

``scripts/scan_shift.sh`` flattens a netlist with cell functions from the kit's Liberty and
an own model of ``ICGx1``, and shifts a different pseudo-random stream through each chain in
Verilator, with every flop started at a random value. A chain of length *n* must return its
input *n* cycles later, inverted when *n* is odd, because ``SDFH`` has only ``QN``::

   chain 7: 863 flops, 262 bits compared, 0 wrong
   PASS: every chain shifts its pattern through

It passed on the netlist of ``10_tree.odb``, hold buffers included (2.2 minutes, most of it
in the Verilator build). With ``scan_out[0]`` and ``scan_out[1]`` swapped in a copy of that
netlist it failed, as it should::

   chain 0: 869 flops, 256 bits compared, 126 wrong
   chain 1: 869 flops, 256 bits compared, 126 wrong
   FAIL: 2 chains shift wrongly

``make flow-scan-shift`` and ``make flow-scan-shift-fails`` run both on the final netlist.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` only, with clock wires estimated on M5. The
SRAM and register file clock pins are taken off the root before the tree is built, and
each then gets a ``BUFx12`` of its own at the pin, fed from the ungated tree net whose
arrival comes nearest to 50 ps ahead of the registers' mean (236.8 ps at the fast corner).
One correction pass moves each buffer's input by the error it measured. The 18 pins lead
their registers by 33 to 66 ps at the fast corner.

The tree builder clocks the 126 clock gates from a tree of their own, about 200 ps after
the root at the slow corner, and their registers 2 to 4 levels further down, at 400 to
500 ps. A clock gate's enable is then checked against a clock some 300 ps earlier than
the registers that compute it::

   Clock core_clk
    464.98 source latency u_queue_manager.g_list[3].u_free_list.available[6]$_SDFF_PN0_/CLK ^
   -195.91 target latency u_cell_buffer.g_bank[1].u_slot_gate.latch/CLK ^
    302.08 setup skew

Sink clustering of 30 sinks in 60 um, plain clustering and level balancing all gave the
same arrivals within 15 ps, and a worst slack of -135 to -161 ps at the queue state gates'
``ENA`` pins. Setup repair gained about 60 ps in 60 passes of 12 s each on the whole slice,
and was then turned off (``SLICE_SETUP_ITERATIONS = 0``) to reach routing today.

Hold repair, with the kit's ``HB*xp67`` cells freed, found 3,221 endpoints, almost all scan
inputs between flops of different gated branches. It repaired them with 2,732 buffers, all
``HB4xp67_ASAP7_75t_R``. Beyond that it kept adding buffers without reducing the total, at
one scan input whose miss stayed at -26 ps against the 10 ps margin::

   final |       0 |    2732 |            0 |    +1.4% | -25.961 | -242.025 | u_queue_manager.g_queue[25].u_queue.next_cell[5]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2732 hold buffers.

so the buffer count is capped at 5% of the instances and the limit's error is caught.

Results
-------

Functional mode, with ``scan_en`` free and its nine-cycle multicycle, as in the flow.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (slow)
     - Setup TNS (slow)
     - Hold WNS (slow)
     - Setup WNS (fast)
     - Hold WNS (fast)
     - Hold TNS (fast)
   * - placed, ideal clocks
     - -7.2 ps
     - -7.2 ps
     -
     -
     - -12.3 ps
     - -9,800 ps
   * - tree built, before repair
     - -165.2 ps
     - -74,880 ps
     - -87.9 ps
     - 45.3 ps
     - -64.4 ps
     - -41,464 ps
   * - after hold repair
     - -162.7 ps
     - -78,727 ps
     - 4.4 ps
     - 46.9 ps
     - -24.6 ps
     - -246 ps
   * - global routing
     - -216.4 ps
     - -144,758 ps
     - -16.6 ps
     - 63.4 ps
     - -28.6 ps
     - -391 ps

Global routing
--------------

The first global route on M2 to M6, with the platform's 25% adjustment, took 9 s in a
session of its own (without pin access and without extra iterations) and left 53,870
overflowed edges, most of them on M4, which the SRAMs' pins and the 15 um
channels share::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              555234        208412           37.54%             6 /  1 / 8787
   M3              742928        311213           41.89%             0 /  9 / 1720
   M4              577527        220525           38.18%             8 /  0 / 39260
   M5              675817        164423           24.33%             0 /  6 / 1731
   M6              557136        314845           56.51%             3 /  0 / 2372
   Total          3108642       1219418           39.23%            17 / 16 / 53870

The router's extra iterations took one to two minutes each, and the stage was stopped after
12 of 50 with overflow left. The timing row above is from that first route, before any
repair. The worst setup paths now end at the class table's write data and read address
(``u_scheduler.class_table``), whose clock leads its registers by 65 ps. The worst hold
misses are the same scan inputs as after the tree. Detailed routing was not started, since
global routing had overflow and setup missed by over 200 ps.

The channels need to be wider, or the logic kept out of them by soft blockages, before the
next run.

What failed or was not checked
------------------------------

- Setup misses by about 160 ps at the slow corner after the tree. The cause is the clock
  gates' early clock, which needs the gates clocked later or their enables computed a cycle
  earlier. Routing was stopped at global routing for that reason and for the overflow.
- No detailed routing, fill, GDS, final database, abstract or Liberty views were made, so
  ``signoff run signoff/ibuf_slice.toml`` was not run. Its ``[files]`` already name
  ``6_final.odb`` and ``6_final.gds``, which ``flow/slice/final.tcl`` and the platform's
  GDS step write.
- Shift mode was not timed on its own. Sign-off holds ``scan_en`` at 1 there, and OpenSTA
  then passes no edge through the clock gates.
- Hold at the fast corner misses by up to 25 ps on a few scan inputs, 246 ps in total.
- The macro clock leads were measured with placement parasitics only.
- ``flow/slice/route.tcl``, ``final.tcl``, ``final_views.tcl`` and ``picture_routed.py``
  have not run yet. ``global_route.tcl`` ran through pin access and into the overflow
  iterations, so its repair steps have not run either.
- The netlist is the synthesis of 18:30 UTC. The scheduler RTL changed after it.
