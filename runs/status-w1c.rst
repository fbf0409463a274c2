STATUS flags against the byte strobes
=====================================

The testbench cleared each lane's overflow flag with a ``STATUS`` write whose
four strobes were all set, so it never showed which strobe gates the clear. A
copy of ``rtl/mcfe_regs.sv`` whose clear used ``write_strobe[1]`` in place of
``write_strobe[0]`` passed every run of CI at ``9adaeca``. The interface
specification puts both flags in byte 0, cleared only when ``axi_wstrb[0]``
is set.

``tests/status_w1c_tb.sv`` drives the ports alone. It overflows lane 0 with
16 unrequested beats while lane 1 is idle, then lane 1 with 28, and reads
``STATUS`` after each. Writes of ones with every strobe pattern that leaves
out byte 0, and a write with all strobes whose byte 0 is zero, must leave both
flags set. A write of 2 and then of 1 with strobe 0001 must clear lane 1's
flag and then lane 0's. ``make status-w1c`` runs it in the four-state
simulator as a part of CI, and the sign-off's coverage and mutant checks run
it beside the main bench as an extra bench.

.. list-table::
   :header-rows: 1

   * - Run, at ``508bd40``
     - Result
   * - ``make status-w1c``, RTL
     - ``BENCH PASS``
   * - the same with the clear on ``write_strobe[1]`` (a copy, bad input)
     - ``BENCH FAIL 8 STATUS checks``, first at 348.750 ns: ``STATUS write
       ffffffff, strobe 0010: STATUS reads 0000001c, expected 0000001f``
   * - the same with the clear on ``write_strobe[3]``
     - ``BENCH FAIL 6 STATUS checks``
   * - the same with the two flags' data bits swapped
     - ``BENCH FAIL 2 STATUS checks``
   * - the same with no strobe in the clear
     - ``BENCH FAIL 8 STATUS checks``
   * - the two-state simulator of the sign-off's bench, built by hand with the
       ``write_strobe[1]`` copy
     - ``BENCH FAIL 8 STATUS checks``, the same eight lines
   * - ``make function``, RTL (coverage and mutants with the extra bench)
     - lock, design, bench, coverage and mutants pass. Coverage 99.7% of
       lines and 99.8% of branches, mutants 30 of 30 and 19 of 20 in control
       logic, survivor 110 as before

The main testbench (``tb/mcfe_tb.sv``) is held equal to the specification's
copy by the sign-off's lock check, so the test stands in a bench of its own.
The sign-off's own bench check runs only its runs, and at a
release the coverage and mutant checks count only the main bench, so there
this fault stays uncaught unless it is among the drawn mutants. The new bench
does not test an overflow in the same cycle as a clearing write.
