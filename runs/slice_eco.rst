Slice ECO stage
===============

The ECO stage (``flow/scripts/eco.tcl``) repairs timing on a level's routed database and
writes ``13_eco.odb``, which the final stage now reads in place of ``12_route.odb``. You run
it with ``make flow-eco-slice`` or ``make flow-eco-top``. It takes its repair settings from
the level (``SLICE_SETUP_ITERATIONS``, ``_HOLD_MARGIN``, ``_ROUTE_HOLD_BUFFER_PERCENT``,
``_CONGESTION_ITERATIONS`` and ``_ROUTE_ITERATIONS``, or the ``TOP_`` ones) and the rest
from the make target.

No routed slice database was available for this record. The rebuild from a clean checkout
that was to supply ``12_route.odb`` was stopped in the second pass of its detailed routing,
when the machine ran short of memory (21 GB at 8 threads). The stage was therefore run on
the slice only up to detailed routing, on the globally routed database.

The stage
---------

The stage runs in two sessions. The first extracts the routed wires and writes
``12_route.spef``. Extraction rewrites the database's wires and drops the router's patches,
so the ECO itself reads the SPEF into a fresh session, with ``read_spef -corner`` for each corner, and reads the SDC again so that the
port budgets follow the routed tree.

The second session then:

1. reports setup and hold at both corners and the slew and capacitance misses,
2. removes the fillers and records every cell and the pins of every net,
3. loads the global routes from the database's guides (``grt::have_routes``) and starts an
   incremental global route,
4. runs ``repair_design``, ``repair_timing -setup`` without pin swaps and clones, and
   ``repair_timing -hold`` with the ``HB*xp67`` cells freed,
5. mends each hold endpoint that is still negative with an ``HB4xp67`` ahead of it
   (``insert_buffer -load_pins``), where its setup slack exceeds 100 ps,
6. locks every unchanged cell, legalizes, and sets them back to ``PLACED``,
7. destroys the wires of each net whose pins changed or moved, ends the incremental global
   route, and runs ``detailed_route``, again after destroying the nets of any pin that
   DRT-1231 names,
8. counts the violations in the router's report, checks the count against its last pass,
   fills the rows and runs ``global_connect``,
9. writes the database, extracts it again and reports the same figures as in step 1.

The stage reports the router's violations and any net left unrouted, and writes
``13_eco.odb`` in either case, so that sign-off's routing, DRC and LVS checks judge the
level. It fails when its input cannot be read or holds no routed design, and when
extraction writes no parasitics.

Three settings follow from how the tools behave:

- Started without the guides, the incremental global route takes its routes from the
  detailed wires, and ``repair_design`` stops on a tree that misses a pin (RSZ-0074).
- Without ``est::set_parasitics_src detailed_routing`` the resizer falls back to wire load
  models (EST-0027). With it, untouched nets keep their extracted parasitics, and the nets
  that repair changes are estimated from their global routes.
- Pin swaps and clones are judged on the old parasitics of the nets that they change, so
  they are left out of the ECO's setup repair.

``repair_timing`` takes the wires off the nets that it rebuilds by itself. The stage's own
``dbWire_destroy`` therefore only reaches nets whose cells moved or whose pins changed in
some other way.

Preflight on the slice
----------------------

The stage ran on the slice's ``11_global_route.odb`` in place of ``12_route.odb``, with
three commands replaced: the routed check, ``read_spef`` (there are no wires to extract) and
``detailed_route``, which ended the run. Without wire parasitics its timing says nothing
about the routed slice. The run shows that each step up to detailed routing works at full
size::

   [INFO RSZ-0046] Found 2301 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Mended 37 hold endpoints with HB4xp67_ASAP7_75t_R
   Repair inserted 1034 cells, resized 0 and removed 0
   1034 cells are new, resized or moved, on 2067 nets

Legalization moved only the 1,034 new cells, by up to 8.7 um. The run took 8 minutes to
detailed routing, with a peak of 2.0 GB.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - empty slice database (``make flow-eco-slice-fails``)
     - ``[ERROR ORD-0054] ... is invalid``, no SPEF written
   * - slice database cut off at 1 MB (same target)
     - OpenROAD crashes in ``read_db`` (exit 139), no SPEF written
   * - slice without wires, extraction step with the routed check replaced
     - ``extraction wrote no parasitics``, where ``write_spef`` only logs RCX-0134

What failed or was not checked
------------------------------

- No ECO ran on a routed slice, so there are no extracted figures before and after, no count
  of the slice's ECO cells, and no run time or memory of its detailed route. The final stage
  and the GDS were not run again on a slice ECO database.
- The route stage leaves violations (4,200 in slice-route-3, 25,344 after the first pass of
  the rebuild). The ECO's router starts from them and cannot be expected to clear them.
- Slice routes at 6 and at 8 threads were seen at 21 GB. The ECO's detailed route may need
  as much, which is over the 12 GB that this run was allowed.
- No routed top database exists, so the top's variant was only expanded by ``make -n``. Its
  incremental global route may run long, as it did at the top's global routing with
  overflow left.
- DRT-1231 has not been met in a run, so its handling is untried.
- The hold cell (``HB4xp67``), the 100 ps of setup room and the limit of 100 mends are
  first guesses, not measured on the slice.
