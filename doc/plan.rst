=====================================
Mansfield-MCFE channel front end
=====================================

The block (level and top module ``mcfe``) is the front end of one x16 GDDR6
channel of a GPU. It takes line requests from an L2 slice, looks up each
line's compressed size in a metadata cache, and issues to the channel's
scheduler only the 32-byte sector bursts (BL16) that the line needs. Write data
wait in a write buffer and leave on two forwarded write lanes. Read data
return on two forwarded read lanes, cross into ``core_clk`` and are put back in
request order by a reorder buffer (ROB) before they go to the L2 a sector per
beat. The die carries 24 copies, one per channel.

The block is built in the ASAP7 PDK for 1.0 GHz at the SS corner (0.63 V,
100 C). It is flat, with about 50,000 instances and 20 SRAM macros. Figures
below are at SS unless stated otherwise. Ports, registers and the
outcome of colliding requests are specified in the interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Unit
     - Module
     - Function
     - Storage
   * - Request port
     - ``mcfe_req_port``
     - Port register and 2-entry skid on the L2 request port. Gives each
       request and prefetch the next ROB slot and passes it to the
       metadata cache as a lookup. Passes over a slot whose tag a prefetch
       fill still holds.
     - flops
   * - Metadata cache
     - ``mcfe_meta*``
     - Lookup, miss queue, fills, victim writeback, merge buffer, prefetch
       of the next two entries and the tag sweep after reset.
     - 4 x fakeram7_64x28 (tags), 4 x fakeram7_64x256 (sizes), flops
   * - Burst trimmer
     - ``mcfe_trim``
     - In-order queue of work items, one command per sector, credit counter
       and the command output register.
     - flops
   * - Write buffer
     - ``mcfe_wbuf``
     - ``l2_wdat`` port register, free list of 128 sectors, drain onto the
       write lanes.
     - 4 x fakeregfile_128x64
   * - Read capture (two)
     - ``mcfe_rx_lane``, ``mcfe_rx_fifo``
     - 137 capture flops on ``rx_clkN``, 8-entry asynchronous FIFO into
       ``core_clk`` with a sticky overflow flag.
     - flops
   * - Lane join
     - ``mcfe_join``
     - Pops both lane FIFOs together, checks the tags and sends a sector to
       the ROB or a fill to the metadata cache. It never stalls.
     - flops
   * - Reorder buffer
     - ``mcfe_rob*``
     - 64 slots, in-order retire, response output stage.
     - 8 x fakeregfile_128x64
   * - Write lanes (two)
     - ``mcfe_tx_lane``
     - 137 output flops (valid, tag, data) and the forwarded clock.
     - flops
   * - Registers
     - ``mcfe_axi``, ``mcfe_regs``
     - AXI4-Lite handshake on ``cfg_clk``. Registers and counters on
       ``core_clk``.
     - flops
   * - Clocks and resets
     - ``mcfe_clocks_resets``
     - Test clock muxes, reset synchronizers, clock gates, forwarded clock
       inverters.
     - wrappers

SRAMs, clock gates, clock muxes, clock inverters and synchronizers are used
only through their wrappers (``mcfe_sram_tag``, ``mcfe_sram_size``,
``mcfe_sram_rf``, ``mcfe_clock_gate``, ``mcfe_clock_mux``,
``mcfe_clock_invert``, ``mcfe_sync``, ``mcfe_reset_sync``). The top module
holds instances only.

Operation
=========

A line is 128 bytes, four sectors of 32 bytes. The L2 addresses a line by its
40-bit line index. Each line has a stored size of one to four sectors, and
only sectors 0 to size exist in the channel memory.

A read is accepted, takes the next ROB slot and looks up its line's size. On a
hit the trimmer issues one read command per stored sector. The sectors return
on both read lanes in any order, are written into the slot's ROB words and
leave for the L2 in slot order, sector 0 first, one beat per cycle.

A write carries its own size. Its data arrive on ``l2_wdat`` as size + 1 beats
and wait in the write buffer. The write looks up its entry, merges its new
size into the metadata and issues one write command per sector, each with its
data on the write lanes in the same cycle. It retires without a response
beat.

The ROB slot is the request's name inside the block and on the channel. Each
read sector carries the tag ``{slot[5:0], sector[1:0]}``. Commands need a
credit from the scheduler, which starts with 16.

Metadata cache
==============

Address split
-------------

One metadata entry holds the sizes of 128 consecutive lines and is one 32-byte
sector of the channel's metadata region.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits of the line index
     - Use
   * - Entry
     - ``addr[39:7]`` (33 bits)
     - metadata sector address ``meta_base + entry`` (42-bit add)
   * - Line offset
     - ``addr[6:0]``
     - selects the line's field in the size word
   * - Set
     - ``addr[12:7]`` (64 sets)
     - address of the tag and size macros
   * - Tag
     - ``addr[39:13]`` (27 bits)
     - stored as the tag word ``{valid, tag}``, exactly 28 bits

The size field of a line is 2 bits and holds the number of sectors less one
(0 for one sector, 3 for four). The size word of an entry is 256 bits, and the
field of line offset k is ``word[2k+1:2k]``. A fill returns this word as the
256 bits of one sector.

Storage
-------

The cache is 4-way set associative with 64 sets. Each way has one tag macro
(fakeram7_64x28) and one size macro (fakeram7_64x256). Dirty bits (256),
pseudo-LRU state (64 sets), the pending and prefetch marks (one each per way
and set), the 8-entry miss queue, the victim register, the four-entry merge
buffer and a 4-deep queue of work items for the trimmer are flops. The
macros are single-port, so installs, lookups, merged updates and victim reads
share each macro's port. The macros hold no reset state. After each core
reset the 64 tag words of all four ways are written invalid (the sweep, 64
cycles).

Lookup pipeline
---------------

A read reads all four tag and size macros at its set. In the next cycle the
tags are compared, the hit way is chosen and the line's 2-bit field is
selected, all before the following edge. The field is selected beside each
size macro, and only 2 bits per way travel to the way select. A write needs
no size to issue its commands. It reads the tags first and only the hit way's
size word a cycle later. This leaves the other size macros free for merge
buffer write-backs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step of a read that hits
   * - 0
     - accepted at the pins (``l2_req_valid`` and ``l2_req_ready`` high at the
       edge) into the port register
   * - 1
     - ROB slot allocated, tag and size macros read at the set
   * - 2
     - tag compare, way select and field select, registered at the head of
       the work-item queue
   * - 3
     - trimmer issue decision, registered in the command output register
   * - 4
     - ``sch_cmd_valid`` seen at the pins

The hit-to-command latency is 4 cycles by design and at most 5 by
requirement, counted from the acceptance edge to the first edge at which
``sch_cmd_valid`` is seen for that request. It is to be measured by the bench
run workload (``hit_to_command_cycles``).

Ordering and deadlock rules
===========================

These rules keep the order of requests to one line and keep the block free of
deadlock. The RTL and the testbench follow them, and the models check them
(see `What the models check`_).

1. Each accepted request, read or write, and each prefetch takes the next
   ROB slot in acceptance order. A read sector issued for a slot carries the
   tag ``{slot, sector}``. A fill carries the tag ``{slot, 0}`` of the
   request or prefetch that started it, and needs no tag of its own. A slot
   never has a fill and a data read outstanding at the same time, which
   keeps the tag unambiguous. A request keeps its slot until after its own
   fill is installed. A prefetch gives its slot back at its lookup
   (rule 10) but holds the slot's tag from the lookup that parks it until
   its fill is installed. The request port passes over a held slot. The
   passed slot is entered in the ROB as complete, with no beat, and the
   lookup of that cycle takes the slot after it. A single pass therefore
   costs no lookup cycle. When the slot after it is held as well, or no
   second slot is free, the cycle only passes the slot and takes no lookup,
   so each further held slot in a row costs one lookup cycle. The 8-bit tag
   limits the ROB to 64 slots.

