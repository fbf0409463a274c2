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

![final layout](runs/release-third.png)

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
`661d223` ([release-third](runs/release-third.rst)), unless the row names
another run; the same command from an empty build folder at `4e1348b`, which
changed only documents, gave every figure again to the last digit, and the
release run of the sign-off command on that build (`signoff run --release`)
gives SIGNOFF PASS with 29 checks, the figures' record among them. The
sign-off command gives **SIGNOFF PASS** (28 checks), and
every project check of `make signoff` passes: the floorplan check, the clock,
lane and Vt targets, the shift through every chain, the reset check of the
final netlist, the final timing reports and the reorder-depth run. The block
is **not signed off** against every target of the specification: with
prefetches on, full rate for uncompressed reads holds only to about 254 ns of
read round trip where under 256 ns is asked for (`signoff/pending`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read and write throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.997 and 0.998 | bench `workload` |
| Metadata hit to command | 5 cycles or fewer | 4 | bench `workload` |
| Sequential one-sector writes at a 200 ns fill round trip | a sector a cycle asked; 0.948 derived (clean victims), 0.941 (dirty) | 0.950; two streams in step 0.966 | bench `scatter` |
| One-sector writes to two entries / scattered | stated when measured | 1.000 / 0.055 | bench `scatter` |
| Full rate for uncompressed reads, read round trip | 4 ns per entry, under 256 ns with 64 entries | without prefetches 1.000 at 256 ns; **with prefetches 0.992 at 256 ns, open**, 0.998 (the fill commands' limit) to about 254 ns | `make reorder-depth` |
| Lane-to-lane lag absorbed | 2 ns (specification) | every read returned at 2 ns; leading lane's overflow flagged at 3, 5 and 10 ns | bench `lane_errors` |
| Size | about 50,000 instances | 49,366 cells synthesized, 69,173 placed cells with the tree, repair and buffers | sign-off size, `make targets` |
| Utilization at the floorplan | 52% | 52.7% (outline frozen at 51.7%) | `make check-floorplan` |
| Setup and hold, both modes, SS and FF, 5% OCV, extracted | no negative slack | setup 44.6 ps, hold 8.3 ps, worst of both modes at SS, TT and FF (sign-off slack, 39 of 39 items) | sign-off slack |
| core_clk and cfg_clk skew / insertion | 80 / 350 ps | 74.6 / 348.4 ps at SS; 52.0 / 220.5 ps at FF | `make targets` |
| Read lane capture skew / insertion | 40 / 180 ps | lane 0 4.2 / 149.8 ps, lane 1 6.7 / 161.4 ps at SS; 5.9 / 88.7 ps and below at FF | `make targets` |
| Write lane clock to data offset | within 100 ps at SS and FF | -54.5 to +40.7 ps at SS, -29.8 to +25.4 ps at FF | `make targets` |
| SLVT share | 28% at most | 7.7% of 69,173 cells | `make targets` |
| Static drop per rail | 2% (the block's share of 3%) | 0.54% (3.8 mV) VDD, 0.67% (4.7 mV) VSS | sign-off ir |
| Power at the workload (TT) | stated | 49.8 mW (macros 24.6 mW, estimate) | sign-off power |
| Coverage, lines and branches | 90% | 99.7% and 99.8% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20; control survivor 110 (the earlier 108) | sign-off mutants |
| Equivalence and RTL match of the final netlist | proved | proved (scan enable low, scan outputs left out) | sign-off equiv, rtl |
| Gate-level bench, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | sign-off gatesim |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | sign-off routing, drc, lvs |
| Scan shift through every chain, final netlist | 16 chains | pass | `make scan-shift-final` |
| No unknown control output after reset, final netlist | none | pass | `make reset-x-final` |
| Hand-off views against the flat block | agree | within 0.79 / 0.45 / 0.49 ps on every compared port at SS / TT / FF; three spoiled views fail | `make handoff-check` on the same layout, [release-third](runs/release-third.rst) |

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
rests on a bench run. The `core_clk` and `cfg_clk` targets are met since the
clock's wide rule takes widths from the layers' width tables, which the
router honours, and the tree stage balances the leaves
([clocks-designed](runs/clocks-designed.rst)). Two stops of the reorder
buffer with the L2 holding a read's last beat (design review B3 and C1) are
fixed and each has bench phases in the run `backpressure` that fail on the
earlier RTL ([reorder-release](runs/reorder-release.rst)), and full rate
without prefetches now holds to 256 ns of read round trip. Control mutants 93
and 102 are caught by bench phases ([bench-survivors](runs/bench-survivors.rst)).
The own checks each have been seen to fail on a bad
input ([targets-first](runs/targets-first.rst), [scan-first](runs/scan-first.rst),
[reset-x](runs/reset-x.rst), [coverage-first](runs/coverage-first.rst),
[handoff-first](runs/handoff-first.rst)).

Open, in `signoff/pending` with its figure, cause and attempts:

- `reorder_depth`: with prefetches on, uncompressed reads run at 0.992
  sectors a cycle at 256 ns of read round trip where full rate is asked for
  under 256 ns; full rate, less the fill commands (0.998), holds to about
  254 ns. A prefetch's fill needs a sector tag, and the 8-bit tags are
  exactly the 64 slots' 256 sectors, so each entry of 128 lines gives one
  slot in 129 to its prefetch. Three release attempts are recorded in
  [reorder-release](runs/reorder-release.rst); none changes the
  prefetch's slot, and even one tag per fill would end full rate at 255.5 ns.
  Without prefetches the target is met.

Weaknesses that are known and not tested away: the `core_clk` insertion keeps
1.6 ps of margin at SS, and the trunk's routing moved it by 7 ps between two
routings of one placement; a distribution without the middle buffer reached
300.0 ps but 87.0 ps of skew with the tree stage's leaf balance, and 295.1 ps
and 71.4 ps with the balance on extracted wires (H2), whose whole run then
failed the sign-off's hold at the tx0 outputs (-21.6 ps at SS), because the
route stage trims the forwarded clocks on global routes
([clocks-designed](runs/clocks-designed.rst)); mutant `fill_way == 2'(w)`
stuck at 1 on way 0's size macro address (numbered 108, then 110) survives and
is argued, not proved, unobservable; the replay hold of rule 2 and the pass of
a held slot are checked by the models, while no bench run targets the models'
wrong-rule traces; the pipeline model leaves out response back-pressure, which
is where the two reorder buffer stops lay; the bench phases for them catch the
earlier RTL only through the no-progress watchdog, and their release window
follows the plan's pipeline figures; a build with a reorder depth other than
64 or 32 slots is not rejected at elaboration (review C3); `reorder_depth`
runs only in `make signoff`, since the sign-off's list holds its twelve runs;
the macros have typical timing views only, so every path
through them and the macros' share of power and drop are estimates; one set
of RC rules serves both corners; the repair stage's sizing of the constant
`scan_mode` and `scan_en` trees rests on a drive rule fitted to two pins'
comparison of the two timers' slews.

## Releases

The current layout is that of `make signoff` at `661d223`
([release-third](runs/release-third.rst)), after the reorder buffer change,
the clock rule at the layers' table widths and the leaf balance. It gives
SIGNOFF PASS and passes every project check; its hand-off views were built
and checked on the same layout. A build from an empty folder at `4e1348b`
repeats the layout and every figure, and passes the release run of the
sign-off command (`signoff run --release`, 29 checks). The flow at `51472a4`,
which holds the clock variants' settings at those of the signed-off
distribution (A in [clocks-designed](runs/clocks-designed.rst)), builds from an empty
folder a final DEF and netlist byte for byte equal to that build's, and a GDS
that differs only in its records' dates; the sign-off command was not run
again on it. Release 1.0 (the layout of `0a9a73b`,
[release-second](runs/release-second.rst)) predates the RTL change and has
the deadlocks of design review B3 and C1; it should not be used.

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

To rebuild: `make signoff` from a clean checkout (about 20 minutes of flow on
8 threads, an hour of sign-off on 10 and the own checks), then `make handoff
handoff-check`.

Known limitations: the open item above (the reorder depth with prefetches
on); the macros have typical views only, so paths through them, their power
and the drop are estimates; one set of RC rules serves both corners; no copy
has been placed in a top.

## Building

The test command is `make ci`: the testbench with coverage and mutants on the
RTL (`make function`), every bench run again in the four-state simulator
(`make bench-4state`), the four-state reset check (`make reset-x`), the flow
through placement and scan stitching (`make place stitch`), the equivalence
proof of the stitched netlist (`make equivalence`), the early sign-off run on
the stitched DEF (`make early`), the floorplan and scan target check (`make
check-floorplan`) and the shift simulation through every chain (`make
scan-shift`).

CI (`.ci/run` on a clean clone) took 15 minutes at commit 6ea7111.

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
the final layout. `make hold-causes` sorts the endpoints that miss hold at FF
on a stage's database by the cause of their requirement (for example
`HOLD_STAGE=cts_tree`, or `HOLD_REMOVE=1` on a database that holds hold
buffers, with `HOLD_FINAL=final` to count the final layout's hold buffers in
front of each class). `make model` runs the two protocol models, and `make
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
