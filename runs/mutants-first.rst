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

Run ``function3`` (commit ``1f90161`` with the sharper bench, ``make
function``) caught 28 of 30 mutants of the ``all`` draw and 17 of 20 of the
``control`` draw. The bench checks that answered the survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 4 (ROB frees a read's slot before its last beat leaves)
     - ``directed``: reads whose last beat is held by ``l2_rsp_ready`` while 66 more reads arrive
   * - 12 (cfg clock mux select inverted)
     - every run: AXI outputs may change only at ``cfg_clk`` edges; ``registers`` runs ``cfg_clk`` at 40% high time
   * - 18 (port opens with lane 1 not released)
     - ``core_reset``: lane 1 paused alone, the port must stay closed
   * - 90 (pending marks not cleared by reset)
     - ``directed``: the M1 sequence
   * - 97 (a younger miss may take a victim ahead of the waiting one)
     - ``directed``: five misses in one set with fills returned in reverse order and a younger miss behind them
   * - 103 (W channel taken while ``axi_wready`` is low)
     - ``registers``: overlapped writes with the next write's data waiting

Five survivors remain, and none of them can be seen at the ports: the reset
value of one lane's write pointer synchronizer (15) is overwritten before the
lane is released; a toggling hold path of the write strobe register (24) is
reloaded before every use; a re-cleared merge-buffer read flag (93) and a
size-macro address change while that macro is disabled (105) change nothing;
and a merge buffer that never writes back its fourth slot (99) only holds that
slot until its entry is evicted, which shows as latency.

Run ``function4`` (commit ``adc8b6f``, after the timing fixes in the metadata
cache) drew partly new mutants there and caught 28 of 30 (``all``) and 16 of
20 (``control``). The survivors are 15 and 24 as before, the reset value of
the pending marks (93) and the re-cleared merge-buffer read flag (95), the
size-macro address change while the macro is disabled (108), and a new one:
``u_meta.head_busy`` stuck at 0 (98), which lets the miss queue head be
offered for replay while an install to it is still in flight. No bench check
has been written for 98 yet, and it stays listed here as a weakness of the
bench.

Run ``final`` (commit ``c5f34e5``) caught 28 of 30 (``all``) and 17 of 20
(``control``). Mutant 93 is now caught by the ``core_reset`` run, whose phase
"misses to a fresh set" sends two misses to a set that is empty after a reset,
so that a lost pending mark lets the second take the first one's way and the
late install shows as a wrong response size. Mutant 98 stays a survivor:
``head_busy`` equals ``compare_valid & compare_replay`` in every cycle after
reset, and its only reader runs when that product is 0, so forcing it to 0
changes nothing. All twelve runs give the same figures and cycle counts with
it as without it. A formal proof of that equality was tried and did not run,
so only the argument and the simulations support it.
