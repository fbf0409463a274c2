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

![final layout](runs/release-1.2.png)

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

The figures come from the release build of the flow at commit `ee18afa`,
made from an empty build folder while the finishing stage's commits came in
([release-1.2](runs/release-1.2.rst) tells the steps), with the sign-off
command run with `--record` and the project's own checks, unless the row
names another run. On this layout the sign-off command gives **SIGNOFF FAIL**
with 26 checks passed: slack misses hold at FF by up to 6.2 ps on six macro
data ends and by 4.65 ps on four tx1 pins in shift mode, and clocks finds
61.2 ps of clock slew at TT on two pins against 60 ps (`signoff/pending`), so **release 1.2 is not signed off, and release 1.1
stays the signed-off layout** (see Releases). Of the project's own checks in
`make signoff`, the floorplan check, the shift through every chain, the reset
check of the final netlist and the final timing reports pass; `make
targets`, `make cell-growth` and `make reorder-depth` pass but for the misses
that `signoff/pending` lists, which they report as open. Against the
specification the block also keeps the open reorder depth: with prefetches
on, full rate for uncompressed reads, less the fill commands, holds only to
252 ns of read round trip where under 256 ns is asked for. Of this release's
own aims, the `core_clk` insertion (320 ps) and the power (48.0 mW) are met, and the write
lane offsets with the inter-clock uncertainty counted, the hold cell count and
the cell count are missed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read and write throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.997 and 0.998 | bench `workload` |
| Metadata hit to command | 5 cycles or fewer | 4 | bench `workload` |
| Sequential one-sector writes at a 200 ns fill round trip | a sector a cycle asked; 0.948 derived (clean victims), 0.941 (dirty) | 0.950; two streams in step 0.966 | bench `scatter` |
| One-sector writes to two entries / scattered | stated when measured | 1.000 / 0.055 | bench `scatter` |
| Full rate for uncompressed reads, read round trip | 4 ns per entry, under 256 ns with 64 entries | without prefetches 1.000 at 256 ns; **with prefetches open**: 0.998 (the fill commands' limit) to 252 ns, then 0.996, 0.994, 0.990 and 0.992 at 253 to 256 ns | `make reorder-depth` (248 and 256 ns), and the bench's reorder depth stream at `eb2b201` set to 250 to 260 ns |
| Lane-to-lane lag absorbed | 2 ns (specification) | every read returned at 2 ns; leading lane's overflow flagged at 3, 5 and 10 ns | bench `lane_errors` |
| Size | about 50,000 instances | 49,366 cells synthesized, 64,568 placed cells with the tree, repair and buffers (69,173 in release 1.1) | sign-off size, `make cell-growth` |
| Cells at the final layout, taps, end caps, macros and fill aside (release aim) | 62,000 or fewer | **64,568, open** | `make cell-growth` |
| Hold repair cells, both modes (release aim) | 5,000 or fewer | **5,656, open** (11,655 in release 1.1) | `make cell-growth` |
| Utilization at the floorplan | 52% | 52.7% (outline frozen at 51.7%) | `make check-floorplan` |
| Setup and hold, both modes, SS and FF, 5% OCV, extracted | no negative slack | setup 21.9 ps; **hold -6.2 ps at FF on six macro data ends and -4.65 ps on four tx1 pins in shift, open** (36 of 39 items; release 1.1: 44.6 and 8.3 ps) | sign-off slack |
| core_clk and cfg_clk skew / insertion | 80 / 350 ps; release aim 320 ps at SS | 37.1 / 284.3 ps at SS; 25.2 / 181.9 ps at FF, on the router's extraction | `make targets` |
| Read lane capture skew / insertion | 40 / 180 ps | lane 0 3.6 / 146.8 ps, lane 1 7.2 / 164.6 ps at SS; 6.2 / 90.4 ps and below at FF | `make targets` |
| Write lane clock to data offset | within 100 ps at SS and FF; the release counts the inter-clock uncertainty | with the uncertainty **-65.1 to +101.9 ps at SS, open**, -52.3 to +82.6 ps at FF; without it -37.1 to +51.9 ps at SS | `make targets` |
| SLVT share | 28% at most | 9.1% of 64,568 cells | `make targets` |
| Static drop per rail | 2% (the block's share of 3%) | 0.53% (3.7 mV) VDD, 0.51% (3.6 mV) VSS | sign-off ir |
| Power at the workload (TT) | stated; release aim 48.0 mW | 47.5 mW (clock network 8.0, registers 10.8, logic 4.2, macros 24.6 mW, estimate; release 1.1 49.8 mW) | sign-off power, goals |
| Clock pin slew at TT | 60 ps (ASAP7) | **61.2 ps on two pins behind one clock gate copy, open** | sign-off clocks |
| Coverage, lines and branches | 90% | 99.7% and 99.8% | sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20; control survivor 110 (the earlier 108) | sign-off mutants |
| Equivalence and RTL match of the final netlist | proved | proved (scan enable low, scan outputs left out) | sign-off equiv, rtl |
| Gate-level bench, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | sign-off gatesim |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | sign-off routing, drc, lvs |
| Scan shift through every chain, final netlist | 16 chains | pass | `make scan-shift-final` |
| No unknown control output after reset, final netlist | none | pass | `make reset-x-final` |
| Hand-off views against the flat block | agree | within 0.77 / 0.48 / 0.37 ps on every compared port at SS / TT / FF; three spoiled views fail | `make handoff-check` on the same layout |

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
rests on a bench run. The `core_clk` and `cfg_clk` targets are met with the
distribution without a middle buffer, balanced on extracted wires (H2 in
[clocks-designed](runs/clocks-designed.rst)), whose insertion also meets the
release's aim of 320 ps. Release 1.2 takes hold repair off the tree stage,
repairs hold with the kit's delay cells after the leaf balance and finishes
hold and the write lanes' trim on the sign-off extractor's parasitics
([release-1.2](runs/release-1.2.rst)); power at the workload meets its aim of
48.0 mW. Two stops of the reorder
buffer with the L2 holding a read's last beat (design review B3 and C1) are
fixed and each has bench phases in the run `backpressure` that fail on the
earlier RTL ([reorder-release](runs/reorder-release.rst)), and full rate
without prefetches now holds to 256 ns of read round trip. Control mutants 93
and 102 are caught by bench phases ([bench-survivors](runs/bench-survivors.rst)).
The own checks each have been seen to fail on a bad
input ([targets-first](runs/targets-first.rst), [scan-first](runs/scan-first.rst),
[reset-x](runs/reset-x.rst), [status-w1c](runs/status-w1c.rst), [coverage-first](runs/coverage-first.rst),
[handoff-first](runs/handoff-first.rst)).

Open, in `signoff/pending` with its figure, cause and attempts:

- `mcfe:slack:hold/func/FF`, `mcfe:slack:hold/shift/FF` and
  `mcfe:slack:output_hold/shift/FF`: on the release 1.2 layout six macro data
  ends of the reorder store miss hold at FF by up to 6.2 ps, and four tx1 pins
  miss their shift mode output hold by up to 4.65 ps. The finishing stage pads
  each short end with cells of its own, which speeds up a net's other macro
  pins behind a weak delay cell; its second round took the misses from 148
  ends to six. It leaves the write lanes' pins to the trim, and its sessions
  read their shift mode hold 35 ps under the sign-off's, whose reference
  register for the port budgets differs. A third round, or padding a net's
  ends together with a stronger cell, and timing those pins against the
  sign-off's reference register are the next steps.
- `mcfe:clocks:slew/func/TT` and `mcfe:clocks:slew/shift/TT`: two clock pins
  behind one clock gate copy see 61.2 ps of slew at TT against 60 ps on the
  release 1.2 layout; sizing the gate copies by load is the next step.
- `reorder_depth`: with prefetches on, uncompressed reads run at 0.998
  sectors a cycle (full rate less the fill commands) up to 252 ns of read
  round trip, and at 0.996, 0.994, 0.990 and 0.992 at 253, 254, 255 and
  256 ns, where full rate is asked for under 256 ns. A prefetch's fill needs
  a sector tag, and the 8-bit tags are exactly the 64 slots' 256 sectors, so
  each entry of 128 lines gives one slot in 129 to its prefetch. Between 253
  and 255 ns each entry's prefetch install and replay also hold back the
  lookups of the reads behind, which then free their slots later while the
  ROB limits the stream. Three release attempts are recorded in
  [reorder-release](runs/reorder-release.rst); none changes the
  prefetch's slot. Without prefetches the target is met. `make
  reorder-depth` reports it as open.
- `tx_offsets`: with the inter-clock uncertainty counted, as this release
  asks, the write lanes' clock to data offsets reach +101.9 ps at SS against
  100 ps; without it both lanes meet the specification. The data pins spread
  about 85 ps, the trim moves in whole steps of 23 to 26 ps, and the two
  extractions bound the two sides of the window. Three attempts (+101.8,
  +102.7, +101.9 ps) are recorded in [release-1.2](runs/release-1.2.rst).
- `hold_cells`: 5,656 hold repair cells against the aim of 5,000 (11,655 in
  release 1.1). Each short end takes at least one cell, and about 1,800 ends
  are short only on the sign-off extractor's parasitics; the macros' 50 ps
  hold time and shift mode's port budgets need cells of their own. Attempts
  7,116, 7,342, 5,128 and 5,656.
- `placed_cells`: 64,568 cells against the aim of 62,000 (69,173 in release
  1.1); besides the hold cells, setup, slew and capacitance repair adds 6,556
  cells and the leaf balance 612. Attempts 64,755, 64,242, 63,941 and 64,568.

Weaknesses that are known and not tested away: the sign-off's extractor
takes the clock trunks' wide rule at the layers' default width, where the
layout and the router's extraction have the drawn width, so the sign-off
reads the trunks slower (the insertion that `make targets` measures on the
router's extraction read 358.6 ps on the sign-off extractor's parasitics on a
trial layout, against 284.1 ps); the finishing stage pads hold and trims the
forwarded clocks on the sign-off's parasitics, and the write lanes' trim must
suit both extractions; mutant `fill_way == 2'(w)`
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

Release 1.2 is the layout of the release build of the flow at `ee18afa`
([release-1.2](runs/release-1.2.rst)): the same RTL as
release 1.1, with hold repair taken off the tree stage and done with the
kit's delay cells, the distribution without a middle buffer, and the
finishing stage on the sign-off extractor's parasitics. Its hold buffers
fall from 11,655 to 5,656, its cells from 69,173 to 64,568, its `core_clk`
insertion from 348.4 to 284.3 ps and its power from 49.8 to 47.5 mW, but
the sign-off command gives SIGNOFF FAIL on ten hold endpoints and two clock
pins' slew (above), so it is a candidate, not a signed-off release. Its hand-off views were built and
checked on the same layout. The release run of the sign-off command
(`signoff run --release`) was not run on it.

Release 1.1 is the layout of `make signoff` at `661d223`
([release-third](runs/release-third.rst)), after the reorder buffer change,
the clock rule at the layers' table widths and the leaf balance: 69,173
cells, 11,655 of them hold buffers, 348.4 ps of `core_clk` insertion and
49.8 mW. `make signoff` from a clean checkout at `4e1348b` repeats that
layout and every figure, and the release run of the sign-off command on that
build (`signoff run --release`) gives SIGNOFF PASS with 29 checks. Release
1.0 (the layout of `0a9a73b`, [release-second](runs/release-second.rst))
predates the RTL change and has the deadlocks of design review B3 and C1; it
should not be used.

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

To rebuild: `make -j 6 signoff` from a clean checkout (about 45 minutes of
flow on 8 threads, an hour of sign-off and the own checks), then `make handoff
handoff-check`.

Known limitations: the open items above; the macros have typical views only, so paths through them, their power
and the drop are estimates; one set of RC rules serves both corners; no copy
has been placed in a top.

## Building

The test command is `make ci`: the testbench with coverage and mutants on the
RTL (`make function`), every bench run again in the four-state simulator
(`make bench-4state`), the four-state reset check (`make reset-x`), the
port-level bench of the `STATUS` overflow flags against each byte strobe
(`make status-w1c`, [status-w1c](runs/status-w1c.rst)), the flow
through placement and scan stitching (`make place stitch`), the equivalence
proof of the stitched netlist (`make equivalence`), the early sign-off run on
the stitched DEF (`make early`), the floorplan and scan target check (`make
check-floorplan`) and the shift simulation through every chain (`make
scan-shift`).

CI (`.ci/run` on a clean clone with an empty HOME) runs its parts in two
lanes side by side and took 10 minutes at commit `d2dd8cf`.

`make signoff` rebuilds everything from the sources to the GDS and runs the
sign-off command, then the project's own checks: the floorplan check, the
clock, lane and SLVT targets (`make targets`), the shift simulation and the
reset check on the final netlist, the timing reports of both modes at both
corners (`make final-report`), the hold cell and cell count aims (`make
cell-growth`) and the reorder-depth run in the four-state simulator, judged
against full rate (`make reorder-depth`). Each of `make targets`, `make
cell-growth` and `make reorder-depth` fails on a miss, unless
`signoff/pending` lists the miss's key, which it then reports as open. `make handoff` writes the hand-off views (GDS,
LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for each mode) to
`build/flow/handoff/`, and `make handoff-check` compares the Liberty views'
port timing with the flat block's. `make clock-levels` and `make cell-growth`
report the clock distribution by level and the cells added from synthesis to
the final layout, by kind, and the setup repair cells by the driver at the
head of their chain. `make hold-causes` sorts the endpoints that miss hold at FF
on a stage's database by the cause of their requirement (for example
`HOLD_STAGE=cts_tree`, or `HOLD_REMOVE=1` on a database that holds hold
buffers, with `HOLD_FINAL=final` to count the final layout's hold buffers in
front of each class). `make model` runs the two protocol models, and `make
picture` draws the placed and the final block, and the final block with the
clock distribution above the leaves.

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
