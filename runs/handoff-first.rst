First hand-off views and their check against the block
======================================================

The views were built from a copy of the final database in ``build/flow``
(``final.odb``, written at 13:40 by the ECO step, whose own final report gives
SS setup WNS +28.8 ps and hold WNS +15.3 ps in ``func``), in a build folder
of its own, by::

   make handoff handoff-check handoff-check-spoiled BUILD_DIR=DIR \
     -o DIR/final.odb -o DIR/final.gds -o DIR/final.def

The ``-o`` options keep make from rebuilding anything upstream of the final
database. The whole run took 2 minutes 44 seconds on 4 threads.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Written by
   * - GDS
     - ``mcfe.gds``
     - a copy of ``final.gds``
   * - LEF abstract
     - ``mcfe.lef``
     - the SS session
   * - Netlist
     - ``mcfe.v``
     - the SS session, fill and taps left out
   * - SDC
     - ``mcfe_func.sdc``, ``mcfe_shift.sdc``
     - the SS session of each mode
   * - Liberty
     - ``mcfe_slow.lib``, ``mcfe_typical.lib``, ``mcfe_fast.lib``
     - one session a corner
   * - SPEF
     - ``mcfe_slow.spef``, ``mcfe_typical.spef``, ``mcfe_fast.spef``
     - one session a corner

Every view is written with ``::handoff_views`` set, so the SDCs and the timing
models carry no driving cell at the inputs. The kit has one set of extraction
rules, so the three SPEF files hold the same wires. They differ only in how
three nets of the scan enable's tree are cut into segments, 30 lines in all.
The cause was not looked into.

The check
---------

``make handoff-check`` times the block twice at each corner. The flat session
reads ``final.odb`` with extracted parasitics and the ``func`` SDC, as the final
report does. The top session reads only the Liberty model, instantiates it in
a top whose ports carry the block's port names, and sources the files of
``constraints/func.sdc`` in their order, less the derates, which the model
already holds. Each port's worst setup and hold slack is then compared, and a
port fails when the two differ by more than 2 ps, when it is timed on one side
only, or when it lacks a pin or port on either side. A table that can't be
read fails the check as well. The abstract's pins are compared with the
layout's by name, direction and layer, and M1 to M7 must be obstructed over
the whole block with no shape on M8 or M9.

The block's port budgets count from the clock pin of one register (the mean
arrival of the clock), which the top does not have. The top session therefore
moves each budget by that pin's early or late latency, as measured in the flat
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk early / late (ps)
     - cfg_clk early / late (ps)
   * - SS
     - 337.84 / 389.30
     - 334.08 / 380.29
   * - TT
     - 245.07 / 280.74
     - 248.25 / 281.87
   * - FF
     - 204.54 / 233.37
     - 197.22 / 222.77

Flat slack is compared without the clock reconvergence credit, because the
model shares no clock path with the block's registers. The credit is listed
per port group in each report.

Cause and fix
-------------

The first model had no wires. The extraction in ``flow/handoff.tcl`` reached
``write_spef`` but not the timer, so ``write_timing_model`` worked on cell
delays alone. Its figures were off by up to 415 ps (``scan_out[7]`` setup),
and the L2 ports read 149 ps of negative hold. The script now writes the
SPEF, reads it back and writes the model from those parasitics.

The model then matched at the inputs but was optimistic at the outputs.
Timing without the derates agreed within 1.04 ps, with the derates on data
paths alone the outputs were up to 13 ps apart, and with the derates on clock
paths alone up to 41 ps. The model keeps the derates in its setup and hold
checks, but leaves them out of every delay arc, that is, the clock-to-output
arcs, the forwarded clocks and the clock tree paths. Its core_clk tree path
tables start at 321.94 ps and 396.06 ps, which are the flat arrivals at the
registers (305.84 ps early, 415.86 ps late) divided by the derates of 0.95 and
1.05. ``flow/handoff.tcl`` now scales those tables by the block's early or late
derate, read back from the session's SDC. The scaling is exact while cells and
nets share one derate and no port path passes a macro. The check confirms both.

Largest difference, model minus flat, at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - No wires (ps)
     - Wires, no derate on delays (ps)
     - Final (ps)
   * - l2
     - +306.09 setup
     - +28.90 setup
     - -0.56 setup
   * - sch
     - +391.60 setup
     - +32.20 setup
     - -0.48 setup
   * - axi
     - +134.23 setup
     - +28.17 setup
     - -0.57 setup
   * - scan
     - +415.10 setup
     - +33.43 setup
     - -0.52 setup
   * - tx0
     - +70.55 setup
     - +46.53 hold
     - -1.03 setup
   * - tx1
     - +56.23 hold
     - +43.85 hold
     - -0.74 setup
   * - rx0
     - +89.86 hold
     - +0.01 hold
     - +0.01 hold
   * - rx1
     - +56.46 hold
     - -0.01 hold
     - -0.01 hold

