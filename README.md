# Mansfield-MCFE

Mansfield-MCFE is the front end of one x16 GDDR6 channel of a GPU, built in the
ASAP7 PDK for 1.0 GHz at the SS corner (0.63 V, 100 C). It takes line requests
from an L2 slice, looks up each line's compressed size in a 4-way metadata
cache, and issues to the channel's scheduler only the 32-byte sector bursts
that the line needs. Write data wait in a 128-sector write buffer and leave on
two forwarded write lanes. Read data return on two forwarded read lanes, cross
into `core_clk` and are put back in request order by a 64-slot reorder buffer.
The die carries 24 copies. The block is flat (level and top module `mcfe`),
about 49,000 cells and 20 SRAM macros, with four clocks and two forwarded
ones, signed off in the modes `func` and `shift`.

![final layout](runs/release-second.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), whose interface timing sheet includes
the per-lane table; the review of the plan and of later changes is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
top are [doc/integration.rst](doc/integration.rst).

The design is one level, so the sign-off's timing is already flat and needs
no timing script of the project's own across levels.

The RTL was frozen at commit `7b67d30`, with the outline that 52% utilization
gave then: a die of 418.554 x 83.700 um and a core of 414.234 x 79.380 um,
which the floorplan now takes as fixed figures. One architecture change came
after the freeze: the metadata prefetch runs two entries ahead from an
entry's first use (commit `3ed2933`, with the review fixes of `9f1d40b`),
because sequential one-sector writes ran at 0.313 sectors a cycle where the
specification asks for a sector a cycle (design review case S3). It took the
block from 46,807 to 49,245 synthesized cells and the floorplan to
52.7% utilization. A second change came after release 1.0: the reorder
buffer's head and retire pointers carry lap bits, and a read's slot is freed
in the cycle its last beat leaves the macros (commit `e6b8ada`,
[reorder-release](runs/reorder-release.rst)). A read whose last beat the L2
held while 63 writes went past stopped the block for good (design review B3),
and full rate without prefetches ended 2 ns short of 256 ns of read round
trip (B2).

## Targets and results

