Second full sign-off run: make signoff
=====================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean build folder at commit
``3e3d927`` (its flow scripts equal those of ``e55cb9e``): every stage from
synthesis to the GDS, the sign-off command in both modes, then the project's
own checks. The layout is that of run F in `route-second
<route-second.rst>`_. The flow took about 25 minutes and the sign-off command
50 minutes, beside other jobs.

.. image:: route-second.png

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
           note: 274 listed registers are not held to the mean arrival
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    10 of 11 items passed
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_rx_lane0.u_fifo.g_word[3].stored_tag[1]
           (rx_clk0) to scan_out[13] (core_clk), ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.415 % (at most 2), 16.9 mV at u_meta.way_block[1].macros.tag_macro.macro (197.843, 37.68)
           fail drop/VSS: 2.0969 % (at most 2), 14.7 mV at u_meta.way_block[0].macros.tag_macro.macro (197.843, 45.936)
   SIGNOFF FAIL mcfe (not signed off): 26 passed; failed: crossings, ir

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off run)
     - Slow (SS)
     - Fast (FF)
   * - func setup / hold slack
     - +37.8 ps / +19.2 ps
     - +50.6 ps / +4.9 ps
   * - shift setup / hold slack
     - +976.7 ps / +22.9 ps
     - +988.1 ps / +4.9 ps
   * - cells placed (fill, decap and taps aside), cell area
     - 66,742, 9,702.7 um²
     -
   * - wire length, router violations
     - 766 mm, 0
     -
   * - power at the workload (typical corner)
     - 135.5 mW, of which 113.3 mW in the macros
     -

Own checks after the command: the floorplan check passes (51.7% at the
floorplan, aspect 5.001, 20 macros R0 or MY, no cell in a keep-out, 1,336
ports on their sides, M2 to M7); the shift simulation passes through all 16
chains of the final netlist; the reset check passes on the final netlist; and
the timing reports of both modes at both corners show no negative slack. The
target check misses two targets at SS and meets the rest, and at FF it meets
all of them (its FF session ran after the target at SS had stopped ``make``,
on the same database).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Specification
     - SS
     - FF
   * - core_clk and cfg_clk skew / insertion
     - 80 / 350 ps
     - 63.3 / 438.6 ps (missed)
     - 62.4 / 290.0 ps
   * - rx0 capture skew / insertion
     - 40 / 180 ps
     - 11.2 / 199.0 ps (missed)
     - 10.1 / 113.1 ps
   * - rx1 capture skew / insertion
     - 40 / 180 ps
     - 12.5 / 160.1 ps
     - 12.1 / 93.5 ps
   * - tx0 / tx1 clock to data offset
     - within 100 ps
     - -76.7 to +41.2 / -59.6 to +37.2 ps
     - -44.2 to +22.1 / -40.1 to +24.2 ps
   * - SLVT share
     - 28% at most
     - 8.9% of 66,742 cells
     -

The four crossings are the read lane chains' last flops, which drive their
scan outputs, timed on core_clk in func. They carry data only in shift, where
every domain runs on core_clk, and commit ``b80ec6d`` lists them; ``signoff
run signoff/mcfe.toml --only crossings`` on this layout with that entry passes
12 of 12.

The static drop misses its 2% at the tag macros in the middle of the block,
where the cells see 14 to 17 mV against about 2 mV in the bands above and
below the macro row. The power behind it is mostly the macros': the sign-off
adds the specification's full-rate figure for each macro (24.4 mW in all) to
the power that the kit's macro views claim (1.345 pJ on each clock edge for
every size, and 129 uW of leakage, 88.9 mW in all), so the macros draw 113.3
mW where the specification gives 24.4 mW.

Commit ``e4452ad`` has the sign-off read run-time copies of the macros' views
with that power taken out (``scripts/macro_power_views.py``), so that each
macro draws the specification's figure. ``signoff run signoff/mcfe.toml --only
power,ir`` on this layout then passes::

   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 156 points of power.sources
   figures: power_mw=46.794

with a worst drop of 3.29 mV (0.47%) on VDD and 3.79 mV (0.54%) on VSS. The
same run with ``--record`` renewed the power figure in runs/signoff.csv. A
denser M7 grid (5.4 um pitch) was routed to the end as the other fix, and was
not taken once the power was right. Neither configuration change has had a
whole run yet.
