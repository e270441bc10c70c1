Power grid and bump map
=======================

The supply enters the block only at its bumps. The top carries it from the bump pads down
an M9 and M8 mesh to M7 straps that run over the whole die, and from M7 into the M6 straps
of each slice, which are the slice's supply pins. Inside a slice, M6 feeds M5 straps, which
reach the macros' M4 pins and, through via stacks, the M1 and M2 rails of the rows. M8 and
M9 carry nothing but the supply.

Each level's grid is built by its grid stage (``flow/slice/grid.tcl`` and
``flow/top/grid.tcl``, result ``5_grid.odb``) with pdngen, from the settings of that level
(``flow/ibuf_slice.mk`` and ``flow/ibuf_top.mk``). The figures below are the values that
these scripts set. Why each size was chosen is derived in the plan's section on the power
grid (:doc:`plan`).

Slice grid
----------

All straps come in VDD and VSS pairs, and the pitch is that of each net. M5 runs vertically
and M6 horizontally.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 34

   * - Straps
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Set by
   * - M1 and M2 rails, along the rows
     - 0.018
     -
     - 0.54
     - 0
     - the script
   * - M5 over the rows
     - 0.12
     - 0.072
     - 5.4
     - 0.300
     - ``SLICE_GRID_M5_WIDTH``, ``_SPACING``, ``_PITCH``
   * - M5 over each macro
     - 0.312
     - 0.072
     - 2.7
     - 1.0
     - ``SLICE_GRID_MACRO_M5_WIDTH``, ``_SPACING``, ``_PITCH``
   * - M6, the block's pins
     - 0.16
     - 0.096
     - 2.7
     - 0.513
     - ``SLICE_GRID_M6_WIDTH``, ``_SPACING``, ``_PITCH``

The core grid connects M1 to M2 along the rails, M2 to M5 with a V2, V3 and V4 stack at each
rail under an M5 strap, and M5 to M6 at every crossing. The macro grid covers every macro
with its halo (``MACRO_ROWS_HALO_X`` and ``_Y``, 2 um) and connects the macros' M4 pins to
its M5 straps and those to M6. The scripts set no cut counts, so pdngen fills each overlap
with as many cuts as the rules allow.

pdngen runs the rails across the macros, because the rows are cut later. The stage cuts them
back to the macro halo (``flow/scripts/trim_rails.tcl``) and stops if a rail still crosses a
macro or if a rail piece is left without a via up.

Top grid
--------

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 34

   * - Straps
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
     - Set by
   * - M1 and M2 rails, in the spine
     - 0.018
     -
     - 0.54
     - 0
     - the script
   * - M5, in the spine
     - 0.12
     - 0.072
     - 5.4
     - 0.300
     - the script
   * - M6, in the spine
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - the script
   * - M7, vertical, over the whole die
     - 0.544
     - 0.356
     - 1.8
     - 1.0
     - ``TOP_M7_WIDTH``, ``TOP_M7_PITCH``, spacing half the pitch less the width
   * - M8, horizontal
     - 2.0
     - 1.125
     - 6.25
     - from the bump rows
     - ``TOP_MESH_WIDTH``, ``TOP_MESH_PITCH``, spacing half the pitch less the width
   * - M9, vertical
     - 2.0
     - 1.125
     - 6.25
     - from the bump columns
     - as M8

The spine's grid connects M1 to M2, M2 to M5 and M5 to M6 as in the slice, M6 to M7, M7 to
M8 and M8 to M9. The V6 arrays (M6 to M7) have their cuts on a 0.078 um pitch and the V8
arrays (M8 to M9) on a 0.114 um pitch, because pdngen's default arrays break the deck's cut
spacing there. M7 to M8 uses pdngen's default array.

The platform gives M8 and M9 no resistance, and drop analysis stops on a layer without one,
so the stage sets them with ``set_layer_rc`` for its own estimate. Sign-off's ir check uses
its own resistances whatever the database holds.

From M7 into the slices
~~~~~~~~~~~~~~~~~~~~~~~

Each slice's abstract keeps its M6 straps as supply pins, and the top's M7 straps pass over
every slice. A macro grid of the top on ``ibuf_slice``, with a halo of
``TOP_SLICE_GRID_HALO`` (1 um), does nothing but connect M6 to M7. It puts a V6 array, with
the same 0.078 um cut pitch, at every crossing of an M7 strap with a slice's M6 strap of the
same net. The spine's rails and its M5 and M6 straps stop at that halo, and the stage cuts
the rails back to it and checks them as in the slice, so no top metal below M7 enters a
slice.

Bump map
--------

The floorplan stage (``flow/top/floorplan.tcl``) writes the bump map to ``bumps.csv`` in the
top's results folder (``build/flow/results/asap7/ibuf_top/base``). The grid stage reads it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``bump``
     - Name ``B<row>_<column>``, rows counted from the south and columns from the west,
       both from 0
   * - ``net``
     - ``VDD`` or ``VSS``
   * - ``x_um``, ``y_um``
     - Centre of the bump in um, from the die's lower left corner

