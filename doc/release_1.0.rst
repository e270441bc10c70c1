Release 1.0
===========

Kamacite-IBUF 1.0 is the hand-off of ``ibuf_top`` with its eight ``ibuf_slice`` partitions
to chip integration. These notes are filled from one ``make signoff`` run on a clean
checkout. Until that run exists, every figure below reads *release run*, and nothing here
is signed off.

Version
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - *release run*
   * - RTL
     - *release run* (the RTL was frozen at commit ab3ebd5, and every later change names
       its reason in its commit message)
   * - Tools
     - *release run*: ``signoff`` version, OpenROAD, OpenROAD-flow-scripts, Yosys,
       Verilator, Icarus Verilog
   * - Sign-off folders
     - ``build/signoff/ibuf_slice`` and ``build/signoff/ibuf_top``

Sign-off
--------

Only ``SIGNOFF PASS`` is signed off. A level whose run ends ``SIGNOFF OPEN`` has every miss
listed under `Pending`_ and is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Verdict
     - Checks passed
     - Open
     - Failed
     - Not applicable
   * - ``ibuf_slice``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - ``ibuf_top``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
     - *release run*

Timing of each level and mode, from ``make flow-report-timing`` (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``ibuf_slice``
     - ``func``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - ``ibuf_slice``
     - ``shift``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - ``ibuf_top``
     - ``func``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - ``ibuf_top``
     - ``shift``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - flat, both levels
     - ``func``
     - *release run*
     - *release run*
     - *release run*
     - *release run*
   * - flat, both levels
     - ``shift``
     - *release run*
     - *release run*
     - *release run*
     - *release run*

Own scripts
~~~~~~~~~~~

``make signoff`` runs these after both levels, and each must pass. The reports are run
after it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Result
   * - ``flow-scan-shift``, ``flow-scan-shift-top`` and their ``-fails`` runs
     - *release run*
   * - ``test-fourstate``
     - *release run*
   * - ``flow-bumps-check``
     - *release run*
   * - ``flow-rails-check-fails``
     - *release run*
   * - ``flow-targets`` and ``flow-targets-fails``
     - *release run*
   * - ``flow-flat-timing`` and ``flow-flat-timing-fails``
     - *release run*
   * - ``flow-report-ir`` and ``flow-report-ir-fails``
     - *release run*
   * - ``flow-report-timing`` and ``flow-report-timing-fails``
     - *release run*

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - Release run
   * - Clock
     - 900 MHz at SS, 0.63 V, 100 C, in both modes
     - *release run*
   * - Static drop, worst slice placement
     - 3% per rail at 1.25 times the peak workload's power
     - *release run*, slice named
   * - Slice utilization
     - 54%
     - *release run*
   * - Channels between slices
     - 12 um at most
     - *release run*
   * - SLVT share
     - 25% of cells at most
     - *release run*
   * - Uplink throughput
     - 2 words per cycle
     - *release run*
   * - Empty-queue latency
     - 14 cycles at most
     - *release run*
   * - Pass-through
     - exactly 2 cycles per slice
     - *release run*

Every figure that involves the SRAMs or register files rests on their typical-only views,
so it is an estimate.

Pending
-------

The rows below stand in ``signoff/pending`` at the commit that added these notes, each with
its reason as written there. The release run replaces this list with its own, and a row
under which nothing fails is removed before the release.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Key
     - Reason
   * - ``ibuf_slice:slack:output_setup/func/SS``
     - -8 ps at ro_data[87] and 2 more read-out outputs, from their u_readout.ro_data registers
       (slice-close-1)
   * - ``ibuf_slice:slack:setup/func/SS``
     - -72 ps on 13 endpoints, the registered head (u_scheduler.selected_single and
       selected_length), from u_ingress.enqueue_queue; no repair ran on the routed database
       (slice-close-1)
   * - ``ibuf_slice:slack:hold/*``
     - -12.5 ps (FF) and -1.1 ps (TT) in both modes on 1 to 2 endpoints, the scan input of
       u_ingress.enqueue_cell[3] from a queue's tail_cell register; no repair ran on the routed
       database (slice-close-1)
   * - ``ibuf_slice:drc:rule/*``
     - spacing, bend and via rules at the pass-through strips' corners, where routing was
       stopped with violations left (slice-route-3)
   * - ``ibuf_slice:rtl:registers``
     - 2,663 of 6,939 next states differed or were undecided in slice-route-3, behind 13 copies
       of read address registers that synthesis merged into memory read ports and left with
       generated names; with -nordff the check passes on the synthesized netlist and on
       10_tree.odb, and waits for the slice to be routed again
   * - ``ibuf_slice:rtl:macros``
     - 66 class table inputs unmatched or undecided in slice-route-3, behind the same copies;
       with -nordff the check passes on the synthesized netlist and on 10_tree.odb, and waits
       for the slice to be routed again
   * - ``ibuf_slice:ir:drop/*``
     - 0.80% (VDD) and 0.78% (VSS) against 0.4% in slice-close-1, at the macros' clock buffers
       beside the register files (y 161 um), on the grid that preceded the grid derived from
       the drop budget (about 0.1% by hand), which no routed slice has yet
   * - ``ibuf_top:crossings:synchroniser/core_rst_n``
     - top-route-3: the core reset synchronizer's first stage fed two second stages; the
       multiplexers' copy now comes from the second stage in the RTL, and the synthesized
       netlist shows the first stage feeding one register, but no routed top has been signed
       off since
   * - ``ibuf_top:gatesim:*``
     - top-route-3: every run failed at 1 ns because the slices' RTL assertions acted before a
       reset had reached them; the assertions now wait for a reset of eight cycles, and the
       top's RTL bench passes from random and all-ones starts, but no top netlist has been
       simulated since
   * - ``ibuf_top:electrical:slew/*``
     - top-route-3: test_mode ran unbuffered across the die, up to 3.2 ns; the detail stage now
       builds it a tree (155 ps at placement), not yet seen after routing
   * - ``ibuf_top:slack:setup/func/SS``
     - -279 ps in top-route-3 at the deficit clock gates; after the split deficit update and
       the parallel picks, top-route-5's tree estimate misses by 140 ps at the arbiter's
       decision registers: the offer and take loop across the spine needs 2,231 ps against
       2,156 in top-route-4
   * - ``ibuf_top:slack:output_setup/func/SS``
     - -100 ps at up_link_ready and 16 more outputs, from the slices' reset registers
       (top-route-3)
   * - ``ibuf_top:slack:hold/*``
     - up to -60 ps at FF on 1,017 endpoints, most at the MAC inputs of slices 2 and 6, whose
       H-tree columns came out late after routing; no hold repair after routing (top-route-3)
   * - ``ibuf_top:ir:drop/*``
     - 6.3% (VSS) and 4.0% (VDD) against 2% in top-route-3; the mesh is now centred on the
       bumps (684 feed points per net, were 228 and 152), with M8 and M9 straps of 2 um every
       6.25 um and M7 straps every 1.8 um; the grid stage's own estimate falls from 20.8 and
       24.7 mV to 10.8 and 12.2 mV, not yet run by sign-off
   * - ``ibuf_top:lvs:*``
     - tool: the machine's 47 GB do not hold it: the whole top run was killed when one of its
       processes passed 43 GB, and LVS run alone passed 44 GB in one process and was stopped;
       the own check make flow-route-shorts-top stands in and reads 4,597 shorts in the
       router's last pass (top-route-3)
   * - ``ibuf_top:clocks:port_skew/*``
     - up to 130 ps against 56 ps at 9 port registers, the slices' reset registers, which sit
       along the spine beside their slices and get the clock 130 ps after the mean; the leaf
       that feeds them is not traced yet (top-route-3)
   * - ``ibuf_top:clocks:slew/*``
     - 161 ps against 60 ps at 3 clock pins of the same reset registers at the typical corner
       (top-route-3)
   * - ``ibuf_top:routing:rules/*``
     - router rule violations (end-of-line keep-outs, cut spacing, shorts), 13,910 in all,
       12,242 of them between x = 500 and 550 um where the configuration registers are held;
       detailed routing was stopped after two passes (top-route-3)
   * - ``ibuf_top:routing:shorts``
     - 3,940 shorts between nets where detailed routing was stopped after two passes with
       14,000 violations (top-route-3)
   * - ``ibuf_top:drc:rule/*``
     - 3,150 judged markers in 16 rules, most of them M4 spacing and bends, in 826 of the die's
       4,128 windows, where detailed routing was stopped with violations left (top-route-3)

Views
-----

``make views`` collects the hand-off views into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``ibuf_slice``
     - ``ibuf_top``
   * - GDS
     - ``ibuf_slice.gds``
     - ``ibuf_top.gds``, with the slices' GDS merged
   * - LEF
     - ``ibuf_slice.lef``
     - not produced by ``make views``
   * - Liberty
     - ``ibuf_slice_slow.lib``, ``ibuf_slice_fast.lib``, ``ibuf_slice_typical.lib``
     - not produced by ``make views``
   * - Netlist
     - ``ibuf_slice.v``
     - ``ibuf_top.v``
   * - SPEF
     - ``ibuf_slice.spef``
     - ``ibuf_top.spef``
   * - SDC
     - ``ibuf_slice.sdc``
     - ``ibuf_top.sdc``
   * - Grid and bumps
     - :doc:`power_grid`
     - ``bumps.csv`` and ``bump_sources.toml`` of the release run, and
       ``signoff/ibuf_top.bumps.toml``
   * - Reports
     - ``build/reports/ir/ir_report.rst`` with its drop maps, and
       ``build/reports/timing/timing_report.rst``
     - the same reports, which cover both levels

Known limits
------------

- The SRAM and register file macros have typical-only views. The SDC derates their cell
  delays by 10% either way, and every timing and drop figure that involves them is an
  estimate.
- The SRAM and register file macros have no layout in the platform and stay empty cells in
  both levels' GDS (``GDS_ALLOW_EMPTY = fake.*``).
- ``make views`` gives no LEF or Liberty of the top.
- *release run*: every miss left in `Pending`_, with its figure.
