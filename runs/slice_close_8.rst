Slice with in_ready off the admission compares (slice-close-8)
===============================================================

The run built ``ibuf_slice`` from synthesis on commit 3a353c9, whose ingress lowers
``in_ready`` in the cycle after every SOP word that carries EOP, admitted or not (review
finding R26), and whose flow clocks the read-out's word count late with the take's other
registers. It ran ``make NUM_CORES=12 signoff-slice`` in an empty build folder from 13:29 UTC.
Timing up to global routing comes from the flow's own estimates with propagated clocks, and
every figure that involves the SRAMs or register files rests on their typical-only views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 45,519 cells against the ceiling of 46,000 (81 fewer than slice-close-7e)
   * - Synthesis to the scan database
     - 6 min (13:29 to 13:35)
   * - Clock tree, with repair
     - 8 min; after the tree's repair setup -87.3 ps (TNS -8,512.5 ps) at the slow corner,
       hold 11.0 ps (slow) and -4.1 ps (fast, TNS -9.8 ps); 53,177 cells
   * - Global routing
     - 6 min; no overflowing edge; at global routing setup -103.5 ps (TNS -24,029.8 ps),
       after repair -58.8 ps (TNS -14,232.8 ps), hold 15.7 ps (slow) and 1.1 ps (fast);
       53,383 cells
   * - Detailed routing
     - from 13:49 at twelve threads, peak 26.3 GB; violations after each pass: 20,434,
       4,764, 3,532, 1,046, 791, 655, 605, 522, 406, 319, 212, 172, 144, 105, 103, 75, 65,
       1,069, 186 and 92 (twenty passes by 16:58)

A probe of the globally routed database with the flow's parasitics and propagated clocks
(the same -58.8 ps as the stage) put the port budgets at::

    -22.3 u_ingress.word_index -> in_ready
    -16.7 u_readout.offer_length -> offer_length
     -6.3 u_readout.ro_data -> ro_data

``in_ready`` gained 73 ps against slice-close-7e (-95.1 ps). Its path no longer passes the
admission compares: it starts at the writer's word count, whose register is clocked at
539.8 ps, 75 ps after the registers' mean of 465.1 ps, and passes the compare with the
stated end into ``pad_next``. The word count is not among the registers that the tree clocks
early, so the miss is the clock of that register, which the flow's early list can take. The
internal misses lie in the queue state (``next_cell``, ``count``, ``next_length``, -58.8 ps)
and at the class table's read address from ``take`` (-54.4 ps).

This record was written while detailed routing was still running. The run was ended with the
session before its last passes, the antenna repair, the ECO, the final stage and
sign-off, so none of these has figures here.
