Second route: floorplan, clock trees and the repair stage
=========================================================

The first route (`route-first <route-first.rst>`_) ended with 15,176 routing
violations around the size macros and missed the clock targets. The runs
below were made one after another on the way to the flow of commit
``e55cb9e``, each in a build folder of its own, and each changed what the one
before it showed to be wrong. Timing is from extracted wires. Insertion and
skew are from ``scripts/check_targets.tcl`` at SS with the SDC's derates
(late arrivals), except where a cell says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 12 12 12 12

   * - Run
     - Change
     - Markers after detailed route / after repair
     - SS setup (ps)
     - FF hold (ps)
     - core_clk insertion / skew (ps)
     - rx0 / rx1 capture insertion (ps)
   * - first
     - stock tree, facing pairs of size macros (``a15fe02``)
     - 15,176 / none
     - +14.5
     - -3.3
     - 476.6 / 68.8
     - 247.9 / 208.2
   * - A
     - each size macro faces the tag macros with its own channel; leaf
       clock gates; capture trees; both modes in the repairs
     - 3,295 / none
     - -21.7
     - +6.6
     - not measured
     - not measured
   * - B
     - 10 um register file channels; the repair stage on the routed design
     - 3,038 / 2,099
     - +0.1
     - +5.4
     - 353.7 / 38.5
     - 147.3 / 137.9
   * - C
     - macros set off the grid so that no M5 track runs through a pin edge
       (RTL of ``7b67d30``, which moves the outline)
     - 1,326 / 71
     - 0.0
     - +3.6
     - not measured
     - not measured
   * - D
     - global routing takes a fifth of M6 over the size macros; the router's
       markers cleared by routing their nets afresh
     - 454 / 0
     - +2.3
     - +8.0
     - 402.8 / 58.5
     - 182.4 / 146.0
   * - E
     - D without the M6 adjustment; a buffer at every port
     - 1,126 / 0
     - +2.5
     - +10.1
     - 430.7 / 60.2
     - 198.1 / 156.9
   * - F
     - forwarded clocks trimmed again on the global routes; repair aims at
       8 ps of setup
     - 1,262 / 0
     - +28.9
     - +10.6
     - measured in `signoff-second <signoff-second.rst>`_
     - measured there

Routing
-------

The facing pairs of size macros put 1,046 pins into each 14 um channel.
Turned to face the tag macros, each with a channel of its own, the routability
estimate at placement fell from 96,679 to 26,550 expected violations and the
wire length from 1,064 to 849 mm, and detailed routing went from about ten
minutes to about one. The markers left after that sat on the R0 register
files' pin edges, about 330 each::

   Cut Short  net:_017958_ net:_017960_  (22.0320, 43.2000) - (22.0560, 43.2320) on Layer V5

An R0 macro placed on the 0.432 um grid has an M5 track through every pin,
and the router stacked vias on neighbouring pins. The MY register files,
whose pin edge fell between two tracks, had almost none. Each macro is now
set off the grid by the few nanometres that put its pin edge between tracks
(C), which left 71 markers after the repair, most of them on M6 over the
inner size macros, where the outer macros' write data cross.

Taking a fifth of the M6 tracks over the size macros away from global routing
(D) left 26 markers, which all cleared once their 12 nets were routed afresh.
The adjustment also pushed clock routes round, and core_clk's insertion rose
by about 50 ps, so it was dropped (E) and the repair stage now routes the
marked nets afresh until none is left, which took one round in E and F.

Clock trees
-----------

Each of the 37 clock gates fed 52 to 267 registers along the whole length,
so the tree builder hung a tree of its own below each gate and balanced the
rest of the tree to it (11 levels). Every gate is now copied for each group of
up to 24 of its registers and placed in the group's middle (211 copies), at
ICGx4. The test clock muxes stand at their pins at full size, and the buffer
that the tree builder put in front of each is removed. Each read lane's 137
capture flops hang on a driver and six leaf buffers of their own, fed from the
mux ahead of the lane's main tree. The capture skew fell to 11 to 13 ps. The
insertion of core_clk still varies by about 80 ps from run to run with the
placement (353.7 to 430.7 ps at SS), and stays above the specification's 350
ps in every run but B. The rx0 capture insertion varies the same way (147 to
198 ps), because the weak mux drives a wire to the capture driver in the
middle of the lane.

Two further attempts on core_clk at the tree stage did not help. Marking the
gates as the tree's leaves (``set_cts_config -leaf_gates``) gave slews of up
to 491 ps at registers and 120 ps of skew in the tree builder's own figures. The
strongest buffer at every level above the leaves gave 399.7 ps against 400.6
ps, both at placement.

Shift and the forwarded clocks
------------------------------

In shift the lanes' registers took core_clk from its pin through a long wire
to their muxes, and the first routed run missed shift hold by 108 ps at SS.
Each lane's mux now taps core_clk's tree at the level whose arrival puts the
lane near core_clk's mean, and the repairs see both modes at both corners.
The first sign-off run (`signoff-first <signoff-first.rst>`_) missed the write
lanes' output setup at SS by 1.7 ps with 37.9 ps of hold slack, because the
forwarded clocks had been set on placement wires. They are now trimmed again
on the global routes (F)::

   route: tx0 forwarded clock step 0, setup -2.3 hold 53.9
   route: tx0 forwarded clock step 1, setup 25.5 hold 22.7
   route: tx1 forwarded clock step 0, setup -3.0 hold 63.3
   route: tx1 forwarded clock step 1, setup 24.2 hold 33.0

Not checked in these runs: the sign-off command (see the sign-off records),
and run F's clock targets.
