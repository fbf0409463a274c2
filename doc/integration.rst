==========================
Mansfield-MCFE integration
==========================

The die carries 24 copies of the block, one for each x16 channel. Each copy
sits between its channel's L2 slice to the north and its scheduler and PHY to
the south, and exchanges no signal with the other copies. A copy is taken into
the top as a hard macro from the hand-off views that ``make handoff`` writes
to ``build/flow/handoff/``: GDS, abstract LEF, Liberty at SS and FF, netlist,
SPEF and SDC. The ports and their timing are specified in the interface
specification (``interface.rst``), and the design in the specification
(``plan.rst``). The block is not signed off yet, and the README gives its
state.

Outline and edges
=================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Die
     - 418.554 x 83.700 um (5:1)
   * - Core
     - 414.234 x 79.380 um, 2.16 um inside each die edge
   * - Routing
     - M1 to M7. M8 and M9 are left to the top.
   * - Supply pins
     - ``VDD`` and ``VSS``, the block's M7 straps across the core height
   * - Signal pins
     - M5 on the north and south edges, M4 on the west edge, each 24 nm wide
       and 84 nm deep at the die edge

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 10 40

   * - Edge
     - Neighbour
     - Pins
     - Layer
     - Contents
   * - north
     - L2 slice
     - 580
     - M5
     - L2 ports, data bits above their columns, control at the centre
   * - south
     - scheduler and PHY
     - 606
     - M5
     - lane 0 group, commands and credits, lane 1 group (west to east)
   * - west
     - routing channel
     - 150
     - M4
     - AXI4-Lite (112), clocks and resets (4), scan (34)
   * - east
     - next copy
     - none
     -
     -

The pin order of the south edge and the positions of the lane clocks are
given in the interface timing sheet. The clock and reset pins on the west edge
lie near mid-height (``core_rst_n``, ``core_clk``, ``cfg_rst_n`` and
``cfg_clk`` at 48.444, 48.972, 49.500 and 50.076 um above the south edge), and
the scan pins near the south end, with ``scan_en`` and ``scan_mode`` at
19.356 and 19.884 um. These positions are read from the final layout of
``make signoff`` at commit ``3e3d927`` and follow from the frozen outline.

Placement in a row
------------------

The copies stand side by side in pairs. The western copy of each pair is
mirrored about its vertical axis (MY), so that the west edges of a pair face
each other across a routing channel, and the east edges of neighbouring pairs
abut with no gap. Mirroring keeps the height of every pin and of every power
feed point, so the two copies of a pair have their clock pins at the same
height, and one driver midway across the channel serves both with equal
wires. The kit's core site is symmetric about Y, and the macros stay in R0 or
MY.

Mirroring reverses the order of the north and south pins, so a mirrored copy
has lane 1 and data bits [255:128] to the west. The L2 slice and the PHY of a
mirrored channel must be mirrored with it, or the top must reorder their
buses.

The channel carries the west pins of both copies, 300 nets, along its length
to the end where the top's AXI4-Lite fabric, clocks, resets and test control
arrive. Its vertical layers M5 and M7 give 20.8 + 15.6 = 36.5 tracks per um
(pitches of 0.048 and 0.064 um). With half of them used, the 300 nets need
about 17 um. The channel is therefore 20 um wide, which leaves room for the
wide spacing of the four clock nets and for the repeaters or clock drivers
that the top places there. A row of all 24 copies is 12 x (2 x 418.554 + 20)
= 10,285 um long.

Keep-outs
---------

The block owns M1 to M7 over its whole outline, and its abstract view blocks
these layers there. The top keeps its own shapes on M1 to M7 outside the
outline and at least the layer's minimum spacing away from it, except for the
wires that land on the pins, which reach each pin straight from outside on
the pin's layer. M8 and M9 over the block are free for the top, but its M8
supply straps must cross the block as given under `Power`_.

In the final layout of ``make signoff`` at commit ``3e3d927`` the block has
no shape within about 2 um of its east edge, so two east edges abut with no
further spacing. Along the north and south edges the block's own wires run
close to the outline (centre lines 80 nm inside the south edge on M2 to M7,
and 0.6 um inside the north edge), and along the west edge only the wires to
the pins enter the 2.16 um margin. The cells stay inside the core.

Power
=====

