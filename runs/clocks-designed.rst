Designed clock distribution and capture trees
=============================================

Runs of the flow from placement to the final layout with the clock
distribution of ``flow/clock_top.tcl`` (commit ``f2e0bfa`` and its settings
variants), each on a build folder of its own, with ``make targets`` and
``scripts/clock_levels.tcl`` on the result. Figures are late arrivals at SS
with the 5% derate, from the extracted final layout unless said otherwise.
Placements: P1 is that of commit ``f358b9e`` (RTL ``7b67d30``, the capture
flops moved under their pins), P2 that of commit ``3ed2933`` (the prefetch
change, 49,344 cells synthesized), P3 that of ``9f1d40b`` (the review fixes,
49,245 cells), built in the release run.

Read lane capture
-----------------

The capture flops and their port buffers now stand in the rows under their
own pins, and the capture root at the clock pin beside the mux, so that the
root drives one band in both directions.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - lane 0 skew / insertion
     - lane 1 skew / insertion
     - placement
   * - before (signoff-third)
     - 11.2 / 199.0 ps
     - 12.5 / 160.1 ps
     - old
   * - A on P1
     - 12.4 / 154.8 ps
     - 11.6 / 149.2 ps
     - P1
   * - C on P1
     - 12.6 / 164.6 ps
     - 12.4 / 127.0 ps
     - P1
   * - C on P2
     - 11.3 / 131.0 ps
     - 13.9 / 138.2 ps
     - P2
   * - A on P2 (the settings taken)
     - 12.0 / 131.7 ps
     - 14.0 / 138.5 ps
     - P2

Both lanes meet 40 ps of skew and 180 ps of insertion in every run; they come
out within 7 ps of each other on P2.

