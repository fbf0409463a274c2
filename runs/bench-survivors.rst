Bench phases for mutants 93 and 102, and the reorder depth
==========================================================

The mutation check of the release run (``make signoff`` at ``b298135``,
control draw) left three survivors in the metadata cache. Mutant 110 is an
extra read of way 0's size macro and is argued unobservable at the ports in
`mutant-108 <mutant-108.rst>`_. This record covers the other two, which change
port-visible behaviour, and a new measurement of the reorder depth for
uncompressed reads. The RTL is unchanged. The testbench gains the new phases
and the run ``reorder_depth``, and the Makefile a target that runs it. The RTL,
and the testbench before this change, are the same at ``b298135`` and at
``80e1e41``, on which the new runs were made.

Mutant 93: pending marks of set 59
----------------------------------

The mutation harness inverts the reset term of one set's pending marks
(``pending[s] <= '0`` for set 59). The marks of that set are then cleared in
every cycle out of reset, so a mark set by a miss lasts one cycle, and they
are not cleared in reset. A reserved way is then protected only once its fill
has rewritten the tag.

This shows when three misses to one empty set look up in consecutive cycles.
The third compares with tags read before the first fill rewrites its way, so
only the pending mark keeps it off that way. In the mutant it takes the first
miss's way, the first entry is evicted before its install, misses again on
its replay and is filled a second time. Responses stay correct, but a second
metadata read of the entry reaches the scheduler. By the victim rule (an empty
way first, and a reserved way pending until its install) each of the three
entries gets a way of its own and one fill. The phase "misses to a fresh set"
of ``core_reset`` aims at the same case with two misses, which are too few.
The second compares either in the cycle after the first, while the mark still
stands, or after the first fill has rewritten the tag, because a ready fill
holds new lookups back until it is issued.

The new phase "three misses in each fresh set" of ``core_reset`` resets the
core, turns prefetches off so that the lookups stay adjacent, and sends three
reads to three entries of each of the 64 sets in turn. Each entry must be
filled exactly once.

Mutant 102: a younger miss beside a waiting one
-----------------------------------------------

The mutant holds ``!waiting_in_set`` at 1 in ``takes_victim``, so a new miss
takes a way even while an older miss in its set waits for one (rule 4). The
phase "waiting miss order" of ``directed`` cannot show it. There, every way
without a pending fill is still waited on by a parked request until the
replays drain, and new lookups wait between replays, so the younger miss
never finds an eligible way while the older one waits.

The new phase "waiting miss beside a free way" of ``directed`` (prefetches
off, two rounds in sets 40 and 41) sends five misses to one set. The first
returns after 80 cycles and leaves the queue, so its way is neither pending
nor waited on. The next three have fills 300 cycles longer and keep the fifth
entry waiting behind the new head. A sixth entry then looks up, 40 and 140
cycles after the first fill returned. Its fill must leave after the fifth
entry's fill, and the fifth entry's fill after the three long fills have
returned.

How the mutants were shown
--------------------------

Each mutation was written by hand into a scratch copy of the RTL, and the
bench was built and run on it with the simulator that the sign-off command
uses. For mutant 93, the reset loop skips set 59 and the set's marks are
cleared at the top of the branch out of reset, ahead of the statements that
set and clear single marks, as in the mutated netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Run and phase
     - Result on the mutant
   * - 93
     - ``core_reset``, three misses in each fresh set
     - ``BENCH FAIL entry 00004303b filled 2 times by one miss in set 59``
   * - 93, moved to set 3
     - ``core_reset``, three misses in each fresh set
     - ``BENCH FAIL entry 000043003 filled 2 times by one miss in set 3``
   * - 102
     - ``directed``, waiting miss beside a free way
     - ``BENCH FAIL fill of entry 000041e68 issued before the fill of the
       older waiting entry 000041e28`` (first round)

On the design both phases pass in ``make bench`` (below), and in the
four-state simulator as well. The two guards of the ``directed`` phase, that
the fifth entry's first fill leaves only after the long fills have returned
and that both entries are filled, were seen to fail on a scratch copy of the
bench that ran the phase alone, once on RTL in which every way is eligible and
once with the sixth read left out.

Reorder depth
-------------

The run ``reorder_depth`` (``+test=reorder_depth``) streams 768 uncompressed
lines (six entries, every line four sectors in the channel's size words) three
times. The read round trip is taken at the L2 ports, from the acceptance edge
of a lone read to the edge of its last beat, and two such reads are timed
before each stream. The channel's read latency is the round trip less 24
cycles, which a lone read spends in the block and on the lanes. With
prefetches on, a read of the entry below the stream asks for the stream's
first two entries, so the stream starts as it runs on, with each entry asking
for one prefetch two entries ahead. With prefetches off, the six entries are
read once before the stream, so that none misses.

The rate is taken over entries 1 to 4 (2,048 beats), which leaves out the
start of the stream and its drain. The window holds whole entries, but it can
still gain or lose one entry's prefetch and passed slots at its ends, which
is 8 cycles in about 2,080, or 0.4%. Each rate must therefore lie within
0.005 of the derived one, which is min(1, 64 x 4 x 128 / 130 / R) with
prefetches on and min(1, 64 x 4 / R) with them off. The counters are
compared after the third stream, and only then are the rates judged, so that
a miss still prints all three rates.

The run is not in the sign-off's list of bench runs in ``design.json``. The
coverage and mutation checks of the sign-off command need every listed run to
pass with no mutant on, and this one fails on the design. It was first a phase
of ``scatter``, which then failed and stopped both checks with
``error run: run test=scatter of mcfe_tb does not pass``. It now runs in the
four-state simulator as ``make reorder-depth``, one of the project's own checks
that ``make signoff`` runs. The target uses the script of ``make bench-4state``
with ``-t +test=reorder_depth``, which replaces the list of ``design.json`` by
the given plusargs. The target fails when the run fails, times out or ends
without ``BENCH PASS``, and prints the rates from the log.

.. list-table::
   :header-rows: 1

   * - Round trip
     - Prefetches
     - Measured (sectors per cycle)
     - Derived
     - Check
   * - 248 ns
     - on
     - 0.998
     - 1.000
     - pass
   * - 256 ns
     - on
     - 0.983
     - 0.985
     - pass
   * - 256 ns
     - off
     - 0.993
     - 1.000
     - fails

The rates are those of ``make reorder-depth``. The Verilator build of the
bench from ``make bench``, run with ``+test=reorder_depth``, gave the same
three, as did the earlier phase inside ``scatter``. The run therefore fails, and the check stands as
written::

   FAIL +test=reorder_depth +period_ns=1 (exit status 1, last line:        Time: 13928500  Scope: mcfe_tb.fail)
   bench_4state: 0 of 1 runs pass
   reorder depth: round trip 248 to 248 ns, prefetch on, 0.998 sectors per cycle, derived 1.000
   reorder depth: round trip 256 to 256 ns, prefetch on, 0.983 sectors per cycle, derived 0.985
   reorder depth: round trip 256 to 256 ns, prefetch off, 0.993 sectors per cycle, derived 1.000
   BENCH FAIL uncompressed reads at a 256 ns round trip, prefetches off, run at 0.993 sectors per cycle, derived 1.000 (test reorder_depth, phase reorder depth, cycle 13929)
   make: *** [Makefile:322: reorder-depth] Error 1

A scratch copy of the bench that watched the request port inside the block
shows the cause. At a 256 ns round trip a slot is taken again every 258
cycles, which are 252 cycles from its lookup to its last beat at the L2 port
and 6 more before the next lookup in that slot, while the slot is released
after the beat has left the macros and the free count is updated. A slot's
round is therefore about 2 cycles longer than the round trip at the ports,
which the derivation takes as the slot's life. With prefetches on, no slot was
passed in the whole stream (0 passes, 6 prefetch slots in 6 entries), so an
entry took 129 slots and not the 130 of the derivation. At 256 ns the two
differences nearly cancel. The 0.998 at 248 ns is the command port, which
carries each entry's prefetch fill beside its 512 read commands.

The same scratch bench ran the phase alone at more round trips:

.. list-table::
   :header-rows: 1

   * - Round trip (ns)
     - 244
     - 250
     - 252
     - 254
     - 255
     - 256
     - 257
     - 260
     - 264
     - 272
   * - prefetches off, measured
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 0.996
     - 0.993
     - 0.989
     - 0.978
     - 0.966
     - 0.941
   * - prefetches off, derived
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 0.996
     - 0.985
     - 0.970
     - 0.941
   * - prefetches on, measured
     - 0.998
     - 0.998
     - 0.996
     - 0.990
     - 0.986
     - 0.983
     - 0.979
     - 0.969
     - 0.957
     - 0.930
   * - prefetches on, derived
     - 1.000
     - 1.000
     - 1.000
     - 0.992
     - 0.988
     - 0.985
     - 0.981
     - 0.969
     - 0.955
     - 0.927

Without prefetches, the rate is 1.000 up to a round trip of 254 ns and 0.996
at 255 ns, so the derivation's bound of 256 ns, the target of 4 ns per ROB
entry, is about 2 ns high. Either the derivation counts the slot's release and
reuse, or the bound in the specification moves to about 254 ns. This record
changes neither.

Runs
----

Every run below was made on the working tree (commit ``80e1e41`` with these
changes). ``make bench SIGNOFF_CORES=4`` passes its twelve runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 573 s

With every listed run passing, the coverage and mutation checks run again.
``make function SIGNOFF_CORES=4`` (33 minutes) passes both, and its mutation
check catches mutants 93 and 102 in the new phases::

   PASS  bench        18 of 18 items passed, 1094 s
   PASS  coverage     3 of 3 items passed, 1096 s
   PASS  mutants      2 of 2 items passed, 1964 s
           note: survivor 110 (control): rtl/mcfe_meta.sv:638: 'fill_way == 2'(w)' stuck at 1, in the logic of u_meta.way_block[0].macros.size_macro.address

.. list-table::
   :header-rows: 1

   * - Item
     - Result in ``make function``
   * - Lines
     - 99.733 %, 1122 of 1125 (not ``mcfe_req_port.sv`` lines 217 to 219)
   * - Branches
     - 99.776 %, 445 of 446
   * - Mutants, all
     - 30 of 30 caught, 2 others proved equivalent
   * - Mutants, control
     - 19 of 20 caught, 2 others proved equivalent, survivor 110
   * - Mutant 93
     - caught by ``core_reset``
   * - Mutant 102
     - caught by ``directed``

``make bench-4state`` passes the same twelve runs in the four-state
simulator (``bench_4state: 12 of 12 runs pass``), and ``make reorder-depth``
fails as shown above. The cycle counts of the runs that changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``b298135``, cycles)
     - After, ``make bench`` (cycles)
     - After, four-state simulator (cycles)
   * - ``core_reset``
     - 29,729, pass
     - 38,373, pass
     - 38,367, pass
   * - ``directed``
     - 23,483, pass
     - 25,015, pass
     - 25,019, pass
   * - ``scatter``
     - 16,635, pass
     - 16,635, pass
     - 16,765, pass
   * - ``reorder_depth``
     - not a run
     - not in the list
     - fails at cycle 13,929
   * - the other nine runs
     - pass
     - pass
     - pass

In the four-state simulator the testbench of ``80e1e41`` gives the same cycle
counts as the new one in every run except ``core_reset`` (29,729) and
``directed`` (23,485).

The ``-t`` option was seen to fail on bad input. A run of a test that does not
exist ends in ``BENCH FAIL unknown test no_such_test`` and
``bench_4state: 0 of 1 runs pass``, with exit status 1. A simulator command
that exits 0 and prints nothing fails the run for its missing ``BENCH PASS``.
Two runs given together, ``registers`` and ``reorder_depth``, give
``1 of 2 runs pass`` and exit status 1. A plusarg without its leading ``+``,
or an empty one, stops the script with its usage line and exit status 2.
``+test=random +seed=2`` alone passes.

Not done
--------

A time-out of ``make reorder-depth`` was not provoked, although it takes the
same path as a failed run. The run is not part of CI, and only the four-state
simulator runs it outside the one manual build with the sign-off's options.
