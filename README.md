# srs_stop

`srs_stop` is one stop of a 16-stop bidirectional snoop ring with an ordered snoop
filter, for a 64-core server chip of 16 clusters. The stop copies every snoop that passes
it into a reorder buffer for its source, learns the global order from a notification
vector that all stops merge over an 8-cycle window, and feeds the snoops two per cycle,
in that order, to an eight-bank snoop filter that covers the four L2 caches of its
cluster. The filter forwards each snoop to the cores that must see it and reports a
decision to the response network. The same block is placed 16 times. Kit ASAP7,
`core_clk` 1.18 GHz (847 ps), `cfg_clk` 200 MHz, 24 SRAM macros.

![routed layout](doc/images/routed.png)

## Targets and results

The figures come from run 022 of the run table (`runs/022_clear_owner_tree.rst`), the layout
that this commit builds (flow of commit e6cd5e7, RTL of 77fac65), and from the whole sign-off
run on it (sign-off configuration of 5f3cdbb, figures in `runs/signoff.csv`, excerpts in
`runs/signoff/run_022.txt`). That run took about two hours and ended SIGNOFF PASS: 28 checks
passed, and the other six had nothing to judge (frozen, antenna, rebuilt, levels, faults,
record).

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 25 ps uncertainty | 847 ps | +12.6 ps at sign-off over both modes and all corners; +0.9 ps in the flow's own extraction | sign-off run, run 022 |
| hold, every corner | 0 ps | +8.5 ps at sign-off; +10.1 ps in the flow (fast corner) | sign-off run, run 022 |
| pick-loop setup slack (revision A) | at least 100 ps | +93.0 ps placed, +171.5 ps routed, +182.0 ps on the sign-off run's parasitics | run 022, `make pick-loop-signoff` |
| ring hop between two abutted stops, 100 ps link allowance | fits the cycle at both corners | setup +115.9 ps at the slow corner, hold +20.4 ps at the fast corner, on all 104 links each way | `make two-stop`, run 022 |
| ring ports | 380 ps in and out | constrained at 411 ps in and 511 ps out (100 ps link allowance) | `constraints/func.sdc` |
| throughput | at least 1980 snoops per 1000 cycles | 1995 (forward-heavy 1997, bursts of three 2000) | bench runs `test=workload`, `forward_heavy`, `bursts` |
| window close to decision | at most 8 cycles | 7 | bench run `test=directed` |
| instances | about 80,000 | 78,856 with 8,465 taps (70,367 cells and 24 macros without taps and fillers) | run 022 |
| synthesized cells | | 52,258 (first synthesis: 48,969) | runs 022, 001 |
| SRAM macros | 24 | 16 x 64x64 two-port, 8 x 256x256 single-port | |
| utilization, aspect | starting 62%, about 1.6:1 | 62.3% at the floorplan, 67.2% of the core with cells, taps and macros at the end; die 300.24 x 187.92 um (1.60:1) | floorplan stage, `make check-layout`, run 022 |
| keep-out 50 x 40 um, south, one third from the west | no cells, no M1-M5 | no cell, no signal wire or via below M6 | `make check-layout` |
| signal layers | M2 to M7 | no wire on M1 off the pins, none on M8 or M9 | `make check-layout` |
| spares | at least 1.5%, within 30 um | 1,558 (1.98%), farthest cell 29.0 um | `make check-layout` |
| scan | 16 chains | 15 on `core_clk` (702 to 704 flops), 1 on `cfg_clk` (130 flops), all shift in simulation | `make check-layout`, `make scan-sim` |
| SLVT share | at most 28% | 20.5% of the instances without taps | `make check-layout` |
| clock trees, slow corner, no derates | SRAM clock pins balanced with the flops | `core_clk` 359.3-410.7 ps at all 10,575 sinks, 369.1-397.8 ps at the 40 macro clock pins; `cfg_clk` 231.5-243.5 ps; at sign-off the port registers lie within 22.7 ps of the mean | `make clock-report`, sign-off run |
| static IR drop | at most 3% per rail | 2.54% | sign-off run |
| power, typical corner, workload | | 205.5 mW, 178.3 mW of it in the macros | sign-off run |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and the routed netlist | `make xcheck` |
| coverage | at least 90% of lines and of branches | 100% of lines, 99.3% of branches | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 in control logic | sign-off run |
| equivalence | | routed netlist equal to the RTL with `scan_en` at 0 | `make equiv-final`, run 022 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; pins, size and clocks agree with the netlist, DEF and constraints | `make views check-views`, run 022 |

## RTL freeze

