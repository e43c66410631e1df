# srs_stop

`srs_stop` is one stop of a 16-stop bidirectional snoop ring with an ordered snoop
filter, for a 64-core server chip of 16 clusters. The stop copies every snoop that passes
it into a reorder buffer for its source, learns the global order from a notification
vector that all stops merge over an 8-cycle window, and feeds the snoops two per cycle,
in that order, to an eight-bank snoop filter that covers the four L2 caches of its
cluster. The filter forwards each snoop to the cores that must see it and reports a
decision to the response network. The same block is placed 16 times. Kit ASAP7,
`core_clk` 1.18 GHz (847 ps), `cfg_clk` 200 MHz, 24 SRAM macros. The speed grade
`srs_stop_1250` is a layout of revision B's function at 1.25 GHz (800 ps) in revision A's
outline and pins; it is not signed off (Open).

![routed layout](doc/images/routed.png)

## Targets and results

Both revisions are signed off, and the grade is not. The figures come from run 038
(`runs/038_strap_rule_signoff.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 5a1e7c8 with an empty build folder, which rebuilt revision A from
synthesis to GDS, applied the revision B ECO to it, built the grade from its RTL to its
hand-off views, and ran the three sign-off configurations and every project check of each
side by side. Revision A ended SIGNOFF PASS with 28 checks passed and revision B with 29
(frozen judges revision B alone); the grade ended SIGNOFF OPEN with 24 passed. Every
project check of all three passed. The open checks of the grade are the bench, coverage,
mutants and gate-level simulation, all from one run of the locked testbench that fails at
800 ps (Open). Every figure of run 038 equals that of run 035 (commit bc9e81f, release 1.1),
run 031 (revisions A and B, commit 5573563) and run 034 (the grade, commit 38ba1a5), and the
routed netlists are the same. The figures are recorded in `runs/signoff.csv` and the
excerpts in `runs/signoff/run_038_a.txt`, `run_038_b.txt` and `run_038_1250.txt`. Revision
A is the layout of run 025 (`runs/025_owner_register_place.rst`), and revision B is its
metal-only respin (`make revb`, `runs/027_single_pick_repeater.rst`). Where a figure comes
from another run, the cell names it.

| target | specification | revision A (run 038, commit 5a1e7c8) | revision B (run 038, commit 5a1e7c8) | grade `srs_stop_1250` (run 038, commit 5a1e7c8) |
|---|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 25 ps uncertainty | 847 ps | +20.9 ps at sign-off over both modes and all corners; +0.9 ps in the flow's own extraction | +21.0 ps at sign-off; +0.7 ps in the ECO's extraction, change 1 +171.1 ps, change 2 +458.0 ps | 800 ps: +4.2 ps at sign-off over both modes and all corners; +1.0 ps in the flow's own extraction |
| hold, every corner | 0 ps | +9.9 ps at sign-off; +10.3 ps in the flow (fast corner) | +9.9 ps at sign-off; +10.2 ps in the ECO's extraction, change 1 +40.9 ps, change 2 +27.5 ps | +9.7 ps at sign-off; +10.1 ps in the flow |
| electrical limits (slew, capacitance) | library and SDC limits | met at every pin in both modes and all corners, worst slew 0.254 ns of 0.32 ns | the same; the ECO stage also checks every net that it touches | met at every pin in both modes and all corners |
| pick-loop setup slack | at least 100 ps | +183.4 ps on the sign-off parasitics | +183.4 ps on the sign-off parasitics | +155.7 ps on the sign-off parasitics |
| ring hop between two abutted stops, 100 ps link allowance | fits the cycle at both corners | setup +122.5 ps at the slow corner, hold +16.0 ps at the fast corner, on all 104 links each way | setup +122.4 ps at the slow corner, hold +16.0 ps at the fast corner, on all 104 links each way | setup +79.3 ps, hold +41.0 ps over both corners, on all 104 links each way |
| ring ports | 380 ps in and out | constrained at 411 ps in and 511 ps out (100 ps link allowance) | same constraints | 359 ps at the grade: constrained at 405 ps in and 470 ps out (100 ps link allowance) |
| throughput | at least 1980 snoops per 1000 cycles | 1995 (forward-heavy 1997, bursts of three 2000) | 1995; 993 while SINGLE_PICK is set, 1994 after it clears | 1995; 992 while SINGLE_PICK is set, 2000 after it clears |
| window close to decision | at most 8 cycles | 7 | 7 | 7 |
| die area | at most 56,422 um2 | 56,421.1 um2, die 300.24 x 187.92 um (1.60:1) | outline frozen, equal to revision A | revision A's outline and pins, 56,421.1 um2 |
| instances | about 80,000 | 80,407 with 8,465 taps (71,918 cells and 24 macros without taps and fillers) | the same instances, none added, removed, moved or resized | 80,699 with 8,465 taps (72,210 cells and 24 macros without taps and fillers) |
| synthesized cells | | 52,637 (52,275 logic cells; first synthesis: 48,969) | 52,722 for the patched RTL, which only the equivalence check uses | 54,959 (54,297 logic cells), both changes built from logic |
| SRAM macros | 24 | 16 x 64x64 two-port, 8 x 256x256 single-port | same | same |
| utilization, aspect | starting 62%, about 1.6:1 | 62.4% at the floorplan, 67.5% of the core with cells, taps and macros at the end | same | 67.6% of the core with cells, taps and macros at the end |
| keep-out 50 x 40 um, south, one third from the west | no cells, no M1-M5 | no cell, no signal wire or via below M6 | every layer below V1 equal to revision A | no cell, no signal wire or via below M6 |
| signal layers | M2 to M7 | no wire on M1 off the pins, none on M8 or M9 | ECO wires from V1 up, 184 nets rerouted | no wire on M1 off the pins, none on M8 or M9 |
| spares | at least 1.5%, within 30 um | 1,591 (1.98%) in 43 groups, farthest cell 28.7 um | 14 used (change 1: 2 AND2, change 2: 9 gates and 3 flops), 1,534 left | 1,634 (2.02%) in 43 groups, farthest cell 29.1 um |
| gates per change | at most 30 | | change 1: 2, change 2: 12 | no spare used; both changes are logic |
| scan | 16 chains | 15 on `core_clk` (702 to 705 flops), 1 on `cfg_clk` (130 flops), all shift in simulation | chains unchanged, all 16 shift in simulation of the routed netlist | 15 on `core_clk` (706 to 710 flops), 1 on `cfg_clk` (131 flops), all shift in simulation of the routed netlist |
| SLVT share | at most 28% | 21.6% of the instances without taps | same cells | 24.2% of the instances without taps |
| clock trees, slow corner, no derates | SRAM clock pins balanced with the flops | `core_clk` 352.4-403.3 ps at all 10,586 sinks, 364.1-384.6 ps at the 40 macro clock pins; `cfg_clk` 206.7-216.0 ps; at sign-off the port registers lie within 14.8 ps of the mean | clock tree frozen | `core_clk` 275.3-307.8 ps at all 10,644 sinks, 277.9-303.9 ps at the 40 macro clock pins; `cfg_clk` 146.1-152.9 ps |
| static IR drop | at most 3% per rail | 2.54% | 2.54% | 2.69% |
| power, typical corner, workload | | 205.7 mW, 178.3 mW of it in the macros | 205.7 mW | 218.8 mW at 800 ps, 188.6 mW of it in the macros |
| control outputs after reset | never unknown | none unknown in a four-state simulation of the RTL and the routed netlist | none unknown in a four-state simulation of the patched RTL and the routed netlist | none unknown in a four-state simulation of the grade's RTL and the routed netlist |
| coverage | at least 90% of lines and of branches | 100% of lines, 99.3% of branches | 100% of lines, 99.3% of branches | not measured: one run of the locked testbench fails at 800 ps (Open) |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic, also by the main bench alone | not measured, for the same reason |
| equivalence | | routed netlist equal to the RTL with `scan_en` at 0 (`make equiv-final`); sign-off's equiv and rtl checks pass | routed netlist equal to the patched RTL with `scan_en` at 0 (`make equiv-b`); sign-off's equiv and rtl checks pass | routed netlist equal to the grade's RTL with `scan_en` at 0 (`make equiv-final-1250`); sign-off's equiv and rtl checks pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written and checked against the netlist, DEF and constraints | all written and checked; the same pins and arcs as revision A, with timing values that move by up to 91.2 ps at `reg_ring_in[0]` (integration notes) | all written and checked; the same pins and arcs as revision A, 1,157 of 3,480 tables with another load index (integration notes) |

The grade's routed layout (`make image-final-1250`):

![grade routed layout](doc/images/routed_1250.png)

Revision B's ECO, drawn by `make image-revb`: the 29 nets that it rewired, by layer, with
the spare groups' tie nets left out, and the 14 spares that it used (the ECO of run 027,
which runs 028 and 031 rebuilt).

![revision B ECO wires](doc/images/revb_eco.png)

## Release 1.0.1

Release 1.0.1 is commit eb0ae16, which holds the sign-off record of run 031. It delivers both
revisions, each signed off at the same locked limits. `signoff run --release` ran on both
configurations from a clean checkout of that commit, with an empty build folder (run 032,
`runs/032_release_101_runs.rst`):

| configuration | release verdict | mutants by the design's own bench |
|---|---|---|
| `signoff/srs_stop.toml` (revision A) | SIGNOFF PASS, 29 passed, record 21 of 21 | 28 of 30, 19 of 20 in control logic |
| `signoff/srs_stop_b.toml` (revision B) | SIGNOFF PASS, 30 passed, record 20 of 20 | 28 of 30, 19 of 20 in control logic |

Release 1.0 (commit b907b36, run 029) left revision B's own bench at 27 of 30 mutants, and ran
revision B's scan shift simulation, four-state reset check and two-stop timing by hand. Release
1.0.1 runs those three in `make signoff`, adds the forward-port timing case of `revb_owner`
that catches the fourth survivor (run 030), and adds property checks for two survivors. The
RTL, the patches in `eco/`, the constraints and the flow stages are those of release 1.0, and
both revisions rebuild to the same routed netlists. The commits after eb0ae16 add run records,
the two-stop figures of the integration notes and this README.

`make views` writes the hand-off of revision A to `build/views` and that of revision B to
`build/views_b`. `make signoff` adds each revision's sign-off excerpts and, for revision B,
the layer comparison, the spares list and the comparison of the views. The integration
notes (`doc/integration.rst`) describe each file and revision B's register bit.

| file | contents |
|---|---|
| `srs_stop.gds`, `srs_stop.lef` | layout and abstract |
| `srs_stop.v`, `srs_stop.spef` | routed netlist and its parasitics |
| `srs_stop_func.sdc`, `srs_stop_shift.sdc` | constraints of each mode |
| `srs_stop_{func,shift}_{slow,fast}.lib` | timing models, one corner a session |
| `signoff_excerpts.txt` | the verdict of each sign-off check, the figures and the worst paths |
| `layer_comparison.txt` | revision B: every layer below V1 and every placement against revision A |
| `spares.txt` | revision B: the spares used by each change and those left, by kind, clock and place |
| `compare_views.txt` | revision B: its views against revision A's at the pins |

The grade's hand-off holds the same files, written by `make layout-views-1250` to
`build/srs_stop_1250/views`; `make signoff-1250` adds its sign-off excerpts and
`compare_views.txt`, its views against revision A's at the pins.

## Release 1.1

Release 1.1 is commit bc9e81f, which holds the sign-off record of run 035. It delivers
revisions A and B, signed off as in release 1.0.1, and the speed grade `srs_stop_1250`,
which is not signed off: its layout meets every timing, layout, power and physical check at
800 ps, and the bench, coverage, mutant and gate-level checks stay open because run
`test=revb_resets,seed=16` of the locked testbench fails at 800 ps (Open). `signoff run
--release` ran on the three configurations from a clean checkout of that commit, with an
empty build folder (run 036, `runs/036_release_11_runs.rst`):

| configuration | release verdict | mutants by the design's own bench |
|---|---|---|
| `signoff/srs_stop.toml` (revision A) | SIGNOFF PASS, 29 passed, record 21 of 21 | 28 of 30, 19 of 20 in control logic |
| `signoff/srs_stop_b.toml` (revision B) | SIGNOFF PASS, 30 passed, record 20 of 20 | 28 of 30, 19 of 20 in control logic |
| `signoff/srs_stop_1250.toml` (grade) | SIGNOFF FAIL, 25 passed, record 19 of 19; failed: bench, coverage, mutants, gatesim | not measured: the failing run fails with no mutant on |

A release admits nothing open, so the grade's four open checks fail it. Both revisions
rebuild to the routed netlists of release 1.0.1 (acd6b2c9bf277f76 and 4ba55bb5e33bd0c1),
and the grade to 627902217885987d. Against release 1.0.1, release 1.1 adds the grade's
constraints, settings, RTL patches and make targets, and runs the grade in `make signoff`
as a third lane. The commits after bc9e81f change no RTL, cell, wire or timing
constraint: they restate the strap's waiver and its constraint comments under the
two-domain rule (integration notes, "Stop numbers"), bring the documents in line with
the design's behaviour at the ports, and check the RTL's assertions in the random-start
runs. Run 038 signed the three configurations off again from commit 5a1e7c8 with the
same verdicts and routed netlists; the release runs were not made again.

## RTL freeze

The RTL was frozen at commit 77fac65 and changed once after that, in commit dc2a592, for
two rows of the design review (`doc/design_review.rst`, S5 and S6): each lane's
clear-owner flag and the second-pick permit now come from registers, so that the revision
B changes are timed and repaired in the base. `rtl/` has not changed since. An RTL change
needs a reason from a report, a review finding or a failing test, named in its commit.
The floorplan stage places the outline from fixed figures: die 300.24 x 187.92 um, core
295.92 x 183.60 um, keep-out x = 100.06 to 150.12 um, y = 0 to 40 um. The specification
derives them from the frozen RTL's area at 62% and 1.6:1, and `make check-floorplan` holds
the outline. Taps, the clock trees, repair and buffering bring the routed layout to 67.5%.

## Status

Closed:
- specification, interface, integration notes and design review (`doc/`), with the
  ordering models' findings in the specification and a Murphi model of revision B's
  pipeline;
- RTL at full size with eight filter banks, the clear-owner registers and the second-pick
  permit register that revision B rewires, and revision B's two changes as patches in
  `eco/` (`make rtl-b` applies them to a copy, and `rtl/` stays as revision A);
- testbench with reference model: twelve runs pass on revision A, also from random register
  and memory contents with the RTL's assertions on from the first edge of the internal core
  reset (`make bench-random`, two draws), and sixteen on revision B (`make bench-revb`), with
  directed runs for each revision B behaviour; revision B's twelve main runs catch as many
  mutants as its whole draw;
- the flow from synthesis to GDS: floorplan, scan swap, power grid, placement with spares
  (a spare group at each lane's clear-owner register) and 16 scan chains, clock trees, global
  and detailed routing with no router violation, an ECO stage on extracted wires, fill, GDS
  and SPEF, and the hand-off views;
- revision B's ECO stage (`make revb`, `eco/revb.tcl`) on the routed base: both changes
  wired from 14 spares, routed from V1 up, and timed on extracted wires at the slow and fast
  corners with no failing endpoint and no slew, capacitance or fanout fault;
- the project's own checks, each seen to fail on a bad input: layout checks (SLVT, spares,
  utilization, keep-out, layers, pins, macros, chains), scan shift simulation, four-state
  reset check, flat timing of two abutted stops, clock-tree report, pick loop on the
  sign-off parasitics, kept nets, slack against the open list, hand-off views and their
  comparison between the revisions, property checks of the dispatcher and the reorder
  buffer for the three surviving mutants, the random-start runs' assertions (a dispatcher
  register left without reset, `make bench-random-refuses`), and revision B's layer
  comparison, gate count, spares list and the ECO stage's own limit check;
- the scan shift simulation, the four-state reset check and the two-stop timing on both
  revisions in `make signoff`, each on its own revision's netlist, parasitics and RTL;
- both revisions signed off in run 031 (`make signoff` from a clean checkout of 5573563),
  with every project check passed, and `signoff/pending` empty;
- the release runs of both configurations (run 032), the hand-off of both revisions, and
  release 1.0.1;
- the speed grade `srs_stop_1250` at 800 ps in revision A's outline and pins: its
  constraints (`constraints/srs_stop_1250/`), flow settings (`flow/settings/`), three
  timing changes of revision B's RTL (`grade_1250/`, applied after `eco/`), and the same
  flow stages driven by make variables (`make final-1250`); setup +4.2 ps and hold +9.7 ps
  at sign-off, and every project check of revision A passing on it (`make signoff-1250`,
  run 034);
- one `make signoff` from a clean checkout of bc9e81f that runs the three configurations
  and every project check of each side by side (run 035): revisions A and B SIGNOFF PASS,
  the grade SIGNOFF OPEN on the locked testbench's run only, all project checks passed,
  memory peak recorded; the release runs of the three configurations (run 036), and
  release 1.1;
- the strap's static crossing into `cfg_clk`, waived in the three sign-off configurations
  under the rule that the strap changes only while both domains are in reset, which the
  interface and integration notes state; the reason rests on reading `reg_ring` (run 038);
- one `make signoff` from a clean checkout of 5a1e7c8 with those waivers and the
  random-start runs (run 038): the same verdicts as run 035, with the lock compared and
  passing in each configuration.

Open:
- the grade is not signed off. Run `test=revb_resets,seed=16` of the locked testbench fails
  at 800 ps on the grade's RTL and on revision B's released RTL alike, and passes at 799,
  801 and 847 ps. The testbench drives `core_rst_n` at a `core_clk` falling edge and records
  `core_port` 0.3 of a cycle later, and at 800 ps the register write that releases
  `core_port` falls exactly on that falling edge, so the testbench's reset model runs one
  cycle ahead of the stop (run 034; the same in runs 035 and 036). The testbench is locked, so the bench, coverage,
  mutants and gate-level checks of the grade stay in `signoff/pending`, and coverage and
  mutants are not measured;
- release 1.1 goes out with the grade not signed off: its release run ends SIGNOFF FAIL on
  those four checks (run 036);
- the grade's three timing changes are checked against revision B's behaviour only by the
  fifteen passing runs of the locked testbench; no equivalence check compares the two RTLs,
  a review of the three changes (design review, rows G1 to G3) found no port or register
  that differs with a pop count of at most 2, and its equivalence runs are not kept in the
  repository.

Revisions A and B: no check of the sign-off or of the project fails. Not run or listed as a miss:
- the sign-off DRC runs on 118 of the die's 589 windows, as the command draws them;
- three mutants survive on both revisions (the regfile model's read data, head slot 2's
  empty flag and an entry of the dispatcher's second successor table). The sign-off command
  does not try its analysis of unused differences at this size. A property check proves for
  each the condition that the testbench's notes build on, and the step from that condition
  to unchanged outputs is reasoning: no check compares a mutant's outputs with the RTL's;
- the testbench's notes list what the bench does not cover, among them the forward ports'
  pace with more than one snoop a pair or with ready toggling;
- CI runs the scan shift simulation and the four-state reset check of revision A only, and
  the two-stop timing of neither; `make signoff` runs all three on both revisions;
- for the grade, CI runs the lock, design and bench checks and the flow to the final layout
  with the slack, floorplan, layout, equivalence and early checks. It leaves out the
  grade's views and their comparison, scan shift simulation, four-state check, two-stop
  timing, clock report and pick loop, which `make signoff` and `make signoff-1250` run;
- `make signoff` peaked at 46,094 MiB of the machine's 47 GiB with the three configurations
  side by side at three jobs each (run 035), and at 47,182 MiB in run 038 with a 16 GiB swap
  file on the machine, of which about 2 GiB was in use when read by hand; no sampler
  recorded the swap's peak. The release runs of the three configurations at four jobs each
  took up to 3,127 MiB of swap beside 46,742 MiB of memory (run 036). On this machine both
  need a swap file, or fewer jobs;
- the random-start runs cover revision A only, and the RTL has no assertion in the
  `cfg_clk` domain;
- the strap's waiver rests on reading the RTL: no simulation or check of the project shows
  a strap that moves during reset, and the integration notes' bound on when the strap
  may move (until the first reset port rises) has no check.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` is the compile order, `rtl/models/` the behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model (`tb/README.rst`), the scan shift simulation (`tb/scan/`), the four-state reset check (`tb/xcheck/`) and the property checks of the dispatcher and the reorder buffer (`tb/formal/`) |
| `model/` | the two Murphi ordering models (`make model`, outside CI) |
| `constraints/` | one SDC per mode, `func` and `shift`, and the grade's own in `constraints/srs_stop_1250/` |
| `flow/` | the layout stages: floorplan, scan swap, power grid, placement with spares and scan stitching, clock trees, global route, detailed route, ECO, final, and the hand-off views (`make views`, described in the integration notes); `flow/settings/` holds the grade's settings by stage |
| `grade_1250/` | the speed grade: the three timing changes of its RTL as patches, applied after `eco/` (`make rtl-1250`) |
| `eco/` | revision B: the RTL of each change as a patch to `rtl/`, and the metal-only ECO stage on the routed base (`make revb`) |
| `scripts/` | the project's own checks: floorplan, routed layout, clock report, two-stop timing, pick loop, kept nets, slack, hand-off views, equivalence netlist, setup path families, layout pictures of both revisions, and revision B's layer comparison, gate count and spares list |
| `tests/cases/` | the bad inputs on which each of the project's checks is seen to fail |
| `signoff/` | the sign-off configurations of both revisions and the grade, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | the run table `runs/runs.csv`, the sign-off figures `runs/signoff.csv` with report excerpts in `runs/signoff/`, and a record of each run that decided something |
| `tools/` | the make include and scripts that name the team's tools, with their versions (`tools/README.rst`) |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence
tools (see `tools/README.rst`), OpenROAD and OpenSTA, Verilator, Yosys with SymbiYosys,
KLayout, ImageMagick, and the `signoff` command, which is the project's sign-off: only its
verdict `SIGNOFF PASS` counts as signed off. The ordering models need Debian's `rumur`.

## Test

```
make ci
```

runs what CI runs (`.ci/run` calls it on a clean checkout): the sign-off command's lock,
design, bench, coverage and mutant checks, and beside them the flow at full size from
synthesis to the final layout and its GDS, the revision B ECO on it, and the hand-off views
of both revisions with their checks and their comparison at the pins; the equivalence check
of the synthesized, placed and routed netlists against the RTL and of revision B's routed
netlist against the patched RTL; `signoff run --early` on the placed design and the sign-off
command's placement, macro and grid checks on it; the project's floorplan, kept-net, slack
and routed-layout checks; the scan shift simulation, the four-state reset check and the
property checks of the dispatcher and the reorder buffer; revision B's layer comparison, gate
count and spares list; the random-start runs of every bench entry with the RTL's
assertions on from reset; and the refusal of a bad input by each of the floorplan, kept-net,
view, scan, reset, property, random-start, gate and spares checks. `make signoff` runs the whole sign-off
and every project check of both revisions and the grade, in three lanes side by side once
the shared results are built, three sign-off jobs each (`SIGNOFF_LANE_JOBS`), and prints the
peak of the memory in use (2 h 54 min and 47,182 MiB in run 038); `make scan-sim-b`, `make xcheck-b`
and `make two-stop-b` run revision B's three alone. `make bench` runs
the testbench alone, `make bench-revb` the revision B bench, `make revb` the revision B ECO,
`make image-revb` its picture, `make model` the Murphi models. CI also runs the grade's part
(`make ci-grade`) beside revision A's. `make STAGE-1250` runs a flow stage of the grade
(`make final-1250` builds it to the final layout), and `make signoff-1250` its whole
sign-off and project checks (64 minutes in run 034).
