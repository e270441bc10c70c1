Integration notes
=================

``ibuf_top`` is delivered as one placed and routed block with its eight ``ibuf_slice``
partitions inside. This page tells you how to place it, supply it and connect it. The ports
and their rules are specified in :doc:`interface`, the design and its budgets in
:doc:`plan`, and the power grid and bump map in :doc:`power_grid`.

Every figure here comes from the committed flow settings, constraints and limits, or from
the run that it names. A figure that only the release run will give is shown as
*release run*, and the release notes (:doc:`release_1.0`) carry it once that run exists.

Floorplan
---------

The block is a rectangle with the slices in two rows of four and the top's own logic in the
spine between the rows. Both rows face the spine with their north edge, which holds the
read-out, offer and configuration pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - *release run*. Runs top-route-4 to top-route-6 gave 956.88 by 425.52 um.
   * - Core
     - 1.08 um inside the die on every side (``TOP_CORE_MARGIN``)
   * - Slice outline
     - *release run*. The plan sizes it at 225.8 by 170.1 um.
   * - Slices 0 to 3
     - North row, orientation ``MX`` (mirrored about the x axis), slice 0 at the west end
   * - Slices 4 to 7
     - South row, orientation ``R0``, slice 4 at the west end
   * - Slice positions
     - *release run*
   * - Channel between slices in a row
     - 10.8 um (``TOP_CHANNEL``), widened by the slice pitch's rounding up to 0.432 um
       (11.0 um in top-route-3). The specification allows 12 um at most.
   * - Spine
     - 76 um at least in the floorplan (``TOP_SPINE_MIN``). The slices' steps onto the track
       grid left 75.6 um between their outlines in runs top-route-4 to top-route-6.

The floorplan stage sizes the die from the slice's abstract. The core is three slice pitches
plus one slice wide, with 8.64 um at each end (``TOP_END_BAND``), and two slices plus the
spine high, with 3.24 um between each row and the core's edge (``TOP_EDGE_BAND``). Both are
rounded up to 2.16 um. The slice placement stage then moves each slice by whole rows towards
the spine and by whole sites to the east until its pass-through and ingress pins sit on M4
and M5 tracks, so the positions can differ from the plain pitch by a fraction of a micron.

Pins
----

Every signal pin of the top lies on the die's edge. Signals are routed on M2 to M7, and M8
and M9 carry the supply only.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Edge
     - Ports
     - Layer
     - Position
   * - North
     - ``mac_*`` lanes of slices 0 to 3
     - M5
     - Each bit straight above its slice's ingress pin
   * - South
     - ``mac_*`` lanes of slices 4 to 7
     - M5
     - Each bit straight below its slice's ingress pin
   * - West
     - ``pt_in_valid``, ``pt_in_data``
     - M4
     - Each bit at the height of its pin on slice 0 (lane 0) or slice 4 (lane 1)
   * - East
     - ``pt_out_valid``, ``pt_out_data``
     - M4
     - Each bit at the height of its pin on slice 3 (lane 0) or slice 7 (lane 1)
   * - West, within the spine
     - ``up_*``, ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_*``
     - M4
     - Spread by the pin placer, at least two tracks apart
   * - East, within the spine
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - M4
     - As on the west edge

M5 pins are 0.024 by 0.192 um and M4 pins 0.192 by 0.024 um. The exact pin positions are in
the top's LEF and DEF from the release run.

Supply
------

The block takes VDD and VSS only from its bumps, on a 50 um array over the whole die with
the two nets in a checkerboard, each pad 20 um square on M9. There are no supply pins on any
other layer or edge. The floorplan stage writes the bump map (``bumps.csv``: bump name, net
and centre), and :doc:`power_grid` gives its columns, the pattern and the feed points. On
the die of top-route-4 to top-route-6 the array has 8 rows of 19 bumps, 76 of each net.

Each level's share of the drop is set at the workload's own power, which sign-off computes
at the typical corner (0.70 V). The slice drew 111.16 mW in slice-close-1. The power of the
whole block, and its worst drop at each slice placement, are *release run* figures of
``make flow-report-ir``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Period
     - Rules
   * - ``core_clk``
     - 1.111 ns (900 MHz), 10 ns in scan shift
     - Uncertainty 33 ps for setup and 8 ps for hold in the constraints
   * - ``axi_clk``
     - 2.222 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned. The block times
       the paths between the two domains as synchronous paths, so a free-running or
       phase-shifted AXI clock is not supported. Each rising edge at the ``axi_clk`` pin
       must come within 25 ps of the matching edge at the ``core_clk`` pin, early or late.
       The constraints add that skew to the uncertainty of every path between the two
       clocks (58 ps for setup, 33 ps for hold). It is not used in scan shift.