2. Replays have priority over new lookups, and new lookups run in
   acceptance order. A new lookup parks in the 8-entry miss queue when it
   misses, when a request to its entry is already parked, or when it is a
   write and any write is parked (rule 9). An entry therefore stays pending
   until its last parked request has replayed. Only the oldest parked request
   (the head of the queue) replays, so replays keep acceptance order, and
   the head can start a replay every second cycle. The head replays once its
   entry has been installed, once the requests it parked behind have left the
   queue, or, for a miss waiting for a victim, once a way of its set has no
   fill pending. A full miss queue stalls new lookups. A new lookup also
   waits in the cycle after a replay start when the request behind the head
   can replay next. When the head is the only parked request, the request
   behind it is the lookup in the compare stage at the replay start, if
   that lookup parks. Otherwise each new request to an entry that is
   draining parks behind the replays, and a stream that has parked stays in
   the queue for as long as its requests keep coming.

3. The first miss on an entry chooses its victim way in the compare stage
   and keeps it in its miss queue entry. The way is marked pending from then
   until the install. A way is eligible when it has no fill pending and no
   parked request older than the miss waits on its entry. Every parked
   request is older than a new lookup, so a new miss can't take a way whose
   entry has a parked request. No parked request is older than the head, so
   the head's retry needs only a way with no fill pending. Younger requests
   parked on the entry it evicts miss again when they replay. The victim is
   an empty way if there is one, then the pseudo-LRU way, then any eligible
   way.

4. A miss that finds no eligible way stays parked with its fill not issued.
   It retries whenever it is the head of the queue and a way of its set has
   no fill pending, so it retries after every install and every replay. While
   it waits, no younger miss or prefetch takes a way in its set.

5. Fills are issued oldest first. A fill is issued only while the victim
   register is free, no write is in the compare stage or loading the merge
   buffer, and the work-item queue has room for two items. The fill issue
   rewrites the victim way's tag word to the new entry, so the evicted entry
   is absent from the tags at once and there is no separate evicting mark.
   Lookups of the evicted entry miss and park. A dirty victim's size word is
   read into the victim register when the fill is issued (from the merge
   buffer if it holds that entry, which is then cleared), and its writeback
   item is pushed just ahead of the fill. A refill of the evicted entry can't
   be issued before the writeback command has left and freed the victim
   register, so the writeback always reaches the scheduler before the
   refill. The writeback data go straight to the write lanes' output stage
   and bypass the write buffer.

6. An install writes the tag and size words with priority over every other
   access to the macros and does not wait for a credit. The lane join
   therefore never stalls, which matters because the lanes have no ready.

7. A write that hits merges its new size into the four-entry merge buffer.
   If the buffer already holds the entry, the merge happens in the compare
   stage. Otherwise the write takes a free buffer entry, or else a clean one,
   loads the hit way's size word when that macro is free and merges it in the
   next cycle. A write lookup waits while no entry is free or clean. The ROB
   is told that the write is done when the merge happens. Lookups and victim
   reads of a buffered entry take the buffer's word. A modified word is
   written back to its way's size macro in a cycle when that macro is free.

8. Prefetches run two entries ahead of a stream. While ``CTRL.prefetch_en``
   is set, the first lookup of a read or write (not a replay) that is the
   first use of its entry E asks for prefetches of entries E + 1 and E + 2.
   A lookup is the first use of E when E is absent and no request waits on
   it, when E was installed by a prefetch and no read or write has found it
   since, or when only prefetches wait on E. A prefetch mark on each way is
   set when a prefetch's fill is installed and cleared when a read or write
   finds the entry, its replay included. The two prefetches are asked for
   together, E + 1 first, in a cycle in which no earlier prefetch waits for
   its slot. A lookup that asks while a prefetch waits is kept, with its
   entry E, in a one-entry asker register. The kept pair is asked for in
   the first cycle in which no prefetch waits, ahead of a new one, which
   then takes the register. A lookup that asks while the register is full
   and a prefetch waits is lost. Two streams that cross entries in step,
   and so ask a cycle apart, are therefore both prefetched. When a pair is
   asked for, an entry that the previous asking lookup named (its E + 1 or
   E + 2) is left out. Each prefetch takes the next ROB slot ahead of the
   next L2 request and does its own lookup of the first line of its entry.
   It is dropped when its entry is present or parked, when the miss queue
   is full, when its set has a miss waiting for a victim or when no way is
   eligible. Otherwise it parks with its victim
   way like a miss, and its fill waits for the victim register as any fill
   does. A busy victim register does not drop a prefetch, because a
   stream's own fill usually holds the register at that moment, so the
   stream would lose its lead at every dirty eviction.

9. After a hit or a replay, requests enter the trimmer in that order. A read
   issues size + 1 read commands. A write issues size + 1 write commands once
   all its sectors are in the write buffer. The write buffer hands out its
   oldest sector, so writes must reach the trimmer in acceptance order. A new
   write therefore parks whenever any write is parked, even one to another
   entry. Reads and prefetches may pass parked requests of other entries.
   Requests to one line share an entry, so rules 2 to 5 keep their order,
   and the scheduler keeps the order of commands to one sector address.

10. The ROB retires in slot order. A read completes once all its sectors have
    arrived, a write once its size is merged, a prefetch at its first lookup,
    whether it was dropped or parked for its fill, and a passed slot when it
    is entered. Only reads give beats. Slots are freed to the request port
    in slot order. A read's slot is freed only when its last beat has left
    the ROB macros, and a write's slot as soon as it is merged and every
    older slot has been freed. The replay of a prefetch after its install
    does not touch the ROB, because its slot may belong to a new request by
    then. A prefetch therefore never holds back the slot order for a fill
    round trip.

Each tag and size macro has one port, and the accesses of one cycle are
granted in this order of priority:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Priority
     - Access
     - Macros
   * - 1
     - install
     - tag and size of the filled way
   * - 2
     - merge buffer load
     - size of the hit way
   * - 3
     - fill issue
     - tag write of the victim way, size read of a dirty victim
   * - 4
     - replay
     - tags, and sizes for a read
   * - 5
     - new lookup
     - tags, and sizes for a read
   * - 6
     - merge buffer write-back
     - size of the buffered entry's way

A read lookup is held back in a cycle with an install or a buffer load,
because it reads every size macro. A write lookup reads only the tags, so it
can start beside them.

Burst trimmer and write buffer
==============================

The trimmer takes work items from the metadata cache in order into a 4-deep
queue and issues one command per cycle while it holds a credit. An item
accepted in cycle N while the queue is empty and a credit is free has its
first command on the pins in cycle N + 1. A ``sch_credit`` pulse is
registered at the pin, and a credit returned in cycle c can be spent by a
command on the pins in cycle c + 3. The command output register and the
write lanes' output flops load at the same edge, so a write command and its
data beat leave together.

The write buffer is a ring of 128 sectors. Sectors are written in the order
of their ``l2_wdat`` beats and are taken and freed in the same order, so the
free space is the part of the ring behind the read pointer. The trimmer
starts a write only when all its sectors are buffered. It reads one sector
ahead and holds it on the buffer's output, because a write command leaves in
the cycle of its issue decision.

Read lanes and lane join
========================

Each lane captures valid, tag and data (137 bits) on ``rx_clkN`` at the pins
and writes tag and data (136 bits) into an 8-word asynchronous FIFO. Each
FIFO word has its own clock gate. The pointers cross in Gray code through
two-flop synchronizers. A beat reaches the outcome of the lane join 4 to 6
``core_clk`` cycles after its ``rx_clkN`` edge at the pins.

