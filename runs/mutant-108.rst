Mutant 108: an extra read of a size macro
=========================================

The mutation run draws mutant 108 at ``rtl/mcfe_meta.sv`` line 615, where the
way term of the victim read, ``fill_way == 2'(w)``, is stuck at 1 for way 0.
In the netlist that the mutation run simulates, the forced term drives the
enable, the write enable and the address of way 0's size macro. The mutant is
therefore an extra read of that macro, and not only an address change while
the macro is disabled, as `mutants-first <mutants-first.rst>`_ puts it. No
bench check was added, because by the argument below the extra read cannot be
seen at the ports.

What the mutant changes
-----------------------

The extra read happens in a cycle N in which a fill takes its victim from the
macro (``fill_go`` and ``fill_from_macro``) for a dirty line in way 1, 2 or 3
that the merge buffer does not hold, and no install is written to way 0 in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - Design
     - Mutant
   * - N
     - Way 0's size macro is idle. A lookup cannot start while a fill is
       ready, and the write-back is held off in a fill cycle.
     - Way 0's size macro reads the word of the fill's set.
   * - N+1
     - Way 0's read register holds the word of its last read. The victim is
       copied from the victim way's register.
     - Way 0's read register holds way 0's word of the fill's set. The victim
       copy is the same.
   * - N+2 onwards
     - The register keeps its word until way 0 is next enabled.
     - The register differs from the design's until way 0 is next enabled.

A size macro's read register has three readers, and each of them reads it only
in the cycle after its own read of that way:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reader in cycle T
     - Read of the same way in cycle T-1
   * - Lookup compare (``read_field``)
     - The lookup start reads all four ways at the lookup's set.
   * - Merge of a loaded buffer slot
     - The load reads the slot's way (``buffer_way``) at the slot's entry.
   * - Victim copy
     - The fill reads the victim way at the fill's set.

None of these reads can be displaced by the extra read. A lookup start is
blocked in a fill cycle, a load cannot go while a fill does (a loading slot
holds the fill back), and the victim of the fill lies in another way. The
changed word is therefore overwritten before any reader uses it. One register
does take it, because ``rd_size`` loads ``read_field`` in every cycle, so it
differs from the design's in cycles in which ``rd_valid`` is low. The reorder
buffer loads ``slot_size`` from ``rd_size`` only when ``rd_valid`` is high.

The argument relies on two properties of every state reached from reset. An
install select flop is set only together with ``install_valid``, since both
load from ``inst_valid``. A write hit never allocates a merge buffer slot that
is still loading, which the ``buffer_room_kept`` assertion checks in every
bench run. Without the second property a merge could read a way that its load
did not read.

Simulations
-----------

A scratch copy of the design counted the cycles in which the mutant's extra
read would occur and flagged any reader of way 0's register while it held the
changed word. A second pair of builds, of the design and of the mutant, each
with a hash of every output port at both edges of ``core_clk``, ran all twelve
bench runs with ``+verilator+seed+1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Extra reads
     - Cycles with a changed word
     - Reads of a changed word
     - Port hash and cycle count
   * - ``random``, seed 1
     - 92
     - 4,044
     - 0
     - equal, 38,965 cycles
   * - ``evict``
     - 144
     - 13,183
     - 0
     - equal, 65,725 cycles
   * - ``directed``
     - 6
     - 1,387
     - 0
     - equal, 24,065 cycles
   * - ``backpressure``
     - 4
     - 10
     - 0
     - equal, 12,607 cycles
   * - the other eight runs
     - 0
     - 0
     - 0
     - equal

Equivalence
-----------

Every check below starts from the core and configuration resets, with the
unreset registers starting alike in both designs and ``scan_en`` held at 0.
The checker takes a gate netlist as its second design, so each RTL reference
was turned into generic gates by Yosys (``techmap``, with unknown bits set to
0). The design is commit ``f358b9e``, and the mutant is the same RTL with line
615 changed for way 0 alone.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Designs
     - Result
   * - mask, design
     - The design against a copy in which the reorder buffer receives
       ``rd_size`` gated by ``rd_valid``, every macro at its pins.
     - equivalent, 7 s
   * - mask, mutant
     - The same for the mutant.
     - equivalent, 7 s
   * - mask, bad copy
     - The design against a copy gated by the inverse of ``rd_valid``.
     - no answer, search time used up (711 s)
   * - plain
     - The design against the mutant, every macro at its pins.
     - no answer, search time used up (719 s)
   * - pair
     - Both gated copies against each other, with way 0's size macro
       replaced by the testbench's model (64 words of 256 bits and a read
       register that holds between reads). The other macros, and the request
       port, trimmer, write buffer, join, reorder buffer, lanes, AXI port
       and registers, are compared at their pins.
     - no answer, see below

The two mask checks show that the gate on ``rd_size`` changes nothing, so the
pair check would have proved the mutant equal to the design at the ports. The
pair check never answered:

.. list-table::
   :header-rows: 1

   * - Pair attempt
     - Search time
     - Registers left unresolved
   * - whole design, way 0 modelled, no gate
     - 875 s
     - 18,374
   * - no gate, units at their pins except the lanes and the reorder buffer state
     - 806 s
     - 14,004
   * - gated, units at their pins except the lanes
     - 796 s
     - 16,308
   * - the same, longer search
     - 3,495 s
     - 5,812
   * - gated, as in the pair check above
     - 7,018 s
     - 7,684

Each attempt ended with ``rd_out`` of way 0's model differing under the pairing
by name, and with no trace in which the outputs part. The difference is hidden
by a relation over two cycles that also needs the buffer allocation property
above, and the search did not find such a relation. Two earlier attempts on the
whole design with all four size macros modelled also ended without an answer.
The plain check and the bad copy did not fail either, since the search found no
trace from reset in which the designs part.

What remains
------------

Mutant 108 stays a survivor. It is equal to the design by the argument above
and by the simulations, but it is not proved. The four-state simulator was not
run on the mutant.