The block's top supply layer is M7. Its straps are 0.544 um wide, run across
the core height and repeat every 10.8 um for each net. The top feeds them from
its M8 straps, which the drop analysis takes as running east to west over the
block, VDD and VSS alternating every 10 um, so that each net has an M8 strap
every 20 um. The top places a via stack from M8 to M7 wherever one of these
straps crosses an M7 strap of the same net, which gives 156 feed points for
each net. ``scripts/feed_points.tcl`` prints them from the grid stage for the
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 40 35 15

   * - Net
     - M7 straps, x of the centre line (um)
     - M8 straps, y of the centre line (um)
     - Feed points
   * - VDD
     - 4.800 + 10.8 k, for k = 0 to 38
     - 10.5, 30.5, 50.5, 70.5
     - 156
   * - VSS
     - 4.160 + 10.8 k, for k = 0 to 38
     - 20.5, 40.5, 60.5, 80.5
     - 156

Positions are measured from the south-west corner of a copy that is not
mirrored. A mirrored copy has its M7 straps at 418.554 um less these x
positions, and its feed points lie on the same M8 straps. A top whose M8
straps lie at other heights or at a wider pitch must feed the block at least
as densely, or take a larger share of the drop.

The static drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between the
levels, because their drops add. The block takes 2% (12.6 mV) from its feed
points to its cells, and the top keeps 1% (6.3 mV) for its grid down to the
M8 straps at the feed points.

.. figure from the release run

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - VDD
     - VSS
   * - worst static drop from the feed points
     - 3.71 mV (0.53%)
     - 3.59 mV (0.51%)
   * - block's limit
     - 12.6 mV (2%)
     - 12.6 mV (2%)

The block draws 47.5 mW at the activity of the bench run workload, or 75 mA
at 0.63 V, of which 24.6 mW are the macros' full-rate figures from the
specification. The 24 copies draw about 1.14 W at this activity. These figures
and the drop come from the sign-off command on the release 1.2 layout (run
record ``release-1.2``), at TT for power as the sign-off command takes it.
That layout does not pass the sign-off's slack and clock slew checks; the
signed-off release 1.1 drew 49.8 mW.

Clocks
======

The block is timed with ideal clocks at its pins and with 30 ps of setup and
8 ps of hold uncertainty on every clock. That uncertainty is the only
allowance for the PLL's jitter and for any offset between the ``core_clk`` and
``cfg_clk`` pins. The top must therefore deliver both clocks to each copy from
the same PLL, with every rising edge of ``cfg_clk`` aligned with a rising edge
of ``core_clk`` at the pins, because paths between the two domains are timed
both ways and have no synchronizer.

The write lanes launch on the rising edge of ``core_clk`` and forward its
falling edge, so the high time of ``core_clk`` at each copy's pin must lie
between 48% and 52% of the period (480 ps to 520 ps). The top's tree must hold
the duty cycle to that at the pin, its own distortion included. ``cfg_clk``
and the read clocks use only their rising edges, and their duty cycle is free.

The L2, scheduler and AXI4-Lite budgets count from the mean arrival of the
clock at the block's port registers, not from the pin. A register of the L2
slice, the scheduler or the AXI4-Lite fabric that exchanges data with the
block should therefore see its clock at about the time the block's port
registers see theirs. The Liberty views of the hand-off carry this arrival in
their port timing, and the top balances its tree against them. The copies
exchange no signals, so the top need not balance ``core_clk`` between copies.

.. figure from the release run

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 26 34

   * - Clock
     - Pin
     - Frequency
     - At the pin
     - Inside the block, SS / FF
   * - ``core_clk``
     - west, y = 48.972 um
     - 1.0 GHz
     - master, high time 48% to 52%
     - sinks 247.2 to 284.3 ps / 156.8 to 181.9 ps after the pin, skew with
       ``cfg_clk`` 37.1 / 25.2 ps
   * - ``cfg_clk``
     - west, y = 50.076 um
     - 500 MHz
     - rising edges aligned with ``core_clk``
     - sinks 271.8 to 282.2 ps / 171.6 to 180.6 ps after the pin
   * - ``rx_clk0``
     - south, x = 95.244 um
     - 1.0 GHz
     - from the PHY, asynchronous
     - capture flops at most 146.8 / 81.3 ps after the pin, skew 3.6 /
       3.9 ps
   * - ``rx_clk1``
     - south, x = 323.964 um
     - 1.0 GHz
     - from the PHY, asynchronous
     - capture flops at most 164.6 / 90.4 ps after the pin, skew 7.2 /
       6.2 ps
   * - ``tx_fclk0``
     - south, x = 95.916 um
     - 1.0 GHz
     - output, ``core_clk`` inverted
     - rising edge 292.5 to 334.2 ps / 181.4 to 207.7 ps after the falling
       edge at the ``core_clk`` pin, data pins -62.7 to +100.9 ps / -46.8 to
       +82.2 ps from it with the uncertainty
   * - ``tx_fclk1``
     - south, x = 324.636 um
     - 1.0 GHz
     - output, ``core_clk`` inverted
     - rising edge 298.2 to 341.9 ps / 185.7 to 213.3 ps after the falling
       edge at the ``core_clk`` pin, data pins -65.1 to +101.9 ps / -52.3 to
       +82.6 ps from it with the uncertainty