The join pops both FIFOs together whenever both hold a beat. A pair whose
lane tags differ is dropped and counted in ``TAG_MISMATCH``. The lanes are not
realigned, so after a lost beat the later pairs keep mismatching until a core
reset. A beat that finds its FIFO full is lost and sets the lane's sticky
overflow flag. The read it belonged to never completes, and a core reset is
the only recovery. To keep the pairs aligned, the two lanes must run at the same
frequency and stay within 2 ns of each other. The 8-beat FIFO holds that lag
in a continuous stream with a cycle to spare for each pointer synchronizer;
at 3 ns a stream whose rx edges fall on ``core_clk`` edges loses a beat (bench
run ``lane_errors``).

Reorder buffer
==============

The slot table holds each slot's kind, identifier, size, arrived sectors and
completion. The retire loop is one cycle. Registered copies of the table at
the head and at the next slot keep the loop off the 64-way selects, so the
head can advance every cycle. A read at the head launches one beat per cycle
from the macros. Each launch reads the sector's ROB word, and a beat reaches
the ``l2_rsp_*`` pins 4 cycles after its launch from the retire loop.

Behind the macros' read stage sits a 2-beat skid buffer, then the output
register at the pins. ``l2_rsp_ready`` enables that register directly in the
cycle it arrives, because a registered copy would be one beat late at full
rate. A beat that the skid can't take is read again from the macros in the
next cycle, so a read's slot is freed only when its last beat has left the
macros. Slots are freed to the request port in slot order.

The retire pointer follows the head and frees slots in slot order. A read's
slot is freed in the cycle its last beat leaves the macros, and the retire
pulse reaches the request port's free count and ready without a register. A
prefetch, or a request waiting in the port's skid, can take the freed slot in
the next cycle, and a request at the pins one cycle later, after the ready
flop and the pin register. The kind of the slot at the
retire pointer is kept in a register of its own, which keeps the 64-way select
off that path. While the L2 holds a read's last beat, the head can pass every
other slot (writes and prefetches retire without beats) and come round to the
retire pointer. Each pointer therefore carries a lap bit, and the retire
pointer is behind the head whenever the slot numbers or the lap bits differ.
Without it that case looked like an empty buffer and the block stopped. Once
the L2 takes the held beat, the reads behind the passed writes release their
last beats one a cycle while the retire pointer still walks the writes, so the
count of released last beats can reach the number of slots, and it is sized
for that.

Throughput and reorder depth
============================

Full rate is one 32-byte sector per cycle in either direction, 32 GB/s at
1.0 GHz. This matches an x16 channel at 16 Gb/s per pin (256 Gb/s).

A slot lives from its lookup until its last beat has left the macros. In a
stream the next request already waits in the port's skid and takes it in the
next cycle, so a slot comes round exactly once a read round trip R, measured at the L2 ports from the acceptance of a lone read to
its last beat. An uncompressed line needs four cycles of channel time, so
64 slots hold full rate without prefetches while R stays at or under
64 x 4 ns = 256 ns, the target of 4 ns per ROB entry.

Slots are freed in slot order, so in read traffic a prefetch's slot stays
taken for a round trip like a read's, although it is complete when entered.
For each entry of 128 lines (512 cycles) a sequential stream of uncompressed
reads takes 128 read slots and one prefetch slot. No slot is passed, because
the prefetch's fill has returned before the port comes round to its slot. The
command port also carries one fill command beside each entry's 512 read
commands. With prefetches on, the rate is therefore at most
min(512 / 513, 64 x 4 x 128 / 129 / R) sectors per cycle. The prefetch's slot
costs 1 of 129 slots because its fill needs a sector tag, and the 8-bit tags
are exactly the 64 slots' 256 sectors.

The measured rate follows the formula up to 252 ns and from 256 ns on, and
falls below it in between:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Round trip R (ns)
     - 252
     - 253
     - 254
     - 255
     - 256
   * - formula (sectors per cycle)
     - 0.998
     - 0.998
     - 0.998
     - 0.996
     - 0.992
   * - measured (sectors per cycle)
     - 0.998
     - 0.996
     - 0.994
     - 0.990
     - 0.992

About a fill round trip after each entry's prefetch fill is issued, its
install and its replay take the macros ahead of read lookups (rules 2 and 6)
and hold back the lookups of the reads behind by a few cycles. While the ROB
limits the stream, the trimmer has no queued work to hide that delay, so
those reads free their slots later, and the stream loses one to four cycles
per entry more than the formula counts. Full rate with prefetches on, less
the fill commands, is therefore met up to 252 ns and not from 253 ns on.
The measured figures come from the testbench's reorder depth stream at
commit ``eb2b201``, run with its list of round trips set to 250 to 260 ns
(``make reorder-depth`` runs 248 and 256 ns).

A read of s sectors per line reaches at most min(1, 64 x s / R) sectors per
cycle for a round trip of R cycles. Compressed one-sector reads are therefore
limited to 64 slots per round trip (0.32 sectors per cycle at 200 ns), and the
block does not promise full rate for them.

A stream asks for the prefetch of entry E + 2 when it first uses entry E
(rule 8), so the prefetch has two entries of lead. For uncompressed lines an
entry lasts 512 cycles, which covers any fill round trip. A sequential
one-sector write stream is bounded by the lookup stage, which starts at most
one lookup per cycle. For each entry of L = 128 lines it spends these cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Lookup stage cycles per entry
     - Cycles
   * - one lookup per line (L)
     - 128
   * - the prefetch's own lookup (p)
     - 1
   * - the prefetch's replay after its install (q). It only leaves the miss
       queue, but replays have priority over new lookups (rule 2).
     - 1
   * - the fill of that prefetch (f). New lookups stop while the compare
       stage empties, and the writeback and fill items then take the input
       of the work-item queue (rule 5). The victim is a dirty entry of the
       stream (2 cycles with a clean victim).
     - 3
   * - the entry's first write loads a merge buffer entry (m). The next write
       to the entry waits from the allocation to the merge (rule 7).
     - 3
   * - passed slots (rule 1)
     - 0
   * - total, L + p + q + f + m
     - 136

A sequential one-sector write stream therefore runs at
r = L / (L + p + q + f + m) = 128 / 136 = 0.941 sectors per cycle when each
new entry evicts a dirty one, and at 128 / 135 = 0.948 when the victim is
clean or empty. The other resources leave more room. The command port
carries L + 2 = 130 commands per entry (the writes, the fill and the
writeback), and each writeback beat takes its own cycle on the write lanes
with its command. A slot whose tag a prefetch holds comes round about every
64 lookups and is passed, up to three times at a fill round trip of
200 cycles, so the ROB retires at most L + 1 + 3 = 132 slots per entry, one
per cycle. A write holds its slot for a few cycles, the miss queue holds one
or two prefetches and the victim register frees a few cycles after each
fill.

