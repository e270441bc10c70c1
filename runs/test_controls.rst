Reset synchronizer, scan multicycles, flat constraint check and test_mode tree
==============================================================================

These runs check four changes around the top's resets and test controls. No routed top
existed for them, so each ran on what could be built: the RTL benches, the synthesized top
and slice netlists, the stitched slice from a slice run's ``9_stitch.odb``, and a placed top
built for the purpose.

Core reset synchronizer
-----------------------

Sign-off's ``crossings`` check on the routed top found the core reset synchronizer's first
stage feeding two second stages, because the second register was duplicated for the uplink
multiplexers. The synchronizer is a plain two-register chain again, and the multiplexers
take the reset through a register of their own fed by the second stage. In the synthesized
top, ``resets.core_synchronizer.first_stage`` drives one inverter, whose output is the
second stage's only input, and ``resets.mux_reset_n`` takes the second stage's output.
The ``crossings`` check itself needs the routed top and was not run.

The multiplexers now leave and enter reset one cycle later, with the slices' ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make test-function``, slice
     - PASS, bench 11 of 11
   * - ``make test-function``, top
     - FAIL, bench 14 of 15: ``core_reset`` finds ``up_valid high in core reset`` at cycle 809
   * - ``make test-mutants``, slice
     - PASS
   * - ``make test-mutants``, top
     - ERROR, since the bench fails without a mutant
   * - ``make test-model``, ``make test-fourstate``
     - PASS, 24 model checks and 9 cases, 19 top control outputs known

The top testbench expects ``up_valid`` low from the third edge after the pin is sampled low,
one edge earlier than the multiplexers now reset. With that window moved by one edge, in a
copy outside the repository, the top bench passed 15 of 15 and the top's mutants passed
with five survivors noted, none of them in ``reset_sync``. The testbench itself is unchanged
here, so both top checks still fail until it is.

Flat timing in shift
--------------------

The flat constraint check failed in ``shift`` on ``axi_clk``, which the SDC declares only in
``func``. The script now reads the clock ports from the SDC, and leaves one that the mode
does not declare out of the check only if every arc that it reaches, through buffers and
inverters, is disabled by a constant. The routed inputs were missing, so the sessions ran on
the synthesized netlists without parasitics (``--no-parasitics``), 380,000 instances and
6.2 GB each::

   Clock port axi_clk is not declared in shift, and the case analysis disables every arc that it reaches
   check flat_constrained_shift_SS PASS  no unconstrained endpoint, clockless register or loop

.. list-table::
   :header-rows: 1

   * - SDC, mode
     - Before
     - After
   * - as committed, ``shift``
     - FAIL, ``axi_clk`` without input delay
     - PASS, ``axi_clk`` left out
   * - as committed, ``func``
     - PASS
     - PASS
   * - ``up_*`` output delays removed, ``shift``
     -
     - FAIL, 549 outputs without delay
   * - ``test_mode`` no longer held, ``shift``
     -
     - FAIL, ``axi_clk`` reaches ``_44518_ A1 Y`` (the clock mux)

The slack figures of these sessions mean nothing, since the netlists have no clock tree.

Scan multicycles
----------------

The scan shift bench ran on the stitched slice (``9_stitch.odb`` written as Verilog, before
the clock tree), since no final slice netlist existed yet::

   scan_shift: multicycles from the constraints +period_ps=1111 +input_delay_ps=333 +scan_en_cycles=9
   chain 7: 863 flops, 263 bits compared, 0 wrong
   multicycles: 2 changes of scan_en, 1127 shift edges, 0 assertions failed
   PASS: every chain shifts its pattern through, within the multicycles

With the shift clock at the functional period (``+half_period_ps=556``) every chain still
shifted correctly in the zero-delay simulation, and the run failed on the assertion alone::

   ASSERTION scan_en_held: launched at 3.892 ns, changed 0.100 ns later, captured 1.112 ns later; the constraints allow 0.333 and need 9.999 ns
   FAIL: 2 multicycle assertions failed

The top's bench ran on the top built for the ``test_mode`` tree below, through detailed
placement and scan stitching, with the stitched slice. Each chain runs through the same chain
of all eight slices and 267 or 268 top registers::

   scan_shift_top: multicycles from the constraints +period_ps=1111 +input_delay_ps=333 +scan_en_cycles=9 +scan_in_cycles=9
   chain 7: 7171 flops, 313 bits compared, 0 wrong
   multicycles: 2 changes of scan_en, 7485 shift edges, 0 assertions failed
   PASS: every chain shifts its pattern through, within the multicycles

With the shift clock at the functional period the chains again shifted correctly, and the
run failed on its assertions, 14,938 of them across ``scan_en_held``, ``scan_in_held`` and
``shift_period``::

   ASSERTION scan_in_held: launched at 5.004 ns, changed 0.100 ns later, captured 1.112 ns later; the constraints allow 0.333 and need 9.999 ns
   FAIL: 14938 multicycle assertions failed

With ``scan_en`` raised one cycle ahead of ``test_mode`` (``+late_test_mode``) every chain
shifted correctly, and the run failed on ``scan_en_test_mode`` alone::

   ASSERTION scan_en_test_mode: scan_en changed at 35.100 ns with test_mode 0
   FAIL: 1 multicycle assertions failed

These runs were made by hand with the scripts' own commands. The make targets
``flow-scan-shift-fails`` and ``flow-scan-shift-top-fails`` need the final netlists and were
not run.

test_mode tree
--------------

Repair leaves ``test_mode`` unbuffered, because its case analysis makes it a constant, and
the routed top showed 3.2 ns of slew on it. ``flow/top/test_mode_tree.tcl``, sourced by the
detailed placement stage after repair, clusters the port's loads within 40 um, places a
buffer at each cluster and a root buffer at the port, joins them by a minimum spanning tree
with a repeater every 120 um, legalizes, and then checks that the port drives the root alone,
that every load is driven by a tree buffer, and that no net of the tree violates its slew
limit and no tree buffer its capacitance limit.

No placed top from the flow existed, so one was built for the purpose: the slice's
abstract and timing views from a slice run's ``8_detail.odb``, then the top through global
placement (``7_global.odb``). ``make flow-test-mode-tree-top`` ran the script on it, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Worst slew on the tree (ps)
     - Check
   * - none, as placed
     - 0
     - 7,345
     -
   * - clusters of 40 um, repeater every 120 um
     - 14 (9 at clusters, 4 repeaters, the root)
     - 155.3
     - PASS, 10 of 10 loads behind the tree
   * - repeater every 1,000 um (``make flow-test-mode-tree-top-fails``)
     - 10
     - 424.7
     - FAIL, two nets over the 320 ps limit

The detailed placement stage, run on the same ``7_global.odb`` with the tree in it, built
the same 14 buffers and passed the check at 155.6 ps. The tree's slew after routing is not
known, since the top was not routed.