The figures inside the block come from ``make targets`` in the release build
of release 1.2 (run record ``release-1.2``), with the router's
extracted wires and the derates of the constraints. They are late arrivals,
except that the forwarded clocks are given from their early to their late
arrival, and the data pins' offsets count the constraints' uncertainty
between ``core_clk`` and the forwarded clock (50 ps setup, 28 ps hold).
Every clock and lane target of the specification is met; with that
uncertainty counted, the write lanes' offsets reach 101.9 ps at SS, over the
release's aim of 100 ps. The sign-off's extractor takes the clock trunks'
wide rule at the default width and reads every ``core_clk`` arrival up to
about 75 ps later than these figures, which a top that times the block with
that extractor sees.

``rx_clk0`` and ``rx_clk1`` come with the read data from the PHY. They run at
the same frequency, have any phase to ``core_clk`` and to each other, and must
keep running through a core reset and after it, because each lane leaves reset
on its own clock. ``tx_fclk0`` and ``tx_fclk1`` are ``core_clk`` inverted at
the middle of each lane and driven straight to their pins. They run whenever
``core_clk`` runs, in reset and in shift as well. Data launched by a rising
edge of ``core_clk`` are sampled by the PHY at the next rising edge of
``tx_fclkN``, half a cycle later. The read and write windows and the lag
allowed between the read lanes are given in the interface timing sheet.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted
asynchronously at its pin and released through a synchronizer in each of its
domains, followed by two timed flops. It reaches the domain's flops at the
third rising edge of the domain's clock after the assertion, or at the fourth
when the assertion falls close to an edge, and until then the ports act as
before the reset. A reset must be held low for at least four cycles of every
clock of its domain.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Reset
     - Clocks
     - Resets
   * - ``core_rst_n``
     - ``core_clk``, ``rx_clk0``, ``rx_clk1``
     - every ``core_clk`` flop, both read lanes through their own
       synchronizers, the toggles of the register handshake on both sides,
       the registers and counters, and the credit count (to 16). Accepted
       requests and buffered write data are abandoned.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the AXI4-Lite handshake flops only. L2 and scheduler traffic and the
       registers are undisturbed.

The top must follow this order at power-up, and for a channel reset with
``core_rst_n``:

1. Run ``core_clk``, ``cfg_clk``, ``rx_clk0`` and ``rx_clk1``, with
   ``scan_mode`` and ``scan_en`` low.
2. Assert ``core_rst_n`` and ``cfg_rst_n``. Reset the channel's scheduler and
   PHY with ``core_rst_n``, and have the L2 slice abandon its requests and
   unsent write beats to the block. No read data for a command issued before
   the reset may arrive after it.
3. Hold both resets low until the clocks are stable and for at least four
   cycles of each clock.
4. Release them, in either order. The read clocks keep running.
5. Once the AXI4-Lite readies are high, which is within two ``cfg_clk``
   cycles after the core logic leaves reset, write ``META_BASE_HI``,
   ``META_BASE_LO`` and ``CTRL``. The base returns to 0 with every core
   reset and applies only to commands issued after its write.
6. Let the L2 slice send requests once ``l2_req_ready`` is high and the
   registers are written. ``l2_req_ready`` rises when both lanes have left
   reset and the 64-cycle tag sweep is done (``STATUS.ready``).

.. figure from the release run

In the four-state reset check on the final netlist of ``make signoff`` at
commit ``0a9a73b``, ``l2_req_ready`` rose 70 ``core_clk`` cycles after the
core reset ended.

A cfg reset alone needs none of these steps. It abandons the AXI4-Lite
transaction in progress, and the readies rise again once an access that had
already been handed to the registers has completed.

The ports during and after each reset are specified in the interface
specification (Resets at the ports). For the top, note that the valids and
readies toward the L2 slice and the scheduler go low at the third or fourth
``core_clk`` edge after ``core_rst_n`` falls, that beats on the read lanes are
dropped, and that the forwarded clocks keep running. Payload outputs such as
``txN_data``, ``txN_tag`` and ``sch_cmd_addr`` are not all reset and carry
meaning only with their valid. The ``scan_out`` ports carry the last flop of each chain in the
functional mode and must not be used there.

