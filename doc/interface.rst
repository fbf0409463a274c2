========================
Mansfield-MCFE interface
========================

The block has four neighbours. The L2 slice to the north sends line requests
and write data and takes responses. The scheduler and PHY to the south take
sector commands with their write data and return read data on two forwarded
lanes. Software reaches the registers over AXI4-Lite on the west edge, where
the clocks, resets and scan ports also enter. Every port except the clocks,
resets, scan ports, read lanes and ``l2_rsp_ready`` is registered at the pin.
The read lanes go straight to their capture flops, and ``l2_rsp_ready`` acts
in the cycle it arrives.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 7 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - 1.0 GHz, master clock
   * - ``cfg_clk``
     - 1
     - in
     -
     - west
     - 500 MHz, rising edges aligned with ``core_clk``, any duty cycle
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - west
     - AXI handshake reset, active low
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - test clocks selected, synchronized resets held released
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - west
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - ``core_clk``
     - west
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``core_clk``
     - west
     - chain outputs (0 until the chains are stitched)
   * - ``l2_req_valid``
     - 1
     - in
     - ``core_clk``
     - north
     - request valid
   * - ``l2_req_ready``
     - 1
     - out
     - ``core_clk``
     - north
     - request ready
   * - ``l2_req_addr``
     - 40
     - in
     - ``core_clk``
     - north
     - line index (line of 128 bytes)
   * - ``l2_req_id``
     - 8
     - in
     - ``core_clk``
     - north
     - request identifier, returned with the response
   * - ``l2_req_write``
     - 1
     - in
     - ``core_clk``
     - north
     - 1 for a write, 0 for a read
   * - ``l2_req_size``
     - 2
     - in
     - ``core_clk``
     - north
     - write size, sectors less one (ignored for a read)
   * - ``l2_wdat_valid``
     - 1
     - in
     - ``core_clk``
     - north
     - write beat valid
   * - ``l2_wdat_ready``
     - 1
     - out
     - ``core_clk``
     - north
     - write beat ready
   * - ``l2_wdat_data``
     - 256
     - in
     - ``core_clk``
     - north
     - one sector
   * - ``l2_rsp_valid``
     - 1
     - out
     - ``core_clk``
     - north
     - response beat valid
   * - ``l2_rsp_ready``
     - 1
     - in
     - ``core_clk``
     - north
     - response beat ready, used in the same cycle (not registered)
   * - ``l2_rsp_data``
     - 256
     - out
     - ``core_clk``
     - north
     - one sector
   * - ``l2_rsp_id``
     - 8
     - out
     - ``core_clk``
     - north
     - identifier of the read
   * - ``l2_rsp_size``
     - 2
     - out
     - ``core_clk``
     - north
     - stored size of the line, sectors less one
   * - ``l2_rsp_last``
     - 1
     - out
     - ``core_clk``
     - north
     - last beat of the line
   * - ``sch_cmd_valid``
     - 1
     - out
     - ``core_clk``
     - south
     - command valid (no ready, paced by credits)
   * - ``sch_cmd_write``
     - 1
     - out
     - ``core_clk``
     - south
     - 1 for a write command
   * - ``sch_cmd_meta``
     - 1
     - out
     - ``core_clk``
     - south
     - 1 for a metadata command
   * - ``sch_cmd_addr``
     - 42
     - out
     - ``core_clk``
     - south
     - sector address
   * - ``sch_cmd_tag``
     - 8
     - out
     - ``core_clk``
     - south
     - sector tag ``{slot[5:0], sector[1:0]}``
   * - ``sch_credit``
     - 1
     - in
     - ``core_clk``
     - south
     - one-cycle pulse returning one command slot
   * - ``rx_clk0``, ``rx_clk1``
     - 1
     - in
     -
     - south
     - forwarded read clock of lane N, 1.0 GHz, asynchronous
   * - ``rx0_valid``, ``rx1_valid``
     - 1
     - in
     - ``rx_clkN``
     - south
     - read beat valid
   * - ``rx0_tag``, ``rx1_tag``
     - 8
     - in
     - ``rx_clkN``
     - south
     - sector tag of the beat
   * - ``rx0_data``, ``rx1_data``
     - 128
     - in
     - ``rx_clkN``
     - south
     - sector bits [127:0] on lane 0, [255:128] on lane 1
   * - ``tx_fclk0``, ``tx_fclk1``
     - 1
     - out
     -
     - south
     - forwarded write clock of lane N, ``core_clk`` inverted
   * - ``tx0_valid``, ``tx1_valid``
     - 1
     - out
     - ``tx_fclkN``
     - south
     - write beat valid
   * - ``tx0_tag``, ``tx1_tag``
     - 8
     - out
     - ``tx_fclkN``
     - south
     - tag of the write command sent in the same cycle
   * - ``tx0_data``, ``tx1_data``
     - 128
     - out
     - ``tx_fclkN``
     - south
     - sector bits [127:0] on lane 0, [255:128] on lane 1
   * - ``axi_awvalid``, ``axi_awready``
     - 1
     - in, out
     - ``cfg_clk``
     - west
     - write address handshake
   * - ``axi_awaddr``
     - 12
     - in
     - ``cfg_clk``
     - west
     - write byte address
   * - ``axi_awprot``
     - 3
     - in
     - ``cfg_clk``
     - west
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - 1
     - in, out
     - ``cfg_clk``
     - west
     - write data handshake
   * - ``axi_wdata``
     - 32
     - in
     - ``cfg_clk``
     - west
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - ``cfg_clk``
     - west
     - byte enables
   * - ``axi_bvalid``, ``axi_bready``
     - 1
     - out, in
     - ``cfg_clk``
     - west
     - write response handshake
   * - ``axi_bresp``
     - 2
     - out
     - ``cfg_clk``
     - west
     - always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - 1
     - in, out
     - ``cfg_clk``
     - west
     - read address handshake
   * - ``axi_araddr``
     - 12
     - in
     - ``cfg_clk``
     - west
     - read byte address
   * - ``axi_arprot``
     - 3
     - in
     - ``cfg_clk``
     - west
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - 1
     - out, in
     - ``cfg_clk``
     - west
     - read data handshake
   * - ``axi_rdata``
     - 32
     - out
     - ``cfg_clk``
     - west
     - read data
   * - ``axi_rresp``
     - 2
     - out
     - ``cfg_clk``
     - west
     - always OKAY (0)

