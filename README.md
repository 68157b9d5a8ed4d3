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

The RTL changed after the layout runs below: commit `559533c` returns
framing credits from a count per VOQ, so that none is lost (interface
specification, section 4.3), and the larger netlist needs an outline of
396 x 247.5 um. The bench, coverage and mutant figures are from
`make test` at commit `35a060c` on that RTL, and sign-off's function
groups gave the same on it (`--only`, run 17, runs/excerpts/signoff_run17_front.txt).
The synthesis count is from runs 16 and 17, and the routed figures named
run 17 are from that RTL rebuilt from synthesis with the flow of commit
`59d30aa` (runs/route.rst, section 28). Every other layout figure is
still from the earlier RTL of commit `a7e79bc` and its outline of 392 x
245 um. The placement figures are from run 3
(`make place_report`: SS, graded, ideal clocks) with the flow of commit
`542f963`, and were given again to the tenth of a picosecond by runs 8
and 9. The figures after placement are from run 9, with the flow of
commit `d255e83`, and its full sign-off run (`signoff run
signoff/sch_plane.toml --record`, runs/route.rst, section 16), except
where the table names run 13 (flow of commit `06f1b2b`, runs/route.rst,
section 23), run 14 (runs/route.rst, section 24, and runs/post_route.rst,
section 8) or run 15 (commit `ab7c012`, runs/route.rst, section 25, and
runs/post_route.rst, sections 11 and 12).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Delivered throughput, 90% uniform load | at least 95% | 99.65% | bench `+test=workload`, `make test` |
| Delivered throughput, bursts of 32 at 80% load | at least 90% | 96.67% | bench `+test=burst` |
| Latency, last ingress beat to first egress beat | at most 48 cycles | 44 cycles | bench `+test=latency` |
| `core_clk` setup at SS, placed | 1,250 ps, WNS within 5% (-62 ps) | -0.3 ps (one endpoint) | run 3, runs/place.rst |
| Hold, placed (ideal clocks) | not negative | +15.5 ps | run 3, runs/place.rst |
| SLVT share | at most 35% of cells | 8.7% | run 3, runs/place.rst |
| Utilization (cells and SRAMs over core less keep-out) | 52% | 51.3% before placement (run 3: 51.2%, and 52.6% placed) | `make check_outline` on run 16, run 3 |
| Outline | 1.6:1 | 396 x 247.5 um (runs 3 to 15: 392 x 245 um) | flow/settings.tcl, `make check_outline` on run 16 |
| Keep-out, northeast | square of one fifth of the height, no cells, no M1 to M7 | 49 x 49 um | `make check_floorplan` |
| Cells | planned 150,000, at most 300,000 | 163,183 synthesised (runs 12 to 15: 156,051) | run 16, runs/synthesis.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make test` |
| Coverage, lines and branches | at least 90% | 99.2% and 98.8% | `make test` |
| Setup and hold after the tree, `func`, placement parasitics | not negative | setup -1.7 ps at SS, hold +17.5 ps at SS and +1.6 ps at FF | runs 8 and 9, runs/route.rst |
| Hold after the tree, `shift`, placement parasitics | not negative | +20.7 ps at SS, -2.8 ps at FF | runs 8 and 9, runs/route.rst |
| Clock latency, free and gated registers, SS | balanced | 433 and 427 ps mean | run 8, runs/route.rst |
| Setup and hold at global routing, `func` | not negative | setup -12.6 ps (TNS -155 ps) at SS, hold +26.0 ps at SS and +9.9 ps at FF | runs 8 and 9, runs/route.rst |
| Scan shift through 16 chains in tree order, four-state reset check | pass | pass on the final netlist, 31,557 flops (reset check with two waived flops) | run 9, `make gate_checks` |
| Setup after routing, `func`, SS | WNS not negative | -135.4 ps, TNS -42.5 ns on 1,185 of 66,291 endpoints; run 14 after its post-route and ECO stages -22.2 ps, TNS -1.0 ns; run 15 after the post-route repair and rerouting +5.0 ps (a probe, section 12 of runs/post_route.rst); run 17 on the routed wires before repair -89.7 ps, TNS -16.6 ns | run 9, sign-off; runs 14, 15 and 17, post-route stage |
| Clock skew at port registers, clock transition at TT | 62.5 ps, 60 ps | 82.7 ps at SS (one register), 157.8 ps on 115 clock pins | run 9, sign-off |
| Hold after routing | not negative | `func` -8.5 ps at FF (6 endpoints), `shift` -67.0 ps at SS (`scan_in[12]`); run 14 after its post-route and ECO stages, `func` +12.1 ps at SS and +8.1 ps at FF; run 15 after the post-route repair (probe), `func` -12.3 ps at SS and -30.6 ps at FF on five endpoints; run 17 on the routed wires before repair, `func` -13.2 ps at SS and -23.5 ps at FF, `shift` -10.5 ps at SS and -18.0 ps at FF | run 9, sign-off; runs 14, 15 and 17, post-route stage |
| Data transition | at most 150 ps | 1,408 pins over at SS, worst 315 ps; run 14 after its post-route stage, 128 pins over at SS, worst 382.1 ps (a clock gate's scan enable); run 15 after the post-route repair (probe), 170 pins over at SS, worst 237.5 ps | run 9, sign-off; runs 14 and 15, post-route stage |
| Clock transition | at most 80 ps | 12 clock nets over at SS, worst 161.5 ps | run 9, `make check_final` |
| Clock nets above the leaves on M6 and M7 | beyond pin access | 2,301 of 5,234 nets leave them, 2,967 um of wire beyond pin access | run 13, routed, the check of `make clock_layer_report` |
| SLVT share | at most 35% of cells | 7.7% | run 9, `make check_final` |
| Utilization, routed | 52% at the outline | 56.8% | run 9, `make check_floorplan_final` |
| Detailed routing | no violation | none after iteration 7, 86 min with pin access at 12 threads, peak 42.7 GB, no swap | run 17, runs/route.rst, section 28 |
| DRC and LVS | no class beyond a stock block's, clean | run 9: DRC 154 markers in 10 rules beyond a stock block's, all over the matcher, LVS 156 shorts; run 14 before repair: LVS clean, DRC not yet read | run 9, sign-off; run 14, sign-off `--only` |
| IR drop, static | at most 3% per rail | 0.79% on VDD, 0.62% on VSS (SRAM power as stated, so an estimate) | run 9, sign-off |

## Status

The block is not signed off. The last full sign-off run is run 9's
(commit `7799907`, `SIGNOFF FAIL` with 22 checks passed; routing, drc,
lvs, slack, clocks and electrical failed, runs/route.rst, section 16), and
`signoff/pending` still gives its figures for every check that no later
sign-off run has judged. The flow has since been reworked at each cause
that run showed. Run 17, the changed RTL rebuilt from synthesis with the
flow of commit `59d30aa`, is the current build (runs/route.rst, section
28). It repeated run 16 to global routing (no overflow, setup 0.0 ps at
SS after repair), and detailed routing converged to no violation in 86
minutes. Its post-route stage timed `func` and `shift` together on the
extracted wires: before repair `shift` hold missed by 10.5 ps at SS and
18.0 ps at FF, and `func` setup by 89.7 ps at SS; one repair brought
setup to +30.1 ps at SS and hold in both modes to +10.5 ps at SS
and +10.0 ps at FF, on the estimate of the 1,184 changed nets. The stage's
router, rerouting those nets, stopped three times on pins without an
access point (DRT-1231) and was stopped during its third run, so the
stage has no database and there are no figures on the rerouted wires
yet. The four pins now lose their wires before the router starts.

Closed since run 9:

- Routing convergence: the matcher was relieved at placement (run 10,
  density 0.55 with the router's capacity in the placer), and the router
  now ends with no violation. Run 15 took 178 minutes from synthesis to
  the routed database, 75 of them detailed routing with pin access at 12
  threads (peak 43.1 GB, no swap). On run 14's routed database before
  repair, sign-off's layout groups (`--only`, not a sign-off) found LVS
  clean and passed placement, grid and macros.
- The global-route estimate: it had lost the capacitance of M2 to M4
  (runs/route.rst, section 23); with that fixed, setup on the routed
  wires before repair went from -248.7 ps (run 13) to -97.5 ps at SS (run
  15, TNS -24.8 ns).
- A post-route stage and an ECO stage that repair on the extracted
  parasitics and reroute only the nets they change (runs/post_route.rst).
  On run 14 they took setup to -46.4 ps and then -22.2 ps at SS with hold
  met at SS and FF, and data pins over 150 ps from 701 to 126.

Worked on in the flow of this README's commit (runs/post_route.rst,
section 11): the stages' repair runs in an OpenROAD session of its own
under glibc's malloc, since the slew repair's changes stopped on signal 11
under jemalloc in six attempts of six and ran through under glibc in
three of three. On run 15's routed database, three rounds of that slew
repair on the extracted wires took the data pins over 150 ps from 630 to
219, and the whole repair ended at setup +30.1 ps and hold +15.4 ps (SS)
and +10.0 ps (FF) on its estimate, with 1,217 nets to reroute. The
router of that stage stopped on DRT-1231 (a pin without an access point)
on the same four flop pins in the same order in two runs, each stop
costing 15 to 20 minutes; their nets are now rerouted from the start.
With those nets unwired up front, a probe of the router's session on the
stage's saved repair routed 1,221 nets to no violation in 45.5 minutes
(peak 44.0 GB, no swap), and the extracted block then met setup at SS
(+5.0 ps, no negative slack), missed hold at five endpoints (-12.3 ps at
SS, -30.6 ps at FF, in weight quantiser column 2) and had 170 data pins
over 150 ps, worst 237.5 ps (runs/post_route.rst, section 12). That is a
probe's result, not the stage's database.

Worked on in the flow of commit `bcc0c11` (runs/post_route.rst, section
13): the post-route and ECO repairs time the `shift` mode beside `func`,
at SS and FF on the extracted wires, and repair its hold in the same
`repair_timing`; the reports after rerouting give both modes. Before it,
shift hold was repaired only on placement parasitics before global
routing. On run 16's floorplan database the four scenes gave exactly the
figures of single-mode sessions. Its repair has run once on a routed
database (run 17, above); the reports after rerouting have not yet run.

Open, each with its figure in `signoff/pending` or in the records:

- Run 17's post-route stage to its end (its repair is repeatable and
  runs again), then the ECO stage, final database, GDS and a full
  sign-off run, with shift hold measured by sign-off on routed wires at
  SS, TT and FF.

- The figures after routing in the table are therefore still those of
  runs 9, 14 and 15, on the earlier RTL, and run 17's before repair.
- The clock wires' placement estimate: the tree stage estimates them on
  M6 and the later stages before global routing on M5, which is why a
  fresh session on the tree's database reads hold -9.3 ps at FF where the
  tree stage reads +0.9 ps (a probe, runs/route.rst, section 27). One
  layer for both is a change that reruns the flow from the tree.
- Transitions: 126 data pins over 150 ps after run 14's ECO stage;
  whether the new slew repair clears the rest is not yet measured on
  rerouted wires.
- Clock tree: insertion delay (430 to 437 ps mean at SS in run 15), with
  14,982 hold buffers at the tree, and the clock pessimism on the worst
  paths, are not yet reworked; 2,301 of 5,234 clock nets above the leaves
  leave M6 and M7 (run 13, best of three attempts); skew at port
  registers and clock slews at TT are run 9's.
- Run time: a full `make signoff` is still well over six hours (detailed
  routing twice or three times and about three hours of sign-off); CI
  took 19 minutes at its last run.
- Hand-off: `make handoff` has run only on run 9's final database.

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