The rate holds while each prefetch's fill is installed before the stream
reaches its entry. The prefetch of E + 2 is asked for 2 (L + p + q + f + m),
270 to 272 cycles, before the stream reaches E + 2. Its lookup, fill issue,
command, read capture and install take about 20 of them, so the fill round
trip, from the fill command to its beat at the read lane pins, may be up to
about 250 cycles. At 200 cycles the stream runs at 0.948 with clean victims
and at 0.941 with dirty ones. A longer round trip lets the stream catch up
with its prefetches. Its requests then park behind the prefetch of the
following entry in the miss queue, which replays only after its own fill,
and the block does not promise a rate for that case.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Goal
     - Source
   * - ``read_sectors_per_cycle`` (sequential, uncompressed)
     - at least 0.99
     - to be measured by the bench run workload
   * - ``write_sectors_per_cycle`` (sequential, uncompressed)
     - at least 0.99
     - to be measured by the bench run workload
   * - ``hit_to_command_cycles``
     - at most 5
     - to be measured by the bench run workload
   * - ``compressed_write_sectors_per_cycle`` (sequential, one sector,
       clean victims)
     - 0.948 (derived above)
     - to be measured by the bench run scatter
   * - ``interleaved_write_sectors_per_cycle`` (two entries)
     - stated when measured
     - to be measured by the bench run scatter
   * - ``scattered_write_sectors_per_cycle`` (random entries)
     - stated when measured
     - to be measured by the bench run scatter

Misses to scattered entries are bounded by the miss queue and the single
victim register. Single-sector writes that alternate between entries rely on
the merge buffer, because a size macro has no write mask.

The ROB depth is the parameter ``ROB_SLOTS`` (32 or 64, four macros per 32
slots). A depth of 96 does not fit the 6-bit slot field of the tag.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 30 20

   * - Clock
     - Source
     - Period
     - Distribution
     - Targets
   * - ``core_clk``
     - west pin, memory PLL, master
     - 1.0 ns
     - designed distribution of fixed positions (see `Distribution of
       core_clk and cfg_clk`_): root at the pin, trunk to the middle, a tree
       along each band to rows of taps, leaf buffers and clock gates below
       the taps. Each clock gate is copied for every group of up to 24 of its
       registers within a tap's region. Each macro has a leaf buffer of its
       own on its region's tap.
     - skew 80 ps, insertion 350 ps
   * - ``cfg_clk``
     - west pin, same PLL, 2:1, rising edges aligned with ``core_clk``
     - 2.0 ns
     - twin buffers beside ``core_clk``'s on the way to its registers near
       the west end, with two delay cells after its test clock mux. Paths are
       timed both ways.
     - skew 80 ps with ``core_clk``, insertion 350 ps
   * - ``rx_clk0``, ``rx_clk1``
     - south pin at the centre of the lane, from the PHY, asynchronous
     - 1.0 ns
     - test clock mux and capture root at the pin. The 137 capture flops and
       their port buffers stand in the rows under their own pins, and six
       leaf buffers along that band clock them. The FIFO write side hangs on
       the lane's main tree, a branch later.
     - skew 40 ps, insertion 180 ps
   * - ``tx_fclk0``, ``tx_fclk1``
     - ``core_clk`` inverted at the lane centre, forwarded
     - 1.0 ns
     - generated clock on the output port. The lane's output flops sit on one
       local ``core_clk`` branch.
     - clock to any data pin within 100 ps at SS and FF

The crossings are the two lane FIFOs, the reset synchronizers, each lane's
release flag and each lane's overflow toggle. The FIFO pointers cross in Gray
code through two-flop synchronizers, and words are read only when the
synchronized pointer qualifies them. The release flags and the overflow
toggles reach ``core_clk`` through two-flop synchronizers. ``core_clk`` and
``cfg_clk`` are related, and the register handshake needs no synchronizer.

In ``shift`` the lanes' trees take ``core_clk`` through their test clock
muxes. Each mux's ``core_clk`` input is tapped from a buffer of the
``core_clk`` tree near the mux, chosen so that the lane's registers see
``core_clk`` near the mean arrival of its own registers.

The test clock muxes at the roots of the ``cfg_clk`` and ``rx_clkN`` trees
are built from an AO22 cell and an inverter, because the kit has no mux cell.
Their select (``scan_mode``) is static in each mode, so the and-or gate can't
glitch.

Distribution of core_clk and cfg_clk
------------------------------------

The ``core_clk`` pin is on the west edge at mid-height, and the farthest sinks
lie about 410 um away. The macros fill the middle of the height over most of
the length, so the registers sit in two long bands above and below them and in
the channels between them. The top of the distribution stands at computed
positions that placement cannot move (``flow/clock_top.tcl``):

* a root buffer (BUFx24) beside the pin;
* a trunk to the middle of the block, whose end drives the four branch
  buffers, which stand together there;
* in each band two branches, to a quarter and three quarters of the length,
  each driving eight taps along its half;
* sixteen tap regions a band, each 26 um long;
* below each tap, leaf buffers (BUFx12f) for groups of up to 24 registers, the
  copies of the clock gates in the region, the macro clock buffers and the
  forwarded clock inverters.

The nets above the leaves carry a rule with the layers' table widths (0.12 um
on M4 and M5, 0.16 um on M6 and M7, about five times the default) and
0.072 um spacing, and the router lays them at those widths. ``cfg_clk`` gets
a twin of every buffer on the way to its 105 registers, beside the
``core_clk`` one, so that both see the same cells and wires; its buffers drive
less, and two delay cells after its test clock mux make up the difference.
Gated registers hang on a clock gate at the same depth as a leaf buffer.

Once the layout is routed and extracted, every leaf buffer, clock gate and
macro clock buffer whose sinks the clock reaches more than 30 ps ahead of the
latest sink at SS gets a delay buffer ahead of it, in two rounds. The
placement estimate prices the wide nets too slowly to balance on, and the
global routes read the clock wires about 60 ps slow. Hold repair follows the
balance, so that delay cells do not stand in for early leaves.

Insertion budget of core_clk
----------------------------