The RTL is frozen at commit 77fac65 (`rtl/` has not changed since). From now on an RTL
change needs a reason from a report, a review finding or a failing test, named in its
commit. For the frozen RTL the floorplan stage sizes the core for a starting utilization of
62% at 1.6:1: 7,782 um2 of synthesized cells and 26,089 um2 of macros give a die of
300.24 x 187.92 um and a core of 295.92 x 183.60 um (62.3%), with the keep-out at x = 100.06
to 150.12 um, y = 0 to 40 um. Taps, the clock trees, repair and buffering bring the routed
layout to 67.2%.

## Status

Closed:
- specification, interface, integration notes and design review (`doc/`), with the
  ordering models' findings in the specification;
- RTL at full size with eight filter banks, the second-pick permission and the clear-owner
  flags kept for revision B;
- testbench with reference model: twelve runs pass, also from random register and memory
  contents; the bench checks that two snoops pair whenever the rules allow;
- the flow from synthesis to GDS: floorplan, scan swap, power grid, placement with spares and
  16 scan chains, clock trees, global and detailed routing with no router violation, an ECO
  stage on extracted wires, fill, GDS and SPEF, and the hand-off views;
- the project's own checks on the routed stop, each seen to fail on a bad input: layout
  checks (SLVT, spares, utilization, keep-out, layers, pins, macros, chains), scan shift
  simulation, four-state reset check, flat timing of two abutted stops, clock-tree report,
  pick loop on the sign-off parasitics, kept nets, slack against the open list, hand-off
  views;
- the whole sign-off run on run 022 in both modes at the slow, typical and fast corners,
  SIGNOFF PASS: 28 checks pass, among them slack (setup +12.6 ps, hold +8.5 ps), clocks (port
  registers within 22.7 ps of the mean, clock slew 29.4 ps at typical), electrical, DRC (0
  markers), LVS, IR drop, power, gate simulation, equivalence, coverage and mutants;
- `make signoff` from a clean checkout (commit 9855fba, layout of run 020): it rebuilt the
  layout to GDS and ran the sign-off and every project check. The sign-off run failed slack
  (hold -1.9 ps at two input ports) and electrical (0.3244 ns at two clear-owner loads), which
  runs 021 and 022 mended; the project's checks passed.

Open:
- the revision B change 1 path does not close on this base: a trial ECO with spare AND2 gates
  missed setup at the slow corner by 157 and 208 ps on the two lanes' clear-owner trees,
  because the base never times that path (design review row S5). The base must change before
  the respin;
- revision B.

The locked size limit (160,000 cells) is twice the specification's estimate of about 80,000
instances; `signoff/pending` records it, and the table above holds the design to 80,000.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` is the compile order, `rtl/models/` the behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model (`tb/README.rst`), the scan shift simulation (`tb/scan/`) and the four-state reset check (`tb/xcheck/`) |
| `model/` | the two Murphi ordering models (`make model`, outside CI) |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout stages: floorplan, scan swap, power grid, placement with spares and scan stitching, clock trees, global route, detailed route, ECO, final, and the hand-off views (`make views`, described in the integration notes) |
| `scripts/` | the project's own checks: floorplan, routed layout, clock report, two-stop timing, pick loop, kept nets, slack, hand-off views, equivalence netlist, layout picture |
| `tests/cases/` | the bad inputs on which each of the project's checks is seen to fail |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | the run table `runs/runs.csv`, the sign-off figures `runs/signoff.csv` with report excerpts in `runs/signoff/`, and a record of each run that decided something |
| `tools/` | the make include and scripts that name the team's tools, with their versions (`tools/README.rst`) |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence
tools (see `tools/README.rst`), OpenROAD and OpenSTA, Verilator, Yosys, KLayout,
ImageMagick, and the `signoff` command, which is the project's sign-off: only its verdict
`SIGNOFF PASS` counts as signed off. The ordering models need Debian's `rumur`.

## Test

```
make ci
```

runs what CI runs (`.ci/run` calls it on a clean checkout): the sign-off command's
lock, design, bench and mutant checks; the flow at full size from synthesis to the final
layout and its GDS; the equivalence check of the synthesized, placed and routed netlists
against the RTL; `signoff run --early` on the placed design and the sign-off command's
placement, macro and grid checks on it; the project's floorplan, kept-net, slack and
routed-layout checks; the hand-off views (GDS, LEF, Liberty by mode and corner, netlist,
SPEF, SDC) with their check; the scan shift simulation and the four-state reset check, and the
refusal of a bad input by each of the floorplan, view, scan and reset checks. `make signoff`
runs the whole sign-off and then every project check on the routed stop. `make bench`
runs the testbench alone, `make model` the Murphi models.
