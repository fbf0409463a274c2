# Mansfield-MCFE

Mansfield-MCFE is the front end of one x16 GDDR6 channel of a GPU, built in the
ASAP7 PDK for 1.0 GHz at the SS corner (0.63 V, 100 C). It takes line requests
from an L2 slice, looks up each line's compressed size in a 4-way metadata
cache, and issues to the channel's scheduler only the 32-byte sector bursts
that the line needs. Write data wait in a 128-sector write buffer and leave on
two forwarded write lanes. Read data return on two forwarded read lanes, cross
into `core_clk` and are put back in request order by a 64-slot reorder buffer.
The die carries 24 copies. The block is flat (level and top module `mcfe`),
about 47,000 cells and 20 SRAM macros, with four clocks and two forwarded
ones, signed off in the modes `func` and `shift`.

![routed block](runs/route-second.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), whose interface timing sheet includes
the per-lane table; the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

The design is one level, so the sign-off's timing is already flat and needs
no timing script of the project's own across levels.

The RTL is frozen at commit `7b67d30`, with the outline that 52% utilization
gives: a die of 418.554 x 83.700 um and a core of 414.234 x 79.380 um.

## Targets and results

The figures come from `make signoff` on a clean build of commit
`3e3d927` ([signoff-second](runs/signoff-second.rst)) unless the row names
another run. The block is **not signed off**: that run ended in SIGNOFF FAIL on
two checks, crossings and ir, whose fixes (commits `b80ec6d` and `e4452ad`)
each passed the same check alone on the same layout but have not yet had a
whole run, and two clock targets and the compressed write rate stay open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read and write throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.998 and 0.998 | bench `workload` |
| Metadata hit to command | 5 cycles or fewer | 4 | bench `workload` |
| One-sector writes, sequential / two entries / scattered | one sector a cycle asked, rates stated | 0.313 / 0.767 / 0.040, **open** | bench `scatter` |
| Size | about 50,000 instances | 46,807 cells synthesized, 66,742 placed with the tree, repair and buffers | sign-off size, placement |
| Utilization at the floorplan | 52% | 51.7% | `make check-floorplan` |
| Setup and hold, both modes, SS and FF, 5% OCV, extracted | no negative slack | func +37.8 / +4.9 ps, shift +976.7 / +4.9 ps (worst setup / hold) | sign-off slack |
| core_clk and cfg_clk skew / insertion | 80 / 350 ps | 63.3 / 438.6 ps at SS, **insertion open**; 62.4 / 290.0 ps at FF | `make targets` |
| Read lane capture skew / insertion | 40 / 180 ps | lane 0 11.2 / 199.0 ps at SS, **insertion open**; lane 1 12.5 / 160.1 ps; FF 10.1 to 12.1 / 93.5 to 113.1 ps | `make targets` |
| Write lane clock to data offset | within 100 ps at SS and FF | -76.7 to +41.2 ps at SS, -44.2 to +24.2 ps at FF | `make targets` |
| SLVT share | 28% at most | 8.9% of 66,742 cells | `make targets` |
| Static drop per rail | 2% (the block's share of 3%) | 0.47% (VDD) and 0.54% (VSS), with the macros at the specification's power | sign-off ir alone on the same layout, commit `e4452ad`; 2.4% in the whole run, whose macros also drew their views' placeholder power |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | sign-off mutants |
| Equivalence and RTL match of the final netlist | proved | proved (scan enable low, scan outputs left out) | sign-off equiv, rtl |
| Gate-level bench, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | sign-off gatesim |
| Routing, DRC, LVS | clean | no marker; deck and trace clean | sign-off routing, drc, lvs |
| Scan shift through every chain, final netlist | 16 chains | pass | `make scan-shift-final` |
| No unknown control output after reset, final netlist | none | pass | `make reset-x-final` |

The lane table for the scheduler and PHY owner is in the interface timing
sheet ([doc/lane_timing.rst](doc/lane_timing.rst)).

## Closed and open

Closed: the specification and review table, the two protocol models (`make
model`), the RTL of every unit at full size (frozen), the self-checking
testbench with twelve runs that pass in both simulators with full line and
branch coverage, constraints for both modes, and the whole flow from synthesis
through scan stitching, clock trees, routing and a repair stage to the GDS and
the hand-off views. The routed design meets setup and hold in both modes at
both corners and routes without a marker, and the sign-off's logic, layout,
timing, DRC and LVS checks pass on it, crossings and the drop aside (see the
table). The own checks (floorplan and
targets, shift simulation through every chain and the reset check on the final
netlist) run with `make signoff`, and each has been seen to fail on a bad input
([targets-first](runs/targets-first.rst), [scan-first](runs/scan-first.rst),
[reset-x](runs/reset-x.rst), [coverage-first](runs/coverage-first.rst) for the
four-state bench runs).

Open, each in `signoff/pending` with its figure and cause: the insertion of
`core_clk` and `cfg_clk` at SS, lane 0's capture insertion at SS, and the rate
of sequential one-sector writes.

The sign-off configuration changes since the whole run (the lane chains' scan
outputs as a crossing, and the macros' views without their placeholder power)
were each checked by the check they concern alone ([signoff-second](runs/signoff-second.rst));
the next `make signoff` is to confirm them in a whole run.

Weaknesses that are known and not yet tested away: the lane release flags'
asynchronous set and clear from the raw core reset are listed as a crossing of
scheme `other`, which the sign-off takes unverified; the 3 ns lane-to-lane lag
of the interface sheet is not driven by any bench run; mutant 108 survives and
is argued, not proved, unobservable; the message model checks the planned
per-entry replay rule, while the design's head retry is checked by the pipeline
model only; the macros have typical timing views only, so every path through
them and the macros' share of power and drop are estimates; one set of RC
rules serves both corners.

## Building

The test command is `make ci`: the testbench with coverage and mutants on the
RTL (`make function`), every bench run again in the four-state simulator
(`make bench-4state`), the four-state reset check (`make reset-x`), the flow
through placement and scan stitching (`make place stitch`), the equivalence
proof of the stitched netlist (`make equivalence`), the early sign-off run on the
stitched DEF (`make early`), the floorplan and scan target check (`make
check-floorplan`) and the shift simulation through every chain (`make
scan-shift`).

`make signoff` rebuilds everything from the sources to the GDS and runs the
sign-off command, then the project's own checks: the floorplan check, the
clock, lane and SLVT targets (`make targets`), the shift simulation and the
reset check on the final netlist, and the timing reports of both modes at both
corners (`make final-report`). `make handoff` writes the hand-off views (GDS,
LEF, Liberty for each corner, netlist, SPEF, SDC) to `build/flow/handoff/`,
`make model` runs the two protocol models, and `make picture` draws the placed
and the final block.

The project needs the installed `signoff` command (its sign-off), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator, Yosys,
the ASAP7 platform files under `$FLOW_HOME`, and `rumur` for the models.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, macro and cell models for simulation |
| `model/` | Murphi models of the messages and of the metadata pipeline |
| `constraints/` | SDC for `func` and `shift`, by clock and interface |
| `flow/` | one script per layout stage |
| `scripts/` | the project's own checks and the scripts that feed them |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each deciding run |