The budget is set per level at SS from the kit's figures: a BUFx24 takes 30 to
55 ps at the loads here and a BUFx12f leaf about 30 ps with 24 flops; the
upper layers have about 12 ohm and 0.15 fF per um at the default width, so
200 um of wire take about 40 ps, and about a fifth of that at the wide rule's
widths (0.16 um on M6 and M7). Late arrivals include the 5% derate. The
measured columns are the least and most late arrival at each level's output
(``make clock-levels``) on the extracted final layouts of release 1.1, with a
middle buffer (``runs/release-third.rst``), and of release 1.2, without one
(``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Level
     - Budget (ps)
     - release 1.1
     - release 1.2
   * - pin to root input
     - 10
     - 8.4
     - 7.5
   * - root buffer
     - 35
     - 44.9
     - 44.7
   * - trunk to the middle (207 um)
     - 35
     - 64.2
     - 72.0 to 73.3
   * - middle buffer
     - 45
     - 122.8
     - none
   * - branches (104 um) and branch buffers
     - 70
     - 191.0 to 192.6
     - 127.7 to 130.0 (buffers)
   * - wires to the taps and taps
     - 60
     - 236.7 to 268.4
     - 177.4 to 200.7
   * - wires to the leaves and leaf buffers or clock gates
     - 55
     - 273.8 to 348.4
     - 248.2 to 284.3
   * - total, at the registers and macros
     - 320 (350 specified)
     - 348.4
     - 284.3

Without the middle buffer the root drives the trunk to the four branch
buffers, which stand together at its end in the middle, and each branch
buffer drives its branch along a band. That takes out one level of about
57 ps. The leaf balance
on extracted wires delays 612 leaf drivers by one BUFx2 each, so the
registers behind leaf buffers arrive at 249.9 to 273.6 ps, those behind clock
gates at 247.2 to 284.3 ps and the macros at 249.2 to 275.9 ps; the skew with
``cfg_clk`` is 37.1 ps. These figures come from the router's extraction,
which takes the wide rule at its drawn width as the layout has it. The
sign-off's extractor takes those nets at the default width and reads the
insertion about 75 ps longer (358.6 against 284.1 ps on a trial layout of
the same flow), so a top that times the block with that extractor sees the
later figure.

Duty cycle
----------

The high time of ``core_clk`` at its pin must lie between 48% and 52% of the
period (480 ps to 520 ps). The write lanes are the only paths that use the
falling edge, and they are timed with the waveform at both limits (see
`Write lane window`_). Only the rising edges of ``cfg_clk`` are used, so its
duty cycle is free.

Resets, test and modes
======================

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously at
the pins. Each goes through a synchronizer in its own domain
(``mcfe_reset_sync``). Its first two flops (DFFASRHQNx1 cells of the kit) are
set asynchronously by the reset and release it in step with the clock, so
they hold the reset while a clock is stopped. Two plain timed flops follow,
and the domain's synchronous resets hang off the second. An assertion can
leave the asynchronous pair at any instant, so it reaches the domain's flops
only through timed flops. It therefore can't leave half of a register updated
for another domain that keeps running. The domain's flops see the reset at the
third rising edge of its clock after the assertion, or at the fourth when the
assertion falls close to an edge, and until then the ports act as before the
reset. Each reset must be held low for at least four cycles of each clock in
its domain (``rx_clk0`` and ``rx_clk1`` included for ``core_rst_n``).
``scan_mode`` holds the asynchronous inputs inactive and the synchronizer
outputs released.

Functional flops with a reset reset synchronously, because the kit's
scan flops have no asynchronous reset. Only the reset synchronizers and the
lane release flags below use asynchronous flops, and they stay off the scan
chains.

Core reset alone
----------------

``core_rst_n`` resets the ``core_clk`` flops and, through one synchronizer in
each lane, the capture flops and the FIFO write side. While the core logic is
in reset no L2, scheduler or AXI transfer is accepted, the output valids are
low and rx beats are dropped. The reset has these effects:

* Accepted requests are abandoned and get no response.
* The write buffer is emptied. Buffered sectors and the unsent beats of
  accepted writes are dropped. The L2 must abandon those writes as well and
  must not send the rest of a burst after the reset. A beat presented after
  the reset is taken as data of a write accepted after the reset.
* Metadata that was not written back is lost.
* The credit count returns to 16. ``CTRL``, ``META_BASE_LO``,
  ``META_BASE_HI``, the ``STATUS`` flags and the counters return to their
  reset values.

Each lane's reset is asserted asynchronously by ``core_rst_n`` and released
through the lane's own synchronizer on ``rx_clkN``. The core reset also
clears the lane's release flag at once. The flag is set again only after the
lane has been seen in its own reset since the core reset and that reset has
ended, and it is synchronized to ``core_clk`` (``STATUS.lane0_released`` and
``lane1_released``). A lane whose ``rx_clkN`` stopped during the core reset
is therefore not reported released until its clock has run and reset it.
``rx_clk0`` and ``rx_clk1`` must run through the reset and after it. The tag
sweep starts when the core logic leaves reset. ``l2_req_ready`` stays low
until both lanes are released and the 64-cycle sweep is done
(``STATUS.ready``).

The scheduler and PHY are reset with the block. No read data for a command
issued before the reset may arrive after it. A beat whose tag is not
outstanding is dropped and counted.

cfg reset alone
---------------

``cfg_rst_n`` resets only the AXI handshake flops on ``cfg_clk``. The AXI side
hands each access to the registers by flipping a request toggle, and the
registers answer by flipping an acknowledge toggle. A cfg reset never resets
the request toggles or the address and data held with them. An access that
was handed over before the reset therefore completes at the registers, and
the AXI readies stay low until it has been acknowledged. Its AXI response is
lost with the rest of the transaction. L2 and scheduler traffic carries on
undisturbed, because the registers and counters sit on ``core_clk``.

Register handshake across a core reset
--------------------------------------

A core reset forces the request toggles to 0 on the cfg side and the
acknowledge toggles to 0 on the core side, so neither side sees a request or
an acknowledgement that the other did not send. The core side reports that
it is in reset for two ``core_clk`` cycles past its release, one full
``cfg_clk`` period, so the cfg side always sees the reset. While it sees it,
the AXI readies are low. An access accepted in the first ``cfg_clk`` cycle of
a core reset, before the readies have fallen, is answered OKAY and has no
effect. A read answered this way returns 0.

Scan
----

The block has 16 scan chains, each inside one clock domain: 11 on
``core_clk``, one on ``cfg_clk`` and two in each read lane. No chain needs a
lockup latch, and none ends on the first stage of a synchronizer. In the
``shift`` mode all domains run on ``core_clk`` at 5.0 ns. ``scan_mode``
selects ``core_clk`` at the roots of the ``cfg_clk`` and ``rx_clkN`` trees and
holds the synchronized resets released. ``scan_en`` drives the scan enables
and the clock gates' test enables.

Floorplan
=========

The outline is 5:1, with the L2 slice to the north, the scheduler and PHY to
the south and neighbouring front ends abutting the short edges. The block is
bit-sliced along its length. The west half carries sector bits [127:0] and
lane 0, the east half bits [255:128] and lane 1, and the centre holds the
metadata cache, the trimmer, the ROB state and the write buffer control.
Routing uses M1 to M7. M8 and M9 carry the top's grid.

.. figure:: ../runs/release-1.2-place.png
   :width: 100%

   The macros are light green and the standard cells grey. Red marks the
   routed nets of ``core_clk`` and ``cfg_clk`` from the root buffer at the
   west pin through the trunk to the branch buffers in the middle and on to
   the taps, and thin purple lines are the nets from the taps to the leaf
   buffers (``make picture``, as ``build/flow/final_clock.png``, from the
   final DEF of release 1.2, ``runs/release-1.2.rst``).

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram7_64x28
     - 14.630 x 6.000
     - 4
     - 351.1
   * - fakeram7_64x256
     - 33.250 x 46.800
     - 4
     - 6,224.4
   * - fakeregfile_128x64
     - 8.360 x 33.600
     - 12
     - 3,370.8
   * - total
     -
     - 20
     - 9,946.3

The standard cells are estimated at about 9,000 scan flops at 0.36 um²
(3,240 um²) and 41,000 gates at 0.09 um² (3,690 um²), or 6,930 um². Macros
and cells together take 16,876 um², so a utilization of 52% needs a core of
16,876 / 0.52 = 32,454 um². At 5:1 the height is sqrt(32,454 / 5) = 80.6 um
and the width 403 um. Rounded up to 299 rows of 0.27 um (80.73 um) and a
width of 403.65 um, the core is 32,587 um² at 51.8%.

The floorplan recomputes the outline from the synthesized area. The frozen
RTL synthesizes to 46,827 cells (11,602 flops) of 7,052.7 um², so macros and
cells need 16,999 um² and a 52% core of 32,690 um². The die is 5:1 with the
core 2.16 um inside each edge. Rounded to whole rows and sites, this gives the
frozen outline: a die of 418.554 x 83.700 um and a core of 414.234 x 79.380 um
at 51.7%.

Macro placement
---------------

The macros stand in one row at mid-height. Their pins are on M4 along their
west edge. They are placed R0 or MY only, with the pin edge facing a logic
channel. Each half holds two write buffer and four ROB macros for its
two 64-bit columns, as facing pairs with 10 um channels. The centre holds the
four tag macros under the request pins, with two size macros on each side.
Each size macro faces the centre with a 14 um channel of its own on its pin
side, because a size macro has 523 pins and one channel can't carry two such
fields (see the layout finding in the design review). The row's macros are
291.8 um wide in all. The size macros are 46.8 um tall, which leaves bands of
about 17 um to the north and south.

Each macro is moved off the placement grid by the few nanometres that put its
pin edge between two M5 tracks. The router then reaches each pin by an M4 stub
into the channel, where a track through the pins would have it stack vias on
neighbouring pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 18

   * - Edge
     - Contents
     - Pins
     - Pitch (um per pin)
   * - north
     - L2 ports. ``l2_wdat_data[i]`` and ``l2_rsp_data[i]`` alternate bit by
       bit above their columns. Request and response control at the centre.
     - 580
     - 0.70
   * - south
     - lane 0 group (west), ``sch_*`` at the centre, lane 1 group (east).
       Within a group ``rxN_*`` and ``txN_*`` bits alternate in the PHY's DQ
       order, with ``rx_clkN`` and ``tx_fclkN`` at its centre.
     - 606
     - 0.67
   * - west
     - AXI4-Lite, clocks, resets and scan
     - 150
     - 0.54

Each pitch is many times the 0.048 um track pitch of M4 and M5. The north
band holds the L2 port registers, and the south band holds each lane's capture
flops, FIFO and output flops (about 2,800 flops, 1,010 um², in a band of
about 6,900 um²).

Timing budgets
==============

Setup and hold are signed off at SS, and hold at FF too, with 5% OCV, 30 ps
setup and 8 ps hold uncertainty. The macros ship a typical view only, so
sign-off derates them by 10% (218 ps clock to output becomes 240 ps). The
kit's cells are about 1.4 times slower at SS than at TT, so the budgets take
310 ps to leave room for a real SS view. At most 28% of instances may be
SLVT. LVT is free.

Read lane window
----------------

Data are valid from 350 ps before to 350 ps after each rising edge of
``rx_clkN`` at the pins (input delay 0.35 ns to 0.65 ns against the pin).
The capture clock reaches its flops 140 ps to 180 ps after the pin (insertion
180 ps, skew 40 ps). With w the data wire from pin to flop:

* setup slack = 1000 + 140 - 650 - 30 - w - setup time = 460 ps - w - setup
  time
* hold slack = 350 + w - 180 - 8 - hold time = 162 ps + w - hold time

The 5% derate on the clock spine takes 7 ps from the setup slack and 9 ps
from the hold slack. Insertion above 180 ps comes straight off the hold
slack, which is why the lane's insertion target is tight.

Write lane window
-----------------

Data are launched by the rising edge of ``core_clk``, and ``tx_fclkN`` rises
with its falling edge. With D the delay from the ``core_clk`` pin to a data
pin, C the delay from the ``core_clk`` pin to the ``tx_fclkN`` pin and h the
high time, the data must be valid from 380 ps before to 380 ps after the
``tx_fclkN`` edge at h + C:

* D + 30 <= h + C - 380, so D - C <= h - 410
* 1000 + D - 8 >= h + C + 380, so D - C >= h - 612

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - High time of core_clk
     - Allowed D - C (ps)
   * - 500 ps (ideal)
     - -112 to +90
   * - 480 ps to 520 ps (duty limit)
     - -92 to +70

The duty limit costs 20 ps on each side of the window. The allowed offset is
therefore -92 ps to +70 ps, inside the 100 ps target, and the lane's output
flops and clock inverter must share one local branch to stay within it.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reference
   * - ``l2_*``
     - ``core_clk``
     - 500 ps
     - 550 ps
     - mean clock arrival at the port registers
   * - ``sch_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - mean clock arrival at the port registers
   * - ``axi_*``
     - ``cfg_clk``
     - 1.0 ns
     - 1.0 ns
     - mean clock arrival at the port registers
   * - ``rx0_*``, ``rx1_*``
     - ``rx_clkN``
     - 0.35 ns to 0.65 ns
     -
     - clock pin
   * - ``tx0_*``, ``tx1_*``
     - ``tx_fclkN``
     -
     - -0.38 ns to 0.38 ns
     - clock pin

Each of these ports is registered at the pin. Budgets that count from the
mean clock arrival cancel the insertion, and the port registers must sit near
that mean.

Metadata SRAM cycle
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Budget (ps)
   * - macro clock to output (budget for a real SS view)
     - 310
   * - tag compare
     - 120
   * - field and way select
     - 150
   * - wire
     - 60
   * - flop setup
     - 30
   * - setup uncertainty
     - 30
   * - total
     - 700

The path uses 700 ps of the 1,000 ps cycle. The 5% derate on the 330 ps of
logic and wire adds about 17 ps, which leaves about 280 ps. Sign-off sees the
macro at 240 ps. The slack it reports on this path must be at least 70 ps
(310 - 240) for a real SS view to meet.

ROB retire loop
---------------

The retire loop is one cycle. The completion of the next head is held in a
register, and the macros' read address is registered once more, so the far
macros are off the loop.

Power
=====

M1 and M2 carry the rails, M5 and M6 the straps, and M7 straps are the
block's top supply layer. The top's M8 and M9 straps feed the M7 straps at
their crossings, and these feed points are the sources for the drop analysis.
The macros get their own grid over their M4 pins.

The block's M7 straps are 0.544 um wide at a pitch of 10.8 um for each net.
The drop analysis assumes that the top's M8 straps run east to west over the
block, VDD and VSS alternating every 10 um, so that each net has a strap every
20 um, the first VDD strap 10.5 um and the first VSS strap 20.5 um above the
die's south edge. The block is fed at each crossing of such a strap with an M7
strap of the same net, 156 points per net (``scripts/feed_points.tcl`` prints
them for the sign-off configuration). A top with a wider M8 pitch must feed the
block at least as densely, or take a larger share of the drop.

The die is a hierarchy of the top grid and this block, and their drops add.
The 3% per rail (18.9 mV at 0.63 V) is shared out as 2% (12.6 mV) for the
block from its M7 feed points and 1% (6.3 mV) for the top's M8 and M9 grid.
At full rate the macros draw 4 x 2.0 + 12 x 1.2 + 4 x 0.5 = 24.4 mW, or
38.7 mA. The kit's macro views carry placeholder power of their own (1.345 pJ
on each clock edge for every size, and 129 uW of leakage), which the sign-off
would add to these figures. It therefore reads run-time copies of the views
without that power (``scripts/macro_power_views.py``), so that each macro
draws the figure above. The standard cells' power is to be measured from the activity of the
bench run workload.

