=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in
it, working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case and fixed in the specification. Where the
design fixed a case differently from the plan, the fix column gives the
design's fix. The rule numbers refer to the ordering and deadlock rules of
the specification.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read R0 misses entry E1 and write W1 to line L misses entry E2. E2's
       fill returns first and is installed while W1 still waits to replay. A
       read of L then hits E2, finds the old size and issues before W1, so it
       returns stale data.
     - high
     - An entry stays pending until its last parked request has replayed, a
       lookup of a pending entry parks, and replays go before new lookups
       (rule 2).
     - pipeline model (model/pipeline.m). bench run directed (R1 sequence),
       with the fills returned out of order.
   * - R2
     - A write's new size for entry E sits in the merge buffer. Hits steer the
       pseudo-LRU to E's way, a miss evicts it and reads E's old word from
       the macro. The buffer later writes E's word over the new entry.
     - high
     - A victim read takes the buffer's word and clears that buffer entry
       (rules 5 and 7).
     - pipeline model (model/pipeline.m). bench run directed (R2 sequence):
       write, three hits in the set, a miss that evicts the written entry,
       then reads of both entries.
   * - R3
     - The victim way still holds entry X until the install. A write to X in
       between hits, merges and retires, and the install then overwrites the
       update.
     - high
     - The fill issue rewrites the victim way's tag word to the new entry,
       so X is absent from then on and its lookups miss and park. A fill
       waits for writes in flight, so none merges into the victim after it
       is read. X's refill waits for the victim register, which frees only
       when the writeback has left (rule 5).
     - pipeline model (model/pipeline.m). bench run directed (R3 sequence).
       bench run random +seed=2 (long fill latency).
   * - R4
     - Five requests miss five entries of one set within one fill time. Four
       take the ways, the fifth finds no victim, issues no fill and never
       replays, so the ROB head blocks.
     - high
     - The miss stays parked with its fill not issued. It retries whenever
       it is the head of the miss queue and a way of its set has no fill
       pending, and no younger miss or prefetch takes a way of that set
       first. A way is eligible with no fill pending and no older parked
       request on its entry (rules 3 and 4).
     - pipeline model (model/pipeline.m). bench run evict (1 MB-strided
       streams). bench run directed (R4 sequence).
   * - R5
     - Credits are at zero and the victim register holds a dirty victim. A
       fill whose victim is also dirty returns, followed by read beats at one
       per cycle. The install cannot proceed, the join stalls and the lane FIFOs,
       which have no ready, overflow.
     - high
     - A fill is issued only while the victim register is free, the writeback
       leaves before its fill, and an install does not wait for a credit.
       The join therefore does not stall. Each lane FIFO has a sticky overflow flag
       (rules 5 and 6).
     - message model (model/messages.m). bench run backpressure (overflow
       flags stay clear). bench run directed (R5 sequence).
   * - R6
     - The valid bits live in the tag macros, which no reset clears. The
       first lookup after power-up or scan reads an unknown or stale word and
       can hit.
     - high
     - After a core reset all tag words are written invalid (64 cycles), and
       ``l2_req_ready`` stays low until then.
     - four-state reset simulation. bench run core_reset (a request in the
       first ready cycle, macros started from random contents).
   * - R7
     - A core reset while ``rx_clk0`` is stopped leaves lane 0's write
       pointer unreset. The port reopens, stale beats pair with new ones and
       the ROB head never completes.
     - high
     - Each lane's release is synchronized back to ``core_clk``, and the
       request port waits for both lanes. ``rx_clkN`` must run through a
       core reset and after it.
     - bench run core_reset (rx clocks paused and restarted, then a request
       in the first ready cycle).
   * - R8
     - A sequential uncompressed stream enters a new entry every 512 ns. Its
       requests park behind the miss, the queue fills and the channel idles
       for a fill time, giving 0.84 to 0.88 sectors per cycle at a 100 ns
       fill.
     - high
     - A lookup at line offset 64 or more prefetches the next entry under its
       own ROB slot (rules 1 and 8).
     - bench run workload (``read_sectors_per_cycle`` and
       ``write_sectors_per_cycle`` at least 0.99, at least four entry
       crossings each way).
   * - R9
     - Single-sector writes alternating between two entries each need a
       write-back of the other entry's word through the size macro's one
       port, so they run at 0.5 sectors per cycle.
     - medium
     - A four-entry merge buffer, and writes read only the hit way's size
       word, which leaves the other size macros free (rule 7). The rates are
       measured and stated.
     - bench run scatter (``interleaved_write_sectors_per_cycle`` and
       ``scattered_write_sectors_per_cycle``).
   * - R10
     - The block's drop was held to the full 3% from its own feed points. The
       top's M8, M9 and bump drop adds to it, so cells can see 4% or more.
     - medium
     - The 3% is shared out as 2% for the block from its M7 feed points and
       1% for the top's grid. The limits hold 2%.
     - sign-off ir check. Covered only once the power grid is in a routed
       run.
   * - R11
     - ``core_clk`` enters at the west edge of a 405 um block. Trunk, root,
       two levels, gate and leaf add to 285 to 345 ps, or 360 ps with the
       late derate, against a 350 ps target.
     - medium
     - A stage budget (trunk 150, branches 70, gate and leaf 90, margin
       40 ps), clock gates only at leaf clusters, LVT clock buffers and a
       wide M6 trunk.
     - clock tree script on each routed run. Covered only from the clock
       tree stage on.
   * - R12
     - The L2 outputs were timed against the clock at the pin, which gave
       -17 to -72 ps of slack at 350 ps insertion.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, so insertion cancels. The port registers must sit
       near that mean.
     - sign-off timing
   * - R13
     - The macros have a typical view only. Sign-off's 10% derate gives
       240 ps clock to output, but a real SS view would be about 310 ps.
     - low
     - The metadata SRAM cycle is budgeted with 310 ps (700 ps of 1,000).
     - placed timing report of the metadata SRAM cycle (runs/), with at least
       70 ps of slack.

