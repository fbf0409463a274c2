Protocol models
===============

``make model`` at commit ``e1f2a07`` (4 threads each, C compiled with ``-O2
-mcx16``) ran both Murphi models to completion with no error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``model/messages.m``
     - 8,290,949
     - 15,497,718
     - 95 s
   * - ``model/pipeline.m``
     - 1,137,909
     - 8,590,288
     - 122 s

The message model also reports each of its five covers as hit (credits at
zero with a fill outstanding, a miss with no eligible way, fills returned out
of order, a writeback and a fill of one entry in flight together, a slot
reused). What each model leaves out is stated in its header and in the
specification, section "What the models check". The counterexamples found
while the rules were written came from copies of the models with the planned
rules (strict acceptance-order replay, retry only after installs, a fill while
the victim register is busy, a write buffer that hands out its oldest sector
to a write that overtook another, replay before install, and a victim read that
ignores the merge buffer); those copies are not kept in the repository.

Message model on the design's replay rule
-----------------------------------------

The message model of ``e1f2a07`` replayed parked misses in acceptance order
within each entry and reserved a victim way only when the fill was issued.
The RTL (``rtl/mcfe_meta.sv``) replays only the head of its miss queue. It
reserves the victim way when the miss is looked up, issues the fill of the
oldest reserved miss later and rewrites the way's tag at that point. Only the
pipeline model checked that order.

``model/messages.m`` now keeps the RTL's state for each parked request
(follower, no victim, reserved, filling, installed) and the way that it
reserved. A new lookup parks, hits, reserves a way or waits for one by the
tests of the compare stage, the head replays under rule 2, and a replay takes
its victim with no parked-entry test. A reserved way keeps its old entry,
which can still hit until the fill issue. The prefetch is asked for by the
first lookup of line 1. It parks like a miss, is dropped where the RTL drops
it and completes at its own replay. The write buffer hands out the oldest
write's data, and each write command must take its own. A replay of a ready
head that leaves it as it was is an error, because the deadlock search does
not see a replay that repeats. The ways are a scalarset. A fourth entry was
added to the set, because with three the head never finds both ways reserved
when it replays. A copy of the final model with three entries left the covers
"head replay finds no eligible way" and "head waits with both ways pending"
unhit after 1,688,049 states. The miss queue went from four to three so that
a full queue can hold back a lookup in four ROB slots.

Both versions were run by hand with the Makefile's commands (rumur 2025.02.02,
4 threads), in a build folder outside the checkout, on the working tree based
on ``f358b9e``::

   rumur --threads 4 --deadlock-detection stuck --output messages.c messages.m
   cc -O2 -mcx16 -pthread -o messages messages.c
   timeout 300 ./messages

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``e1f2a07`` model)
     - After
   * - Replay
     - per entry, acceptance order
     - head of the miss queue
   * - Entries, lines, miss queue
     - 3, 4, 4
     - 4, 5, 3
   * - States
     - 8,290,949
     - 5,292,021
   * - Rules fired
     - 15,497,718
     - 11,137,325
   * - Time
     - 122 s
     - 95 s
   * - Result
     - no error, 5 covers hit
     - no error, 13 covers hit

Both times are from the same shared machine on the same day. The earlier
record's 95 s for the old model shows how far the load moves them. The end of
the new model's report::

   cover "head replay finds no eligible way" hit 5266 times
   cover "replay evicts an entry that a younger request waits on" hit 53866 times
   cover "head waits with both ways pending" hit 5500 times
   cover "request held by a full miss queue" hit 15074 times
   ...
   Status:

   	No error found.

   State Space Explored:

   	5292021 states, 11137325 rules fired in 95s.

Each of four scratch copies changes one rule, and each fails. The copies are
not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Wrong rule in the copy
     - Report
     - States
   * - A replay, like a new lookup, may not take a way whose entry has a
       parked request
     - error "ready head replays without progress"
     - 55,145
   * - A new write does not park behind a parked write
     - assertion "write command takes another write's data"
     - 3,308
   * - A fill issues while the victim register is busy
     - invariant "memory owns every other entry"
     - 82,708
   * - A prefetch is not dropped when its entry is parked
     - invariant "one way per entry"
     - 10,839

The trace of the first copy is the planned rule's deadlock in the RTL's
order. A read of line 0 misses and writes to lines 1 and 3 park, and a
second read of line 0 parks behind the write to line 1. After the first read
and that write have left, the prefetch of entry 1 reserves the other way. The
write to line 3 is then the head. It finds no eligible way, because the only way with no fill
pending holds entry 0, and the read parked behind it waits on that entry.