Verification
============

What the models check
---------------------

Two Murphi models checked the ordering and replay rules before the metadata
RTL was written. Both are run outside CI. The message model is checked with
deadlock detection for stuck states, and the pipeline model with deadlock
detection off, because its own drain rule checks progress.

The message model (``model/messages.m``) covers L2 requests and responses,
commands, credits, fills, writebacks and read data, the ways, the miss
queue, the victim register, the order of the write buffer, the ROB and the
request port's slot allocation. Its miss queue works as the RTL's does. Only
the head replays, a new lookup parks behind a parked request to its entry,
and a new write parks behind any parked write. A miss reserves its victim
way when it is looked up, the oldest reserved miss issues its fill, and the
fill issue rewrites the way's tag, so the evicted entry can still hit until
then. A replay chooses its victim without the parked-entry test of rule 3. A
read or write whose lookup is the first use of its entry asks for prefetches
of the next two entries (rule 8), and at most one later request goes ahead
of them. A lookup that asks while a prefetch waits is kept in the asker
register, and its pair is asked for in the step in which the last waiting
prefetch takes its slot. An entry that the previous asking lookup named is
left out of a pair. A prefetch completes in the ROB at its lookup, one that
parks holds its slot's tag until its install, and the port passes over a
held slot (rules 1 and 10). One set of a two-way cache is shared by four
entries, and entry 0 holds two lines. A run makes three L2 requests and at
most three prefetches in three ROB slots, with two credits, a miss queue of
three and a trimmer queue of four. A pair that would go past the third
prefetch is cut short, so a kept pair or a second asking lookup gives one
prefetch. At this size the head finds both ways reserved by younger misses
when it replays, a replay evicts an entry on which a younger request is
parked, the port wraps onto a held slot and takes the slot after it, and a
request finds the miss queue full while a prefetch that has left the ROB is
parked. With four slots no request takes the slot after a passed one and no
prefetch replays after its slot has been reused.

