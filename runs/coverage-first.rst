Coverage and first gate-level simulation
========================================

Coverage
--------

The twelve bench runs were measured for line and branch coverage of the RTL
with ``signoff run signoff/mcfe.toml --only coverage --out build/cov -j 4`` on
the working tree based on commit ``8959869``, unchanged. Every line and every
branch is reached, ``coverage/uncovered.txt`` is empty, and no run, plusarg or
exclusion had to change. The figures after are from ``signoff run
signoff/mcfe.toml --only bench,coverage,mutants --out build/fn -j 4`` on the
same tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before (``8959869``)
     - After (``8959869``, unchanged)
   * - Lines
     - 90%
     - 100% (1,052 of 1,052)
     - 100% (1,052 of 1,052)
   * - Branches
     - 90%
     - 100% (408 of 408)
     - 100% (408 of 408)
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 17 of 20 (``c5f34e5``, `mutants <mutants-first.rst>`_)
     - 28 of 30 / 17 of 20

::

   PASS  coverage     3 of 3 items passed, 195 s
   lines: 100 % (at least 90), 1052 of 1052 covered
   branches: 100 % (at least 90), 408 of 408 covered
   mutants all: 93.333 % (at least 85), 28 of 30 caught
   mutants control: 85 % (at least 70), 17 of 20 caught

Nothing stays uncovered, so signoff/mcfe.toml has no ``[[coverage.exclude]]``
entry. The mutant survivors are those of the earlier record (15, 24, 95, 98
and 108), and none is new. Full coverage did not reveal the fault described
below, because the simulator that runs the bench reads the faulty index as its
writer meant it.

Gate-level simulation
---------------------

The sign-off's gate-level check runs every bench run on the synthesized and
on the final netlist, each from three random starts and from all ones. The
netlist was synthesized with ``make synth`` on the same tree. No routed
database exists for this RTL, so the check was run with a copy of
signoff/mcfe.toml kept outside the repository, with absolute paths and a
``[files]`` table that names only the synthesized netlist, as ``signoff run
COPY --only gatesim -j 4``. The final netlist could not be judged::

   FAIL  gatesim      1 of 13 items passed, 311 s
     error final/build: the configuration has no files.odb (the routed database; files.def serves too)
     fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL no progress for 4000 cycles (test workload, phase read stream, cycle 4803)
     fail synth/test=cfg_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL l2 traffic stopped during cfg reset (test cfg_reset, phase cfg reset 0, cycle 838)
     (nine more runs fail with no progress for 4000 cycles)

Eleven runs fail from every start, only ``registers`` passes, and each
failure is a stall. In the workload run the prefetch of entry
``0x0_0004_0101`` misses and parks at miss queue position 4 in cycle 528
(``u_meta.queue[4].state`` reserved, ``queue_head`` 4, ``queue_count`` 1). On
the RTL ``u_meta.fill_found`` rises in cycle 529 (528.5 ns) and the fill
leaves in cycle 558. In the netlist ``u_meta.fill_found`` stays 0 and no
metadata command follows. The prefetch's ROB slot never completes, the
request port takes its last request in cycle 764, and the bench's progress
check fires in cycle 4803 (4,802.5 ns). The other runs stall in the same way
once a reserved miss sits at queue position 4 to 7.

The fill search indexes the queue with ``queue[3'(int'(queue_head) + age)]``
(rtl/mcfe_meta.sv, line 287). A size cast keeps the signedness of its operand
(IEEE Std 1800-2017, 6.24.1), so the index is a signed 3-bit value. Positions
4 to 7 read as -4 to -1, which lie outside ``[0:7]`` and name no entry
(7.4.6). Synthesis follows the standard and warns that this read can pass the
end of the queue. The two-state simulator that runs the sign-off's bench and
coverage takes the index as unsigned, and the RTL passes there. In the
four-state simulator of ``make reset-x``, which follows the standard, the RTL
fails the same eleven runs as the netlist with the same messages, in the same
cycles for all but ``scatter`` (6087 against 6085).

To keep the bench apart from the fault, the index was made unsigned
(``queue[queue_head + 3'(age)]``) in a scratch copy of mcfe_meta.sv outside
the repository. With that copy all twelve runs pass in the four-state
simulator, with the workload's figures of the two-state one and with run
lengths and scatter rates that differ slightly (0.309 against 0.313 for the
compressed stream). Its synthesized netlist passes every run from all four
starts. The bench therefore judges
random starts correctly and was not changed. rtl/ is unchanged, and the
gate-level check fails until line 287 is corrected.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs passing from every start
   * - synthesized, ``8959869``
     - 1 of 12 (``registers``)
   * - synthesized, scratch copy with the unsigned index
     - 12 of 12
   * - final
     - not run, no routed database