Valid and ready
===============

The L2 ports and the AXI4-Lite channels use valid and ready. A transfer takes
place at a rising clock edge at which both are high. A source that raises
valid holds it, with its payload stable, until the transfer. Valid must not
wait for ready. The block's readies and valids come from flops. The one
input that acts in the cycle it arrives is ``l2_rsp_ready``, which enables the
response output register directly, because a registered copy would hold a
beat too long at one beat per cycle. Its 500 ps input delay covers that path. The one exception to
holding valid is a core reset, after which the L2 drops the transfers it had
offered (see `Resets at the ports`_).

The scheduler command port has no ready. A command is sent only while the
block holds a credit. The read lanes have no ready either, and a beat is
taken at each rising edge of ``rx_clkN`` with ``rxN_valid`` high.

L2 requests and write data
==========================

A read needs ``l2_req_addr`` and ``l2_req_id``. A write also gives
``l2_req_size``, the number of sectors less one. The write sends size + 1
beats on ``l2_wdat``, sectors 0 to size of the line in order, and the beats of
successive writes follow the order of their requests. A beat may arrive
before, with or after its request. The L2 must send a write's beats without
waiting for a later request to be accepted or for any response.

``l2_req_ready`` is low while the core logic is in reset, until both lanes
have left reset and the tag sweep is done, and while the skid buffer or the
ROB is full. A read's slot is freed when its last beat leaves the ROB macros
for the 2-beat skid and the output register. While the L2 holds a beat, the
slot of the first read whose last beat is still in the macros and every slot
behind it stay taken, so the port stops accepting once the ROB is full, and it
accepts again once the L2 takes beats. Prefetches take ROB slots as well, and a
slot whose tag an outstanding prefetch fill carries is passed over until the
fill has returned. A prefetch and a passed slot are complete when they enter
the ROB, but slots are freed in slot order, so behind outstanding reads each
of them keeps its slot until the older reads have retired, as a read does.
``l2_wdat_ready`` is low in reset and while the write buffer has no free
sector (it holds 128, and the sector read ahead for the next write command is
held beside them).

A write of size s writes sectors 0 to s of the line and sets the line's
stored size to s. Sectors above s are left as they were and are no longer
read.

L2 responses
============