It checks that an entry has one way and one owner, that a reserved or
filling way belongs to exactly one parked request, that no lookup hits an
entry whose fill is outstanding, and that the installed, victim and memory
copies of a size word are the newest. It also checks that credits are
conserved, that responses come in request order with the newest size and
data, that commands to one line keep request order, that each write command
takes its own write's data from the write buffer and that a writeback
carries the newest word. No slot's tag may be used by two outstanding fills
or reads, a fill's tag counting from its reservation to its install, and no
request may be given a slot whose tag a prefetch holds. The model also keeps
a list, in lookup order, of the asking lookups that rule 8 does not drop.
Each ask must take the oldest of them, and the list must be empty whenever
no prefetch waits, so each kept pair is asked for exactly once, without
delay and never after a newer one. A message that a state does not expect
(read data for a free or passed slot, read data under the tag of a pending
fill, fill data with no fill pending, a credit beyond the reset count) is an
error. So are a ready head whose replay leaves it as it was and a state with
no step left before every request has retired and the miss queue is empty.

It leaves out the lookup pipeline, the merge buffer, the tag sweep, the
pseudo-LRU order, the wait of new lookups between two replays, resets, lane
errors and response back-pressure. A line travels as one command, one read
beat and one response. Lookups, replays, fill issues and installs are single
steps that interleave freely. The RTL gives a ready fill and a ready replay
priority over new lookups, except in the cycle after a reservation or an
install, so the model allows more orders than the RTL. Entries E + 1 and E + 2
are taken modulo the four entries, and ``CTRL.prefetch_en`` is chosen for
each lookup that would ask. Every write sets its line to the size it did not
have at reset, so a lost update of a second write to one line would go
unseen. It explores about 6.6 million states.

The pipeline model (``model/pipeline.m``) follows the metadata pipeline and
the request port cycle by cycle, with the tags, pending and prefetch marks,
miss queue states, registered replay flags, merge buffer, victim register,
install register, fill stages, work-item queue, the port's hold register,
the held bits and the port's registered copies of them, and the ROB's slots.
In each cycle the environment chooses an L2 request or none (and
``CTRL.prefetch_en`` for it), a returned fill or none, whether the trimmer
takes an item, which eligible way a miss takes and which asked-for entry the
port's prefetch takes first. The trigger, the pair, the asker register and
the test against the last asking lookup follow rule 8. The wait of new
lookups after a replay start follows rule 2, including the lookup in the
compare stage behind a lone head. The model's entries stand for entries of
one set, so the first use of an entry asks for the other two. One set of two
ways is shared by three entries of two lines each. A run makes five lookups
(requests and the prefetches that they ask for) in three ROB slots, with a
miss queue of three, one merge buffer entry and a work-item queue of three.
With two slots no lookup takes the slot after a passed one, with four
lookups no parked prefetch's slot is taken again, and with a work-item queue
of two no prefetch parks while the victim register is busy. A size is
reduced to one flag per copy of a line, set while that copy holds the newest
merged size. It checks one access per macro per edge, one way per entry,
that the victim's entry and the buffered entry sit where they should, that
no merged size is lost and a read sees the newest one, that reads and writes
reach the trimmer in order and that a writeback is pushed just ahead of its
fill. It also checks that no slot's tag is used by two fills or by a fill
and a read at once, that no request is given a slot whose tag a prefetch
holds, and that every ROB update reaches its own request's slot, so a passed
slot is never completed by a lookup or a read. The list of asking lookups is
kept as in the message model, and its oldest pair must be asked for in the
first cycle in which no prefetch waits. From every reachable state, once new
lookups and prefetches stop, all accepted requests and passed slots must
retire and every parked prefetch must leave the queue within 60 cycles. It
leaves out the tag sweep, the pseudo-LRU order (any eligible way may be
taken), other sets, the port's pin register and skid buffer, read data and
beats (a read completes when the trimmer takes its item) and response
back-pressure. The ROB frees a slot at the edge after the slot completes,
several cycles earlier than the RTL. It explores about 1.2 million states.

The wait of new lookups between two replays (rule 2) is in the pipeline
model, but it only removes orders, so a copy of the model without it passes
as well. The same holds for its wait behind a lone head, and a copy without
that case passes. The rate that it restores to a parked stream is measured
by the bench run scatter and not by the models. Copies of the models with
one of the new rules undone fail as listed below (figures in
``runs/models.rst``). No bench run is aimed at these traces yet.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - Rule undone
     - Model
     - Rule
     - Trace
   * - The port does not pass over a held slot.
     - both
     - 1
     - In the message model, a read of line 0 misses and asks for entries 1
       and 2. The prefetch of entry 1 parks in slot 1, and a second read of
       line 0 parks behind the first. The first read and the prefetch
       retire, and the prefetch of entry 2 takes slot 0 and is dropped. A
       third read is then given slot 1 while the fill of entry 1 is still to
       be issued. With the allocation check taken out, the read's tag and
       the fill's tag meet instead.
   * - The held bit is cleared at the fill issue instead of the fill's return.
     - both
     - 1
     - A request is given the slot while the prefetch's fill is outstanding.
   * - A prefetch's replay after its install also completes its old slot.
     - both
     - 10
     - The request that has taken the slot is completed before its own
       lookup (pipeline), or its read data find a slot that expects none
       (message).
   * - No asker register, so a pair asked for while a prefetch waits is
       lost (the earlier rule).
     - both
     - 8
     - A read of entry 1 asks for the other two entries, and a read of
       entry 0 taken in the next cycle asks while they wait. Once the
       second prefetch has taken its slot, the second read's pair is still
       owed (pipeline). The message model has the same trace with writes.
   * - The kept pair waits for the next asking lookup and is asked for
       after that lookup's pair.
     - both
     - 8
     - The kept pair is not asked for once no prefetch waits. With that
       check taken out, a later read of entry 1 asks while the pair of the
       read of entry 0 is still kept, and its own pair goes first.
   * - The register is not cleared when its pair is asked for.
     - both
     - 8
     - The kept pair is asked for a second time once its prefetches have
       taken their slots.

Two cases of rule 8 are not reached by either model, so they are not
checked. No lookup asks while the asker register is full, and in the
pipeline model no lookup asks in the cycle in which the kept pair is asked
for. In both models the port takes no request while a prefetch waits, and
at most one lookup is between the port and the compare stage, so only one
lookup can ask between an ask and the last slot of its pair.

The models found these counterexamples while the rules were written. Each
became a rule, and each is covered by a bench run except where a gap is
noted.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 36

   * - Counterexample
     - Model
     - Rule
     - Bench run
   * - Strict acceptance-order replay, with no way eligible while any request
       is parked on its entry, deadlocks. A prefetch of entry 0 and a write
       to line 2 take both ways, a read of line 3 finds no way, and reads of
       lines 0 and 2 park behind it.
     - message
     - 3
     - ``directed`` (M1 sequence, scaled to four ways: a prefetch and three
       misses hold every way of one set, a fifth entry finds no way, and
       reads of two held entries park behind it). Gap: under rule 8 the
       sequence's first read, a miss, asks for the prefetch of entry 0 before
       the slow fills are set, so the prefetch no longer holds a way when the
       fifth entry looks up, and the run's count of one prefetch fails.
   * - A miss with no eligible way that retries only after installs waits
       forever once the last install has passed (second-review case S1).
     - both
     - 4
     - ``directed`` (R4 and S1 sequence, fills returned in reverse order)
   * - A replay that goes ahead of its entry's install reads a size word that
       has not been written.
     - message
     - 2
     - ``directed`` (R3 sequence, reads parked on an entry with a long
       fill)
   * - A fill issued while the victim register still holds a dirty victim
       loses that word.
     - message
     - 5
     - ``backpressure`` (credits at zero with dirty evictions), ``directed``
       (R5 sequence)
   * - With a write buffer that hands out its oldest sector, a write that
       passes a parked write sends the other write's data.
     - message
     - 9
     - ``directed`` (R3 sequence, writes to resident entries behind a write
       to the entry being replaced), ``random``
   * - A dirty victim read from its macro while the merge buffer holds a newer
       word loses the merged size.
     - pipeline
     - 5, 7
     - ``directed`` (R2 sequence)

