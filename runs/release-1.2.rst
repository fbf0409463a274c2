Release 1.2: hold and setup buffers, clock insertion and power
===============================================================

Release 1.1 (``runs/release-third.rst``) passes the sign-off, but placement
and repair added 52% to the synthesized netlist, a fifth of it hold buffers,
and its ``core_clk`` insertion kept 1.6 ps of margin to 350 ps. This record
covers the flow changes that took the same RTL to release 1.2, the trials on
the way, and the whole run that gives the release's figures. The RTL and the
testbench are unchanged.

Hold causes of release 1.1
--------------------------

``make hold-causes`` on the release build's tree stage with its hold buffers
taken out, on global routes at FF (``HOLD_STAGE=cts HOLD_REMOVE=1
HOLD_ESTIMATE=global_route HOLD_FINAL=final``, build of ``4e1348b``), 11,655
hold buffers in the final layout. Means in ps of the worst path of each
class: skew is the capture clock's arrival less the launch's, data the data
path with any input delay.

.. list-table::
   :header-rows: 1
   :widths: 44 10 9 9 9 9 10

   * - Class, func mode
     - Endpoints
     - Worst
     - Skew
     - Hold
     - Data
     - Buffers
   * - port budget: scan inputs and scan enable
     - 8
     - 38.2
     - 16.1
     - 4.7
     - 30.1
     - 30
   * - port budget: functional inputs
     - 337
     - 50.3
     - 18.3
     - 5.2
     - 20.4
     - 1,718
   * - scan input behind another leaf driver, short in both modes
     - 169
     - 58.9
     - 23.5
     - 6.9
     - 34.6
     - 417
   * - macro input pin
     - 602
     - 50.7
     - 17.8
     - 50.0
     - 71.2
     - 2,216
   * - capture behind a clock gate, launch behind a leaf buffer
     - 1,572
     - 38.8
     - 49.8
     - 4.7
     - 56.1
     - 987
   * - different taps or branches
     - 12
     - 16.9
     - 21.5
     - 5.5
     - 42.7
     - 28
   * - derate, uncertainty or short data path alone
     - 0
     - 
     - 
     - 
     - 
     - 0

In shift mode the functional inputs count 616 endpoints (worst 85.0 ps, 4,455
buffers in front), the scan ports 114 (107.7 ps) and different branches 38;
the scan input, macro and clock gate classes are those of func mode. 6,259
of the 11,655 buffers serve only endpoints that meet hold on global routes:
they were put in on the tree stage's placement estimate, which read the skew
at FF about twice the extracted figure. The largest func class is the read
lanes' FIFO words: their capture flops are clocked early by their own tree,
ahead of the words on the lane's main tree. The macros' 50 ps hold time makes
the second.

Scan inputs in func mode: 154 scan inputs miss there, 146 of them miss in
shift by as much or more, and 324 of the 354 buffers that serve scan inputs
alone serve only such pins. An exception on the scan inputs in func mode
would therefore not remove them, since shift mode times the same paths at
the same clock arrivals, and none was added.

The same classes on the release 1.2 build, at its route stage before the
repair stage's leaf balance and hold repair (``HOLD_STAGE=route
HOLD_ESTIMATE=global_route HOLD_FINAL=final``; the capture delay cells are in,
no other hold cell is). The script counts only the repair stage's own hold
cells (2,833) in front of each class, not the capture cells or the finishing
stage's.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Class
     - func endpoints
     - func worst
     - shift endpoints
     - shift worst
   * - port budget: scan ports
     - 15
     - 56.8
     - 101
     - 163.9
   * - port budget: functional inputs
     - 327
     - 63.5
     - 626
     - 143.1
   * - scan input behind another leaf driver
     - 341
     - 39.5
     - 341
     - 39.5
   * - macro input pin
     - 690
     - 55.6
     - 690
     - 55.6
   * - capture behind a clock gate, launch behind a leaf buffer
     - 138
     - 24.4
     - 138
     - 24.4
   * - different taps or branches, other
     - 34
     - 19.3
     - 62
     - 168.6
   * - total
     - 1,545
     - 
     - 1,959
     - 

