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

Two runs give the figures. The layout figures come from run 020 of the run table
(`runs/020_strap_bound.rst`), the layout that this commit builds (flow and constraints of
commit 7a4af64, RTL of 77fac65). The whole sign-off run was made on run 019
(`runs/019_second_routed_pass.rst`, flow of e3b25b3, sign-off configuration of 5f3cdbb),
whose constraints differ from the present ones only in the bound on the strap's crossings;
its figures are in `runs/signoff.csv` and excerpts in `runs/signoff/run_019.txt`.
That run ended SIGNOFF FAIL with 27 checks passed and one failed: constrained, on the strap's
crossings, whose bound the present constraints restore (see Status).

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 25 ps uncertainty | 847 ps | +2.4 ps in the flow's extraction (run 020); +24.1 ps in the sign-off run of run 019 (shift mode +654.2 ps) | run 020; sign-off run of run 019 |
| hold, fast corner | 0 ps | +7.1 ps (run 020); +6.4 ps in the sign-off run of run 019 | run 020; sign-off run of run 019 |
| pick-loop setup slack (revision A) | at least 100 ps | +93.0 ps placed, +148.1 ps routed (run 020); +189.1 ps on the sign-off parasitics of run 019 | runs 020, 019, `make pick-loop-signoff` |
| ring hop between two abutted stops, 100 ps link allowance | fits the cycle at both corners | setup +131.2 ps at the slow corner, hold +27.8 ps at the fast corner, on all 104 links each way (run 019: +135.3 ps and +18.6 ps) | `make two-stop` |
| ring ports | 380 ps in and out | constrained at 411 ps in and 511 ps out (100 ps link allowance) | `constraints/func.sdc` |
| throughput | at least 1980 snoops per 1000 cycles | 1995 (forward-heavy 1997, bursts of three 2000) | bench runs `test=workload`, `forward_heavy`, `bursts` |
| window close to decision | at most 8 cycles | 7 | bench run `test=directed` |
| instances | about 80,000 | 79,175 with 8,465 taps (70,686 cells and 24 macros without taps and fillers) | run 020 |
| synthesized cells | | 52,258 (first synthesis: 48,969) | runs 020, 001 |
| SRAM macros | 24 | 16 x 64x64 two-port, 8 x 256x256 single-port | |
| utilization, aspect | starting 62%, about 1.6:1 | 62.3% at the floorplan, 67.3% of the core with cells, taps and macros at the end; die 300.24 x 187.92 um (1.60:1) | floorplan stage, `make check-layout`, run 020 |
| keep-out 50 x 40 um, south, one third from the west | no cells, no M1-M5 | no cell, no signal wire or via below M6 | `make check-layout` |
| signal layers | M2 to M7 | no wire on M1 off the pins, none on M8 or M9 | `make check-layout` |
| spares | at least 1.5%, within 30 um | 1,558 (1.97%), farthest cell 29.0 um | `make check-layout` |
| scan | 16 chains | 15 on `core_clk` (702 to 704 flops), 1 on `cfg_clk` (130 flops), all shift in simulation | `make check-layout`, `make scan-sim` |
| SLVT share | at most 28% | 21.0% of the instances without taps | `make check-layout` |
| clock trees, slow corner, no derates | SRAM clock pins balanced with the flops | `core_clk` 357.8-405.0 ps at all 10,575 sinks, 367.7-394.9 ps at the 40 macro clock pins; `cfg_clk` 225.3-239.4 ps | `make clock-report` |
| static IR drop | at most 3% per rail | 2.54% (run 019) | sign-off run of run 019 |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and the routed netlist | `make xcheck` |
| coverage | at least 90% of lines and of branches | 100% of lines, 99.3% of branches (run 019) | sign-off run of run 019 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 in control logic (run 019) | sign-off run of run 019 |
| equivalence | | routed netlist equal to the RTL with `scan_en` at 0 | `make equiv-final`, run 020 |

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
  stage on extracted wires, fill, GDS and SPEF;
- the project's own checks on the routed stop, each seen to fail on a bad input: layout
  checks (SLVT, spares, utilization, keep-out, layers, pins, macros, chains), scan shift
  simulation, four-state reset check, flat timing of two abutted stops, clock-tree report,
  pick loop on the sign-off parasitics, kept nets, slack against the open list;
- the whole sign-off run on run 019 in both modes at the slow, typical and fast corners:
  27 checks pass, among them slack (setup +24.1 ps, hold +6.4 ps), clocks (port registers
  within 17 ps of the mean, clock slew 27.9 ps at typical), electrical, DRC, LVS, IR drop,
  gate simulation, equivalence, coverage and mutants.

Open (each stands in `signoff/pending` where the sign-off command judges it):
- the sign-off run of run 019 failed its constrained check on the strap's crossings
  (crossings/func and crossings/shift: no bound on the paths from `stop_id` into
  `registers.packet_match`, `registers.reg_ring_out[*]` and `stop_id_core[*]`), because the
  constraints then false-pathed them. Commit 7a4af64 bounds them by one `cfg_clk` period, and
  the early run passes constrained with it, but the whole run has not been made on the
  layout of those constraints (run 020), so it carries no pending row;
- `make signoff` as one command from a clean checkout has not been run; its parts were run
  one by one;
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
