Release 1.0 run: make signoff at 0a9a73b
========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` in a clone of the
repository at commit ``0a9a73b`` beside the locked limits. The build folder
took synthesis to routing from a build of commit ``cd6d557`` that had started
empty in a clean clone. The commits from ``cd6d557`` to ``0a9a73b`` change, of
the flow's inputs, only ``flow/eco.tcl``, so make ran the repair stage, the
GDS, the sign-off command and the project's own checks (88 minutes in all,
beside other runs). The layout keeps the clock settings of variant A and the
placement of the release before (``release-1.0``).

.. image:: release-second.png

The sign-off command's verdict is SIGNOFF PASS, 28 checks passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  crossings    12 of 12 items passed, 1173 s
   PASS  bench        18 of 18 items passed, 1494 s
   PASS  rtl          6 of 6 items passed, 1508 s
   PASS  electrical   13 of 13 items passed, 1875 s
   PASS  parasitics   3 of 3 items passed, 1875 s
   PASS  corners      11 of 11 items passed, 1880 s
   PASS  slack        39 of 39 items passed, 1880 s
   PASS  coverage     3 of 3 items passed, 1948 s
   PASS  macros       15 of 15 items passed, 2681 s
   PASS  power        6 of 6 items passed, 2684 s
   PASS  routing      6 of 6 items passed, 2718 s
   PASS  gatesim      24 of 24 items passed, 2763 s
   PASS  drc          3 of 3 items passed, 2806 s
   PASS  ir           2 of 2 items passed, 2947 s
   PASS  mutants      2 of 2 items passed, 2962 s
   PASS  exceptions   3 of 3 items passed, 4247 s
   PASS  clocks       13 of 13 items passed, 4249 s
   PASS  constrained  19 of 19 items passed, 4249 s
   PASS  sdc          23 of 23 items passed, 4252 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the project's own checks, ``make targets`` misses the ``core_clk`` and
``cfg_clk`` insertion at SS, so ``make signoff`` ends with an error; the
floorplan check, the shift through all 16 chains and the four-state reset
check of the final netlist, and the final timing reports pass.

Electrical check
----------------

On the layout of ``b298135`` the electrical check had failed on one pin,
``rebuffer9074/A`` at 336.6 ps of slew against 320 ps, which the repair stage
read at 214.5 ps. The pin lies on the ``scan_mode`` tree, which case analysis
holds constant in both modes. Reading the sign-off's own SPEF of that layout
in the router's timer and in OpenROAD side by side showed the cause: every
other pin's slew agrees within 3%, but for a driver whose input is constant
OpenROAD takes the slew that the driver gives at its whole load (223.9 ps at
``rebuffer9073/Y``, a BUFx2 on 118 um of wire) where the router's timer takes
the table slew at the effective load (91.3 ps). The repair stage now sizes the
buffers and inverters of the ``scan_mode`` and ``scan_en`` trees until every
load reads under half the library's limit (commit ``cd6d557``). On the route
database of ``b298135`` it resized ``rebuffer9073`` from BUFx2 to BUFx4f, and
the sign-off's electrical check alone (``--only electrical``) passed 13 of
13. In this run the worst pin is ``rebuffer828/Y`` at 310.3 ps, a BUFx4 on a
net that spans the write buffer's four macros, which both timers read alike.

A second fault of the same step showed in a run of clock variant E: its list
of buffer sizes lacked BUFx4, so a BUFx4 over its limit was swapped down to
BUFx2. The list now holds every size of the kit, and the step stops with an
error on a cell it does not know or on a driver still over a limit after three
rounds (commit ``af31857``). In this run it made two rounds::

   eco: rebuffer11103 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
   eco: rebuffer6738 INVx3_ASAP7_75t_L -> INVx4_ASAP7_75t_L
   eco: rebuffer9073 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
   eco: remap10638 INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   eco: rebuffer11103 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
   eco: rebuffer9073 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
   eco: 0 drivers over a slew or capacitance limit, round 2

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``b298135`` (release-1.0)
     - ``0a9a73b`` (this run)
   * - sign-off verdict
     - FAIL, electrical on one pin
     - PASS, 28 checks
   * - worst slew at SS
     - 336.6 ps (``rebuffer9074/A``)
     - 310.3 ps (``rebuffer828/Y``)
   * - setup / hold slack, worst of both modes and three corners
     - 42.2 / 3.6 ps
     - 42.2 / 3.8 ps
   * - ``core_clk`` and ``cfg_clk`` skew / insertion at SS
     - 79.3 / 375.2 ps
     - 79.4 / 375.4 ps
   * - the same at FF
     - 59.4 / 258.4 ps
     - 59.5 / 258.6 ps
   * - read lane capture skew / insertion at SS
     - 10.3 / 126.8 ps, 10.5 / 140.7 ps
     - 10.3 / 126.8 ps, 10.5 / 140.7 ps
   * - write lane clock to data offset at SS / FF
     - -79.4 to +37.5 / -44.9 to +21.3 ps
     - -79.4 to +37.5 / -44.9 to +21.3 ps
   * - static drop VDD / VSS
     - 0.53% / 0.59%
     - 0.53% / 0.59%
   * - power at the workload (TT)
     - 48.8 mW
     - 48.8 mW
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 19 of 20
   * - placed cells, SLVT share
     - 68,004, 5.7%
     - 68,004, 5.7%

The two new bench phases (commit ``9654fea``) catch control mutants 93 and
102 (``runs/bench-survivors.rst``); 110 still survives, argued unobservable
in ``mutant-108``. Coverage is 99.7% of lines and 99.8% of branches. The cell
growth by kind is that of the release before (74,695 cells, 10,361 of them
hold buffers), since the repair stage changed only the sizes of four cells.

Clock distribution by level (``make clock-levels``, SS)::

   level                                pins    least     most  slew most
   pin to root input                       1      8.4      8.4       22.6
   root buffer                             1     39.0     39.0       18.6
   trunk to the middle buffers             1     84.6     84.6      138.4
   middle buffers                          1    142.8    142.8       52.8
   branches along the bands                4    169.1    174.7      107.2
   branch buffers                          4    223.5    228.9       51.1
   wires to the taps                      32    231.1    248.6       73.4
   taps                                   32    276.4    301.0       73.7
   wires to the leaf buffers             288    281.0    317.7       87.8
   leaf buffers                          288    308.6    355.0       31.6
   registers behind leaf buffers        6047    308.8    356.3
   registers behind clock gates         3380    306.7    375.4
   macro clock pins                       32    320.5    372.9

Hand-off views
--------------

``make handoff handoff-check handoff-check-spoiled`` on this run's final
database: each port's worst setup and hold from the Liberty model agrees with
flat timing within -0.89 ps at SS (``tx0_data[81]`` setup), -0.58 ps at TT
and -0.42 ps at FF (``scan_out[11]`` setup), the LEF check passes, and the
three spoiled views (a 5 ps arc, a check against the wrong clock, a pin on
M8) each fail. Figures on paths through a macro are estimates, since the
macros have typical views only.

Reorder depth
-------------

The run ``reorder_depth`` came after this commit (``1c35977``) and is one of
``make signoff``'s own checks from then on; it changes no flow input and no
bench run of the sign-off's list. ``make reorder-depth`` at ``1c35977`` fails
as the specification's target is missed::

   reorder depth: round trip 248 to 248 ns, prefetch on, 0.998 sectors per cycle, derived 1.000
   reorder depth: round trip 256 to 256 ns, prefetch on, 0.983 sectors per cycle, derived 0.985
   reorder depth: round trip 256 to 256 ns, prefetch off, 0.993 sectors per cycle, derived 1.000
   BENCH FAIL uncompressed reads at a 256 ns round trip, prefetches off, run at 0.993 sectors per cycle, derived 1.000

Not run or open
---------------

``core_clk`` and ``cfg_clk`` insertion (375.4 ps against 350) and the reorder
depth stay in ``signoff/pending``, under the project's own keys.

Release run
-----------

``signoff run signoff/mcfe.toml --release --out build/signoff-release -j 5``
in the same clone, on the same layout, started once the GDS was written and
run beside the whole run above (95 minutes). Its record check compares the
figures with those that the whole run wrote to ``runs/signoff.csv``::

   PASS  slack        39 of 39 items passed, 2747 s
   PASS  gatesim      24 of 24 items passed, 5396 s
   PASS  drc          3 of 3 items passed, 5520 s
   PASS  mutants      2 of 2 items passed, 5692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the whole run. The release bars hold the sign-off
command's checks; the insertion target and the reorder depth are the
project's own and stay open.