Every request gets exactly one response, in request order. Only reads produce
beats. A read returns size + 1 beats, where size is the line's stored size.
Beat k carries sector k, ``l2_rsp_id`` is the request's identifier,
``l2_rsp_size`` is the stored size, and ``l2_rsp_last`` is high on the last
beat. Writes and prefetches give no beat. While ``l2_rsp_valid`` is high and
``l2_rsp_ready`` low, all ``l2_rsp_*`` outputs are held.

The initial sizes come from the metadata region in channel memory.

Scheduler commands and credits
==============================

At most one command leaves per cycle, and only with a credit. The credit
count is 16 after reset. Each command uses one credit, and each cycle with
``sch_credit`` high returns one. One credit covers a write command and its
data beat, which leave in the same cycle. The scheduler must not return
more credits than it has received commands. The count can be read in the
``CREDITS`` register.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 28 20 20

   * - Command
     - write
     - meta
     - ``sch_cmd_addr``
     - ``sch_cmd_tag``
     - Write lanes
   * - data read
     - 0
     - 0
     - ``{line[39:0], sector[1:0]}``
     - ``{slot, sector}``
     - ``txN_valid`` = 0
   * - data write
     - 1
     - 0
     - ``{line[39:0], sector[1:0]}``
     - ``{slot, sector}``
     - the sector, same tag
   * - metadata fill
     - 0
     - 1
     - ``meta_base + entry``
     - ``{slot, 0}`` of the request or prefetch that started it
     - ``txN_valid`` = 0
   * - metadata writeback
     - 1
     - 1
     - ``meta_base + victim entry``
     - tag of the fill that evicts it
     - the victim's size word, same tag

A read of stored size s issues s + 1 read commands for sectors 0 to s. A write
of size s issues s + 1 write commands. A writeback always leaves before the
fill that evicts its entry. While ``CTRL.prefetch_en`` is set, the request
that first uses an entry E also starts fills of entries E + 1 and E + 2
(entry numbers wrap at 2^33), unless they are present, already asked for or
cannot be taken (see `Meeting requests`_). Such a fill carries the tag of its prefetch's slot,
and no data read of that slot is issued until the fill has returned. The
entry is ``addr[39:7]`` of the line index, and ``meta_base`` is the 42-bit
base in ``META_BASE_HI`` and ``META_BASE_LO``.

Commands to one sector address leave in the order their requests were
accepted, and the scheduler must keep that order. Commands to different
addresses may be served in any order.

Read lanes
==========

A beat is captured at a rising edge of ``rx_clkN`` while ``rxN_valid`` is
high. Lane 0 carries bits [127:0] of a sector and lane 1 bits [255:128], and
both halves carry the same tag. The k-th beat of lane 0 and the k-th beat of
lane 1 are the two halves of one sector, because the lane join pops both lane
FIFOs together. A data read's beat carries the sector's data. A fill's beat
carries the 256-bit size word of the entry, with the field of line offset k
in bits [2k+1:2k].

Sectors may return in any order, within a line and across lines. Each lane
FIFO holds 8 beats, and one more in its output register, and has no ready.
A beat that finds its FIFO full is lost and sets the lane's sticky overflow
flag (``STATUS``). Beats answer commands,
of which at most one leaves per ``core_clk`` cycle, and the join pops a pair
in every cycle that both FIFOs hold one. The two lanes must run at the same
frequency, and a lane's beat must arrive at most 2 ns after the matching beat
of the other lane. An overflow therefore means that the lanes drifted apart
or that the PHY sent beats that were not requested.

Write lanes
===========

``tx_fclkN`` is ``core_clk`` inverted and forwarded. ``txN_valid``, ``txN_tag``
and ``txN_data`` are launched by the rising edge of ``core_clk`` in which the
write command leaves. The PHY samples them at the rising edge of
``tx_fclkN`` half a cycle later. ``txN_valid`` is high only in a cycle with a
data write or metadata writeback command.

Registers
=========

The registers are reached through AXI4-Lite with a 12-bit byte address and
32-bit data, word aligned. The handshake runs on ``cfg_clk``, and the
registers and counters sit on ``core_clk``.

