First measurement of the clock, lane and Vt targets
===================================================

``make targets`` runs ``scripts/check_targets.tcl`` in the layout tool, once
with the slow libraries and once with the fast ones, on the routed database of
the working tree based on commit ``8959869`` (``route.odb`` written at 10:40).
Its timing and routing figures equal those of the first route (SS setup
+14.5 ps, FF hold -3.3 ps, 15,176 routing violations). Each session reads the ``func`` constraints with
propagated clocks and parasitics extracted with the platform's rules, so the
SDC's derates are in every figure. Only one corner is loaded per session,
because with both loaded the forwarded clocks' latency mixes them.

The sinks of ``core_clk`` and ``cfg_clk`` are the register clock pins that the
timer sees each clock reach (8,883 flops and 105 flops) and the clock pins of
the 20 macros (32 pins). Clock gates are left out. The capture flops of a read
lane are the flops whose D pin the lane's ``rxN_valid``, ``rxN_tag`` and
``rxN_data`` inputs reach first, 137 in each lane, and a count other than 137
fails the run. Skew is the spread of the late arrivals at the sinks, and
insertion is the latest late arrival, both counted from the clock's port.

A write lane's offset is measured with the window's output delays and the
uncertainty set to zero in the session. A data pin's setup slack is then the
time from its late edge to the forwarded clock's early edge, and its hold slack
the time from the forwarded clock's late edge to the next early data edge,
derated and with common path credit as the window check has them. The offset
is 500 ps less the setup slack, or the hold slack less 500 ps. The window
holds while every offset lies within 120 ps, and the target is 100 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
     - Result
   * - core_clk and cfg_clk skew
     - 80 ps
     - 68.8 ps
     - 43.2 ps
     - met
   * - core_clk and cfg_clk insertion
     - 350 ps
     - 476.6 ps
     - 278.2 ps
     - missed at SS
   * - rx0 capture skew
     - 40 ps
     - 12.4 ps
     - 8.0 ps
     - met
   * - rx0 capture insertion
     - 180 ps
     - 247.9 ps
     - 151.6 ps
     - missed at SS
   * - rx1 capture skew
     - 40 ps
     - 4.2 ps
     - 5.7 ps
     - met
   * - rx1 capture insertion
     - 180 ps
     - 208.2 ps
     - 132.4 ps
     - missed at SS
   * - tx0 clock to data offset
     - ±100 ps
     - -53.8 to +52.1 ps
     - -36.5 to +24.8 ps
     - met
   * - tx1 clock to data offset
     - ±100 ps
     - -47.8 to +55.5 ps
     - -30.2 to +25.9 ps
     - met
   * - SLVT share of instances
     - 28%
     - 15.8%
     - 15.8%
     - met
   * - utilization at the floorplan
     - 52%
     - 51.8%
     -
     - met
   * - macros placed
     - 20
     - 20
     -
     - met

The SLVT share counts the standard cells with a function (9,743 SLVT of
61,837). Fill and decap cells (390,295), taps (6,671) and the 20 macros are
left out. Utilization and macros come from ``make check-floorplan`` on the
floorplan database of the same build.

The latest ``core_clk`` sink at SS is the clock pin of a size macro at
476.6 ps, and the earliest early arrival is 352.5 ps, so the whole tree lies
beyond the 350 ps limit at SS. The read lanes' capture flops sit within 13 ps
of each other, but at 248 ps and 208 ps from their pins. These are the misses
of the first route, and they stand in ``signoff/pending``. Both write lanes
hold about 45 ps of margin to the 100 ps target at SS.