The figures come from `make signoff SIGNOFF_FLAGS=--record` at commit
`0a9a73b` ([release-second](runs/release-second.rst)), unless the row names
another run. The sign-off command gives **SIGNOFF PASS** (28 checks), but the
block is **not signed off** against every target: of the project's own
checks, `make targets` misses the `core_clk` and `cfg_clk` insertion at SS
(375.4 ps against 350), and `make reorder-depth` shows full rate for
uncompressed reads only to about 254 ns of read round trip where 256 ns is
asked for. The floorplan check, the shift through every chain and the reset
check of the final netlist pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read and write throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.997 and 0.998 | bench `workload` |
| Metadata hit to command | 5 cycles or fewer | 4 | bench `workload` |
| Sequential one-sector writes at a 200 ns fill round trip | a sector a cycle asked; 0.948 derived (clean victims), 0.941 (dirty) | 0.950; two streams in step 0.966 | bench `scatter` |
| One-sector writes to two entries / scattered | stated when measured | 1.000 / 0.055 | bench `scatter` |
| Full rate for uncompressed reads, read round trip | 4 ns per entry, 256 ns with 64 entries | **0.993 at 256 ns, open**; full rate to about 254 ns without prefetches; 0.998 at 248 ns and 0.983 at 256 ns with them | `make reorder-depth` at `1c35977` |
| Lane-to-lane lag absorbed | 2 ns (specification) | every read returned at 2 ns; leading lane's overflow flagged at 3, 5 and 10 ns | bench `lane_errors` |
| Size | about 50,000 instances | 49,225 cells synthesized, 68,004 placed cells with the tree, repair and buffers | sign-off size, `make targets` |
| Utilization at the floorplan | 52% | 52.7% (outline frozen at 51.7%) | `make check-floorplan` |
| Setup and hold, both modes, SS and FF, 5% OCV, extracted | no negative slack | setup 42.2 ps, hold 3.8 ps, worst of both modes at SS, TT and FF (sign-off slack, 39 of 39 items) | sign-off slack |
| core_clk and cfg_clk skew / insertion | 80 / 350 ps | 79.4 / **375.4 ps at SS, open**; 59.5 / 258.6 ps at FF | `make targets` |
| Read lane capture skew / insertion | 40 / 180 ps | lane 0 10.3 / 126.8 ps, lane 1 10.5 / 140.7 ps at SS; 10.1 / 77.3 ps and below at FF | `make targets` |
| Write lane clock to data offset | within 100 ps at SS and FF | -79.4 to +37.5 ps at SS, -44.9 to +21.3 ps at FF | `make targets` |
| SLVT share | 28% at most | 5.7% of 68,004 cells | `make targets` |
| Static drop per rail | 2% (the block's share of 3%) | 0.53% (3.7 mV) VDD, 0.59% (4.2 mV) VSS | sign-off ir |
| Power at the workload (TT) | stated | 48.8 mW (macros 24.6 mW, estimate) | sign-off power |
| Coverage, lines and branches | 90% | 99.7% and 99.8% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20; control survivor 110 (the earlier 108) | sign-off mutants |
| Equivalence and RTL match of the final netlist | proved | proved (scan enable low, scan outputs left out) | sign-off equiv, rtl |
| Gate-level bench, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | sign-off gatesim |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | sign-off routing, drc, lvs |
| Scan shift through every chain, final netlist | 16 chains | pass | `make scan-shift-final` |
| No unknown control output after reset, final netlist | none | pass | `make reset-x-final` |
| Hand-off views against the flat block | agree | within 0.89 / 0.58 / 0.42 ps on every compared port at SS / TT / FF; three spoiled views fail | `make handoff-check` on the release layout, [release-second](runs/release-second.rst) |

The per-lane table for the scheduler and PHY owner is
[doc/lane_timing.rst](doc/lane_timing.rst), generated by `make targets`.

## Closed and open

Closed: the specification and review tables (including the review of the
prefetch change and the bench's lane-lag finding), both protocol models at the
design's rules (`make model`), the RTL, the self-checking testbench with twelve
sign-off runs that pass in both simulators, constraints for both modes, and the whole
flow from synthesis through scan stitching, the designed clock distribution,
routing and a scripted repair stage to the GDS and the hand-off views. The
read lanes' capture targets are met (capture flops under their pins, capture
root at the clock pin), the sequential one-sector write rate reaches its
derived figure, the lane release flags' crossing is driven by the bench
(`core_reset`, phases "lane release"), each reset alone is tested in
mid-traffic with an access in the first cycle after it on every port it
affects (`core_reset`, `cfg_reset`), and the lane lag of the interface sheet
rests on a bench run. The sign-off command passes on the final layout, its
electrical check now too, since the repair stage sizes the constant scan
trees for the sign-off's timer. Control mutants 93 and 102 are caught by new
bench phases ([bench-survivors](runs/bench-survivors.rst)). The own checks
each have been seen to fail on a bad
input ([targets-first](runs/targets-first.rst), [scan-first](runs/scan-first.rst),
[reset-x](runs/reset-x.rst), [coverage-first](runs/coverage-first.rst),
[handoff-first](runs/handoff-first.rst)).

Open, each in `signoff/pending` with its figure and cause:

- `clock_insertion`: `core_clk` and `cfg_clk` insertion 375.4 ps at SS
  against 350 ps. Seven attempts are recorded in
  [clocks-designed](runs/clocks-designed.rst). The router lays the wide
  rule's nets at the default width, so the 207 um trunk alone takes 40 to 45
  ps, and the gated registers arrive 20 ps after the others. Variant E
  (stronger gate copies, split taps) reached 357.8 ps with 71.0 ps of skew on
  the same placement, but its repair stage left hold at -7.9 ps at FF, so the
  flow keeps A.
- `reorder_depth`: full rate for uncompressed reads holds to about 254 ns of
  read round trip without prefetches (0.993 sectors a cycle at 256 ns) and to
  about 248 ns with them (0.983 at 256 ns), where 4 ns per entry (256 ns) is
  asked for. A slot is taken again about 2 cycles after the round trip at the
  ports, and with prefetches each entry also holds a prefetch slot (design
  review P6 and B2). `make reorder-depth` fails on it; the run stays out of
  the sign-off's list of bench runs, whose coverage and mutation checks need
  every listed run to pass.

Weaknesses that are known and not tested away: mutant `fill_way == 2'(w)`
stuck at 1 on way 0's size macro address (numbered 108, then 110) survives and
is argued, not proved, unobservable; the replay hold of rule 2 and the pass of
a held slot are checked by the models, while no bench run targets the models'
wrong-rule traces; the macros have typical timing views only, so every path
through them and the macros' share of power and drop are estimates; one set
of RC rules serves both corners; hold repair adds about 10,400 buffers, 8,300
of them for func at FF ([cell growth](runs/release-1.0.rst)); the
repair stage's sizing of the constant `scan_mode` and `scan_en` trees rests
on one pin's comparison of the two timers' slews.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout and sign-off are those of
`make signoff` at `0a9a73b` ([release-second](runs/release-second.rst)),
which gives SIGNOFF PASS; the commits after `0a9a73b` add the run
`reorder_depth` outside the sign-off's list of bench runs
(`make reorder-depth`), records and documents, and change no flow input. The
release before, at `b298135` ([release-1.0](runs/release-1.0.rst)), failed
the electrical check on one pin.

The hand-off, built by `make handoff` from the final database alone
(`build/flow/handoff/`): the GDS; a LEF abstract with pins on M4 and M5,
supplies on M7 and obstructions on M1 to M7, M8 and M9 left to the top's grid;
Liberty timing models and SPEF at SS, TT and FF, each corner from a session of
its own; the final netlist; and an SDC for each mode without the environment's
drivers. `make handoff-check` times the block's ports from its Liberty model in
a small top-level session and compares each port's worst setup and hold with
the flat figures, and fails on a spoiled view (`make handoff-check-spoiled`).
The notes for the top's owner are [doc/integration.rst](doc/integration.rst),
and the scheduler/PHY owner's interface timing sheet is in
[doc/interface.rst](doc/interface.rst) with the per-lane table.

To rebuild: `make signoff` from a clean checkout (about 25 minutes of flow on
8 threads, an hour of sign-off on 10 and the own checks), then `make handoff
handoff-check`.

Known limitations: the two open items above (core_clk insertion and the
reorder depth); the macros have typical views only, so paths through them,
their power and the drop are estimates; one set of RC rules serves both
corners; no copy has been placed in a top. The release run of the sign-off command (`signoff run --release`) on this layout gives SIGNOFF PASS with 29 checks ([release-second](runs/release-second.rst)); the release bars judge the command's own checks, while the two open items are the project's own targets.

## Building

The test command is `make ci`: the testbench with coverage and mutants on the
RTL (`make function`), every bench run again in the four-state simulator
(`make bench-4state`), the four-state reset check (`make reset-x`), the flow
through placement and scan stitching (`make place stitch`), the equivalence
proof of the stitched netlist (`make equivalence`), the early sign-off run on
the stitched DEF (`make early`), the floorplan and scan target check (`make
check-floorplan`) and the shift simulation through every chain (`make
scan-shift`).

`make signoff` rebuilds everything from the sources to the GDS and runs the
sign-off command, then the project's own checks: the floorplan check, the
clock, lane and SLVT targets (`make targets`), the shift simulation and the
reset check on the final netlist, the timing reports of both modes at both
corners (`make final-report`) and the reorder-depth run in the four-state
simulator (`make reorder-depth`). `make handoff` writes the hand-off views (GDS,
LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode) to
`build/flow/handoff/`, and `make handoff-check` compares the Liberty views'
port timing with the flat block's. `make clock-levels` and `make cell-growth`
report the clock distribution by level and the cells added from synthesis to
the final layout. `make model` runs the two protocol models, and `make
picture` draws the placed and the final block.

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
| `tools/` | tool commands, hooks and versions |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each deciding run |