The bumps form one array at ``TOP_BUMP_PITCH`` (50 um) in both directions, with as many
columns and rows as fit in the die's width and height, centred on the die. The nets
alternate in a checkerboard: VDD where the row and column numbers add up to an even number,
VSS where they add up to an odd one. Each pad is ``TOP_BUMP_SIZE`` (20 um) square. On the die
of runs top-route-4 to top-route-6 (956.88 by 425.52 um) that gives 8 rows of 19 bumps, 76 of
each net, with the first bump (``B0_0``, VDD) at (28.44, 37.76) um.

The grid stage places the M8 and M9 straps so that every bump centre lies midway between a
VDD strap and a VSS strap in both directions. This needs a bump pitch that is a whole number
of half mesh pitches (50 um is 16 times 3.125 um), and the stage stops otherwise. Every pad
of either net then covers exactly three M9 straps of its own net across its whole width, and
the stage stops if any pad covers a different number.

Feed points
~~~~~~~~~~~

The grid stage puts a supply pin on each M9 strap of a bump's net that lies under the pad,
as high as the pad. These pins are the top's only supply terminals. It also writes the feed
points for sign-off's ir check to ``bump_sources.toml`` in the results folder, as a
``[power]`` table with ``sources.VDD`` and ``sources.VSS``, each a list of
``["M9", x, y]`` in um. The pad holds each strap under it at its voltage along its whole
height, so each covered strap gets three points: at the pad's centre and 9 um above and below
it, half a strap width inside the pad's edges. That makes 9 points a bump and 684 for each
net on the array above.

``signoff/ibuf_top.bumps.toml`` is the committed copy, which ``signoff/ibuf_top.toml``
includes. Sign-off's ``rebuilt`` check and ``make flow-bumps-check`` compare it with the file
that the grid stage wrote. The copy was written by the grid stage of the present flow, on the
die of 956.88 x 425.52 um with the slices' fixed outline of 225.72 x 170.1 um. A change of
either outline moves the feed points, and the copy must then be written again.

Power for the drop analysis
---------------------------

Sign-off's power and ir checks take their activity from the testbench run whose name holds
``workload`` (``+test=workload``), since neither ``signoff/ibuf_slice.toml`` nor
``signoff/ibuf_top.toml`` sets ``[power] workload``. The two runs give the specification's
peak workload:

- The top's run (``tb/top/ibuf_top_tb.sv``) sends 64-byte packets at line rate on all 64
  ports, with a credit pool large enough that both uplinks stay saturated, and drives both
  egress buses with a valid word in every cycle. Each word is random, so every data bit
  toggles in half the cycles.
- The slice's run (``tb/slice/ibuf_slice_tb.sv``) sends 64-byte packets at line rate on its
  eight ports, takes 0.25 word per cycle, which is the slice's share of the two saturated
  uplinks, and drives its egress bus in the same way.

Power is computed at the typical corner (0.70 V). Each SRAM and register file counts with
its own view's power plus the power that ``[power] macro_mw`` in
``signoff/ibuf_slice.limits.toml`` adds to each instance: 5 mW for a ``fakeram_256x128`` and
2 mW for a ``fakeregfile_128x64`` or ``fakeregfile_64x64``. At the top, each slice counts
with the power of its own level's run. In slice-close-1 the slice drew 111.16 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Own view (mW)
     - Added (mW)
   * - Standard cells
     -
     - 15.84
     -
   * - ``fakeram_256x128``
     - 8
     - 20.46
     - 40.00
   * - ``fakeregfile_128x64``
     - 4
     - 19.88
     - 8.00
   * - ``fakeregfile_64x64``
     - 1
     - 4.98
     - 2.00

The drop limit of 3% per rail holds at 1.25 times this power, and it is shared between the
levels: 0.4% for the slice and 2.0% for the top at the workload's own power (the limits
files' ``ir_drop_pct``). ``make flow-targets`` adds the top's worst drop over each slice's
outline to the slice's own and scales the sum to 1.25 times the power.

Slice-close-1 measured 0.80% (VDD) and 0.78% (VSS) in the slice, on the grid that preceded
the one above. No sign-off ir check has run on the grid described here at either level. The
plan's estimates for it are 0.1% in the slice and 10.8 mV (VDD) and 12.2 mV (VSS) at the
top. All drop figures rest on the SRAMs' and register files' typical-only views, so they are
estimates.

Reports
-------

``make flow-report-ir`` reads sign-off's ir results of both levels from ``build/signoff``
and writes ``build/reports/ir/ir_report.rst``: the worst drop of each level and rail, the
sum at each of the eight slice placements with the worst one named, the power of each level
and the workload run that gave it, and a map of the drop of each level and rail
(``ir_LEVEL_RAIL.png``). ``make flow-report-ir-fails`` shows that it stops on a missing
check, file or line. Both are described with the other reports in the release notes
(:doc:`release_1.0`).
