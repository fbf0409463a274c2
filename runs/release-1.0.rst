Release 1.0 run: make signoff at b298135
========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` in a clone of the
repository at commit ``b298135`` beside the locked limits. Its build folder
was started empty from a clean clone at ``7b189bb``, which ran every stage
from synthesis to the GDS; the commits up to ``b298135`` change, of the
flow's inputs, only ``flow/eco.tcl``, so make rebuilt the repair stage and the
GDS and then ran the sign-off command and the project's own checks. The flow
is deterministic, so a clean build at ``b298135`` gives the same layout. The
commits after ``b298135`` change documents, records and the models only.

.. image:: release-1.0.png

The sign-off command's lines (64 minutes on 12 threads):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  crossings    12 of 12 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  rtl          6 of 6 items passed, 865 s
   PASS  coverage     3 of 3 items passed, 1250 s
   PASS  bench        18 of 18 items passed, 1251 s
   PASS  parasitics   3 of 3 items passed, 1366 s
   FAIL  electrical   11 of 13 items passed, 1366 s
           fail slew/func/SS: 1 pins over; worst rebuffer9074/A 0.3366 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer9074/A 0.3366 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 1370 s
   PASS  corners      11 of 11 items passed, 1370 s
   PASS  macros       15 of 15 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 2332 s
   PASS  routing      6 of 6 items passed, 2425 s
   PASS  mutants      2 of 2 items passed, 2534 s
   PASS  power        6 of 6 items passed, 2727 s
   PASS  ir           2 of 2 items passed, 2974 s
   PASS  exceptions   3 of 3 items passed, 3863 s
   PASS  clocks       13 of 13 items passed, 3864 s
   PASS  constrained  19 of 19 items passed, 3865 s
   PASS  sdc          23 of 23 items passed, 3867 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL mcfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check fails on one pin: ``rebuffer9074/A`` at 336.6 ps of slew
against the library's 320 ps at SS. The repair stage's own extraction reads
it under the limit, so its resizing step left it; checking 10 ps tighter in
that stage takes in 36 drivers, logic gates among them, which the step does
not resize (``signoff/pending``). The static drop is 0.53% (3.7 mV) on VDD and
0.59% (4.2 mV) on VSS against the block's 2%.

The repair stage's new last step (commit ``b298135``) found three drivers over
the slew limit after the repair rounds, which had failed the sign-off's
electrical check on the layout of ``7b189bb`` (``rebuffer11103/Y`` 0.43 ns
against 0.32), and resized them in two rounds:

::

   eco: rebuffer11103 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
   eco: rebuffer6738 INVx3_ASAP7_75t_L -> INVx4_ASAP7_75t_L
   eco: remap10638 INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   eco: rebuffer11103 BUFx3_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L
   eco: 0 drivers over a slew or capacitance limit, round 2

Own targets (``make targets``, SS)::

   core_clk and cfg_clk skew                    pass  79.3 ps (limit 80)
   core_clk and cfg_clk insertion               FAIL  375.2 ps (limit 350)
   rx0 capture skew                             pass  10.3 ps (limit 40) over 137 flops
   rx0 capture insertion                        pass  126.8 ps (limit 180)
   rx1 capture skew                             pass  10.5 ps (limit 40) over 137 flops
   rx1 capture insertion                        pass  140.7 ps (limit 180)
   tx0 clock to data offset                     pass  -65.8 ps to +37.5 ps (limit 100) over 137 pins
   tx1 clock to data offset                     pass  -79.4 ps to +33.1 ps (limit 100) over 137 pins
   SLVT share                                   pass  5.7% (limit 28%), 3901 of 68004 cells

At FF every target is met (``core_clk`` and ``cfg_clk`` 59.4 / 258.4 ps, read
lane 0 capture 10.1 / 77.3 ps). The shift of all 16 chains through the final
netlist and the reset check of the final netlist pass; the floorplan check
reads 52.7% utilization in the frozen outline.

Clock distribution by level (``make clock-levels``, SS)::

   level                                pins    least     most  slew most
   pin to root input                       1      8.4      8.4       22.6
   root buffer                             1     39.0     39.0       18.6
   trunk to the middle buffers             1     84.4     84.4      137.8
   middle buffers                          1    142.5    142.5       52.9
   branches along the bands                4    168.9    174.5      107.4
   branch buffers                          4    223.4    228.7       51.1
   wires to the taps                      32    230.9    248.5       73.5
   taps                                   32    276.3    300.8       73.7
   wires to the leaf buffers             288    280.9    317.6       87.8
   leaf buffers                          288    308.5    354.8       31.6
   registers behind leaf buffers        6047    308.6    356.2
   registers behind clock gates         3380    306.6    375.2
   macro clock pins                       32    320.4    372.7

Cells added from synthesis to the final layout
----------------------------------------------

``make cell-growth`` on the databases of each stage of this build (commit
``7b189bb``'s flow for place, cts and route; ``b298135`` for the final one).
Hold buffers are put to the mode of the pin at the end of their chain (a scan
input is shift) at the fast corner, setup repair to func at SS (shift's 5 ns
leave its setup no misses), port buffers and the clock distribution to both
modes. Resized cells stay counted as synthesized; fill is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - place
     - cts
     - route
     - final
   * - clock distribution (tree buffers, gate copies, macro and capture
       drivers, delay cells), both modes
     - 0
     - 735
     - 737
     - 737
   * - port buffers, both modes
     - 1,261
     - 1,261
     - 1,251
     - 1,251
   * - setup repair, func at SS
     - 5,175
     - 5,245
     - 5,611
     - 5,611
   * - slew, capacitance and fanout repair, SS
     - 119
     - 871
     - 865
     - 865
   * - hold repair, func at FF
     - 0
     - 6,496
     - 8,239
     - 8,263
   * - hold repair, shift at FF
     - 0
     - 889
     - 1,994
     - 2,098
   * - taps and end caps
     - 6,691
     - 6,691
     - 6,691
     - 6,691
   * - other (buffers named after the macros they serve, scan isolation)
     - 779
     - 821
     - 821
     - 821
   * - cells, macros and fill aside (49,225 synthesized)
     - 63,034
     - 71,379
     - 74,567
     - 74,695

Hold margins now stand only where a reason is written: none at the tree
stage, 10 ps on the global routes (the extracted wires read hold about 10 ps
worse) and 10 ps on the extracted wires (the sign-off's extraction read the
worst hold about 6 ps below this stage). The earlier flow, with 10, 15 and 10
ps, ended with 11,195 hold buffers on 46,807 synthesized cells
(``signoff-third``); this one with 10,361 on 49,225. Most of the hold buffers
are func paths at FF, which the tree stage already finds with no margin
(6,496): the registers behind clock gates arrive up to 20 ps after those
behind leaf buffers, and the macros' clock pins up to 16 ps after them.

Hand-off views
--------------

``make handoff handoff-check handoff-check-spoiled`` on the final database of
this run (4 minutes): GDS, LEF abstract, netlist, an SDC for each mode, and a
Liberty model and SPEF at SS, TT and FF. Each port's worst setup and hold slack
from the Liberty model in a top of its own agrees with flat timing of the
extracted block within 2 ps: the largest differences are -0.89 ps at SS
(``tx0_data[81]`` setup), -0.58 ps at TT (``scan_out[11]`` setup) and -0.42 ps
at FF (``axi_rdata[19]`` setup), over 1,330 ports. The flat figures leave out
the clock reconvergence credit, which a model cannot carry (up to 35 ps on
the scan and scheduler ports), so a top timed on the model reads some holds
lower than the flat sign-off does. The four lane chains' scan outputs
(``scan_out[12]`` to ``[15]``) are not compared, because a delay bound without
clock latency sets them in flat timing. The three spoiled views (a 5 ps arc, a
check against the wrong clock, a pin on M8) each fail as they must. Any
figure whose path passes a macro is an estimate (typical views only).

Mutant survivors of the run (control draw): 93 (``pending[s] <= '0``
inverted), 102 (``!waiting_in_set`` stuck at 1 in ``takes_victim``) and 110
(``fill_way == 2'(w)`` stuck at 1 on way 0's size macro address, the
earlier 108). Neither a test that kills 110 nor a proof of its equivalence
landed; 93 and 102 are not analysed.

The sign-off run with ``--release`` was started on this layout beside this
run and stopped unfinished, so that this run could end within the session; it
has no record.