Agreement
---------

Each corner compares 1,330 ports (the six clock ports aside) in 2,614 timed
checks. 42 checks are untimed on both sides, such as ``scan_en`` and
``scan_mode`` under case analysis and hold on the resets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Port
     - Result
   * - SS
     - -1.03 ps
     - ``tx0_data[101]`` setup
     - pass
   * - TT
     - -0.58 ps
     - ``axi_bvalid`` setup
     - pass
   * - FF
     - -0.58 ps
     - ``tx0_tag[6]`` setup
     - pass

Outside the read lanes the model is never more than 0.01 ps more optimistic
than flat timing, and up to 1.03 ps more pessimistic. These differences lie at
the outputs, whose load of 4 fF falls between two points of the model's load
tables. The read lanes agree within 0.01 ps. From ``slow.rpt``::

   group  ports  setup flat  setup model  largest setup difference  hold flat  hold model  largest hold difference   credit
   l2     580    50.58       50.57        -0.56 (l2_rsp_data[70])   21.26      21.09       -0.36 (l2_rsp_data[182])  27.91
   tx0    137    9.26        8.27         -1.03 (tx0_data[101])     -4.51      -4.65       -0.20 (tx0_data[41])      29.87

The abstract holds all 1,338 pins on the layers of the layout (150 on M4,
1,186 on M5, both supplies on M7). M1 to M7 are obstructed over the whole
block, and M8 and M9 carry no shape.

No port's worst path passes a memory macro at any corner, so none of these
figures rests on the macros' typical-only views. The model's minimum period
arcs cover the internal paths, the macros' among them, and were not compared.

What the model cannot carry
---------------------------

The setup of ``scan_out[12]`` to ``scan_out[15]`` in ``func`` is set by the
read lanes' crossing bound, which leaves out clock latency. The model holds the
clock tree inside its arcs, so these four are listed in each report and not
compared (at SS 344.30, 126.10, 176.16 and 197.80 ps flat, against 396.68,
168.99, 368.88 and 303.10 ps in the model).

The clock reconvergence credit is lost at the top. On the write lanes it is up
to 34 ps at SS, so a top timed on the model reads ``tx0`` hold at -4.65 ps
where flat timing with the credit gives +14.47 ps. The lane timing for the
hand-off must come from the flat figures (``build/flow/lane_timing.rst``). The model already
carries the block's derates, so a top must not derate its arcs a second time.

Failing demonstration
---------------------

``make handoff-check-spoiled`` runs the comparison on three spoiled copies and
passes only when each fails with exit status 1, naming the spoiled port alone:

.. list-table::
   :header-rows: 1

   * - Copy
     - Failure lines
   * - ``mcfe_slow.lib`` with 5 ps added to every delay of ``sch_cmd_valid``
     - ``FAIL sch_cmd_valid setup: 326.39 flat, 321.04 model, difference -5.34 ps``,
       ``FAIL sch_cmd_valid hold: 97.85 flat, 102.84 model, difference +4.98 ps``
   * - ``mcfe_slow.lib`` with the checks of ``l2_req_valid`` against
       ``rx_clk0``
     - ``FAIL l2_req_valid setup: 246.77 flat, 276.76 model, difference +30.00 ps``,
       ``FAIL l2_req_valid hold: 75.86 flat, INF model``
   * - ``mcfe.lef`` with the pin of ``l2_req_valid`` on M8
     - ``FAIL l2_req_valid: on M5 in the block, on M8 in the abstract``,
       ``FAIL l2_req_valid: a pin on M8, which the top keeps for its grid``

A table with a line that the comparison does not understand, a slack that is
not a number or a missing file ends it with exit status 2. This was tried by
hand on edited copies of ``top_slow.txt``.

Not checked
-----------

The ``shift`` SDC was written but not compared, and neither was any view at
the shift clock. The abstract's pin shapes were compared by layer, not by
position. The netlist was not compared with ``final.v`` beyond its ports, and
the GDS is a plain copy. The top drives the model's inputs with an ideal edge,
as the views assume, so the model's tables were read at their first slew point
only.