Each slice carries its own clock tree. The top clocks the slices' ``core_clk`` pins ahead of
its own registers by the slice's insertion delay, so that slice and spine registers see the
clock at the same mean time. The flow sets that delay in ``flow/top_backend.mk``
(``TOP_SLICE_INSERTION_SLOW`` 442 ps, ``TOP_SLICE_INSERTION_FAST`` 258 ps), measured on an
earlier routed slice. Sign-off of slice-close-1 measured a mean arrival of 419.3 ps at the
slow corner and 254.7 ps at the fast corner, so the settings must be measured again on the
release slice.

The insertion delay from the top's ``core_clk`` and ``axi_clk`` pins to the block's
registers is a *release run* figure (the top's ``clock_arrival`` figures in sign-off's
report, given by ``make flow-report-timing``). Balance your clock to the block's pins with
it.

Port budgets and loads
----------------------

The constraints (``constraints/ibuf_top.sdc``) assume the budgets below outside the block.
Each budget counts from the clock edge as it arrives, on average, at the block's registers,
and every minimum delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input (ps)
     - Output (ps)
     - Clock
   * - ``mac_*``
     - 450
     - 450
     - ``core_clk``
   * - ``up_*``
     - 560
     - 560
     - ``core_clk``
   * - ``pt_in_*``
     - 610
     -
     - ``core_clk``
   * - ``pt_out_*``
     -
     - 450
     - ``core_clk``
   * - ``s_axi_*``
     - 1,100
     - 1,100
     - ``axi_clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 30% of the period
     - 30% of the period
     - ``core_clk``
   * - ``core_rst_n``, ``axi_rst_n``
     - 1,111 at most to the first synchronizer stage
     -
     - asynchronous

``scan_en`` and the scan inputs have multicycles of nine core cycles in the flow's
functional mode only, which hold if they change at the pace of the 10 ns shift clock
(:doc:`plan`, timing exceptions). Sign-off holds ``test_mode`` and ``scan_en`` constant.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each passes a
two-register synchronizer in its own domain. Hold each low for at least eight cycles of its
clock with the clock running. At power-up, hold ``core_rst_n`` for at least eight core
cycles and keep ``pt_in_valid`` at a known value from the start, because the egress
registers have no reset.

After ``core_rst_n`` rises, the slices rebuild their free lists, so ``mac_ready`` rises no
earlier than 129 cycles after the slices' reset is sampled high, and the AXI slave accepts
no access until the core domain is ready. The effects of each reset, alone and in
mid-traffic, are listed in :doc:`interface`.

Starting the uplinks
--------------------

The credit counters of both uplinks are 0 after a core reset, and ``up_link_ready`` is low
from the cycle after ``core_rst_n`` is sampled low. It rises two cycles after
``core_rst_n`` is sampled high, in the first cycle in which the counters count. The fabric
must then:

1. sample ``up_link_ready`` high before it returns any credit, because a pulse on
   ``up_credit`` while ``up_link_ready`` is low is lost,
2. return its whole buffer for each uplink as ``up_credit`` pulses, one word per cycle and
   pulse, in any order between the two uplinks,
3. hold at least 288 words per uplink plus the credit round trip, and never more than 4,095
   words, since the counters are 12 bits wide and do not saturate.

A core reset in mid-traffic lowers ``up_link_ready`` again and clears the counters, so the
fabric must start again from step 1.

Egress buses
------------

The two 512-bit egress buses belong to the egress block. Each row's bus enters at the west
edge, passes the four slices of its row with exactly two register stages in each, and
leaves at the east edge: eight cycles from ``pt_in`` to ``pt_out``. The top adds no
register. The data registers load only when the valid bit is set, and none of the egress
registers is reset, so ``pt_out`` keeps following ``pt_in`` through either reset.

Hand-off views
--------------

``make views`` collects, for each level, the GDS (the top's with the slices merged), the
abstract LEF, Liberty for the slow and the fast corner, the netlist, SPEF for each corner and
the SDC for each mode into ``build/views``, and reads each back once in the tool that will
use it. Each Liberty view is written in a session with its one corner loaded, from
constraints without a driving cell.

Open items
----------

The block is not signed off. These items stay open for integration:

- The top of the present RTL is routed and signed off with misses (top-route-19): setup on
  the scan links between slices 3 and 4 in func mode (-120.8 ps) and 13 ps or less
  elsewhere, setup at the uplink data outputs (-31.7 ps), hold at four MAC inputs (-32.2 ps
  at the fast corner) and at the AXI inputs in shift mode, clock slew at the configuration
  registers, the port buffers of the egress bus, and DRC markers on the slices' supply via
  pads. The offer and take loop across the spine meets timing.
- Added at each slice's place, the static drop on VSS reaches 3.34% at slice 1 against 3%;
  the top's own share (1.73%) is within its 2%.
- The committed bump feed points were written for a die 421.2 um high and must be written
  again from the release run (:doc:`power_grid`).
- The slice insertion delays in ``flow/top_backend.mk`` must be measured again on the release
  slice.
- Every figure marked *release run* above.