Second review
=============

A second reading of the plan found five more cases. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reads A to D miss four entries of one set and take its ways, and read
       E misses a fifth and waits. The fills return D, C, B, A, and at each
       install every way still has a pending fill or a parked request. A to D
       then replay, but no install follows, so E never retries and the ROB
       head blocks.
     - high
     - The fix of R4. A waiting miss retries whenever it is the head of the
       miss queue and a way of its set has no fill pending, so it retries
       after every install and every replay (rule 4).
     - pipeline model (model/pipeline.m). bench run directed (S1 sequence).
       bench run evict.
   * - S2
     - ``cfg_rst_n`` falls just before a ``cfg_clk`` edge during a
       ``META_BASE`` write. Some handshake flops take the reset and others
       their next value. A ``core_clk`` register can then be partly written
       while traffic goes on.
     - high
     - Each reset synchronizer has two asynchronous-assert flops followed by
       two plain timed flops, so an assertion reaches synchronously reset
       flops only through timed flops. A cfg reset also leaves the register
       request toggles and their payload alone.
     - bench run cfg_reset (registers and traffic unchanged with AXI writes
       in flight). Simulation cannot show the race itself. The timed
       assertion path is checked by sign-off timing.
   * - S3
     - A one-sector sequential write stream with a 200 ns round trip gets
       64 cycles of prefetch lead and runs at about 0.48 sectors per cycle.
       One-sector reads are held to 64 slots per round trip. The workload run
       uses uncompressed lines and cannot show it.
     - medium
     - The specification states the ROB limit for compressed reads and no
       longer promises full rate for all streams. The prefetch stays at
       line offset 64 unless the measured rate misses full rate.
     - bench run scatter (``compressed_write_sectors_per_cycle``).
   * - S4
     - The L2 has sent two beats of a four-sector write when ``core_rst_n``
       pulses. If it then sends the other two, the block takes them as the
       first beats of the next write, and all later writes are shifted.
     - high
     - A core reset abandons accepted requests and empties the write buffer,
       dropping buffered sectors and unsent beats. The L2 must abandon the
       requests too and must not send the rest of a burst after the reset.
     - bench run core_reset (a reset in the middle of a write burst).
   * - S5
     - The write window assumes a 500 ps high phase. With a 460 ps high
       phase the data have 340 ps before the ``tx_fclkN`` edge where the PHY
       needs 380 ps, yet ideal-waveform timing passes.
     - medium
     - The ``core_clk`` high time is limited to 48% to 52% at the pin, the
       write lanes are timed at both limits, and the allowed clock to data
       offset narrows to -92 to +70 ps.
     - clock tree script on each routed run (tx offset). Covered only after
       clock tree and routing.

