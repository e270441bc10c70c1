Rebuild from a clean checkout
=============================

``make signoff NUM_CORES=8`` was started at 13:21 UTC on a clean clone of commit 90e15d2,
with ``build/`` a link to an empty folder, to measure each stage from scratch. Other runs
shared the machine, so the times below are upper bounds. The run ended in the slice's
detailed routing at 15:07, 1 h 46 min in, when the machine's memory watchdog stopped the
router: it held 21 GB while another detailed routing of the slice and four smaller runs
were under way, and free memory fell below 2.5 GB. No later stage, no sign-off and no top
stage ran in it.

Stage times come from the logs' times of writing, and peak memory from the router's own
report or from a sample of every tool process taken every 10 s from 14:41.

.. list-table::
   :header-rows: 1

   * - Slice stage
     - Time
     - Peak memory
   * - Synthesis (canonicalize, Yosys, database)
     - 2 min 7 s
     - 0.5 GB (Yosys)
   * - Floorplan, scan, macros, pins, grid, taps
     - 1 min 47 s in all
     - not sampled
   * - Global placement
     - 2 min 53 s
     - not sampled
   * - Repair and detailed placement
     - 2 min 26 s
     - not sampled
   * - Scan stitching
     - 45 s
     - not sampled
   * - Clock tree, with setup and hold repair
     - 7 min 2 s
     - not sampled
   * - Global routing, with 20 extra iterations and repair
     - 41 min 36 s
     - 1.4 GB in pin access, the rest not sampled
   * - Detailed routing, first pass
     - 30 min 32 s, 25,344 violations left
     - 21.4 GB
   * - Detailed routing, second pass
     - stopped after 16 min at 20%
     - 22.7 GB sampled

At these rates the slice alone needs about 1 h 50 min to its final database when its
router makes three passes, and its detailed routing needs a machine with 22 GB free. The
slice's global routing, whose extra iterations do not clear its overflow, is the other
long stage. A whole ``make signoff`` therefore must run with nothing else on the machine,
and has not yet been timed end to end.

Second rebuild (slice-close-13)
-------------------------------

``make NUM_CORES=12 signoff-slice`` ran on an empty build folder from 22:42 UTC, with the
machine otherwise idle apart from small probes, on commit 07db178 with the pass-through
spacing of commit 89699fc. :doc:`slice_close_13` gives each stage's time and peak memory:
synthesis to the globally routed database took 22 min with no process above 2.6 GB, and the
router's first four passes 1 h 4 min at 27.4 to 27.8 GB. The later passes took about
11 min each, and the router had not finished when the session's records were written, so
the ECO, final, view and sign-off stages were again not timed, and the whole of
``make signoff`` has still not run.
