Slice synthesis and the number of classes
=========================================

The first ORFS synthesis of ``ibuf_slice`` ran at eight classes per port, with the flow
settings of the project (slow corner, LVT, RVT and SLVT, empty adder map, no ABC
pre-pass, ``DFFHQx4`` barred). It gave 66,744 standard cells, close to three times the
planned 23,000 and above the specification's ceiling of 46,000.

::

   === ibuf_slice ===
       66757 2.04E+04 cells
        9843 2870.0   DFFHQNx1_ASAP7_75t_L (summed over the report)
   Chip area for module '\ibuf_slice': 20404.601360

Most of the size is queue state. The queue manager alone gave 31,877 generic cells in a
synthesis of its own, because every queue keeps its head, next and tail packets and its
counts in flops, with the decoders and multiplexers that serve them. The cell count
therefore follows the number of queues, eight per class.

The same Yosys script, before technology mapping, gave 50,118 cells at eight classes,
40,224 at six, 35,270 at five and 30,791 at four. ``CLASSES`` was set to 4, the value
nearest 23,000, and the slice was synthesized again with the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - ``CLASSES``
     - Cells (macros excluded)
     - Flops
     - Clock gates
     - Cell area (um2)
     - Macro area (um2)
     - SLVT share
   * - slice-synth-1
     - 8
     - 66,744
     - 9,843
     - 223
     - 8,067
     - 12,594 (LEF outlines)
     - 13.7%
   * - slice-synth-2
     - 4
     - 41,180
     - 6,946
     - 126
     - 5,124
     - 12,594 (LEF outlines)
     - 13.9%

Buffers that ABC leaves (3,873 ``BUFx2`` at four classes) are counted above and removed
at the floorplan. The count is still 1.8 times the plan's estimate, so the runtime of each
flow stage, and the slice's share of the top's cells, are larger than planned. No logic
was removed to reach a size.
