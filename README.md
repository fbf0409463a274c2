# Mansfield-MCFE

Mansfield-MCFE is the front end of one x16 GDDR6 channel of a GPU, built in the
ASAP7 PDK for 1.0 GHz at the SS corner (0.63 V, 100 C). It takes line requests
from an L2 slice, looks up each line's compressed size in a 4-way metadata
cache, and issues to the channel's scheduler only the 32-byte sector bursts
that the line needs. Write data wait in a 128-sector write buffer and leave on
two forwarded write lanes. Read data return on two forwarded read lanes, cross
into `core_clk` and are put back in request order by a 64-slot reorder buffer.
The die carries 24 copies. The block is flat (level and top module `mcfe`),
about 46,000 cells and 20 SRAM macros, with four clocks and two forwarded
ones, to be signed off in the modes `func` and `shift`.

![placed block](runs/place-timing.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the run named beside them; `runs/` holds the records. The
block is **not signed off**: a first route is not clean, and the full sign-off
has not been run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Read throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.998 | bench `workload` (c5f34e5) |
| Write throughput, sequential uncompressed | 0.99 sectors a cycle or more | 0.998 | bench `workload` (c5f34e5) |
| Metadata hit to command | 5 cycles or fewer | 4 | bench `workload` (c5f34e5) |
| One-sector writes, sequential / two entries / scattered | stated | 0.313 / 0.767 / 0.040 | bench `scatter` (c5f34e5) |
| Size | about 50,000 instances | 46,339 cells (11,490 registers) synthesized | [place-timing](runs/place-timing.rst) (c5f34e5) |
| Utilization at the floorplan | 52% | 51.8% | [place-timing](runs/place-timing.rst) (c5f34e5) |
| SLVT share | 28% at most | 9.4% of 52,207 placed cells | [place-timing](runs/place-timing.rst) (c5f34e5) |
| Placed setup slack at SS, func | within 50 ps of the period | -10.6 ps (TNS -16.5 ps) | [place-timing](runs/place-timing.rst) (c5f34e5) |
| Placed setup slack at SS, shift | within 50 ps of the period | +898.0 ps | [place-timing](runs/place-timing.rst) (c5f34e5) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | `make function` (c5f34e5), [mutants](runs/mutants-first.rst) |
| Setup and hold at SS and FF, routed, 5% OCV | no negative slack | +14.5 ps SS setup, -3.3 ps FF hold, not signed off | [route-first](runs/route-first.rst) |
| Clock skew and insertion, tx offset, IR drop 2% | see specification | not run | open |

## Closed and open

Closed: the specification and review table, the two protocol models (`make
model`), the RTL of every unit at full size, the self-checking testbench with
twelve runs that all pass, constraints for both modes, and the flow through
placement with the floorplan check, the equivalence proof of the placed
netlist, the early sign-off run and the four-state reset check (`make
reset-x`).

Begun: 16 scan chains are stitched on the placed database and a shift
simulation passes through all of them (`make stitch scan-shift`,
[scan-first](runs/scan-first.rst)), but the later stages and the equivalence
job do not use the stitched database yet. A first clock tree and route
(`make cts route gds`, [route-first](runs/route-first.rst)) met setup at SS
(+14.5 ps) and missed hold at FF by 3.3 ps, core_clk's skew and insertion and
the rx lanes' targets, and left 15,176 routing violations around the size
macros; no sign-off run has been made on it.

Open: sequential one-sector writes run at 0.313 sectors a cycle where the
specification asks for one (a prefetch two entries ahead is the planned fix),
clock trees, routing, GDS and the full sign-off run, coverage, RTL freeze, the
hand-off views and the per-lane table. Every miss found so far stands in
`signoff/pending`.

## Building

The test command is `make ci`: the testbench and its mutants on the RTL
(`make function`), the four-state reset check (`make reset-x`), the flow
through placement (`make place`), the equivalence
proof of the placed netlist (`make eqcheck`), the early sign-off run on the
placed DEF (`make early`) and the floorplan and scan target check (`make
check-floorplan`). `make model` runs the two protocol models outside CI, and
`make picture` draws the placed block.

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
| `scripts/` | own checks of the placed design |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `runs/` | table of runs and a record of each deciding run |
