Release run after the reorder buffer change: make signoff at 661d223
=====================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` in a clone of the
repository beside the locked limits. The build folder started empty at commit
``fe19d78`` and make took it from synthesis to the GDS (about 20 minutes on
8 threads). Commit ``f0c9bd5`` changes the repair stage, which make ran
again in a run at that commit that was stopped once its LVS had failed (see
below). Commit ``661d223`` changes only the Makefile, and this run streamed
the GDS, ran the sign-off command and the project's own checks. The RTL is that of
``b1a0353`` (lap bits, same-cycle release and the wider released-beat count
of the reorder buffer), and the layout has the clock rule at the layers'
table widths and the leaf balance.

.. image:: release-third.png

The sign-off command's verdict is SIGNOFF PASS, 28 checks passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 685 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  rtl          6 of 6 items passed, 1368 s
   PASS  crossings    12 of 12 items passed, 1580 s
   PASS  parasitics   3 of 3 items passed, 1832 s
   PASS  electrical   13 of 13 items passed, 1833 s
   PASS  slack        39 of 39 items passed, 1836 s
   PASS  corners      11 of 11 items passed, 1836 s
   PASS  coverage     3 of 3 items passed, 1836 s
   PASS  bench        18 of 18 items passed, 2019 s
   PASS  macros       15 of 15 items passed, 2185 s
   PASS  routing      6 of 6 items passed, 2276 s
   PASS  gatesim      24 of 24 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 2838 s
   PASS  power        6 of 6 items passed, 3025 s
   PASS  ir           2 of 2 items passed, 3252 s
   PASS  exceptions   3 of 3 items passed, 3755 s
   PASS  clocks       13 of 13 items passed, 3757 s
   PASS  constrained  19 of 19 items passed, 3757 s
   PASS  sdc          23 of 23 items passed, 3760 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all pass: the floorplan check, ``make targets`` at
SS and FF (every clock, lane and Vt target), the shift through all 16 chains
and the four-state reset check on the final netlist, the final timing reports
of both modes at both corners, and ``make reorder-depth``::

   reorder depth: round trip 248 to 248 ns, prefetch on, 0.998 sectors per cycle, derived 0.998
   reorder depth: round trip 256 to 256 ns, prefetch on, 0.992 sectors per cycle, derived 0.992
   reorder depth: round trip 256 to 256 ns, prefetch off, 1.000 sectors per cycle, derived 1.000

``make`` ended without an error (65 minutes for the GDS, the sign-off
command on 10 threads and the own checks). The reorder depth
with prefetches on stays open (``signoff/pending``): 0.992 at 256 ns is
the derived figure, not full rate.

Two earlier runs on the way
---------------------------

The first whole run at ``fe19d78`` failed the electrical check on three pins
and one port, with every check before it passing::

   FAIL  electrical   10 of 13 items passed, 2681 s
         fail slew/func/SS: 3 pins over; worst u_clocks_resets.rx_clock_mux1.mux/A2 0.341 ns (at most 0.32), u_clocks_resets.rx_clock_mux1.select_invert/A 0.3409 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Both came from the new layout, not from the changes. The select of the test
clock mux of lane 1 hangs on the constant ``scan_mode`` tree, at the end of
26 fF driven by an INVx1 (``rebuffer350``). The sign-off's engine takes that
driver's slew at its whole load, 341 ps, where the repair stage read 80 ps at
the effective load, so the stage's rule of half the limit did not catch it.
The stage now also keeps each driver of the ``scan_mode`` and ``scan_en``
trees under 12 fF of whole capacitance a unit of drive (the INVx1 gave about
13 ps a femtofarad at SS), which sized that inverter to INVx3 and five
``scan_en`` inverters one step up. The buffer of ``core_rst_n`` had been
taken out by the timing repair of the tree stage (1,098 buffers removed),
since the reset carries no timed path, and ``core_rst_n`` met an OR2. The
repair stage now puts a buffer back on a reset port that meets logic
(``core_rst_n_buffer``). Commit ``f0c9bd5``. On that layout the sign-off's
electrical check alone then passed 13 of 13 (``--only lock,electrical``).

The second run at ``f0c9bd5`` failed LVS, because the GDS was that of the
layout before the repair stage ran again::

   FAIL  lvs          0 of 3 items passed, 474 s
         fail gds/wires: 1730 wires, vias or pins of the database are missing from the GDS
         fail gds/cells: 31 cells differ between the GDS and the database

The rule for the final DEF and netlist had no recipe, so make kept their
times from before the repair stage and did not stream the GDS again. The rule
now stamps them (commit ``661d223``), and this run streamed the GDS from the
new DEF.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``0a9a73b`` (release-second)
     - ``661d223`` (this run)
   * - sign-off verdict
     - PASS, 28 checks
     - PASS, 28 checks
   * - own checks
     - ``make targets`` fails (insertion)
     - all pass
   * - cells synthesized / placed
     - 49,225 / 68,004
     - 49,366 / 69,173
   * - setup / hold slack, worst of both modes and three corners
     - 42.2 / 3.8 ps
     - 44.6 / 8.3 ps
   * - ``core_clk`` and ``cfg_clk`` skew / insertion at SS
     - 79.4 / 375.4 ps
     - 74.6 / 348.4 ps
   * - the same at FF
     - 59.5 / 258.6 ps
     - 52.0 / 220.5 ps
   * - read lane capture skew / insertion at SS
     - 10.3 / 126.8 ps, 10.5 / 140.7 ps
     - 4.2 / 149.8 ps, 6.7 / 161.4 ps
   * - write lane clock to data offset at SS / FF
     - -79.4 to +37.5 / -44.9 to +21.3 ps
     - -54.5 to +40.7 / -29.8 to +25.4 ps
   * - SLVT share
     - 5.7%
     - 7.7%
   * - static drop VDD / VSS
     - 0.53% / 0.59%
     - 0.54% / 0.67%
   * - power at the workload (TT)
     - 48.8 mW
     - 49.8 mW (macros 24.6 mW)
   * - coverage, lines / branches
     - 99.7% / 99.8%
     - 99.7% / 99.8%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20 (survivor 110, argued in ``mutant-108``)
   * - reorder depth at 256 ns, prefetches off / on
     - 0.993 / 0.983
     - 1.000 / 0.992

The hand-off views were written again from this layout (``make handoff
handoff-check handoff-check-spoiled``): the Liberty models agree with flat
timing within 0.79, 0.45 and 0.49 ps on every compared port at SS, TT and
FF, and the three spoiled views fail.

The same run from an empty build folder
----------------------------------------

The run above reached its layout over three commits. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` was therefore run again in a new
clone at commit ``4e1348b`` (the RTL, flow and constraints of ``661d223``;
only documents changed since), with an empty build folder. Make took it from
synthesis to the GDS in 13 minutes on 8 threads, the sign-off command took
4,623 s on 10 threads, and every own check ran after it. The verdict is again
SIGNOFF PASS with 28 checks, every own check passes, and the figures are
those of the table above to the last digit: the repair stage ended at
+29.3 ps of setup and +10.1 ps of hold, the sign-off's slack at 44.6 ps and
8.3 ps, ``core_clk`` and ``cfg_clk`` at 74.6 / 348.4 ps at SS and
52.0 / 220.5 ps at FF, the lanes at 4.2 / 149.8 and 6.7 / 161.4 ps, the tx
offsets at -54.5 to +40.7 ps, SLVT at 7.7% of 69,173 cells, and the reorder
depth at 0.998, 0.992 and 1.000. The flow repeats exactly with its pinned
thread counts. ``make handoff-check handoff-check-spoiled`` on that build
gave the same 0.79, 0.45 and 0.49 ps, with the three spoiled views failing.
``runs/signoff.csv`` holds this run's figures.

The release bars
----------------

In the same clone, ``signoff run signoff/mcfe.toml --release --out
build/signoff-release -j 10`` judged the layout once more with the release
bars, beside the hand-off check and with two layout experiments running on
the other cores. Its verdict is SIGNOFF PASS with 29 checks, the check
``record`` now among them (22 of 22 figures within 2% of
``runs/signoff.csv``)::

   PASS  exceptions   3 of 3 items passed, 4081 s
   PASS  clocks       13 of 13 items passed, 4082 s
   PASS  constrained  19 of 19 items passed, 4082 s
   PASS  sdc          23 of 23 items passed, 4086 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 23 checks passed as in the run above.

Later commits add the clock variants of ``runs/clocks-designed.rst`` as
settings that default to A. The flow at ``51472a4``, from an empty build
folder, gave a final DEF and netlist byte for byte equal to those of the
build at ``4e1348b``, and a GDS whose records differ only in their dates
(a comparison of every record but the library's and cells' headers). The reorder depth stays open
in ``signoff/pending``; that row names no check of the sign-off command, and
the release run does not judge it.
