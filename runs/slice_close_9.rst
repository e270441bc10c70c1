Slice with the writer's count clocked early (slice-close-9)
==========================================================

The run built ``ibuf_slice`` from synthesis on commit d348312, the RTL of slice-close-8 with
the writer's word count and final index (``u_ingress.word_index``, ``word_final``) added to
the registers that the tree clocks early. It ran ``make NUM_CORES=12 signoff-slice`` in an
empty build folder from 18:14 UTC. Timing up to global routing comes from the flow's own
estimates with propagated clocks, and every figure that involves the SRAMs or register
files rests on their typical-only views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 45,519 cells against the ceiling of 46,000
   * - Synthesis to the detailed placement
     - 12 min (18:14 to 18:26)
   * - Clock tree, with repair
     - 19 min; 11 leaf buffers for the early registers, which came 44 to 85 ps earlier;
       registers' mean arrival 464.1 ps; after the tree's repair setup -88.7 ps
       (TNS -8,434.3 ps) at the slow corner, hold 12.1 ps (slow) and -4.1 ps (fast); 53,167 cells
   * - Global routing
     - 15 min; no overflowing edge; at global routing setup -104.8 ps (TNS -20,987.1 ps),
       after repair -55.9 ps (TNS -13,518.4 ps), hold 13.1 ps (slow) and 9.8 ps (fast);
       53,415 cells
   * - Detailed routing
     - 5 h 25 min (19:18 to 00:43) at twelve threads, peak 26.5 GB; violations after each
       of the 30 passes: 19,858, 4,454, 3,648, 1,222, 823, 583, 444, 323, 258, 258, 166,
       161, 123, 106, 98, 79, 79, 79, 46, 36, 31, 26, 13, 13, 12, 12, 12, 3, 3 and 3; no
       antenna violation, so no repair round
   * - Extraction of the routed slice
     - setup -45.9 ps (TNS -8,319.3 ps, 517 endpoints) at the slow corner, hold -35.2 ps
       (slow, 69 endpoints) and -19.4 ps (fast, 62 endpoints), 4 pins over the slew limit
       (worst -35.1 ps)

A probe of the globally routed database with the flow's parasitics and propagated clocks
put the port budgets at::

    +28.8 rst_n -> in_ready
    -17.0 u_readout.offer_length -> offer_length
    -10.8 u_readout.offer_valid -> offer_valid
     -7.9 u_readout.ro_data -> ro_data

``in_ready`` now meets its budget (slice-close-8: -22.3 ps from the word count), so review
finding R26 is met at global routing. The worst internal paths start at the ingress's
registered cell count (``u_ingress.r1_cells``) and end at the write slots and the queue
occupancies (-52.0 ps), and at the class table's read address from ``take`` (-49.8 ps).

The first seven passes of detailed routing took 20 to 54 minutes each, and the next eight
about 6 minutes each (slice-close-8: about 9.5 minutes a pass on average). The router's log shows about two cores' worth of CPU time per
elapsed minute (44 min 51 s of CPU in the seventh pass's 22 min 57 s), and a sample during
the third pass found the router on one core. Simulations, mutant draws and a clean-clone
CI run shared the machine with it. Which of the two, the router's serial steps or the
other jobs, cost the time was not traced, so the next slice run should have the machine to
itself.

Detailed routing left three violations, all at the slice's edges beside the pass-through
strips (the router's report)::

   Metal Spacing  M4  (6.13, 21.58)   _05743_ and delaynet_46_core_clk
   Metal Spacing  M3  (7.18, 11.32)   net18324 and VDD
   Short          M2  (219.36, 11.21) pt_out_data[138] and clknet_0_u_passthrough.east_clock

The ECO stage read the extracted parasitics and repaired from 00:47. Setup repair took the
slow corner's TNS from -8,319.3 to -1,670.7 ps (517 to 84 endpoints) with 17 buffers and
423 resized cells, but its worst slack read -55.3 ps against -45.9 before, because the nets
that it changed are timed on their global routes. Hold repair ended at +5.4 ps with 7 hold
buffers. Its detailed route stopped after 20 minutes on a pin without an access point::

   [ERROR DRT-1231] Pin u_passthrough.out_data\[137\]$_DFF_P_/SI does not have access point

The stage destroyed that net's wires and started the route again, which was still running
when the session ended, so the final stage and sign-off have no figures here. The RTL has changed since (the next
offer of review finding R28), so this slice is not the one to sign off.