Model findings
==============

The two Murphi models found these cases while the ordering rules were
written. Each was fixed before the metadata RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Parked requests replay strictly in acceptance order, and no way is
       eligible while any request is parked on its entry. A prefetch of entry
       0 and a write to line 2 take both ways, a read of line 3 finds no way,
       and reads of lines 0 and 2 park behind it. Each waits on the other.
     - high
     - The head of the miss queue may take a way whose entry has only
       younger parked requests, and those miss again when they replay. A new
       miss still can't take a way whose entry has a parked request (rule 3).
     - message model (model/messages.m), pipeline model (model/pipeline.m,
       drain check); bench run directed (M1 sequence).
   * - M2
     - A miss with no eligible way retries only after installs. Once the last
       install in its set has passed, it never retries (the case of S1).
     - high
     - The head retries whenever a way of its set has no fill pending
       (rule 4).
     - message and pipeline models. bench run directed (R4 and S1
       sequence).
   * - M3
     - A fill is issued while the victim register still holds a dirty
       victim whose writeback has not left. The new victim overwrites it and
       the dirty word is lost.
     - high
     - Fills wait for a free victim register (rule 5).
     - message model. bench run backpressure (credits at zero with dirty
       evictions). bench run directed (R5 sequence).
   * - M4
     - The write buffer hands out its oldest sector. A write that hits passes
       an older write parked on a miss and is sent with the older write's
       data.
     - high
     - Writes reach the trimmer in acceptance order. A new write parks
       whenever any write is parked (rule 9).
     - message model. bench run directed (R3 sequence, writes behind a write
       to the entry being replaced). bench runs random.

Layout findings
===============

The first routed layout showed two faults of the floorplan. Each is fixed in
the specification's floorplan and covered by the routed runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The size macros stood as two facing pairs, so each 14 um channel took
       two fields of 523 pins. Detailed routing ended with 15,176 violations,
       most of them in those channels and on M6 above them.
     - high
     - Each size macro faces the tag macros with a channel of its own, and
       the register file pairs get 10 um channels. The markers that detailed
       routing leaves are cleared by routing their nets afresh, a round at a
       time.
     - runs route-first and route-second (routing check of the sign-off)
   * - L2
     - Where an M5 track ran through a macro's pin edge, the router stacked
       vias on neighbouring pins, which left about 330 violations at each R0
       register file.
     - medium
     - Each macro is moved off the grid by the few nanometres that put its
       pin edge between two M5 tracks.
     - run route-second

Review of the prefetch change
=============================

The change that runs the metadata prefetch two entries ahead (specification
rules 1, 2, 8 and 10, commit ``3ed2933``) was reviewed by a reader who had no
part in it and got only the specification and the change. The faults found,
each with its failing case, and what followed (commit ``9f1d40b``):

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Two one-sector write streams cross entries in step. Stream A's first
       use of its next entry asks for prefetches; stream B's first use comes
       a cycle later, while A's prefetch still waits for its slot, and its
       request is dropped. B's entries are never prefetched, and both
       streams stall for a fill round trip every 256 writes (about 0.5
       sectors a cycle).
     - medium
     - A lookup that asks while a prefetch waits is kept in a one-entry
       register and served as soon as that prefetch has its slot (rule 8).
       Two streams in step then run at 0.966 sectors a cycle.
     - bench run ``scatter`` (phase "two streams in step", 0.966 sectors a
       cycle; 0.533 and a failing run on the RTL before the fix)
   * - P2
     - The derived rate left out the prefetch's replay after its install,
       which takes the lookup stage for a cycle: with a dirty victim 136
       cycles an entry, 0.941 sectors a cycle, not 0.948.
     - low
     - The derivation states 0.941 with dirty victims and 0.948 with clean
       ones.
     - bench run ``scatter`` (clean victims, 0.950)
   * - P3
     - With only the head parked and a parking lookup in the compare stage
       at the replay start, the replay hold was not applied; a burst of
       writes to a buffered entry behind a missed write kept parking and
       replaying at half rate.
     - low
     - The hold also applies when the head is alone and the lookup behind it
       parks (rule 2).
     - a scratch sweep outside the repository (worst 0.915 against 0.503
       before); no bench run of the project
   * - P4
     - The interface named only ``PREFETCHES`` and ``FILLS`` as changed by
       a dropped prefetch; a later demand hit then becomes a miss.
     - low
     - ``HITS`` and ``MISSES`` are named too.
     - documents
   * - P5
     - Rule 1 said that a pass over a held slot costs no lookup cycle; with
       the next slot also held it costs one.
     - low
     - Rule 1 says so.
     - documents
   * - P6
     - With prefetches on, passes take ROB slots in read traffic, so 64
       slots hold full rate up to a round trip of about 252 ns, not 256 ns:
       3.94 ns per entry against the 4 ns asked for.
     - medium
     - The specification states the rate with prefetches on, one slot in 129
       for the prefetch, and the measured rate (0.992 at 256 ns, full rate
       less the fill commands to 252 ns). The shortfall stays open in
       ``signoff/pending``.
     - documents