A copy of the model with a liveness property (every run can still complete
from every state) also found no error, but the property's final pass took
190 s of the 284 s total. The progress error above takes its place. The
pipeline model was not rerun, and ``make model`` was not run as a whole.

Models brought to the prefetch and slot rules
---------------------------------------------

Commit ``3ed2933`` changed rules 1, 2, 8 and 10 of the metadata cache. A
prefetch is now asked for at the first use of an entry and runs two entries
ahead, it completes in the ROB at its lookup and holds only its slot's tag
until its install, the request port passes over a held slot, a busy victim
register no longer drops a prefetch, and a replay start holds new lookups
for a cycle. Both models still had the old rules. The message model completed
a prefetch at its replay and passed no slot, and the pipeline model took
prefetch lookups of any entry from its environment, dropped a prefetch while
the victim register was busy and left retirement out.

``model/messages.m`` now keeps the ROB as a ring of slots with passed
entries, a held bit per slot and a slot per request. A prefetch that parks
stays in the miss queue after it has left the ROB, and its replay does not
touch the ROB. The first use of an entry asks for the next two entries
modulo four, at most one request goes ahead of the pair, and a pair asked
for while a prefetch waits is lost. The size went from four requests and one
prefetch in four slots to three requests and two prefetches in three slots.
A version with four requests and two prefetches in four slots had passed
11 million states when the five minutes ran out, and with three requests in
four slots the port never takes the slot after a passed one.

``model/pipeline.m`` now has the request port (hold register, held bits read
a cycle late, passes, prefetches first), the ROB's retirement at the edge
after a slot completes, the miss queue apart from the ROB, the prefetch
trigger and marks of rule 8, and the registered replay flags of rule 2. Its
ROB went from four slots to three, and its work-item queue from two to
three, because with two a lookup can't start while a writeback waits, so no
prefetch ever parked beside a busy victim register.

Both models were run by hand with the Makefile's commands (rumur 2025.02.02,
4 threads), in a build folder outside the checkout, on the working tree based
on ``b298135``::

   rumur --threads 4 --deadlock-detection stuck --output messages.c messages.m
   cc -O2 -mcx16 -pthread -o messages messages.c
   timeout 300 ./messages
   rumur --threads 4 --deadlock-detection off --output pipeline.c pipeline.m
   cc -O2 -mcx16 -pthread -o pipeline pipeline.c
   timeout 300 ./pipeline

.. list-table::
   :header-rows: 1

   * - Figure
     - Message model before
     - Message model after
     - Pipeline model before
     - Pipeline model after
   * - Requests, prefetches, slots
     - 4, 1, 4
     - 3, 2, 3
     - 5 lookups, 4 slots
     - 5 lookups, 3 slots
   * - States
     - 5,292,021
     - 1,874,166
     - 1,137,909
     - 1,180,399
   * - Rules fired
     - 11,137,325
     - 4,013,039
     - 8,590,288
     - 10,279,166
   * - Time
     - 98 s
     - 50 s
     - 130 s
     - 123 s
   * - Result
     - no error, 13 covers hit
     - no error, 17 covers hit
     - no error
     - no error, 12 covers hit

The before columns are the models of ``b280544`` run the same way on the same
day. The machine's load average stayed between 10 and 15 on 15 cores during
these runs, so the times are rough. The end of each report::

   cover "slot taken after a passed one" hit 21698 times
   cover "slot passed before its prefetch's fill is issued" hit 48908 times
   cover "prefetch pair lost while one waits" hit 28900 times
   ...
   	1874166 states, 4013039 rules fired in 50s.

   cover "new lookup waits for the next replay" hit 170310 times
   cover "prefetch parks while the victim register is busy" hit 517 times
   cover "lookup takes the slot after a passed one" hit 16320 times
   cover "slot of a parked prefetch taken by a new lookup" hit 4800 times
   ...
   	1180399 states, 10279166 rules fired in 123s.

Each scratch copy below changes one rule. The copies are not kept in the
repository. The state count at an error changes from run to run, because the
four threads search in their own order. The four earlier message model copies were run again at the new
size, and the pipeline model's copy of the R2 victim read as well.

