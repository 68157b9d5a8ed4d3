# meerane-sch

`sch_plane` is one plane of a 16-port low-latency cell switch: 16 ingress
writers that buffer cells in one 256x128 SRAM per input as 16 virtual output
queues of four cells, an auction-based maximum-weight matcher with 16 bid
engines that pairs inputs with outputs once per 16-cycle cell time, and a
16x16 crossbar of 32 bits with registered egress ports. It is built flat in
ASAP7 at 800 MHz (`core_clk`), with a 32-bit AHB-Lite slave on a 250 MHz
asynchronous `hclk`, and closes at an end-of-life timing grade.

![Routed sch_plane, M2 to M7 and the M8 and M9 straps](runs/route.png)

## Targets and results

The figures are from the RTL of commit `559533c` (framing credits
returned from a count per VOQ, interface specification, section 4.3)
unless a row names an earlier run. The bench, coverage and mutant figures
are from `make test` at commit `35a060c` and from sign-off's function
groups on run 18 (runs/excerpts/signoff_run18.txt). Run 17 rebuilt that
RTL from synthesis to the routed database with the flow of commit
`59d30aa` (runs/route.rst, section 28). Run 18 went on from there: the
post-route stage with the flow of commit `14c6f9f`, the ECO stage,
finish, GDS and views with the flow of commit `b86ddc2` (runs/route.rst,
section 29), then `make check_outline check_final gate_checks` and
sign-off's groups on the final database and GDS, each run with `--only`
and its own `--out`, so not one sign-off run. The placement figures are
from run 3 (`make place_report`: SS, graded, ideal clocks) with the flow
of commit `542f963` on the earlier RTL of commit `a7e79bc`, and the tree
and global-routing rows are from runs 8 and 9 on that RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Delivered throughput, 90% uniform load | at least 95% | 99.65% | bench `+test=workload`, `make test` |
| Delivered throughput, bursts of 32 at 80% load | at least 90% | 96.67% | bench `+test=burst` |
| Latency, last ingress beat to first egress beat | at most 48 cycles | 44 cycles | bench `+test=latency` |
| `core_clk` setup at SS, placed | 1,250 ps, WNS within 5% (-62 ps) | -0.3 ps (one endpoint) | run 3, runs/place.rst |
| Hold, placed (ideal clocks) | not negative | +15.5 ps | run 3, runs/place.rst |
| SLVT share | at most 35% of cells | 8.7% | run 3, runs/place.rst |
| Utilization (cells and SRAMs over core less keep-out) | 52% | 51.3% before placement (run 3: 51.2%, and 52.6% placed) | `make check_outline` on runs 16 and 18, run 3 |
| Outline | 1.6:1 | 396 x 247.5 um (runs 3 to 15: 392 x 245 um) | flow/settings.tcl, `make check_outline` on run 16 |
| Keep-out, northeast | square of one fifth of the height, no cells, no M1 to M7 | 49.5 x 49.5 um, no cell, no supply or signal shape on M1 to M7 | run 18, `make check_floorplan_final` |
| Cells | planned 150,000, at most 300,000 | 163,183 synthesised; 200,123 standard cells in the final database | runs 16 to 18, runs/synthesis.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make test`; sign-off, run 18 |
| Coverage, lines and branches | at least 90% | 99.2% and 98.8% | `make test` |
| Setup and hold after the tree, `func`, placement parasitics | not negative | setup -1.7 ps at SS, hold +17.5 ps at SS and +1.6 ps at FF | runs 8 and 9, runs/route.rst |
| Hold after the tree, `shift`, placement parasitics | not negative | +20.7 ps at SS, -2.8 ps at FF | runs 8 and 9, runs/route.rst |
| Clock latency, free and gated registers, SS | balanced | 433 and 427 ps mean | run 8, runs/route.rst |
| Setup and hold at global routing, `func` | not negative | setup -12.6 ps (TNS -155 ps) at SS, hold +26.0 ps at SS and +9.9 ps at FF | runs 8 and 9, runs/route.rst |
| Scan shift through 16 chains in tree order, four-state reset check | pass | pass on the final netlist, 32,309 flops (reset check with three waived flops) | run 18, `make gate_checks` |
| Setup after routing | WNS not negative | `func` +13.9 ps at SS, +290.2 ps at TT, +398.3 ps at FF; `shift` met by over 4 ns | run 18, sign-off `--only` on the final database |
| Clock skew at port registers, clock transition at TT | 62.5 ps, 60 ps | 77.0 ps at SS on 2 of 1,370 port registers (met at TT and FF); 98.3 ps on 57 of 32,315 clock pins at TT | run 18, sign-off `--only` |
| Hold after routing, `func` and `shift` | not negative | +10.1 ps at SS, +17.1 ps at TT, +8.5 ps at FF in both modes | run 18, sign-off `--only` on the final database |
| Data transition | at most 150 ps | 5 pins over at SS (worst 168.4 ps), 4 at TT, 1 at FF, on two nets | run 18, sign-off `--only` |
| Clock transition | at most 80 ps | 7 clock nets over at SS, worst 102.7 ps; 5 at FF, worst 98.6 ps | run 18, `make check_final` |
| Clock nets above the leaves on M6 and M7 | beyond pin access | 2,270 of 5,150 nets leave them, 2,908 um of wire beyond pin access | run 18, `make check_final` |
| SLVT share | at most 35% of cells | 8.2% | run 18, `make check_final` |
| Utilization, routed | 52% at the outline | 57.0% of the core less the keep-out | run 18, `make check_final` |
| Detailed routing | no violation | none: run 17 in iteration 7 (86 min), run 18's ECO rerouting in iteration 9 (55 min) | runs 17 and 18, runs/route.rst, sections 28 and 29 |
| DRC and LVS | no class beyond a stock block's, clean | DRC: no rule beyond those that stock blocks break, on 200 of the die's 1,000 windows; routing rules and shorts clean; LVS clean | run 18, sign-off `--only` |
| IR drop, static | at most 3% per rail | 0.76% on VDD, 0.74% on VSS (SRAM power as stated, so an estimate) | run 18, sign-off `--only` |

## Status

The block is not signed off: no whole sign-off run has been made of the
current design. Run 18 (above) is the current layout. Sign-off's groups,
each run with `--only` on its final database and GDS, gave
(runs/excerpts/signoff_run18.txt):

| Group (`--only` run) | Result |
|---|---|
| lock, size, design, bench, coverage, mutants | pass |
| structure, crossings, equiv, gatesim, rtl | pass (frozen: nothing frozen) |
| corners, parasitics, slack, exceptions, constrained, sdc | pass; slack met in both modes at SS, TT and FF |
| electrical | open: 5 data pins over 150 ps at SS, worst 168.4 ps |
| clocks | fail: port-register skew 77.0 ps at SS against 62.5 ps; clock slew 98.3 ps at TT against 60 ps |
| placement, macros, grid, power, ir, lvs, routing, drc | pass (antenna: the kit has no rules) |
| placement, goals (after the outline's limits were derived again) | placement pass; die area 98,010 um2 meets its goal; the bench goals had no figure, the front group being left out |

The slack, routing, drc and clocks runs also failed on rows of
`signoff/pending` under which nothing failed any more; those rows are
now removed, and the clock rows carry run 18's figures.

Setup and hold are met in both modes at SS, TT and FF on sign-off's own
extraction, so the shift mode's hold, repaired on routed wires by the
post-route and ECO stages, is measured there at all three corners with no
miss. `signoff/pending` holds a row for each check that still fails, each
with its figure from run 18.

Open, each with its figure in `signoff/pending` or in the records:

- A whole sign-off run of run 18's database (about three hours at eight
  jobs in run 9). `make handoff` ran on it (at four threads): its six SDC
  files, read back in plain sessions, give sign-off's setup and hold at
  each mode and corner, and its checks fail on the slews and clock layers
  below.
- Transitions: five data pins over 150 ps on two nets after the ECO stage,
  clock nets over 80 ps (seven at SS, worst 102.7 ps), and clock pins
  over 60 ps at TT (57, worst 98.3 ps).
- Clock skew: two port registers of the weight quantiser 77.0 ps from the
  mean at SS, against 62.5 ps; the port registers are not balanced after
  routing.
- Three ECOs on run 18's routed database for these two items (run 19:
  rerouting on M6/M7, splitting the long nets with copies of their
  buffers, and a buffer of its own for the two port registers) each broke
  hold at FF, by 7.3 to 90.8 ps, and none is kept (runs/route.rst,
  section 30). The clock slews and the skew come from the gated column
  trees of the weight quantiser, whose leaves span 40 to 90 um on thin
  layers; they are work for the clock tree stage (leaf span, balance of
  the gated subtrees) with the flow rerun from the tree.
- Clock layers: 2,270 of 5,150 clock nets above the leaves leave M6 and M7
  beyond pin access; the short nets between nearby clock cells are joined
  on M2 to M4 by the detailed router outside their guides.
- The post-route stage's router, begun again after a pin without an
  access point (DRT-1231), leaves violations between the wires of its
  first run; the ECO stage reroutes their nets (run 18: 2,340 markers
  before, none after). The ninth such pin is not yet in
  `post_route_unwire_pins`.
- The clock wires' placement estimate: the tree stage estimates them on
  M6 and the later stages before global routing on M5, which is why a
  fresh session on the tree's database reads hold -9.3 ps at FF where the
  tree stage reads +0.9 ps (a probe, runs/route.rst, section 27). One
  layer for both is a change that reruns the flow from the tree.
- Clock tree: insertion delay (430 to 437 ps mean at SS in run 15), with
  14,579 hold buffers at the tree (run 17), is not yet reworked.
- Run time: from synthesis to the final database takes about six and a half hours
  on this machine (runs 17 and 18), and a whole sign-off run about three
  more; CI took 22 minutes at its last run.

`BID_ENGINES` is 16, although 8 engines give the smaller
count, because two auction rounds deliver 93.25% of a 90% uniform load in
the bench (runs/synthesis.rst). The netlist holds about three times the
plan's first estimate of 50,000 cells, so the planned size was corrected to
150,000. The matcher and the VOQ banks hold 63% of the cells, and a fifth of
all cells are flip-flops.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, design specification, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | Behavioural model of the SRAM macro |
| `tb/` | Self-checking testbench |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | Vectors written by the model |
| `flow/` | Constraints by mode, synthesis settings, layout stages in Tcl |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run records, the run table and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts. It also needs OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`, ASAP7 platform), Yosys with
`read_slang`, Verilator and Python 3. OpenROAD is run with jemalloc
(Debian's `libjemalloc2`, which `.ci/run` installs when it is missing) in
place of glibc's malloc, under which the router's pin access and global
placement took less time with the same results. The scan stitch stage
and the repair sessions of the post-route and ECO stages run under
glibc's malloc, since under jemalloc they stopped on signal 11 (once in
CI for the stitch, six times of six for the slew repair's changes).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks
(`make test`), synthesis and the layout stages through detailed placement
with a quick global placement, then sign-off's early check on the placed
database and the floorplan and scan check, including its run on a
deliberately wrong setting, side by side.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Model figures and vectors |
| `make synth` | Synthesis |
| `make place` | Floorplan, power grid, taps, scan swap, global placement, scan stitching, detailed placement |
| `make place_report` | Placed timing, cell flavours and utilization |
| `make check_floorplan` | Floorplan and scan targets on the placed database |
| `make check_outline` | The outline against the 52% rule on the scan netlist |
| `make route` | Clock tree with functional repair, shift repair, global routing with repair, detailed routing |
| `make post_route` | Setup, hold and transition repair of `func` and `shift` at SS and FF on extracted parasitics in a session under glibc's malloc, routing of the changed nets under jemalloc, then timing of both modes on the rerouted wires |
| `make eco` | The same repair once more on the repaired database, routing only when a cell changed |
| `make compare_paths` | Worst routed setup paths at SS, stage by stage, on extraction and on the global-route estimate |
| `make finish gds` | Fill, final database, DEF, netlist, SPEF, timing reports, GDS |
| `make views` | GDS, abstract LEF and a timing model for SS and FF |
| `make clock_layer_report` | Clock nets above the leaves with their tree level and wire on M6/M7, as pin access and elsewhere |
| `make transition_report` | Worst data and clock transitions at SS and FF on the extracted wires |
| `make handoff` | Hand-off folder from the final database: views, netlists, SPEF, SDC and timing report of each mode and corner, the reports above, a manifest |
| `make handoff_sdc_check` | Each hand-off SDC read in a plain OpenSTA session, and its slack against its report |
| `make gds_image` | Picture of the routed block from its GDS (runs/route.png) |
| `make check_final` | SLVT share, derate grade of both SDC files, slews at SS and FF, clock layers, routed keep-out |
| `make gate_checks` | Scan shift through every chain and the four-state reset check on the final netlist |
| `make signoff` | Everything above from a clean checkout, then the sign-off command in full |

Each check of the project's own (`check_floorplan`, `check_outline`,
`check_final`, `scan_shift`, `reset_check`, `clock_layer_report`,
`transition_report`, `handoff_sdc_check`) has a `_broken` target that
runs it on a deliberately wrong input and passes only when it fails. These
scripts cover only what the sign-off command does not measure.

`build/` is best made a link to a cache folder outside the checkout. Each
layout stage saves its database there and reruns only when the content of
its inputs changes.
