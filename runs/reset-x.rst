Four-state reset check
======================

``make reset-x`` runs ``tests/reset_x_tb.sv`` on the RTL in the four-state
simulator: both resets from time 0, macros unknown, payload inputs unknown,
valids and readies toward the block low, and every control output checked at
each falling edge of ``core_clk`` from twelve cycles into reset until 64
cycles after ``l2_req_ready`` rises. ``make reset-x-netlist`` runs the same
bench on the placed netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL at ``adc8b6f``
     - ``RESET X FAIL l2_rsp_last``, and seven assertions failed at the first edge
   * - RTL with ``l2_rsp_valid`` left without reset (a copy, bad input)
     - ``RESET X FAIL l2_rsp_valid l2_rsp_last``
   * - placed netlist of ``adc8b6f``
     - ``RESET X FAIL l2_rsp_last``
   * - RTL at ``c5f34e5``
     - ``RESET X PASS``, ``l2_req_ready`` high 70 cycles after the core reset ends

``l2_rsp_last`` sat in the response output register, which had no reset and
loaded only with the first beat. It is now reset and loads on each beat. The
assertions used ``disable iff (!rst_n)``, and the synchronized reset is
unknown for the first two edges because its timed flops have no reset, so they
now stay off until the reset is known.

The check only finds a register that holds its own unknown state: a register
whose input comes from reset logic becomes known one edge after the reset
acts. A run from random two-state starts also showed that two assertions
(``one_push`` and ``one_outcome``) fire at the first edge when the random
reset value happens to be 1; that start is not part of the check. The
netlist run of the fixed RTL has not been made yet.
