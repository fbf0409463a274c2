First mutation runs
===================

Run ``mut1`` (commit ``d0b4709``, ``signoff run signoff/mcfe.toml --only
lock,design,bench,mutants``) stopped before any mutant was drawn: with no
mutant on, the workload run failed on the RTL as the mutation harness reads it.

::

   error run: with no mutant on, run test=workload of mcfe_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL response id 01 size 0, expected 3

The same failure came back with only the metadata cache replaced by its
flattened netlist, and a 20-line test module isolated it. The merge buffer
wrote a line's size field with a variable part-select
(``merged_word[i][2 * compare_addr[6:0] +: 2] = compare_size``). Flattened,
that becomes an indexed part-select that lies partly outside its vector, and
the simulator that runs the bench read those words as zero, so merged sizes
were lost. The four-state simulator read the same netlist correctly, and the
source RTL was read correctly by both. The field write was recoded as a
compare per field (commit ``93e6491``), which gives the same logic and reads
alike everywhere.

Run ``mut2`` (commit ``93e6491``) then drew its mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all
     - 25 of 30
     - 26
     - 4, 12, 15, 18, 24
   * - control
     - 14 of 20
     - 14
     - 90, 93, 97, 99, 103, 105

The survivors are answered by sharper bench checks in a later run. The design
was not changed for any of them.
