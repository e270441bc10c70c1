Own target checks and scan shift across the levels
==================================================

These runs measure what ``signoff`` does not: the slice's utilization, the channels between
slices, the SLVT share at both levels, the drop at each slice placement, flat timing, and a
shift through the top's chains and the slices' chains together. They ran on the routed slice
of slice-route-3 (with its rails cut back from the macros) and the routed top of
top-route-3.

Target checks
-------------

``make flow-targets`` ran ``scripts/check_targets.tcl`` on both final databases and on the
IR results of the slice's sign-off run and of the top's (from the top's whole run, which
finished its ``ir`` check before it was killed, see :doc:`top_route`)::

   check utilization        PASS  53.23% vs 54.0% (53.0 to 55.0), cells and taps 7283 + macros 12594 over core 37343 um2, outline at 54.0% 224.2 x 168.9 um
   check channels           PASS  widest 10.962 um vs at most 12.0 um, between gen_slice[0].slice and gen_slice[1].slice
   check slvt_slice         PASS  12.60% vs at most 25.0%, 6764 SLVT of 53673 cells
   check slvt_top           PASS  15.25% vs at most 25.0%, 6439 SLVT of 42226 cells
   IR gen_slice[1].slice   VSS 8.730%  top 43.94 mV + slice 4.94 mV
   IR gen_slice[4].slice   VSS 8.736%  top 43.98 mV + slice 4.94 mV
   IR gen_slice[6].slice   VDD 5.809%  top 27.95 mV + slice 4.58 mV
   check ir_drop            FAIL  worst 8.736% vs at most 3.0% per rail, at gen_slice[4].slice VSS

The drop at a slice placement is the top's worst drop over the slice's outline plus the
slice's own worst drop, against the 3% of the specification. Every placement misses on both
rails: VDD from 5.0% to 5.8%, VSS from 7.7% to 8.7%. The top's share is 24 to 28 mV on VDD
and 38 to 44 mV on VSS, against the slice's 4.6 and 4.9 mV.

``make flow-targets-fails`` then gave each check a bad input made from the routed data, and
each failed on it: a slice with four extra SRAMs (68.27%), the top with the second slice
moved 4 um east (widest channel 14.962 um), a slice with half its cells swapped to SLVT
(56.02%), the top's IR file with 30 mV less inside slice 5 (10.816% there, named as the
worst) and a missing IR folder (``cannot run``). Its pattern for the channel fault named the
stand-in's width (15.0 um) and was loosened to the check's name and word ``widest``. With
the real drop already failing, the IR fault shows only that the check names the placement
that was made worst.

Flat timing
-----------

``make flow-flat-timing`` reads sign-off's netlists and parasitics of both levels
(``layout/final.v`` and ``parasitics/CORNER.spef`` of each), links the top with its eight
slices flat (471,722 instances) and reads the slice's parasitics once for each copy.

A first run reduced each net's parasitics as it read them, as the script did since the
stand-in runs ran out of memory. On the routed data it left 14,842 nets that cross into a
slice without parasitics, and the script failed on that. The script now reads the full
networks, which took about 5 GB, and every loaded net then had parasitics. Its check of the
constraints failed next on the two reset pins, which the SDC bounds with ``set_max_delay``
alone, and on the synchronizer stages that they feed. Those are now left out by name
(``FLAT_ASYNC_PORTS`` and ``FLAT_ASYNC_ENDPOINTS`` in ``flow/targets.mk``). The third run
timed all four sessions::

   mode   corner  setup wns  setup tns   hold wns   hold tns  (ns)
   func   SS         -0.384    -86.271     -0.086     -2.552
   func   FF          0.067      0.000     -0.083    -60.566
   shift  SS          0.963      0.000     -0.046     -0.429
   shift  FF          1.015      0.000     -0.046     -4.234

Flat, the worst setup path of ``func`` at SS ends inside slices 0 and 4, at their
configuration registers (``u_slice_config.quantum_index[2]``, -384 ps), which the top's own
run, timed by the slice's Liberty view, cannot see; the top's own worst was -279 ps at the
deficit clock gates. The worst hold paths end at the ingress registers of slices 6 and 2
(``u_ingress.r1_port[0]``, -86 ps at SS and -83 ps at FF), from the MAC inputs, 26 ps worse
than the top's own figure at the slices' pins. Every session fails. The constraint check
also fails in ``shift``, on ``axi_clk``, which the SDC leaves undeclared in that mode; the
script does not know that the test clock mux blocks it there.

The summary's lines that name a worst path first named the first path of each report file,
the reset pins' ``set_max_delay`` group, and not the worst path. The reports are now sorted by
slack across the groups, and a fourth run, with the same slack figures, names them::

   Worst setup func SS: -384.421 from configuration.cfg_addr[11]$_DFF_P_ to gen_slice[0].slice/u_slice_config.quantum_index[2]$_DFF_P_
   Worst hold func SS: -86.169 from mac_port[18] to gen_slice[6].slice/u_ingress.r1_port[0]$_DFF_P_
   Worst hold func FF: -82.929 from mac_port[18] to gen_slice[6].slice/u_ingress.r1_port[0]$_DFF_P_
   Worst hold shift FF: -45.984 from mac_port[18] to gen_slice[6].slice/u_ingress.r1_port[0]$_DFF_P_

The worst setup path runs from the top's configuration address register into the slice's
configuration block. The top's report has no figures to show beside these, since no whole
sign-off run of the top finished.

Scan shift through the hierarchy
--------------------------------

``make flow-scan-shift-top`` shifted a pattern through every chain of the routed top's
``6_final.v`` with the routed slice's ``6_final.v``. Each chain runs through chain *k* of all
eight slices and then 266 to 268 top flops::

   chain 0: 7228 flops, 256 bits compared, 0 wrong
   chain 7: 7170 flops, 314 bits compared, 0 wrong
   PASS: every chain shifts its pattern through

``make flow-scan-shift-top-fails`` failed on a copy with two scan outputs swapped, as it
should (``FAIL: 2 chains shift wrongly``).