.. list-table::
   :header-rows: 1

   * - Wrong rule in the copy
     - Model
     - Report
     - States
   * - The port does not pass over a held slot
     - message
     - assertion "request given a slot whose tag a prefetch holds"
     - 7,528
   * - The same, with that assertion taken out
     - message
     - invariant "one use per tag"
     - 3,730
   * - The held bit is cleared at the fill issue
     - message
     - assertion "request given a slot whose tag a prefetch holds"
     - 4,889
   * - A prefetch's replay completes the request in its old slot
     - message
     - error "read data for a slot that expects none"
     - 14,442
   * - A replay, like a new lookup, may not take a way whose entry has a
       parked request
     - message
     - error "ready head replays without progress"
     - 24,242
   * - A new write does not park behind a parked write
     - message
     - assertion "write command takes another write's data"
     - 486
   * - A fill issues while the victim register is busy
     - message
     - invariant "memory owns every other entry"
     - 47,658
   * - A prefetch is not dropped when its entry is parked
     - message
     - invariant "one way per entry"
     - 1,801
   * - The port does not pass over a held slot
     - pipeline
     - assertion "request given a slot whose tag a prefetch holds"
     - 2,993
   * - The same, with that assertion taken out
     - pipeline
     - invariant "one use per tag"
     - 21,237
   * - The held bit is cleared at the fill issue
     - pipeline
     - assertion "request given a slot whose tag a prefetch holds"
     - 3,109
   * - A prefetch's replay completes its old slot
     - pipeline
     - assertion "ROB update reaches another request's slot"
     - 10,494
   * - A dirty victim is read from its macro while the merge buffer holds a
       newer word
     - pipeline
     - invariant "no merged size is lost"
     - 14,452

Three more pipeline copies pass, because the rule that each changes is not
needed for ordering or progress: without the wait of new lookups after a
replay start (1,267,361 states, 138 s), with a prefetch dropped while the
victim register is busy (1,182,355 states, 133 s) and with a slot freed at
the edge where it completes (1,109,463 states, 126 s). The port reads the
held bits a cycle late, but five lookups do not reach a slot freed at the
edge of its prefetch's lookup, so these runs do not show that the RTL's
longer retirement is needed. Size copies leave covers unhit, which rumur
reports as errors:

.. list-table::
   :header-rows: 1

   * - Copy
     - States
     - Covers not hit
   * - Message model with four slots
     - 2,161,956
     - "prefetch replays after its slot is reused", "slot taken after a
       passed one"
   * - Pipeline model with two slots
     - 196,628
     - "miss finds both ways pending", "lookup takes the slot after a
       passed one"
   * - Pipeline model with four lookups
     - 344,234
     - "prefetch replays after its slot is reused", "lookup takes the slot
       after a passed one", "slot of a parked prefetch taken by a new
       lookup"
   * - Pipeline model with a work-item queue of two
     - 819,336
     - "prefetch parks while the victim register is busy"

``make model`` was not run as a whole, and the testbench was not run. The
models do not check the rate that the replay wait restores to a parked
stream, and the message model leaves out the test against the last asking
lookup, since both of its prefetches come from one asking lookup. No bench
run is yet aimed at the traces of the wrong-rule copies.

Models brought to the asker register
------------------------------------

Commit ``9f1d40b`` changed rules 2 and 8. A lookup that asks for prefetches
while an earlier prefetch waits for its slot is now kept, with its entry, in
a one-entry asker register (``asker_waiting``, ``asker_entry`` in
``rtl/mcfe_meta.sv``). The kept pair is asked for in the first cycle in
which no prefetch waits, ahead of a lookup asking in that cycle, which then
takes the register. Only a lookup that asks while the register is full is
lost. The replay wait of rule 2 now also holds new lookups when the head is
alone in the queue and the lookup in the compare stage parks. Both models
still dropped every pair asked for while a prefetch waited, and the pipeline
model judged the replay wait by the second queue entry alone.

``model/messages.m`` now keeps the asker register and the entry of the last
ask. The kept pair is asked for in the step in which the last waiting
prefetch takes its slot, and an entry that the last asking lookup named is
left out. The run may make three prefetches instead of two, so that a kept
pair or a second asking lookup gives a prefetch. A pair that would go past
the third is cut short. ``model/pipeline.m`` has the register cycle by
cycle, and its replay wait takes the compare stage's parking lookup when
the head is alone. Both models gained a list of the asking lookups still
owed a pair, kept by the loss rule alone. An ask must take the oldest entry
of the list, so a pair asked for twice or after a newer one fails an
assertion. The message model's invariant requires the list to be empty
once no prefetch waits, and the pipeline model's assertion requires its
oldest pair to be asked for in the first cycle in which no prefetch waits.

Both models were run by hand with the Makefile's commands (rumur 2025.02.02,
4 threads), in a build folder outside the checkout, on the working tree based
on ``2d71ca9``, one run at a time::

   rumur --threads 4 --deadlock-detection stuck --output messages.c messages.m
   cc -O2 -mcx16 -pthread -o messages messages.c
   timeout 300 ./messages
   rumur --threads 4 --deadlock-detection off --output pipeline.c pipeline.m
   cc -O2 -mcx16 -pthread -o pipeline pipeline.c
   timeout 300 ./pipeline

