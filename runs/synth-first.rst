First synthesis and the ROB depth
=================================

The whole block was synthesized at full size for the first time at commit
``5a59535`` (``make synth``, slow corner, LVT first with SLVT allowed, every
register kept so that the netlist pairs with the RTL). The ROB depth was then
chosen from the cell count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros included)
     - 46,183
   * - Registers
     - 10,713
   * - Macros
     - 20 (4 fakeram7_64x28, 4 fakeram7_64x256, 12 fakeregfile_128x64)
   * - LVT / SLVT cells
     - 42,985 / 3,178 (6.9% SLVT)
   * - Area (cells and macros)
     - 16,430 um2

The estimate for the block was 50,000 instances. The 64-slot ROB gives 46,183
cells. A 32-slot ROB removes half of the slot table and four macros, about
6,000 cells by the unit counts, and would land near 40,000, so the depth stays
at 64 slots, which is also the depth that keeps uncompressed reads at full rate
up to a 256 ns round trip.

Synthesis estimated the clock missed by 124 ps on the write-lane outputs
against the forwarded clocks and by 2 ps on ``core_clk``. A timing run of the
synthesized netlist without wires gave -5.5 ps worst slack, on the path from the
miss queue head to the tag macros' address pins
(``u_meta.queue_head -> u_meta.way_block[*].macros.tag_macro.macro/addr_in``).
Placed timing is recorded in its own run.
