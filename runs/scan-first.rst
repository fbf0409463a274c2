First scan stitching
====================

``make stitch scan-shift`` at commit ``c5f34e5`` flow outputs (the stage and
check landed afterwards, unchanged). The stage groups the 11,478 scan flops by
the root of their clock, cuts each domain by position along the length, orders
each chain by nearest neighbour from its ``scan_in`` pin, and keeps every flop
whose data cone holds another domain's register off a chain end, which keeps
all synchronizer first stages inside chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length
     - scan_out
   * - 0, 1, 3, 4, 6, 7, 9
     - core_clk
     - 807
     - inverted
   * - 2, 5, 8, 10
     - core_clk
     - 808
     - true
   * - 11
     - cfg_clk
     - 103
     - inverted
   * - 12, 13
     - rx_clk0
     - 623, 624
     - inverted, true
   * - 14, 15
     - rx_clk1
     - 623, 624
     - inverted, true

Every scan flop has only an inverted output, so each stage inverts and a chain
of odd length returns ``scan_in`` inverted. The shift simulation of the
stitched netlist (four-state, ``core_clk`` at 5.0 ns, ``scan_mode`` and
``scan_en`` high) shifts alternating bits, a walking one, a walking zero and
random bits through every chain, checks each ``scan_out`` on every cycle and
every flop against its place in the chain list: ``SCAN SHIFT PASS`` with no
mismatch. It failed as it should on a copy with one flop skipped, on a copy
with two flops swapped (found by the per-flop check only), and on a chain list
with a line removed.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - after placement
     - after stitching
   * - func worst setup slack
     - -10.6 ps
     - -17.3 ps
   * - func total negative slack
     - -16.5 ps
     - -281.0 ps
   * - worst hold slack
     - -9.6 ps
     - -7.7 ps
   * - shift worst setup slack
     - +898 ps
     - +898 ps

The chain ends into ``scan_out`` first missed by up to 426 ps against the
500 ps output budget, so links longer than 3 um from an output register got a
buffer and the stage repairs the design afterwards. The worst path is still the
size macro's enable, now with a scan load more on its driver. Not done yet:
the clock tree stage still reads the unstitched database, the equivalence job
does not yet remove the scan outputs, and CI still runs the unstitched flow.