Scan
====

The block has 16 scan chains, each inside one clock domain. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. ``scan_mode`` selects ``core_clk`` at the
roots of the ``cfg_clk`` and read lane trees and holds every synchronized
reset released, so that all chains shift on ``core_clk``. ``scan_en`` drives
the scan enables and the test enables of the clock gates. Shift runs at
200 MHz (``core_clk`` at 5.0 ns). No chain needs a lockup latch inside the
block, and the twelve asynchronous flops of the reset synchronizers and the
lane release flags are not on the chains.

Scan is entered and left as follows:

1. Set ``scan_mode`` high with ``core_clk`` at 5.0 ns or stopped. The other
   clocks are then unused and may run or stop. The test clock muxes are
   and-or gates, and a change of their select while both clocks run can
   glitch, but only on state that the first load overwrites.
2. Raise ``scan_en`` and shift. A load takes 858 cycles, the length of the
   longest chain.
3. Lower ``scan_en`` for the capture cycles. Capture is timed at the same
   200 MHz, because the shift constraints leave ``scan_en`` free. No
   at-speed capture is timed.
4. To leave, set ``scan_mode`` low and apply both resets as in `Resets`_
   before any functional use, because the synchronizers, the lane release
   flags and the tag macros hold whatever the test left.

In the shift mode every port but the clocks, the resets and ``scan_mode`` has
a budget of 1.0 ns of input and output delay against the mean arrival of
``core_clk`` at the port registers. If the top joins the chains of several
copies, it adds lockup latches at the joins as their clock arrivals require.

.. figure from the release run

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chains
     - Domain
     - Length
     - ``scan_out`` against ``scan_in``
   * - 0 to 10
     - ``core_clk``
     - 858
     - true
   * - 11
     - ``cfg_clk``
     - 103
     - inverted
   * - 12 and 13
     - ``rx_clk0``
     - 623 and 624
     - inverted and true
   * - 14 and 15
     - ``rx_clk1``
     - 623 and 624
     - inverted and true

The 12,035 scan flops have only an inverted output, so a chain of odd length
returns ``scan_in`` inverted. The chains are those of the stitch stage in
``make signoff`` at commit ``661d223`` (run record ``release-third``), whose
shift simulation on the final netlist passed through all 16 chains. The stitch orders each chain by
position, so the lengths can move by a flop in another build.

Not checked, and estimates
==========================

The block is not signed off: the reorder depth with prefetches on stays open
in ``signoff/pending``. Uncompressed reads run at full rate less the fill
commands (0.998 sectors per cycle) up to 252 ns of read round trip, and at
0.996, 0.994, 0.990 and 0.992 at 253, 254, 255 and 256 ns, where full rate is
asked for under 256 ns. Each entry's prefetch install and replay hold back
the lookups of the reads behind it while the ROB limits the stream
(specification, Throughput and reorder depth). The sign-off command and the
project's own checks pass on the layout of release 1.1 (run record
``release-third``). The release 1.2 layout, whose figures this document
gives where it names run record ``release-1.2``, fails the sign-off's slack
on ten hold endpoints by up to 6.2 ps and its clock slew check on two pins
(61.2 ps at TT against 60 ps); those items are open in ``signoff/pending``.
Its hand-off views agree with its flat timing, but they are views of a layout
that is not signed off.

These figures rest on estimates or were not checked:

* The macros have typical timing and power views only. Paths through them are
  derated by 10% at both corners, and their power, and with it the drop, is
  taken from the specification's full-rate figures. Every figure that
  involves the macros is an estimate.
* One set of RC rules serves both corners, so the wires have the same
  resistance and capacitance at SS and FF.
* The drop is static, with ideal sources at the feed points. Dynamic drop,
  electromigration, the top's own grid and the power in shift, where every
  scan flop toggles at 200 MHz, were not analysed.
* No copy has been placed in a top. Mirroring, the 20 um channel, the
  abutted east edges and the top's M8 straps have had no DRC, LVS or routing
  at the top. The clearances at the edges come from the block's own final
  layout.
* The hand-off views have not yet been written from the layout of the last
  sign-off run.
* The tolerance of the block to an offset between the ``core_clk`` and
  ``cfg_clk`` pins beyond the uncertainty was not measured.
* No test patterns were generated and no fault coverage was measured. Only the
  shift through every chain was simulated. The SRAM macros are not on the
  chains and have no test of their own in the block.
* The kit has no antenna rules, so antennas were not checked.
