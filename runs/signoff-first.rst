First full sign-off run
=======================

``signoff run signoff/mcfe.toml -j 8 --record`` on run D of
`route-second <route-second.rst>`_: the working tree of commit ``e55cb9e``
before its port buffers and its second trim of the forwarded clocks, with the
RTL of ``7b67d30``, routed, repaired and streamed, both modes. The run took 75
minutes beside other jobs. It was the first time that every check of the
sign-off ran on a routed GDS.

::

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 69870 markers lie in 15 rules that stock blocks break too, and are not judged
   ERROR rtl          0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:276222: ERROR: Cannot add cell `\rx0_capture_leaf0'
           because a signal with the same name was already created
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 66 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 39 items passed
           fail output_setup/func/SS: -0.001726 ns (at least 0), u_tx_lane1.lane_data[2]$_DFF_P_/QN to tx1_data[2]
   FAIL  clocks       13 of 19 items passed
           fail port_skew/func/SS/rx_clk0: 0.10894 ns (at most 0.05), u_rx_lane0.capture_data[127]$_DFF_P_/CLK at
           0.1469, mean 0.2559; 137 of 137 port registers over
   SIGNOFF FAIL mcfe (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Cause
     - Fix
   * - rtl, equiv, structure, crossings, power, ir, gatesim (final netlist),
       parasitics
     - The capture trees' buffers and nets had the same names
       (``rx0_capture_leaf0``), which the netlist reader refuses. The
       parasitics check then found those 14 nets unannotated.
     - The nets end in ``_clock`` (commit ``e55cb9e``).
   * - electrical
     - No buffer stood between 66 ports and their logic.
     - Placement buffers every port that switches (``e55cb9e``).
   * - slack
     - The write lanes' output setup at SS missed by 1.7 ps with 37.9 ps of
       hold slack. The forwarded clocks had been set on placement wires.
     - They are trimmed again on the global routes (``e55cb9e``, run F).
   * - clocks
     - The read lanes' capture flops sit 53 to 109 ps ahead of the mean of
       their clock's registers at every corner, because they have a tree of
       their own ahead of the FIFO.
     - By design: listed under ``[[timing.offset]]`` (``3e3d927``), since
       their ports are timed against the pin.

Passed: lock, design, bench, coverage (100% of lines and branches), mutants
(30 of 30 and 19 of 20), size (46,705 cells), placement, grid, macros,
routing, drc, lvs, corners, exceptions, constrained, sdc and goals. Not
applicable: antenna (the kit has none), frozen, rebuilt, levels, faults, and
record, whose figures this run wrote first. Gate-level simulation passed all
twelve runs on the synthesized netlist from three random starts and all ones.
The static drop, the power and the proofs of the final netlist did not run.