.. list-table::
   :header-rows: 1

   * - Figure
     - Message model before
     - Message model after
     - Pipeline model before
     - Pipeline model after
   * - Requests, prefetches, slots
     - 3, 2, 3
     - 3, at most 3, 3
     - 5 lookups, 3 slots
     - 5 lookups, 3 slots
   * - States
     - 1,874,166
     - 6,555,080
     - 1,180,399
     - 1,187,211
   * - Rules fired
     - 4,013,039
     - 14,331,170
     - 10,279,166
     - 10,269,923
   * - Time
     - 50 s
     - 171 s
     - 133 s
     - 128 s
   * - Result
     - no error, 17 covers hit
     - no error, 19 covers hit
     - no error, 12 covers hit
     - no error, 14 covers hit

The before columns are the models of ``2d71ca9`` run the same way on the
same day. The load average was between 14 and 21 on 15 cores, so the times
are rough. A first run of the message model, before the comments were
finished, took 181 s for the same states, which is the longest of these
runs and leaves 119 s of the 300 s allowed. The new covers at the end of each report::

   cover "entry named by the last asking lookup left out" hit 170212 times
   cover "prefetch pair kept while one waits" hit 28900 times
   cover "kept prefetch pair asked for" hit 67264 times
   ...
   	6555080 states, 14331170 rules fired in 171s.

   cover "replay start with a lone head and a parking lookup in C" hit 33222 times
   cover "kept prefetch pair asked for" hit 3628 times
   cover "prefetch pair kept while one waits" hit 34668 times
   ...
   	1187211 states, 10269923 rules fired in 128s.

Two cases of rule 8 are never reached. A first run of the new models had
covers for them, which rumur reported as not hit, and they were taken out.
No lookup asks while the register is full, in either model, and in the
pipeline model no lookup asks in the cycle in which the kept pair is asked
for. In both models the port takes no request while a prefetch waits, and
at most one lookup is between the port and the compare stage (in the hold
register or in S1), so only one lookup can ask between an ask and the last
slot of its pair. The loss of a pair and the hand-over of the register in
one cycle are therefore not checked by the models.

Each scratch copy below changes one rule and fails. The copies are not kept
in the repository.

.. list-table::
   :header-rows: 1

   * - Wrong rule in the copy
     - Model
     - Report
     - States
   * - No asker register, so a pair asked for while a prefetch waits is
       lost (the earlier rule)
     - message
     - invariant "kept pair asked for once no prefetch waits"
     - 2,860
   * - The kept pair waits for the next asking lookup and is asked for
       after that lookup's pair
     - message
     - invariant "kept pair asked for once no prefetch waits"
     - 6,333
   * - The same, with that invariant taken out
     - message
     - assertion "pair asked for ahead of an older kept one"
     - 15,728
   * - The register is not cleared when its pair is asked for
     - message
     - assertion "pair asked for with no asking lookup owed"
     - 11,868
   * - No asker register (the earlier rule)
     - pipeline
     - assertion "kept pair not asked for in a cycle in which no prefetch
       waits"
     - 220,095
   * - The kept pair waits for the next asking lookup and is asked for
       after that lookup's pair
     - pipeline
     - assertion "kept pair not asked for in a cycle in which no prefetch
       waits"
     - 208,698
   * - The same, with that assertion taken out
     - pipeline
     - assertion "pair asked for ahead of an older kept one"
     - 68,601
   * - The register is not cleared when its pair is asked for
     - pipeline
     - assertion "pair asked for with no asking lookup owed"
     - 40,544

In the first message copy a write to line 0 misses and asks for entries 1
and 2. A write to line 2 (entry 1), accepted ahead of the prefetches, asks
while they wait, and its pair is dropped. Once the second
prefetch has taken its slot no prefetch waits, and that pair is still owed.
The first pipeline copy has the same trace cycle by cycle. A read of entry
1 asks for the other two, a read of entry 0 taken in the next cycle asks
while they wait, and in the cycle after the prefetch of
entry 2 is taken no pair is asked for. In the third pipeline copy the kept
pair of the read of entry 0 is still in the register when a later read of
entry 1 asks in a cycle in which no prefetch waits, and that read's pair is
asked for first.

A copy of the pipeline model without the lone-head case of the replay wait
passes (1,214,168 states, 135 s), because that wait only removes orders,
like the rest of it. ``make model`` was not run as a whole, and the
testbench was not run. No bench run is aimed at the traces above, and the
rate that the asker register gives two streams in step is not checked by
the models.
