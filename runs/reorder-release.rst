Reorder depth: slot release, and a deadlock at a held last beat
===============================================================

The run ``reorder_depth`` (``make reorder-depth``) measured 0.993 sectors per
cycle for uncompressed reads at a 256 ns round trip with prefetches off, where
the specification asks for full rate up to 4 ns per ROB entry (256 ns with
64 entries). A slot was taken again 2 cycles after the round trip at the
ports. The release went from the last beat's push into the output skid
(``beat_retired``) through the ``beats_released`` register and the ``retire``
register to the request port's free count, and a new request then passed the
``l2_req_ready`` flop and the pin register before its lookup.

Three changes were each made in a scratch copy of the RTL at ``fb2585e`` and
measured with the four-state simulator, on a scratch copy of the bench that
runs one stream at a given round trip and counts the cycles from one take of a
slot to the next (the slot period). That copy reaches into the request port by
hierarchical reference and is not committed. Each change also ran the 12 runs
of the sign-off's list (``make bench-4state``), which passed on every change.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 16 16

   * - Change
     - What changed
     - Slot period
     - Off, 256 ns
     - On, 256 ns
   * - none
     - the frozen RTL
     - R + 2
     - 0.993
     - 0.983
   * - A
     - the request port accepts into its 2-entry skid ahead of a free slot,
       so a waiting request is looked up in the cycle after a release
       (``mcfe_req_port``, no flop added)
     - R + 1
     - 0.996
     - 0.988
   * - B
     - the last beat frees its slot in the same cycle, and the retire pulse
       reaches the port unregistered, with the retiring slot's kind in a
       register of its own in place of the 64-way select
       (``mcfe_rob_state``, 7 flops)
     - R
     - 1.000
     - 0.992
   * - C
     - beats launched only against credits for a 4-entry output skid, so a
       beat is read from the macros once and its slot is freed at its launch
       (``mcfe_rob_store``, ``mcfe_rob_out``, ``mcfe_rob_state``,
       532 flops)
     - R
     - 1.000
     - 0.992

Sweep, prefetches off, sectors per cycle:

.. list-table::
   :header-rows: 1

   * - Round trip (ns)
     - 252
     - 254
     - 255
     - 256
     - 257
     - 258
     - 260
   * - frozen RTL
     - 1.000
     - 1.000
     - 0.996
     - 0.993
     - 0.989
     - 0.985
     - 0.978
   * - A
     - 1.000
     - 1.000
     - 1.000
     - 0.996
     - 0.993
     - 0.989
     - 0.982
   * - B
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 0.996
     - 0.993
     - 0.985
   * - C
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 0.996
     - 0.993
     - 0.985

B and C give the same slot period. B costs 7 flops and one unregistered path
from the beat registers through the reorder state to the request port, which
had 363 ps of slack in the synthesized netlist without wires at SS (49,568
cells against 49,245). C costs 532 flops for two more 256-bit skid entries and
moves 75 ps of slack off the ``l2_rsp_ready`` input path. B is taken (commit
``e6b8ada``).

With prefetches on, none of the changes reaches full rate at 256 ns. A
sequential stream takes one prefetch slot for each entry of 128 lines, and no
slot was passed in any run, so the rate is 64 x 4 x 128 / 129 / R, 0.992 at
256 ns, less the command port's 512 / 513 below 254 ns. The prefetch needs a
sector tag for its fill, and the 8-bit tags are exactly the 64 slots' 256
sectors, so the cost stays with the specification's tag width. It stays open
in ``signoff/pending``.

A deadlock at a held last beat
------------------------------

While the release path was probed, a scratch bench run showed the frozen RTL
stopping for good. A four-sector read is sent with ``l2_rsp_ready`` held low,
and then 100 one-sector writes. Writes retire without beats, so the head
launches the read's beats, passes the writes' slots and comes round to the
slot of the read, whose last beat the output stage still holds. The retire
pointer stands at that slot, and it took a pointer equal to the head for an
empty buffer, so it never freed the read's slot. The request port then had no
free slot::

   PROBE head 3 retire_slot 3 free_count 0 beats_released 0
   PROBE head 3 retire_slot 3 free_count 0 beats_released 1
   BENCH FAIL no progress for 4000 cycles (test wrap_probe, phase wrap probe, cycle 7260)

A hold of 100 cycles passed, one of 150 cycles or more did not. Commit
``e6b8ada`` gives each pointer a lap bit; with it the same probe ran to
``BENCH PASS`` (head 39, retire pointer 39, free count 64 after the release).
The run ``backpressure`` gains phases for the case (``held read, port full``,
``held read, released at the wrap`` and ``held two-sector read``), which fail
with no progress on the frozen RTL.

A review of that change on a scratch testbench of the request port and the
ROB found a second stop, also in the frozen RTL (design review C1). A held
four-sector read is followed by four one-sector writes and eight one-sector
reads whose data are in. When the L2 takes the held beat, the reads' last
beats leave one a cycle while the retire pointer still walks the writes, and
the 2-bit count of released last beats wraps at 4. Four read slots are never
freed, and with more traffic the request port stops with no free slot. Commit
``b1a0353`` sizes the count for every slot, after which that case, random
traffic with held readies, and a lap of writes pass on the same testbench.
The bench gains a phase for it (``released beats past three``).

The pipeline model (``make model``) leaves out read beats and response
back-pressure, so it could not reach this case, and it is unchanged.

Not run: a layout of A or C, the equivalence check of the scratch copies, and
coverage and mutants on any of them. The scratch sweeps took a window of whole
entries, which can gain or lose one entry's extra slot at its ends (about
0.4%).
