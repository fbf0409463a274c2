Third full sign-off run: make signoff, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``f358b9e`` (the outline taken as fixed figures; flow scripts otherwise those of
the second run), with no lock beside the clone. It judges the two configuration
fixes of the second run, the crossings entry for the read lanes' scan outputs
and the macro views without placeholder power, in a whole run. The flow is
deterministic, so the layout, and every figure of the project's own checks,
equal those of `signoff-second <signoff-second.rst>`_. The flow took about 25
minutes and the sign-off command 61 minutes, beside other jobs; 84 minutes in
all.

::

   PASS  crossings    12 of 12 items passed, 576 s
   PASS  ir           2 of 2 items passed, 2569 s
   PASS  slack        39 of 39 items passed, 1710 s
   PASS  gatesim      24 of 24 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 3054 s
           note: survivor 108 (control): rtl/mcfe_meta.sv:615: 'fill_way == 2'(w)' stuck at 1, ...
   SIGNOFF PASS mcfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off run)
     - Slow (SS)
     - Fast (FF)
   * - func setup / hold slack
     - +37.8 ps / +19.2 ps
     - +50.6 ps / +4.9 ps
   * - shift setup / hold slack
     - +976.7 ps / +22.9 ps
     - +988.1 ps / +4.9 ps
   * - power at the workload (TT), drop
     - 46.8 mW, 0.54% (3.8 mV)
     -

The project's own checks in the same run: floorplan check, shift of all 16
chains through the final netlist and the reset check of the final netlist
pass; ``make targets`` fails at SS on the two insertion targets, as in the
second run: ``core_clk`` and ``cfg_clk`` insertion 438.6 ps (limit 350) and
read lane 0 capture insertion 199.0 ps (limit 180), with lane 1 at 160.1 ps and
every skew and offset target met. The clock distribution and the capture
trees that follow are recorded in `clocks-designed <clocks-designed.rst>`_.
