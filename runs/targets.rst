Own target checks and scan shift across the levels
==================================================

These runs measure what ``signoff`` does not: the slice's utilization, the channels between
slices, the SLVT share at both levels, the drop at each slice placement, flat timing, and a
shift through the top's chains and the slices' chains together. They ran on the routed slice
of slice-route-3 and on the top of top-route-2 after its clock tree, because the top is not
routed yet.

Target checks
-------------

``scripts/check_targets.tcl`` ran with ``CHECK_TARGETS="utilization channels slvt"``, the
slice's ``6_final.odb`` and the top's ``10_tree.odb``::

   check utilization        PASS  53.23% vs 54.0% (53.0 to 55.0), cells and taps 7283 + macros 12594 over core 37343 um2, outline at 54.0% 224.2 x 168.9 um
   check channels           PASS  widest 10.962 um vs at most 12.0 um, between gen_slice[0].slice and gen_slice[1].slice
   check slvt_slice         PASS  12.60% vs at most 25.0%, 6764 SLVT of 53673 cells
   check slvt_top           PASS  12.14% vs at most 25.0%, 5126 SLVT of 42215 cells

The top's SLVT share is that of its clock-tree database, not of a routed top.

The drop at each of the eight slice placements reads the top's sign-off IR results, which do
not exist yet, so that check was not run here. ``make flow-targets`` needs them and stops
before it starts. Each of the four checks was seen to fail on a bad input (a slice with four
extra SRAMs, a slice with half its cells swapped to SLVT, a top with one slice moved 4 um, and
an IR file with 30 mV less inside slice 5), but on stand-in databases and a stand-in IR file
written before the routed slice existed. ``make flow-targets-fails`` has not run on the
routed data.

Flat timing
-----------

``scripts/flat_timing.tcl`` was not run on routed data, because the top has no netlist or
parasitics from a routed layout. On stand-ins (placed netlists and placement parasitics of
both levels, 507,881 instances with eight slices), the sessions were stopped at 24 and 38 GB
of memory before timing finished, so the script now reduces each net's parasitics as it reads
them. That change has not been tried.

Scan shift through the hierarchy
--------------------------------

``scripts/scan_shift_top.sh`` shifted a pattern through every top chain on the netlist of the
top's ``10_tree.odb`` with the routed slice's ``6_final.v``. Each chain runs through 266 to
268 top flops and chain *k* of all eight slices::

   chain 0: 7228 flops, 256 bits compared, 0 wrong
   chain 7: 7170 flops, 314 bits compared, 0 wrong
   PASS: every chain shifts its pattern through

The top netlist is not a routed one, so ``make flow-scan-shift-top`` and its ``-fails`` run
have not run. The script was seen to fail on a copy with two scan outputs swapped, on
stand-in netlists of both levels.
