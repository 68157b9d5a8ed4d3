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

Every figure below comes from the RTL of commit `a7e79bc`, which is frozen.
The bench figures are from `signoff run signoff/sch_plane.toml --only bench`
and the mutants and coverage from `make test`. The placement figures are
from run 3 (`make place_report`: SS, graded, ideal clocks) with the flow of
commit `542f963`, on the 16-engine netlist, and were given again to the
tenth of a picosecond by runs 8 and 9. The figures after placement are
from run 9, with the flow of commit `d255e83`, and its full sign-off run
(`signoff run signoff/sch_plane.toml --record`, runs/route.rst, section 16),
except where the table names run 13 (flow of commit `06f1b2b`, routed but
not yet repaired or signed off, runs/route.rst, section 23) or run 14
(global routing with the flow of commit `d3b4add`, detailed routing with
that of `97262f6`, runs/route.rst, section 24, and the post-route stage
with that of `ec903a0`, runs/post_route.rst, section 8) or run 15 (run
14's flow rebuilt from synthesis with commit `ab7c012`, runs/route.rst,
section 25).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Delivered throughput, 90% uniform load | at least 95% | 99.65% | bench `+test=workload` |
| Delivered throughput, bursts of 32 at 80% load | at least 90% | 96.67% | bench `+test=burst` |
| Latency, last ingress beat to first egress beat | at most 48 cycles | 44 cycles | bench `+test=latency` |
| `core_clk` setup at SS, placed | 1,250 ps, WNS within 5% (-62 ps) | -0.3 ps (one endpoint) | run 3, runs/place.rst |
| Hold, placed (ideal clocks) | not negative | +15.5 ps | run 3, runs/place.rst |
| SLVT share | at most 35% of cells | 8.7% | run 3, runs/place.rst |
| Utilization (cells and SRAMs over core less keep-out) | 52% | 51.2% before placement, 52.6% placed | `make check_outline`, run 3 |
| Outline | 1.6:1 | 392 x 245 um | flow/settings.tcl |
| Keep-out, northeast | square of one fifth of the height, no cells, no M1 to M7 | 49 x 49 um | `make check_floorplan` |
| Cells | planned 150,000, at most 300,000 | 156,051 synthesised (145,475 without buffers and ties) | runs/synthesis.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make test` |
| Coverage, lines and branches | at least 90% | 99.2% and 98.3% | `make test` |
| Setup and hold after the tree, `func`, placement parasitics | not negative | setup -1.7 ps at SS, hold +17.5 ps at SS and +1.6 ps at FF | runs 8 and 9, runs/route.rst |
| Hold after the tree, `shift`, placement parasitics | not negative | +20.7 ps at SS, -2.8 ps at FF | runs 8 and 9, runs/route.rst |
| Clock latency, free and gated registers, SS | balanced | 433 and 427 ps mean | run 8, runs/route.rst |
| Setup and hold at global routing, `func` | not negative | setup -12.6 ps (TNS -155 ps) at SS, hold +26.0 ps at SS and +9.9 ps at FF | runs 8 and 9, runs/route.rst |
| Scan shift through 16 chains in tree order, four-state reset check | pass | pass on the final netlist, 31,557 flops (reset check with two waived flops) | run 9, `make gate_checks` |
| Setup after routing, `func`, SS | WNS not negative | -135.4 ps, TNS -42.5 ns on 1,185 of 66,291 endpoints; run 14 before repair -97.9 ps, TNS -17.6 ns; after the post-route repair and rerouting -46.4 ps, TNS -3.0 ns (ECO stage not yet run) | run 9, sign-off; run 14, post-route stage |
| Clock skew at port registers, clock transition at TT | 62.5 ps, 60 ps | 82.7 ps at SS (one register), 157.8 ps on 115 clock pins | run 9, sign-off |
| Hold after routing | not negative | `func` -8.5 ps at FF (6 endpoints), `shift` -67.0 ps at SS (`scan_in[12]`); run 14 after the post-route repair, `func` +11.8 ps at SS and +3.7 ps at FF (`shift` not yet measured) | run 9, sign-off; run 14, post-route stage |
| Data transition | at most 150 ps | 1,408 pins over at SS, worst 315 ps; run 14 after the post-route repair, 128 pins over at SS, worst 382.1 ps (a clock gate's scan enable) | run 9, sign-off; run 14, post-route stage |
| Clock transition | at most 80 ps | 12 clock nets over at SS, worst 161.5 ps | run 9, `make check_final` |
| Clock nets above the leaves on M6 and M7 | beyond pin access | 2,301 of 5,234 nets leave them, 2,967 um of wire beyond pin access | run 13, routed, the check of `make clock_layer_report` |
| SLVT share | at most 35% of cells | 7.7% | run 9, `make check_final` |
| Utilization, routed | 52% at the outline | 56.8% | run 9, `make check_floorplan_final` |
| Detailed routing | no violation | none after iteration 8, 75 min with pin access at 12 threads, peak 43.1 GB, no swap | run 15, runs/route.rst |
| DRC and LVS | no class beyond a stock block's, clean | run 9: DRC 154 markers in 10 rules beyond a stock block's, all over the matcher, LVS 156 shorts; run 14 before repair: LVS clean, DRC not yet read | run 9, sign-off; run 14, sign-off `--only` |
| IR drop, static | at most 3% per rail | 0.79% on VDD, 0.62% on VSS (SRAM power as stated, so an estimate) | run 9, sign-off |

## Status

The block is not signed off. It is specified, modelled and tested at full
size, and run 9 took the 16-engine netlist of the frozen RTL from synthesis
to a routed, filled and streamed layout on the 392 x 245 um outline, and
through the sign-off command in full, which gave `SIGNOFF FAIL` with 22
checks passed (runs/route.rst, sections 15 and 16).
Placement, the tree, both hold repairs and global routing gave run 8's
figures again, with no overflow and setup 12.6 ps short at SS on routed
estimates. The detailed router was stopped after iteration 5 with 3,107
violations, half of them on M2 over the matcher, so sign-off's LVS finds
156 shorts and its DRC fails. No repair ran after routing, and the
extracted block misses setup at SS by 135.4 ps and the 150 ps transition
on 1,408 pins. Every miss stands in `signoff/pending` with its figure. The
power grid stage now draws the M8 straps so that no stack shorts them, and
sign-off's grid check passes.

Run 10 (flow of commit `0dc1adc`, runs/route.rst, section 20) placed the
block again at a density of 0.55 with the routing capacity of global
routing in the placer's congestion pass, built the scan enable as a tree,
moved the `hclk` segment inside its chain (shift hold +22.7 ps at SS and
+6.7 ps at FF after the shift repair), cloned long clock leaves and
redrew the clock guides above the leaves on M6 and M7. Global routing
held back the kit's capacity with no overflow, and detailed routing
converged to no violation in iteration 8, in 78 minutes. On parasitics
extracted from its wires, before any post-route repair, setup misses by
350.8 ps at SS on 1,756 endpoints, hold by 23.7 ps at FF, 953 pins exceed
150 ps, and 2,539 clock nets above the leaves still carry stray wire
(3,122 um, against run 9's 5,192). Runs 11 and 12 rebuilt run 10's flow
on new machines and repeated it up to global routing (runs/route.rst,
sections 21 and 22). The post-route repair stage (`post_route`,
runs/post_route.rst) and sign-off have not yet run to their end on any
run since run 9, so the sign-off figures above are still run 9's.

Run 13 (flow of commit `06f1b2b`, runs/route.rst, section 23) routed the
block with the balance chains in front of the free registers abutted in
one row: detailed routing converged to no violation in 2 hours 17
minutes under jemalloc, which every OpenROAD stage now loads. Extracted,
before repair, setup misses by 248.7 ps at SS, hold by 32.7 ps at FF,
922 pins exceed 150 ps, and 2,301 clock nets above the leaves carry
stray wire (2,967 um), none of them inside a balance chain: they are
short nets of a few um that the router joins on M2 to M4. The gap of
about 340 ps between the global-route estimate and extraction, open
since run 10, is traced: the fitted resistance of M2 to M4 was given by
a call that also set their capacitance to zero, so the repair at global
routing saw no wire load on the layers that hold most of the wire. The
flow now keeps the kit's capacitance and stops if a layer's estimate
changes. Global routing of run 13's placement with the fix estimates
setup at -166.5 ps before its repair, against +100.8 ps before, and its
repair then reaches -0.7 ps; that database has not been routed. Run 13's
post-route stage was stopped in its rerouting, after the router had
twice stopped on a scan-enable pin without an access point.

Run 14 (runs/route.rst, section 24) routed that corrected database: the
router converged to no violation in 2 hours 7 minutes at 12 threads
(peak 43.0 GB). Extracted, before repair, setup misses by 97.9 ps at SS
(TNS -17.6 ns, against run 13's -248.7 ps and -105.4 ns), hold by 26.9 ps
at FF, and 701 pins exceed 150 ps. The post-route stage now swaps
threshold flavours first, which keeps every wire since the flavours
share one layout: 399 swaps took setup at SS to 0.0 ps with no negative
slack left. Its slew repair then stopped on RSZ-0074: the global router
keeps no route for a net routed in detail, and the resizer built its
buffer trees from those routes. The stage now builds them from Steiner
trees, and leaves buffer removal out of the timing repair (GRT-0703 on
the same cause); with that (commit `ec903a0`, runs/post_route.rst,
section 8) the repair inserted 417 slew and 149 hold buffers and the
rerouting ended with no violation. Extracted, setup misses by 46.4 ps at
SS (TNS -3.0 ns, on the matcher's price and row registers), hold is met
(+11.8 ps at SS, +3.7 ps at FF), and 128 pins exceed 150 ps. The ECO
stage runs the same repair on those parasitics: it swapped 110 cells and
added 36 slew and 19 hold buffers, with 710 nets to reroute, and after
its rerouting (no violation) setup misses by 22.2 ps at SS (TNS -1.0
ns), hold is met (+12.1 ps at SS, +8.1 ps at FF), and 126 pins still
exceed 150 ps. Run 14's final database and a sign-off run of it are not
yet recorded, so signoff/pending still gives run 9's figures. Run 15 (runs/route.rst, section 25) rebuilt run 14's flow from synthesis
on a new machine with commit `ab7c012`: 178 minutes from synthesis to a
routed database with no router violation (iteration 8, peak 43.1 GB, no
swap). Extracted, before repair, setup misses by 97.5 ps at SS (TNS
-24.8 ns), hold by 37.9 ps at FF, and 647 data pins exceed 150 ps. A new
slew repair that reads its violators from the extracted wires halved
them in one round (630 to 330 pins, mostly by stronger drivers), but
each attempt that used its changes ended on a segmentation fault in the
timer or the resizer afterwards (runs/post_route.rst, section 10), so
the flow holds it at no rounds. The post-route stage of commit
`680bc13` (30 ps setup margin, only nets whose pins changed rerouted)
repaired run 15 to +30.1 ps of setup and +15.4 / +10.0 ps of hold at SS
and FF on its estimate, with 1,104 nets to reroute; its rerouting was
running when this was written, so no extracted figure of it, and no
final database or sign-off run of runs 14 or 15, is recorded.
Sign-off's layout groups on the routed database before repair
(`--only`, not a sign-off) found LVS clean, with every pin and port on
its net and no short, and passed placement, grid and macros.
`make handoff` builds the chip's views from run 9's final database, and
its clock-layer and transition checks fail on it (*sch_plane clock tree
and routing*, section 18, and the *sch_plane integration notes*).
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
placement took less time with the same results.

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
| `make post_route` | Setup, hold and transition repair on extracted parasitics, then routing of the changed nets |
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
