Placement after the RTL timing fixes
====================================

Commit ``adc8b6f`` (``make place``, 8 threads), the first placement with the
write lanes also timed at both limits of ``core_clk``'s duty cycle (commit
``1f90161``). Timing is at SS with ideal clocks and placement parasitics,
derates and uncertainty as in the first placement, scan flops in.

.. image:: place-timing.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (``3c6c52e``)
     - This run (``adc8b6f``)
   * - func worst setup slack
     - -69.7 ps
     - -21.2 ps
   * - func total negative slack
     - -35.7 ns
     - -29.7 ps
   * - shift worst setup slack
     - +997.6 ps
     - +957.1 ps
   * - worst hold slack (ideal clocks)
     - -9.6 ps
     - -9.6 ps
   * - synthesized cells / registers
     - 46,183 / 10,713
     - 46,341 / 11,490
   * - placed cells, SLVT share
     - 51,451, 14.4%
     - 52,275, 9.6%
   * - die / core
     - 414.5 x 82.9 um / 410.2 x 78.6 um
     - 417.2 x 83.4 um / 412.9 x 79.1 um
   * - utilization at the floorplan / placed
     - 51.8% / 55.7%
     - 51.8% / 55.9%
   * - global route overflow
     - 0
     - 0

The fixes were all in the metadata cache and the ROB slot table. The lookup
ready signal is now a flop, and a one-entry hold register keeps a lookup that
was accepted in a cycle that can't start it, so the request port and the slot
allocation no longer depend on the miss queue. The replay and fill candidates
are chosen a cycle ahead into registers, so the macros' address and enable
pins see a mux of registers. The compare stage takes a one-hot line offset
decoded at lookup start, each way's field select has its own offset copy, the
install path has a select flop per way, and the ROB writes its slot table a
cycle after the allocation. Hit to command stays at 4 cycles and the workload
rates at 0.998 sectors a cycle (bench at this commit).

Nine scratch placements were run while the fixes were found. Two of them,
with per-way write-data muxes and wide buffer-field registers, raised the
routing demand until a third of the die was over capacity and slack collapsed
to -280 ps, so those changes were dropped. In the last scratch run, without the duty-cycle
term on the write lanes, the same RTL placed at +13.2 ps with no failing endpoint. With it,
placement lands differently and five endpoints fail:

::

   -21.2    1 u_meta.replay_wanted -> size_macro/ce_in
    -4.6    4 u_meta.buffer_data[*][*] -> u_meta.items[*][*]

Both are within the 50 ps that this stage allows and are left to the clock
tree and repair stages. The layout tool still reports 21.5% of the die above
what detailed routing can fill, around the size macros' pins, which routing
will have to show. Hold is not repaired at this stage.

After the reset fix of the response's last flag (RTL at ``f25fbbd``), the same
flow at commit ``c5f34e5`` placed 52,207 cells (46,339 synthesized, 9.4% SLVT)
with func WNS -10.6 ps and TNS -16.5 ps, shift WNS +898.0 ps, hold -9.6 ps
before repair, no global route overflow and 20.8% of the die above the
detailed-routing estimate. The picture above is of this run.