The lane table for the hand-off is written to ``build/flow/lane_timing.rst``.
Its figures from this database are:

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Skew (ps)
     - Insertion (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - rx0
     - SS / FF
     - 12.4 / 8.0
     - 247.9 / 151.6
     - 474.2 / 418.6
     - 97.2 / 190.8
   * - rx1
     - SS / FF
     - 4.2 / 5.7
     - 208.2 / 132.4
     - 455.6 / 411.1
     - 126.6 / 205.4
   * - tx0
     - SS / FF
     - 19.8 / 12.3
     - 491.6 / 288.8
     - 17.9 / 45.2
     - 38.2 / 55.5
   * - tx1
     - SS / FF
     - 20.7 / 14.6
     - 497.0 / 292.4
     - 14.5 / 44.1
     - 44.2 / 61.8

A write lane's skew is that of ``core_clk`` at its 137 output flops, and its
insertion is the forwarded clock's delay from the ``core_clk`` pin to its
``tx_fclkN`` pin.

Bad inputs
----------

Each check was run on a scratch copy of the routed database with one fault,
made by a database edit outside the repository. The target checks ran with
``make -k targets BUILD_DIR=build/scratch/NAME -o build/scratch/NAME/route.odb``,
and the floorplan checks with ``make check-floorplan
BUILD_DIR=build/scratch/NAME -o build/scratch/NAME/place.def`` on a copy of the
floorplan database. The utilization fault was built and checked in a copy of
the checkout with ``make floorplan`` and ``make check-floorplan``. Every run
exited with an error. The failing line is quoted at FF, where the routed design
meets every target, unless the fault shows at both corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - core_clk and cfg_clk skew
     - one ``core_clk`` flop's clock pin moved to the ``core_clk`` port's net
     - FF: ``FAIL 266.2 ps (limit 80)``, insertion passes
   * - core_clk and cfg_clk insertion
     - ten BUFx2 cells between the ``core_clk`` port and its tree
     - FF: ``FAIL 446.3 ps (limit 350)``
   * - rx capture skew
     - one rx0 capture flop's clock pin moved to the ``rx_clk0`` port's net
     - FF: ``FAIL 149.4 ps (limit 40)``, insertion passes
   * - rx capture insertion
     - six BUFx2 cells between the ``rx_clk1`` port and its tree
     - FF: ``FAIL 195.7 ps (limit 180)``, skew passes
   * - tx clock to data offset
     - twelve BUFx2 cells between ``tx0_data[5]`` and its driver
     - ``FAIL`` with ``+279.7 ps`` (SS) and ``+141.4 ps`` (FF) at ``tx0_data[5]``
   * - SLVT share
     - every fifth LVT cell swapped to its SLVT twin
     - ``FAIL 32.3% (limit 28%)``
   * - capture flop count
     - D of one rx1 capture flop left open
     - ``lane 1: 136 capture flops found from 137 inputs, expected 137``
   * - sinks found
     - ``cfg_clk`` port disconnected from its net
     - ``no sinks of cfg_clk``
   * - utilization at the floorplan
     - floorplan built from a copy of the checkout with ``core_utilization``
       0.45
     - ``FAIL 45.0% (target 52%)``
   * - 20 macros placed
     - one write buffer macro set unplaced
     - ``FAIL 20 macros {u_wbuf.store\[0\].column_store.macro MY NONE}``
   * - 20 macros placed
     - one write buffer macro removed
     - ``FAIL 19 macros``, and utilization ``FAIL 51.0%``

The floorplan check first passed the 45% floorplan (``utilization at the
floorplan pass 45.0% (target 45%)``), because it took its target from
``flow/settings.tcl``. It now holds the specification's 52% itself, and the
same copy fails. The outline aspect and the macro orientations are still
judged against the settings, so a changed setting would pass them.

What the figures leave out
--------------------------

The new cells and nets of a bad input have no routing, so the extraction gives
them no wire (RCX-0570 warnings), and only their cell delays move the figures.
The routed database itself has shorts, and the extraction warns that over 100
nets touch another net's metal (RCX-0572), so those nets' parasitics are
approximate. Skew is taken between late arrivals. The early to late spread at
the ``core_clk`` and ``cfg_clk`` sinks, which pairs the two derates without
common path credit, is 124.1 ps at SS. The limits are written in the script,
because ``signoff/mcfe.limits.toml`` holds none of these targets. Each corner's
session rewrites the lane table, and it takes the other corner's rows only
when they were measured on the same database file.