Bench findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The interface sheet allowed the read lanes a lag of 3 ns, from the
       FIFO depth alone. With lane 1 3 ns behind lane 0 and the rx edges on
       ``core_clk`` edges, both pointer synchronizers resolve a cycle late and
       the leading lane's FIFO overflows (``STATUS`` 0x1d, 46 reads left).
       With the edges 1 ps either side nothing is lost.
     - medium
     - The specification allows 2 ns. The 3 ns case stays in the bench as a
       run past the lag, which must end in the leading lane's overflow flag
       or in every read returned.
     - bench run ``lane_errors``
   * - B2
     - Sequential uncompressed reads at a 256 ns round trip with prefetches
       off run at 0.993 sectors per cycle, where the specification derived
       full rate up to 256 ns. A slot is taken again about 2 cycles after the
       round trip at the ports, because it is released once its last beat
       has left the macros and the free count has been updated. Full rate
       holds to about 254 ns without prefetches and 248 ns with them (0.983
       at 256 ns).
     - low
     - A read's slot is freed in the cycle its last beat leaves the macros,
       and the retire pulse reaches the request port without a register
       (commit ``e6b8ada``). A slot is then taken again one round trip after
       its previous take, and full rate without prefetches holds to 256 ns.
       With prefetches the prefetch's slot still costs 1 of 129 slots, which
       stays open.
     - bench run ``reorder_depth`` (``make reorder-depth``)
   * - B3
     - A four-sector read whose last beat the L2 holds for 150 cycles or
       more, followed by 63 one-sector writes: writes retire without beats,
       so the head passes every other slot and comes round to the retire
       pointer, which took equal pointers for an empty buffer and never
       freed the read's slot. The request port then had no free slot and the
       block stopped (head 3, retire pointer 3, free count 0).
     - high
     - Each pointer carries a lap bit (commit ``e6b8ada``).
     - bench phases ``held read, port full`` and ``held read, released at
       the wrap`` (run ``backpressure``)

Review of the reorder buffer change
===================================

The change for B2 and B3 (commit ``e6b8ada``) was reviewed against the
requirements and the specification by working cases through it cycle by cycle
on a scratch testbench of the request port and the ROB: reset, full buffers
of reads, writes and prefetches, a held last beat over 62 to 100 writes,
back-to-back retires, the free count and the skid, the retiring slot's kind,
32 slots, and the new path's timing by estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A four-sector read whose last beat the L2 holds, four one-sector
       writes and eight one-sector reads whose data are in. When the L2 takes
       the beat, the reads' last beats leave one a cycle while the retire
       pointer walks the writes, and the 2-bit count of released last beats
       wraps at 4. Four read slots are never freed, and with more traffic the
       request port stops at 0 free slots. The fault was in the frozen RTL
       too.
     - high
     - The count takes up to the number of slots (commit ``b1a0353``).
     - bench phase ``released beats past three``
   * - C2
     - The specification said a freed slot is taken in the next cycle. A
       request at the pins takes it two cycles later, after the ready flop
       and the pin register. Only a prefetch or a request already in the
       port's skid takes it in the next cycle.
     - low
     - The specification says so.
     - documents
   * - C3
     - A build with a reorder depth other than 32 or 64 slots truncates the
       6-bit slot numbers and fails without an error at elaboration.
     - low
     - None. The specification fixes 64 slots, and the 6-bit slot field of
       the sector tag rules out 96.
     - none