The block takes one write and one read at a time. ``axi_awvalid`` and
``axi_wvalid`` may come in either order or together. ``axi_bvalid`` rises 3
``cfg_clk`` cycles (6 ns) after the edge at which the later of the address
and the data is accepted, and the register has been written by then.
``axi_rvalid`` rises 3 ``cfg_clk`` cycles after the edge at which the read
address is accepted, with the value at the time of the access. A new address
is accepted only once the previous response of its direction has been taken.
Responses are always OKAY, and ``axi_awprot`` and ``axi_arprot`` are ignored.
Byte enables apply to all writable fields. The W1C bits of ``STATUS`` lie in
byte 0 and are cleared only when ``axi_wstrb[0]`` is set. Unmapped addresses
read 0 and ignore writes. Writes to RO fields are ignored, and unused bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434645
     - block identifier ("MCFE" in ASCII)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``prefetch_en``, prefetch of the next two entries
   * - 0x008
     - ``META_BASE_LO``
     - RW
     - 0
     - [31:0] ``meta_base[31:0]``
   * - 0x00C
     - ``META_BASE_HI``
     - RW
     - 0
     - [9:0] ``meta_base[41:32]``
   * - 0x010
     - ``STATUS``
     - W1C, RO
     - 0
     - see below
   * - 0x014
     - ``CREDITS``
     - RO
     - 16
     - [4:0] current credit count: the trimmer's count a cycle late, which
       drops as a command reaches the pins and rises two cycles after a
       ``sch_credit`` pulse
   * - 0x020
     - ``READS``
     - RO
     - 0
     - read requests accepted
   * - 0x024
     - ``WRITES``
     - RO
     - 0
     - write requests accepted
   * - 0x028
     - ``HITS``
     - RO
     - 0
     - first lookups of a request that hit (replays not counted)
   * - 0x02C
     - ``MISSES``
     - RO
     - 0
     - first lookups of a request that parked
   * - 0x030
     - ``FILLS``
     - RO
     - 0
     - metadata fill commands issued, prefetch fills included
   * - 0x034
     - ``WRITEBACKS``
     - RO
     - 0
     - metadata writeback commands issued
   * - 0x038
     - ``PREFETCHES``
     - RO
     - 0
     - prefetches whose fill was issued, one for each metadata fill that a
       prefetch started (dropped prefetches are not counted)
   * - 0x03C
     - ``TAG_MISMATCH``
     - RO
     - 0
     - beat pairs dropped because the lane tags differ
   * - 0x040
     - ``UNKNOWN_TAG``
     - RO
     - 0
     - beat pairs dropped because their tag is not outstanding
   * - 0x044
     - ``RSP_BEATS``
     - RO
     - 0
     - response beats sent

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - ``lane0_overflow``
     - W1C
     - a lane 0 beat was lost on a full FIFO
   * - 1
     - ``lane1_overflow``
     - W1C
     - a lane 1 beat was lost on a full FIFO
   * - 2
     - ``ready``
     - RO
     - request port open (both lanes released, sweep done)
   * - 3
     - ``lane0_released``
     - RO
     - lane 0 has left reset
   * - 4
     - ``lane1_released``
     - RO
     - lane 1 has left reset

The counters are 32 bits wide, wrap at 2^32, count in ``core_clk`` and are
cleared only by a core reset. An overflow in the same cycle as a write that
clears its flag leaves the flag set. A core reset returns every register to
its reset value, ``CTRL`` and ``META_BASE`` included. A cfg reset by itself
writes no register.

Resets at the ports
===================

Each reset passes through a synchronizer and two timed flops of the domain's
clock. Each reset reaches its domain's flops at the third rising edge of the
domain's clock after the assertion, or at the fourth when the assertion falls
close to an edge, and until then the ports act as before the reset. Each reset
must be held low for at least four cycles of each clock in its domain. The
table gives the ports from that edge until the domain's logic leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During core reset
     - During cfg reset
   * - ``l2_req_ready``, ``l2_wdat_ready``
     - low
     - unaffected
   * - ``l2_rsp_valid``, ``sch_cmd_valid``, ``txN_valid``
     - low
     - unaffected
   * - read lanes
     - beats dropped
     - unaffected
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low
     - low
   * - ``axi_bvalid``, ``axi_rvalid``
     - a response still owed is given, before or after the reset ends
     - low

After a core reset ``l2_req_ready`` rises once both lanes have left reset and
the 64-cycle tag sweep is done. ``STATUS.ready`` shows the same state. A
request presented in the first cycle with ``l2_req_ready`` high is accepted. The credit count is
16 again, and the registers and counters have their reset values.

