First clock tree and routing
============================

The first pass through ``make cts route gds`` (scripts of commit ``0c9e6a1``
onward, run in a scratch folder on the placed database of the working tree of
08:49, whose RTL equals commit ``f25fbbd``; the stitched chains were not yet in
it). Timing is from one session per corner; latency and skew are
``report_clock_latency`` over registers and macros, derates included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - after the tree, placement wires
     - SS
     - +16.1 / 0
     - +10.0 / 0
   * - after the tree, placement wires
     - FF
     - +42.9 / 0
     - +1.1 / 0
   * - global route, before repair
     - SS
     - -241.6 / -23,562
     - -15.0
   * - global route, after repair
     - SS
     - -5.4 / -20.6
     - +14.2
   * - routed, extracted
     - SS
     - +14.5 / 0
     - +5.4 / 0
   * - routed, extracted
     - FF
     - +44.1 / 0
     - -3.3 / -42.8

.. list-table::
   :header-rows: 1

   * - Clock (routed)
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
     - Target
   * - core_clk
     - 353 to 477 ps
     - 124 ps
     - 204 to 278 ps
     - 74 ps
     - 350 ps, 80 ps: missed
   * - cfg_clk
     - 385 to 441 ps
     - 56 ps
     - 228 to 261 ps
     - 32 ps
     - matched to core_clk
   * - rx_clk0
     - 193 to 265 ps
     - 72 ps
     - 120 to 171 ps
     - 51 ps
     - 180 ps, 40 ps: missed
   * - rx_clk1
     - 173 to 213 ps
     - 41 ps
     - 106 to 132 ps
     - 26 ps
     - 180 ps, 40 ps: missed at SS

The write lanes had 17.9 / 14.5 ps of setup and 38.2 / 44.2 ps of hold slack
at SS, which puts the forwarded clock to data offset at about -54 to +55 ps
(target within 100 ps). The read lanes kept 97 / 127 ps of hold and 474 / 456
ps of setup slack against their windows at SS.

Detailed routing ended with 15,176 violations (5,168 shorts, 4,985 end-of-line
keep-outs), more than half of them on M6 and most between x = 125 and 275 um,
around the size macros: the 14 um channels between the size macros can't carry
their 256-bit pin fields, which matches the routability estimate at placement.
The global route itself had no overflow. The design grew to 60,824 cells (16.0%
SLVT), with 6,268 hold buffers, most of them from the mean-arrival port
budgets, whose minimum input delay of 0 makes every port register need hold
as large as the tree's skew. Tree stage about 1 minute, routing 11.5 minutes
on 8 threads, GDS merge 22 s; the memory macros are empty cells in the merged
GDS, and the GDS has not been through DRC or LVS.

Causes to work on, none tried yet: wider channels or soft blockages beside the
size macros and fewer M6 straps there; the M6 trunk with a wide rule for
core_clk and clock-gate pins out of the skew measure; an early spine for each
lane's 137 capture flops; a local core_clk branch for each write lane; repair
after routing. The timing report script does not yet run after the tree,
because the unread address and protection inputs then count as unconstrained
endpoints. No sign-off run has been made on this layout.