core_clk and cfg_clk
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Variant
     - Settings
     - Insertion / skew at SS
   * - A
     - one middle buffer for both bands, two branch buffers a band, 16 taps a
       band, BUFx12f leaves, clock gate copies of 24 registers, twice the
       width and spacing above the leaves
     - P1: 364.0 / 81.2 ps (no ``cfg_clk`` padding yet; ``cfg_clk`` 282.8 to
       291.3 ps, 33 ps ahead of ``core_clk``'s mean). P2 with one delay cell
       after the ``cfg_clk`` mux: 363.8 / 73.6 ps
   * - B
     - A with each clock gate copied at its tap on the branch buffer, and leaf
       buffers under the gate
     - placement estimate 454 ps: each branch buffer then drives 8 taps and
       10 to 40 gates, 195 ps of slew at the taps' inputs. Not routed
   * - C
     - a middle buffer for each band, taps split at more than 12 drivers (55
       taps), BUFx8 leaves, the trunk and branches three times as wide
     - placement estimate 319.7 ps; extracted P1: 385.1 / 84.7 ps, P2:
       378.0 / 77.1 ps
   * - A, gates of 12 or 16 registers, BUFx24 macro buffers
     - A with smaller gate groups or stronger macro buffers
     - placement estimate 361.4 to 374.0 ps against 362.8 ps: more drivers on
       each tap slow it more than the lighter gates gain. Not routed

The top of the distribution holds across placements: A gives 364.0 ps on P1,
363.8 ps on P2 and 375.2 ps on P3, the placement of the final RTL in the
release run (runs/release-1.0.rst), a spread of 11.4 ps; C gives 385.1 and
378.0 ps. The estimate during placement
priced C's wide rule and read 319.7 ps; the final DEF shows why it did not
hold: every segment of a net with a non-default rule is a taper, so the
router laid the trunk and the branches at the default width. Per level, A on
P2 (``make clock-levels``):

::

   level                                pins    least     most  slew most
   pin to root input                       1      8.4      8.4       22.6
   root buffer                             1     39.0     39.0       19.2
   trunk to the middle buffers             1     79.2     79.2      122.4
   middle buffers                          1    134.8    134.8       50.2
   branches along the bands                4    159.5    163.2       97.3
   branch buffers                          4    212.1    216.2       49.3
   wires to the taps                      32    219.8    234.8       70.8
   taps                                   32    260.8    290.1       73.8
   wires to the leaf buffers             290    263.5    304.2       87.8
   leaf buffers                          290    289.9    341.1       34.1
   registers behind leaf buffers        6013    290.1    344.3
   registers behind clock gates         3380    290.1    363.8
   macro clock pins                       32    298.4    360.5

The 207 um trunk at the default width costs 40 ps and leaves 122 ps of slew at
the middle buffer, which then takes 56 ps; the five buffer levels take 30 to
56 ps each; the last level is a clock gate for 3,380 registers, 20 ps slower
than a leaf buffer. The estimate during placement matched the extracted
figure for A within 1 ps (362.8 ps).

Outcome: the capture targets are met on both lanes (``rx_insertion`` closed).
``core_clk`` and ``cfg_clk`` insertion stays at 363.8 ps against 350 ps, with
skew within the target (``clock_insertion`` in ``signoff/pending``); the
settings of A are those of the flow.

Stronger gate copies, a trunk repeater and split taps
-----------------------------------------------------

On the placement of the release (P3), the final layout of A read 375.2 ps,
set by the registers behind clock gates, with the macros at 372.7 ps and the
registers behind leaf buffers at 356.2 ps. Two variants followed, each run
from the release's stitched placement to the final layout in a build folder
of its own with 4 threads (the flow gives the same layout at 8).

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Variant
     - Settings
     - Insertion / skew at SS
   * - D
     - A with ICGx8DC gate copies in place of ICGx4 (at 25 fF, 32 ps and
       37 ps of slew against 52 ps and 72 ps), and one BUFx24 repeater halfway
       along the trunk (a trial change of the clock top script, not kept)
     - placement estimate 393.1 ps; extracted 388.7 / 83.9 ps, the skew over
       its limit
   * - E
     - A with ICGx8DC gate copies, and a tap region split once its leaves
       exceed 25 drivers (34 taps), commit ``65aeed1``
     - placement estimate 362.4 ps; extracted at the route stage
       357.8 / 65.9 ps; final layout 357.8 / 71.0 ps, with hold at -7.9 ps
       at FF

The repeater costs more than it saves: it takes 39 ps itself, and the two
half trunks still take 14 and 17 ps, so the middle buffer's output comes
11 ps later than in A (153.3 against 142.5 ps). The stronger gate copies load
each tap with 5.7 fF a gate rather than 2.1 fF, which slowed the taps and the
wires below them by about 10 ps; splitting the most loaded regions gives that
back. In E the three kinds of sink end within 1 ps of each other at the route
stage (357.8, 357.3 and 357.7 ps for leaf-buffered registers, gated registers
and macros), so no single level is left to trim: the rest of the miss is the
depth of the top, five buffer levels and the trunk at the default width.

E is the best of the designed variants, 17.4 ps under A on the same
placement, but it is not the flow's setting. On its routed layout the repair
stage found 237 hold endpoints, and each of its rounds was undone because it
took a few pins past their slew limit, so the hold misses stayed (-3.4 ps at
SS and -7.9 ps at FF after the stage). A's layout of the same placement
repairs clean, so the release keeps A (commit ``0a9a73b``). A hold step after
the resizing step, on the routed database, would be the next change before E
can be taken.

The wide rule at the layers' table widths
-----------------------------------------

The trunk and the upper clock nets had a rule of twice the default width and
spacing, but every segment of those nets came out of the router as a taper at
the default width (2,964 um of tapered wire at the route stage of the
release). M4 to M7 allow only the widths of their width tables (0.024, 0.12,
0.216 um and up on M4 and M5; 0.032, 0.16, 0.288 um and up on M6 and M7), and
0.064 um is not among them. The rule now takes 0.12 um on M4 and M5 and
0.16 um on M6 and M7, with the wide wires' spacing of 0.072 um, and M1 to M3 at
their default width (commit ``eaaca78``). The router then tapered 6 um, at the
pins. Both runs below started from the release's stitched placement (P3) in
a build folder of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level (SS, ps)
     - A, default width (release)
     - A, table widths (F)
   * - trunk wire
     - 45.6, 138.4 ps of slew at the end
     - 22.1, 77.5 ps of slew
   * - middle buffer
     - 58.2
     - 59.7
   * - branches along the bands
     - 26.3 to 31.9
     - 13.1 to 14.7
   * - taps out
     - 276.4 to 301.0
     - 243.3 to 267.7
   * - registers behind clock gates
     - 375.4
     - 341.0
   * - macro clock pins
     - 372.9
     - 338.7

From ``make clock-levels`` on each final layout. The final layout of F reads
341.0 ps of insertion and 74.6 ps of skew at SS, 214.2 ps and 49.0 ps at FF,
and every other target of ``make targets`` passes (rx0 123.4 ps, rx1
151.2 ps, tx offsets -56.5 to +42.0 ps, SLVT 6.5%). Its repair stage ended
with setup at +28.0 ps and hold at +8.2 ps at FF, and with no routing marker.

E with the table widths read 342.3 ps at the route stage against 337.4 ps for
A with them (A's route stage and final layout differ by 3.6 ps). The stronger
gate copies now cost more on the wires to the leaf buffers (127.7 ps of slew
against 87.9 ps) than they save, so A stays the flow's setting. The middle
buffer, the branch buffers and the taps (about 55 ps each) are now most of the
insertion, with 9 ps left to the target.

Leaf balance on the placement of the reorder buffer change
----------------------------------------------------------

The RTL change of ``b1a0353`` gave a new placement (P4). Its first layout
with the table widths read 342.1 ps of insertion at SS but 84.7 ps of skew:
six ``u_regs`` registers under a leaf buffer of their own at a western tap
arrived at 257.4 ps, 85 ps ahead of the latest registers, which sit behind a
clock gate copy in the metadata cache's buffer block (342.1 ps). Small groups
like that one, where a tap's region holds few registers, see a light leaf and
a short wire.

The tree stage now delays such leaves (commit ``fe19d78``). After the tree is
built, the latest register arrival of each leaf buffer and gate copy is taken
from the placement estimate at SS, and a leaf more than 70 ps ahead of the
latest sink gets a BUFx2 ahead of it, in two rounds. On P4 the first round
delayed 78 leaves and the second 18. With that alone the skew read 81.0 ps,
because ``cfg_clk``'s registers, which the estimate reads about 20 ps later
than extraction does, were now the earliest (263.2 ps). ``cfg_clk`` then got
a second delay cell after its mux.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - P4, final layout at SS
     - table widths
     - with leaf balance
     - and two ``cfg_clk`` delay cells
   * - earliest sink
     - 257.4 ps (``u_regs``)
     - 263.2 ps (``u_axi``, ``cfg_clk``)
     - 273.8 ps (a size macro)
   * - latest sink
     - 342.1 ps
     - 344.2 ps
     - 348.4 ps
   * - skew / insertion
     - **84.7** / 342.1 ps
     - **81.0** / 344.2 ps
     - 74.6 / 348.4 ps
   * - at FF
     - not run
     - not run
     - 52.0 / 220.5 ps

Every other target of ``make targets`` passes in the last column (rx0
149.8 ps, rx1 161.4 ps, tx offsets -54.5 to +40.7 ps at SS, SLVT 7.7%), and
its repair stage ended at +29.3 ps of setup and +10.1 ps of hold at FF with no
routing marker. The insertion keeps only 1.6 ps of margin. Between the first
and the last run the trunk and middle buffer came out 7 ps slower (122.8
against 115.1 ps at the middle buffer's output) on the same placement, so the
figure moves by several picoseconds from one routing of the trunk to the
next. The aim of 320 ps is not reached; the five buffer levels of about 55 ps
each are the bulk of it.

Without the middle buffer
-------------------------

With the trunk at the table widths the wire costs 16 to 22 ps, while the
middle buffer that drives the branches again takes 57 ps, as much as any
level (A on P4 at the route stage: 61.0 ps at its input, 117.8 ps at its
output). Three variants drop it, so that the root drives the first level of the
bands' trees itself. H is the setting ``clock_middle_buffer 0`` of
``flow/settings.tcl`` (commit ``fc455d9``, where 1 built the layout of A byte
for byte); G and G2 were trial changes of the clock top
script on the way to it, not kept. Each ran from the stitched placement of the
empty-folder run at ``4e1348b`` (P4, runs/release-third.rst) to the route
stage or the final layout, in a build folder of its own, with 4 or 8 threads,
and ``make targets`` read the final layouts. Figures at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Variant
     - Settings
     - Result
   * - G
     - A without the middle buffer; the branch buffers stay at a quarter and
       three quarters of the length
     - route stage: branch inputs 80.0 to 103.1 ps, taps out 189.3 to
       240.3 ps, latest sink 315.5 ps; final layout 315.7 / **92.2** ps,
       setup +13.1 ps after the repair stage, 73,956 cells (SLVT 10.8%)
   * - G2
     - G with a BUFx2 ahead of each western branch buffer, for the 207 um of
       trunk that the eastern ones see more
     - route stage: western branch inputs 166.2 ps against 102.2 ps; the
       BUFx2 takes 64 ps at the root net's 172 ps of slew, not 23; latest
       sink 383.2 ps. Stopped at the route stage
   * - H
     - G with the four branch buffers together at the trunk's end in the
       middle, each driving its half band
     - route stage: branch inputs 72.7 to 74.1 ps, taps out 178.7 to
       209.4 ps, latest sink 299.7 ps; final layout **300.0** / **87.0** ps,
       setup +8.7 ps and hold +10.0 ps at FF after the repair stage, 72,146
       cells (SLVT 8.9%), lanes and tx offsets within their targets

A on the same placement reads 343.3 ps for its latest sink at the route stage
(268.7 ps for its earliest) and 348.4 / 74.6 ps on the final layout. H takes
44 ps off the insertion and meets the aim of 320 ps, but misses the skew
limit by 7 ps. Its final layout, read sink by sink at SS:

- earliest, 213.0 ps: the two registers behind the original clock gate
  ``u_trim.command_gate`` on tap 6 of the lower band, the tap nearest the
  branch buffers; then a leaf of ``u_regs`` at the western end (221.2 ps) and
  the size and tag macros' buffers (222.1 to 231.8 ps);
- latest, 300.0 ps: registers behind the gate copy
  ``u_meta.buffer_block[2].data_gate.gate_leaf9``, which the leaf balance had
  delayed with a BUFx2.

The leaf balance delays only leaf buffers and gate copies, so the original
gates and the macro buffers keep their early arrivals, and it works from the
placement estimate, which prices every clock net at M5's default width. That
estimate read H's latest sink at 465.4 ps against 299.7 ps extracted (A:
448.1 against 348.4 ps), since H moves wire from the wide trunk into the
half-band branch nets; the balance delayed 366 leaves against 96 in A, the
latest sinks among them. The final layout of H holds 72,146 cells against
69,173. The next attempt at H would take the balance's arrivals from the
route stage's extraction and delay original gates and macro buffers as well
as the leaves, which H2 below does.

H2: the balance on extracted wires
----------------------------------

H2 is H with the leaf balance moved from the tree stage to the start of the
repair stage, where it reads the extracted routed layout
(``flow/clock_balance.tcl``, ``clock_balance_extracted 1``, commit
``09806c6``; the settings of commit ``78fc52d``, reverted in ``8da3c21``). It delays original clock gates and macro buffers as well as
leaf buffers and gate copies, in up to two rounds, each routed and extracted
again before the next. From the same stitched placement (P4) it found the
latest sink at 288.7 ps and two leaves of ``u_rob`` more than 70 ps ahead
(216.8 and 218.6 ps), delayed them, and found none in its second round. The
final layout, with ``make targets`` and ``make clock-levels``, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level, most late arrival (ps)
     - A (release-third)
     - H2
   * - root buffer
     - 44.9
     - 44.4
   * - trunk and middle buffer
     - 122.8
     - none
   * - branches
     - 135.5
     - 79.5
   * - branch buffers
     - 192.6
     - 138.7
   * - taps
     - 268.4
     - 225.0
   * - leaf buffers
     - 323.7
     - 275.3
   * - registers behind clock gates
     - 348.4
     - 295.1
   * - macro clock pins
     - 337.3
     - 294.1
   * - skew / insertion at SS
     - 74.6 / 348.4
     - 71.4 / 295.1
   * - skew / insertion at FF
     - 52.0 / 220.5
     - 54.6 / 203.2

Every other target of ``make targets`` passes (rx0 3.5 / 149.3 ps, rx1
6.4 / 165.0 ps, tx offsets -81.5 to +59.3 ps at SS and -54.9 to +30.1 ps at
FF, SLVT 7.5% of 72,589 cells), and the repair stage ended at +10.7 ps of
setup at SS and +10.0 ps of hold at FF. The insertion is 53 ps under A's and
leaves 55 ps to the target, beyond the aim of 320 ps. The costs are
3,416 more placed cells than A, setup at the repair stage 18.6 ps lower, and
the worst tx offset 27 ps nearer its limit of 100 ps.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` from an empty
build folder at ``78fc52d`` gave the same layout to the last figure of the
repair stage, but the sign-off's slack failed (35 of 39 items)::

   FAIL  slack        35 of 39 items passed, 2053 s
         fail output_hold/func/SS: -0.021589 ns (at least 0), u_tx_lane0.lane_data[125]$_DFF_P_/QN to tx0_data[125]; 47 of 646 endpoints miss, by 0.2652 ns in all
         fail output_hold/func/TT: -0.005496 ns (at least 0), u_tx_lane0.lane_data[125]$_DFF_P_/QN to tx0_data[125]; 2 of 646 endpoints miss, by 0.01046 ns in all
         fail hold/func/FF: -0.003837 ns (at least 0), u_meta.install_set[5]$_DFF_P_/QN to u_meta.way_block[0].macros.size_macro.macro/addr_in[5]; 1 of 26583 endpoints miss, by 0.003837 ns in all

Every other check of the sign-off passed (``SIGNOFF FAIL mcfe (not signed
off): 27 passed; failed: slack``), and the hand-off check on that layout passed
(within 0.77, 0.48 and 0.42 ps). On the failing path of H2 ``tx_fclk0`` reaches its
pin at 980.7 ps (the falling edge of ``core_clk`` at 500 ps, through the
lower branch buffer, tap 3, two delay cells of the tree stage and two trim
buffers of the route stage), where the worst hold path of A has it at
938.6 ps; its data leave at 1,342.3 ps against A's 1,357.4 ps. The route stage
trims the forwarded clocks on the global routes' parasitics, with every corner
in one session: for tx0 it read -9.7 ps of setup and 81.4 ps of hold at SS,
took two trims and stopped at 45.1 and 20.1 ps (A: one trim, at 29.7 and
44.4 ps, against 37.0 ps in A's sign-off). Why the estimate on global routes
read this hold about 40 ps above the sign-off for H2, and within 8 ps for A,
was not traced. The repair stage then read the worst hold at SS as +10.5 ps, and ``make targets`` reads the tx0 window's hold at +10.5 ps
without the 28 ps of inter-clock uncertainty, where the sign-off, one corner
at a time and with the uncertainty, reads -21.6 ps. H2 is not taken; a next attempt would trim the forwarded clocks on
extracted wires with one corner loaded, as the sign-off times them.