A core reset abandons the accepted requests, which get no response, and
empties the write buffer. The L2 must abandon them too, drop the unsent beats
of accepted writes and not send the rest of a burst after the reset. An AXI
access in progress at a core reset gets its OKAY response, and its effect is
undone by the reset. A read answered during the reset returns either the old
value or 0. An access accepted in the first ``cfg_clk`` cycle of a core
reset, before the AXI readies have fallen, is answered OKAY with no effect,
and such a read returns 0. The readies rise again within two ``cfg_clk``
cycles after the core logic leaves reset.

A cfg reset abandons an AXI transaction in progress without a response. An
access that the AXI side had already handed to the registers still takes
effect, so a write accepted before the reset may or may not change its
register. The reset itself writes no register, changes no counter and does
not disturb L2 or scheduler traffic. After the release, the AXI readies rise
once any handed-over access has completed, and an access presented when they
first rise is accepted and completed normally.

Meeting requests
================

This table gives, for each place where requests can meet on one address or
resource, the outcome seen at the ports, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two requests to the same line
     - Served in acceptance order. A read sees the size and data of all
       earlier writes to the line and of no later one.
   * - Requests to different lines of one entry
     - Served in acceptance order at the metadata. Their commands keep
       acceptance order only where they share a sector address.
   * - Writes to different entries
     - Their commands leave in acceptance order. A write waits behind an
       older write that missed, even one to another entry, because the write
       buffer hands out sectors in arrival order. Reads may pass requests of
       other entries that wait for a fill.
   * - Request to an entry that is being evicted
     - The entry is absent from the moment its replacement fill is issued,
       so the request misses and waits. Its own fill leaves only after the
       evicted entry's writeback has left, so the fill returns the
       written-back word. Only latency changes.
   * - Requests to more than four entries of one set
     - All complete. A miss that finds no eligible way waits, and the oldest
       waiting miss of the set takes the next way that becomes eligible. Only
       latency changes.
   * - Fill against hits
     - An install has priority over all other access to the macros. A lookup
       in the same cycle is delayed. Hits on other ways return the
       same results as without the fill.
   * - Writeback and fill of the same entry
     - The writeback is issued before any later fill of that entry, and both
       use the sector address ``meta_base + entry``. The scheduler keeps their
       order, and the fill returns the written-back word.
   * - Prefetch against a demand miss to the same entry
     - Whichever looks up first issues the single fill, and the other waits
       for it (a demand request) or is dropped (a prefetch). Only the
       ``FILLS`` and ``PREFETCHES`` counters and the latency show which.
   * - Prefetch against a busy cache
     - A prefetch is dropped, with no fill and no beat, when its entry is
       present or has a parked request, when the miss queue is full, when its
       set has a miss waiting for a way or when no way of its set can be
       taken. A pair of prefetches asked for while an earlier one still waits
       for its slot is made once that one has its slot. Only one such pair
       waits, and a further pair asked for meanwhile is not made. An entry
       that the previous asking request already asked for is not asked for
       again. The ``PREFETCHES``, ``FILLS``, ``HITS`` and ``MISSES`` counters
       and the latency change, because a request to an entry whose prefetch
       was dropped or not made misses where it would have hit.
   * - Write data against its request
     - The order is free. A write's commands leave once its request has been
       looked up and all its beats are in the write buffer.
   * - Read data arriving for a slot
     - Sectors of one line and of different lines may arrive in any order.
       A read's beats leave in sector order once all its sectors have arrived and
       all older slots have retired.
   * - Fill data arriving
     - The fill is installed as soon as the pair leaves the lane join and
       waits for neither a credit nor the ROB.
   * - Credits at zero
     - Commands stop, and the read lanes and fills go on. Nothing is lost.
   * - Credit pulse and command in one cycle
     - Both count. The count stays between 0 and 16.
   * - Back-pressure on the response port
     - The beat is held. Requests are accepted until the ROB's 64 slots are
       taken, prefetches and passed slots included, and read data keep
       arriving into their slots. Nothing is lost.
   * - Lane tag mismatch
     - The pair is dropped and counted in ``TAG_MISMATCH``. The block does not
       realign the lanes, so after a lost beat the later pairs keep
       mismatching, and their reads never complete, until a core reset.
   * - Unknown tag
     - A pair whose tag names no read sector outstanding and no pending fill
       is dropped and counted in ``UNKNOWN_TAG``. A second beat for a sector
       that has arrived is such a pair.
   * - FIFO overflow
     - The beat is lost and the lane's overflow flag is set until cleared.
       The read it belonged to does not complete, and the port stays blocked
       until a core reset.
   * - Core reset against traffic
     - See `Resets at the ports`_.
   * - cfg reset against traffic
     - Traffic is undisturbed.
   * - ``META_BASE`` written while fills are outstanding
     - The new base applies to metadata commands issued after the write
       completes (``axi_bvalid``), writebacks of entries filled from the old
       region included. Software must change it only while the block is idle.
       The block has no flush, and the only state with no dirty metadata is
       after a core reset and before the first write request.
   * - ``CTRL.prefetch_en`` written during traffic
     - Applies to lookups after the write completes. Only rates and counters
       change.
   * - ``STATUS`` W1C against a new overflow
     - The flag stays set.
   * - Counter read during traffic
     - Returns the value at some cycle between the acceptance of the read and
       its response.