Both models replay strictly in acceptance order from the head of the miss
queue, with the victim rule of rule 3. When a replay may not take a way
whose entry has a parked request, the message model finds the first
counterexample above in this form: the head waits for a victim, and its
replay repeats without progress while the only way with no fill pending
belongs to an entry on which a request is parked behind it.

Testbench
---------

The self-checking testbench (``tb/mcfe_tb.sv``) is written from this
specification and has these runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - workload
     - sequential uncompressed read and write streams across at least four
       entries each, throughput, hit latency, activity for power
   * - random (seeds 1 and 2)
     - random reads and writes of one to four sectors in a few hot entries,
       seed 2 with a long fill latency
   * - scatter
     - interleaved, scattered and sequential one-sector writes, the
       sequential ones with each fill's size word on the read lanes 200 ns
       after its command. The sequential stream fails below 0.929 sectors per
       cycle, 2% under the 0.948 derived for clean victims in `Throughput and
       reorder depth`_. Two such streams in step, each entering its next
       entry a cycle after the other, must both be prefetched and run at the
       same bound.
   * - evict
     - dirty evictions and 1 MB-strided streams (six or more entries per set)
   * - directed
     - the sequences of R1 to R5 and S1, the order of misses waiting for a
       way (with prefetches off), one line rewritten with other sizes, write
       data well ahead of and behind their requests, and a sequential
       one-sector write stream. In the M1 sequence a prefetch and three
       misses hold every way of one set, a fifth entry waits for a way, and
       reads of three held entries park behind it. The prefetch comes from a
       hit on an entry that a prefetch installed, the misses' prefetches find
       their entries present, and the last parked read fills the miss queue,
       so its own prefetches are dropped. ``PREFETCHES`` must rise by exactly
       one, and the fifth entry's fill must leave after the held ways' fills
       have returned. A waiting miss beside a free way: with one way of the
       set returned early and three held by long fills, a younger miss that
       looks up while the fifth entry waits must be filled after it.
   * - backpressure
     - ``l2_rsp_ready`` low for long stretches, credits at zero with dirty
       evictions and full-rate read returns. A read whose last beat is held
       while 100 one-sector writes follow, held for 3,000 cycles and
       released in each cycle around the head's return to its slot, and the
       same with two two-sector reads. A held read with writes and completed
       one-sector reads behind it, released and followed by a lap of writes
   * - core_reset
     - core reset alone in mid-traffic with the rx clocks paused and
       restarted, a reset in a write burst, a request in the first ready
       cycle. Lane release with both rx clocks stopped through the reset and
       started at eight phases of each lane, and with the reset released
       within 5 ps of an rx edge, the port and ``STATUS`` watched throughout.
       An access waiting at every port through a reset in mid-traffic and
       taken in its first cycle, and register accesses at the assertion.
       Three misses in consecutive lookups to each of the 64 empty sets after
       a reset (prefetches off), each entry filled exactly once.
   * - cfg_reset
     - cfg reset alone with AXI accesses in flight, an AXI read or write in
       the first cycle after release
   * - rx_phase
     - rx clocks at other phases and slightly longer periods
   * - lane_errors
     - tag mismatch, unknown tags, FIFO overflow on each lane, each overflow
       followed by a core reset. Each lane 2 ns behind the other in full-rate
       read streams, with the captures on and off ``core_clk`` edges, and
       past the lag 3 ns (captures on ``core_clk`` edges), 5 ns and 10 ns
       behind, each ending in the leading lane's overflow flag or with every
       read returned.
   * - registers
     - registers, counters, byte strobes, unmapped addresses, W1C
   * - reorder_depth
     - sequential uncompressed reads at round trips of 248 and 256 ns with
       prefetches on and 256 ns with them off, each within 0.005 of the rate
       derived in `Throughput and reorder depth`_. It runs in
       ``make reorder-depth``, one of the checks of ``make signoff``, and is
       not in the sign-off's list of runs.

Each run prints ``BENCH PASS`` only when all its checks passed.

A second bench (``tests/status_w1c_tb.sv``) drives the ports alone. Lane 0
gets 16 unrequested beats while lane 1 is idle, so its FIFO fills and
overflows, and lane 1 then gets 28, of which the first pair with the beats
held in lane 0 and the rest overflow lane 1. ``STATUS`` must read each flag
as it is set. Writes of ones with the strobes 0010, 0100, 1000, 1110 and 0000,
and a write of ``FFFFFF00`` with all four strobes, must leave both flags set.
A write of 2 and then of 1 with strobe 0001 must clear each flag alone. The
sign-off's coverage and mutant checks run it beside the main bench, except at
a release, and ``make status-w1c`` runs it in the four-state simulator.

Open points
===========

The plan left these points open, and this specification settles them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Rule
   * - Duty cycle of ``core_clk``
     - High time between 48% and 52% at the pin. The write-lane offset D - C
       narrows from -112 to +90 ps to -92 to +70 ps.
   * - L2 on a core reset
     - Accepted requests and unsent write beats are abandoned on both sides.
       The L2 must not send the rest of a burst after the reset.
   * - Miss with no victim way
     - It retries whenever it is the head of the miss queue and a way of its
       set has no fill pending. No younger miss or prefetch takes a way of
       that set ahead of it (rule 4).
   * - Victim with parked requests
     - A new miss can't take a way whose entry has a parked request, but the
       head of the queue can, and the younger requests on that entry miss
       again when they replay (rule 3).
   * - Entry being evicted
     - The fill issue rewrites the victim's tag word, so the evicted entry
       simply misses. Its refill waits for the victim register, which frees
       only when the writeback has left (rule 5).
   * - Order of writes
     - Writes enter the trimmer in acceptance order, because the write buffer
       hands out its oldest sector (rule 9).
   * - Reset assertion
     - Assertion passes through two timed flops of each domain before it
       reaches synchronously reset flops.
   * - Compressed streams
     - One-sector reads are limited to 64 slots per round trip. With the
       prefetch at line offset 64, sequential one-sector writes ran at 0.313
       sectors per cycle in the bench run scatter (commit ``f358b9e``),
       because a prefetch held its ROB slot until its install and stopped
       the slot supply for a fill round trip, and because a parked stream
       never drained. This changes the
       metadata cache's ordering. A prefetch is asked for at an entry's first
       use and runs two entries ahead (rule 8), it gives back its ROB slot at
       its lookup and holds only the slot's tag until its install (rules 1
       and 10), and new lookups wait between two replays (rule 2). A
       sequential one-sector write stream then runs at 0.948 sectors per
       cycle (0.941 with dirty victims) while the fill round trip stays
       under about 250 cycles (see `Throughput and reorder depth`_).
   * - Base of the metadata region
     - A new ``META_BASE`` applies to commands issued after its write
       completes. Software changes it only while the block is idle.
