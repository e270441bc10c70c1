Integration notes
=================

``ibuf_top`` is delivered as a placed and routed block with its eight ``ibuf_slice``
partitions inside. This page lists what you must provide around it. The ports and their
rules are in :doc:`interface`, and the reasons are in :doc:`plan`.

Clocks and resets
-----------------

- Drive ``axi_clk`` from ``core_clk`` divided by two, with rising edges aligned. The
  block times the paths between the two domains as synchronous paths, so a free-running
  or phase-shifted AXI clock is not supported.
- Hold ``core_rst_n`` low for at least eight core cycles with the clock running, and
  ``axi_rst_n`` for at least eight AXI cycles. At power-up, ``pt_in_valid`` must be known
  while ``core_rst_n`` is low, because the egress pass-through has no reset.
- In scan shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``core_clk`` at up to
  100 MHz. The AXI registers then shift on ``core_clk``.

Neighbouring blocks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Block
     - What it must do
   * - MACs
     - Keep ``mac_valid`` high from SOP to EOP of a packet, with the length, port and
       class on the SOP word. A gap inside a packet ends the packet early.
   * - Fabric
     - Provide at least 288 words of buffer per uplink plus the credit round trip,
       return it all as ``up_credit`` pulses after each core reset, and send no credit
       before it has sampled ``up_link_ready`` high.
   * - Egress block
     - Owns the two pass-through buses. Each word takes exactly two cycles per slice,
       eight cycles across a row, and is not disturbed by either reset.
   * - System bus
     - An AXI4-Lite master with 16-bit addresses and full-word writes.

Physical
--------

The block takes its supply only from bumps on a 50 um array over its whole area, VDD and
VSS alternating, on M9. The floorplan script writes the bump map. Signals use M1 to M7,
and M8 and M9 carry power only. The egress buses enter at the west edge and leave at the
east edge, the uplinks leave at the west end of the spine and the AXI port sits at its
east end. The ingress pins of each row lie on the die's north and south edges.

Hand-off views
--------------

``make views`` builds the GDS, LEF, Liberty (slow and fast corners), netlist, SPEF and
SDC of both levels into ``build/views``. The Liberty views are written one corner per
session from constraints without a driving cell.