Interface timing sheet
======================

This section gives the scheduler and PHY owner what the block needs and
delivers at the south edge. All figures are at the pins.

Pin order
---------

The south edge carries, from west to east, the lane 0 group, the command
group and the lane 1 group, all on M5 at the die edge. Within a lane group the
read and write bits alternate in the PHY's DQ order, with the lane's clocks at
its middle, at a pitch of 0.672 um. The command group has a pitch of about
0.8 um. Positions are measured from the west edge of a copy that is not
mirrored. In a copy that the top mirrors (see the integration notes) the order
along the edge is reversed and each position is 418.554 um less the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Group
     - Pins, west to east
     - x (um)
   * - lane 0
     - ``rx0_data[k]`` and ``tx0_data[k]`` alternating, k = 0 to 63
     - 2.508 to 87.852
   * -
     - ``rx0_valid``, ``tx0_valid``
     - 88.524, 89.196
   * -
     - ``rx0_tag[k]`` and ``tx0_tag[k]`` alternating, k = 0 to 3
     - 89.868 to 94.572
   * -
     - ``rx_clk0``, ``tx_fclk0``
     - 95.244, 95.916
   * -
     - ``rx0_tag[k]`` and ``tx0_tag[k]`` alternating, k = 4 to 7
     - 96.588 to 101.292
   * -
     - ``rx0_data[k]`` and ``tx0_data[k]`` alternating, k = 64 to 127
     - 101.964 to 187.356
   * - commands
     - ``sch_cmd_valid``, ``sch_cmd_write``, ``sch_cmd_meta``,
       ``sch_cmd_tag[0]`` to ``sch_cmd_tag[7]``, ``sch_credit``,
       ``sch_cmd_addr[0]`` to ``sch_cmd_addr[41]``
     - 188.076 to 230.460
   * - lane 1
     - as lane 0, with ``rx1_*``, ``tx1_*``, ``rx_clk1`` and ``tx_fclk1``
     - 231.228 to 416.076, clocks at 323.964 and 324.636

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement or behaviour
   * - read data window
     - ``rxN_valid``, ``rxN_tag`` and ``rxN_data`` valid from 350 ps before to
       350 ps after each rising edge of ``rx_clkN``
   * - ``rx_clkN``
     - 1.0 GHz, asynchronous to ``core_clk`` and to the other lane. It must
       run through a core reset and after it, because each lane leaves reset
       on its own clock.
   * - lane alignment
     - both lanes deliver the same sequence of sector tags at the same
       frequency, and each beat of one lane arrives at most 2 ns after the
       matching beat of the other
   * - write data window
     - ``txN_valid``, ``txN_tag`` and ``txN_data`` valid from 380 ps before to
       380 ps after each rising edge of ``tx_fclkN``. They are launched by the
       rising edge of ``core_clk`` at which the write command leaves, and the
       PHY samples them at the next rising edge of ``tx_fclkN``, half a cycle
       later. The offset between the forwarded clock and every data pin is
       held within 100 ps either way at SS and FF, and the lane table gives
       the measured range.
   * - ``tx_fclkN``
     - ``core_clk`` inverted at the middle of the lane and driven straight to
       its pin. It runs whenever ``core_clk`` runs, in reset and in shift as
       well, and its high time is the low time of ``core_clk``. Its delay
       from the ``core_clk`` pin is the write lanes' insertion in the lane
       table.
   * - ``core_clk`` duty cycle
     - high time 48% to 52% at the block's pin, which the write window
       depends on
   * - command outputs
     - ``sch_cmd_*`` valid 400 ps before the next ``core_clk`` edge (output
       delay 400 ps against the mean clock arrival at the port registers).
       ``sch_cmd_write``, ``sch_cmd_meta``, ``sch_cmd_addr`` and
       ``sch_cmd_tag`` are not reset and carry meaning only with
       ``sch_cmd_valid``.
   * - write command and data
     - A write command and its data beat leave at the same ``core_clk`` edge,
       with the same tag on ``sch_cmd_tag``, ``tx0_tag`` and ``tx1_tag``.
       ``txN_tag`` and ``txN_data`` are not reset and hold their last value
       while ``txN_valid`` is low, except that they can take one more sector
       at the edge at which a core reset takes hold.
   * - credit input
     - ``sch_credit`` arrives at most 400 ps after the ``core_clk`` edge
       (input delay 400 ps)
   * - credits
     - 16 command slots after reset, one pulse per slot freed. A credit
       returned in cycle c can be used by a command on the pins in cycle
       c + 3.
   * - order
     - commands to one sector address served in issue order, others free
   * - reset
     - the scheduler and PHY are reset with ``core_rst_n``. No read data for
       a command issued before the reset arrives after it, and no credit for
       such a command is returned after it. From the edge at which the reset
       takes hold (`Resets at the ports`_) ``sch_cmd_valid`` and
       ``txN_valid`` are low and read beats are dropped, and ``tx_fclkN``
       keeps running. Each lane leaves reset on its own
       ``rx_clkN``, and no command leaves before ``l2_req_ready`` has risen,
       which waits for both lanes. The credit count is then 16. A cfg reset
       has no effect at the south edge.
   * - lane FIFO overflow
     - A beat that finds its lane's 8-beat FIFO full is lost, and
       ``STATUS.laneN_overflow`` is set until software clears it. The lanes
       are then out of step. The read of the lost beat never completes, later
       pairs carry different tags on the two lanes and are dropped and
       counted in ``TAG_MISMATCH``, and responses stop at that read, so the
       L2 ports stay blocked. Only a core reset, with the scheduler and PHY
       reset with it, recovers. The block has no interrupt output.
   * - round trip
     - Without prefetches, 64 slots hold full rate for uncompressed lines
       while the read round trip at the L2 ports stays at or under 256 ns.
       With prefetches on, uncompressed reads run at 0.998 sectors per cycle
       (full rate less the fill commands) up to 252 ns, 0.996 at 253 ns,
       0.994 at 254 ns, 0.990 at 255 ns and 0.992 at 256 ns (see the
       specification, Throughput and reorder depth).
       The block's own share
       (lookup, command, capture and retire) is to be measured. Of that
       share, a read that hits has its first command on the pins 4
       ``core_clk`` cycles after its acceptance (bench run workload in
       ``make signoff`` at commit ``3e3d927``), a read
       beat reaches the lane join 4 to 6 ``core_clk`` cycles after its
       ``rx_clkN`` edge, and a response beat reaches the pins 4 cycles after
       its launch from the retire loop. A sequential stream of one-sector
       writes keeps its rate of 0.948 sectors per cycle (0.941 when each
       new entry evicts a dirty one) while the metadata
       fill round trip, from the fill command to its beat at the read lane
       pins, stays under about 250 ns (see the specification, Throughput and
       reorder depth).

The lanes may lag each other by up to 2 ns; the lane FIFOs absorb that lag in
a continuous stream (specification, Read lanes and lane join). The bench run
``lane_errors`` drives full-rate reads with either lane 2 ns behind, with the
lanes' captures 0.40, 0.75 and 1.00 ns after ``core_clk``, and every read
returns (reads at 1.000 sectors per cycle). Past the lag the leading lane's
FIFO overflows: at 3 ns with the rx edges on ``core_clk`` edges, and at 5 and
10 ns, the run sees the leading lane's overflow flag in ``STATUS``, pairs that
mismatch in ``TAG_MISMATCH`` and reads that never complete until a core reset,
after which traffic runs again.

The lane table below gives, for each lane at SS and FF, the clock skew and
insertion over the lane's flops, the forwarded clock to data offset of the
write lanes and the worst setup and hold slack against each window, from the
final layout's extracted wires. It is written by ``scripts/check_targets.tcl``
(``make targets``) and copied here from the run named in its first line.

.. include:: lane_timing.rst