The capture delay cells take the clock gate class from 1,572 endpoints to
138. What remains is set by the macros' hold time, by shift mode's port
budgets, whose functional inputs count from the mean clock arrival while the
registers that take them lie up to 63 ps later in that mode, and by scan
neighbours behind different leaves.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - no hold repair in the tree stage (``cts_hold_repair 0``)
     - its placement estimate over-reads the clock skew; the buffers are
       never taken out again
   * - delay cells HB1xp67 to HB4xp67 for hold repair alone
     - one cell gives the delay of a chain of two to four buffers; the kit's
       dont-use list bars them with the other thin cells (``*xp*``), and only
       the hold steps lift the bar
   * - two HB4xp67 behind each read lane capture flop (548 cells)
     - one pair serves the eight FIFO words that the flop feeds
   * - distribution H2 (no middle buffer, leaf balance on extracted wires,
       30 ps window) with all hold repair after the balance, in the repair
       stage
     - the insertion aim; hold cells do not stand in for early leaves
   * - constraints read after the wires in each stage
     - the port budgets take the mean clock arrival when they are read
   * - finishing stage on the sign-off extractor's parasitics
     - see below
   * - recovery round and 16 ps setup margin in the repair stage
     - gives setup slack above the margin back for area

The sign-off's extractor takes the wide rule of the clock trunks at the
layers' default width, where the router's own extraction and the GDS have the
drawn width (the trunk's M7 segment at x = 312.016 um is 0.160 um wide in the
GDS). On the trunk net ``core_clk_top_centre_clock`` the two give 4,772 and
1,441 ohms and 40 and 72 fF. Timing one layout with each, the cross-tree path
``u_regs.rd_data[26]`` to ``u_axi.axi_rdata[26]`` read +13.9 ps of hold at FF
on the router's parasitics and -1.4 ps on the sign-off's (-1.5 ps in the
sign-off itself); the H2 trial's tx0 window hold at SS read 44.0 and 3.0 ps;
and the insertion of a trial layout read 284.1 ps and 358.6 ps. The
finishing stage therefore extracts the repaired layout with the sign-off's
extractor (``flow/extract.tcl``), times it at one corner and in one mode a
session (``flow/measure.tcl``), trims the forwarded clocks by whole steps for
the largest least window slack over SS, TT and FF on both extractions, and
pads every end under 7 ps of hold, with the other ends of its net within
15 ps of that, with delay cells (macro pins with BUFx2) where the setup slack
at SS allows. ``make targets`` keeps the router's extraction, which has the
drawn widths.

Trials
------

Each trial ran from the stitched placement of the release build (P4), or
from its scan database where the placer's repair passes were off, to the
final layout in a build folder of its own on 8 threads. ``make cell-growth``
and ``make targets`` read the final layouts; the sign-off figures come from
``signoff run --only slack,power,electrical`` or ``--only
slack,electrical``. Cells are those of the final layout with taps, end caps,
macros and fill aside.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 22

   * - Trial
     - Flow
     - Hold cells
     - Cells
     - Insertion at SS (ps)
     - Sign-off
   * - 1.1
     - distribution A; hold in the tree stage (0 ps), on global routes
       (10 ps) and on extracted wires (10 ps) with buffers
     - 11,655
     - 69,173
     - 348.4
     - setup 44.6 ps, hold 8.3 ps, 49.8 mW
   * - X1
     - A; no hold repair in the tree stage; delay cells for hold; recovery
       round
     - 7,116
     - 64,755
     - 341.6
     - setup 18.4 ps; hold -1.5 ps on one end (shift, FF); 46.7 mW
   * - X2
     - H2 with X1's changes; forwarded clock trim in one-corner sessions on
       the router's extraction
     - 8,140
     - 66,032
     - 280.5
     - not run; the sign-off extractor's parasitics read tx0 window hold at
       SS 3.0 ps and tx1 -7.3 ps
   * - X3
     - X1 with the placer's repair passes off
     - 7,342
     - 64,242
     - not read
     - not run
   * - X7
     - H2, placer's repair off, capture delay cells, leaf balance also on
       global routes, hold on global routes (4 ps)
     - not reached
     - not reached
     - not reached
     - the repair stage stopped: a scan_mode tree driver over the slew rule
       at its largest size
   * - X8
     - H2, placer's repair off, capture delay cells, hold only on extracted
       wires (4 ps), finishing stage (1,498 ends padded, each net's short ends
       on one cell)
     - 5,128
     - 63,941
     - 284.1
     - setup 26.8 ps; hold -9.7 ps on 41 macro data ends and -4.9 ps on
       three tx1 pins in shift
   * - 1.2
     - X8 with the placer's repair on, the repair stage's hold margin at
       10 ps, each end padded on its own, macro pins with BUFx2, a second
       finishing round
     - 5,656
     - 64,568
     - 284.3
     - see below

