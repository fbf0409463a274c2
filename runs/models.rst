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