In X8 the shared cell sped up the driver for the net's other loads, which the
finishing stage had measured above its target. In the release build, cells of
their own first took one macro address pin to -6.3 ps of setup at SS (the
router's timing), since a delay cell into a macro pin took about 80 ps at SS;
macro pins then took BUFx2 buffers. The sign-off command on that layout
(stopped once its slack check had failed) read hold at -14.3 ps at FF on 148
macro data ends and -4.7 ps on four tx1 pins in shift mode: the first round's
cells had taken load off weak upstream delay cells, which then sped the paths
up. The finishing stage therefore got a second round, which extracts and
measures the first round's result again and pads 342 ends.

The release build
-----------------

The build folder started empty in a clone of commit ``afd48b3``, beside the
locked limits, with ``make -j 6 signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=10``. The commits up to ``ee18afa`` change the measuring and
finishing scripts and their Makefile rules, the project's own checks, the
sign-off goals and the open items, and no stage before the finishing stage;
the build took them as they came: the measurements at ``6d6faa8``, the first
finishing round at ``e56854e`` (then a single round, the same as the later
first round) and the second round at ``5a4a6de``. The second round wrote its
layout under the first round's name, because its marker passes reused the
round number; the build copied that database and DEF to ``final.odb`` and
``final.def``, wrote ``final.v`` from it and streamed the GDS, and commit
``ee18afa`` fixes the name with no other change. A make run that combined
``--record`` with ``--release`` was refused by the sign-off command (a release
compares with a record written in a run of its own), so the sign-off command
ran on its own, ``signoff run signoff/mcfe.toml -j 14 --record``, and the
project's own checks after it. A clean build of ``ee18afa`` from an empty
folder was not run.

.. image:: release-1.2.png

The sign-off command's verdict is SIGNOFF FAIL, 26 checks passed, failed
slack and clocks::

   PASS  equiv        6 of 6 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 713 s
   PASS  rtl          6 of 6 items passed, 727 s
   PASS  bench        18 of 18 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1083 s
   PASS  electrical   13 of 13 items passed, 1156 s
   FAIL  slack        36 of 39 items passed, 1171 s
           fail hold/func/FF: -0.0062 ns (at least 0), u_rob.u_store.write_data[219]$_DFF_P_/QN to
             u_rob.u_store.g_group[0].g_column[3].u_sram.macro/wdata_in[27]; 6 of 26583 endpoints miss
           fail hold/shift/FF: -0.0062 ns, the same 6 endpoints
           fail output_hold/shift/FF: -0.00465 ns, u_tx_lane1.lane_data[0]$_DFF_P_/QN to tx1_data[0];
             4 of 650 endpoints miss
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  routing      6 of 6 items passed, 1901 s
   PASS  power        6 of 6 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2046 s
   PASS  gatesim      24 of 24 items passed, 2075 s
   PASS  ir           2 of 2 items passed, 2178 s
   FAIL  clocks       11 of 13 items passed, 2817 s
           fail slew/func/TT: 61.165 ps (at most 60), u_meta.buffer_block[1].stored_word[237]$_DFFE_PP_/CLK;
             2 of 12047 pins over
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: power_mw=47.509 setup_slack_ns=0.021921 hold_slack_ns=-0.0062 cell_area_um2=9688
   SIGNOFF FAIL mcfe (not signed off): 26 passed; failed: slack, clocks

The other checks (lock, size, placement, structure, crossings, grid,
parasitics, corners, macros, exceptions, constrained, sdc) passed. The
failures are listed in ``signoff/pending`` with their causes; the layout is
therefore not a signed-off release, and release 1.1 stays the one to use.
``runs/signoff.csv`` holds this run's figures.

The project's own checks, run after the sign-off command on the same build:
the floorplan check, the shift through all 16 chains and the four-state reset
check of the final netlist, and the final timing reports pass; ``make
targets``, ``make cell-growth`` and ``make reorder-depth`` report only the
misses that ``signoff/pending`` lists as open::

   core_clk and cfg_clk skew                    pass  37.1 ps (limit 80)
   core_clk and cfg_clk insertion               pass  284.3 ps (limit 350)
   core_clk and cfg_clk insertion aim           pass  284.3 ps (aim 320)
   tx1 clock to data offset                     FAIL  -65.1 ps at tx1_data[0] to +101.9 ps at tx1_data[70]
   targets: tx1 clock to data offset missed, open (signoff/pending tx_offsets)
   cell growth: 5656 hold repair cells (aim 5000): missed, open (signoff/pending hold_cells)
   cell growth: 64568 cells, taps and end caps aside (aim 62000): missed, open (signoff/pending placed_cells)
   REORDER DEPTH OPEN: 1 missed, listed in signoff/pending as reorder_depth

The hand-off views were built from this layout and agree with its flat
timing within 0.77, 0.48 and 0.37 ps at SS, TT and FF, and the three spoiled
views fail (``make handoff handoff-check handoff-check-spoiled``). The
release run of the sign-off command (``signoff run --release``) was not run:
the layout fails the sign-off, and a release run needs a record written in a
run of its own, which this run's ``--record`` now is.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - release 1.1
     - release 1.2 layout
   * - cells, taps, end caps, macros and fill aside
     - 69,173
     - 64,568
   * - hold repair cells (func at FF / shift at FF)
     - 11,655 (9,390 / 2,265)
     - 5,656 (4,871 / 785)
   * - setup repair cells / slew and capacitance repair
     - 5,203 / 549
     - 6,065 / 491
   * - clock distribution cells
     - 849
     - 1,361 (612 of them the leaf balance)
   * - port buffers
     - 1,276
     - 1,283
   * - power at the workload, TT (clock network, registers, logic, macros)
     - 49.8 mW (7.3, 10.8, 7.0, 24.6)
     - 47.5 mW (8.0, 10.8, 4.2, 24.6)
   * - core_clk and cfg_clk insertion / skew at SS
     - 348.4 / 74.6 ps
     - 284.3 / 37.1 ps
   * - sign-off setup / hold
     - +44.6 / +8.3 ps
     - +21.9 / -6.2 ps
   * - SLVT share
     - 7.7%
     - 9.1%

The setup repair cells grew; the repair stage's larger setup margin (16
against 8 ps) and the leaf balance's later launch clocks are the likely
causes, which no run separated. Of the 6,556 setup,
slew and capacitance repair cells, 4,544 stand on nets that logic drives,
1,424 on register outputs, 487 on input ports and 101 on macro outputs;
1,723 drive nets of 50 um or more. The repair on extracted wires moves late
long nets to faster layers first by default; no layer assignment or placement
weight of the project's own was added.

Not done: the repair of the ten hold endpoints and of the two clock pins'
slew, a third finishing round, a clean build of ``ee18afa`` from an empty
folder, and the release run.

