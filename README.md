# srs_stop

`srs_stop` is one stop of a 16-stop bidirectional snoop ring with an ordered snoop
filter, for a 64-core server chip of 16 clusters. The stop copies every snoop that passes
it into a reorder buffer for its source, learns the global order from a notification
vector that all stops merge over an 8-cycle window, and feeds the snoops two per cycle,
in that order, to an eight-bank snoop filter that covers the four L2 caches of its
cluster. The filter forwards each snoop to the cores that must see it and reports a
decision to the response network. The same block is placed 16 times. Kit ASAP7,
`core_clk` 1.18 GHz (847 ps), `cfg_clk` 200 MHz, 24 SRAM macros.

![placed layout](doc/images/placed.png)

## Targets and results

Figures from run 017 of the run table (`runs/runs.csv`, flow of commit a543c0e), which
the CI run of commit ea505e7 reproduced to the picosecond, and from the bench of that CI
run. Placement timing uses ideal clocks: the clock tree and
routing are not built yet, so no figure below is signed off.

| target | specification | measured | source |
|---|---|---|---|
| `core_clk` setup, slow corner, 5% OCV, 25 ps uncertainty | 847 ps | placed WNS -29.5 ps, TNS -5.4 ns | run 017 |
| pick-loop setup slack (revision A) | at least 100 ps | +62.0 ps placed | run 017 |
| hold, fast corner | 0 ps | -1.7 ps placed, before hold repair | run 017 |
| ring ports | 380 ps in and out | constrained at 411 ps in and 511 ps out (100 ps link allowance) | `constraints/func.sdc` |
| throughput | at least 1980 snoops per 1000 cycles | 1995 (forward-heavy 1997, bursts of three 2000) | bench runs `test=workload`, `forward_heavy`, `bursts` |
| window close to decision | at most 8 cycles | 7 | bench run `test=directed` |
| instances | about 80,000 | 71,075 placed, before clock tree and routing | run 017 |
| synthesized cells | | 52,606 (first synthesis: 48,969) | runs 017, 001 |
| SRAM macros | 24 | 16 x 64x64 two-port, 8 x 256x256 single-port | |
| utilization, aspect | 62%, about 1.6:1 | 61.7%, die 300.24 x 190.08 um | run 017 |
| keep-out 50 x 40 um, south, one third from the west | no cells, no M1-M5 | clear (`make check-floorplan`) | run 017 |
| spares | at least 1.5%, within 30 um | 1,558 (2.2%), farthest cell 28.7 um | run 017 |
| scan | 16 chains | 15 on `core_clk` (702 to 704 flops), 1 on `cfg_clk` (130 flops) | run 017 |
| SLVT share | at most 28% | 0% (SLVT is left to repair after the clock tree) | run 017 |
| static IR drop | at most 3% per rail | not measured on a routed grid | |
| equivalence | | synthesized and placed netlists equal to the RTL | `make equiv` |

## Status

Closed:
- specification, interface, integration notes and design review (`doc/`);
- RTL at full size with eight filter banks, the second-pick permission and the clear-owner
  flags kept through synthesis for revision B;
- testbench with reference model: ten runs pass, also from random register and memory contents;
- synthesis, floorplan, scan swap, power grid, placement with spares and 16 scan chains;
  placed WNS within 5% of the period;
- `signoff run --early` on the placed design (PARTIAL, with lock, placement, sdc,
  constrained and exceptions passing), the sign-off command's placement, macro and grid
  checks on the placed design, the equivalence check of both netlists, and the project's
  floorplan, scan, kept-net and slack checks.

Open (each stands in `signoff/pending` where the sign-off command judges it):
- clock tree, routing, GDS and the whole sign-off run in both modes;
- placed setup and hold slack are still negative with ideal clocks (listed);
- the pick loop keeps +62 ps against the 100 ps that revision B needs;
- the mutant check (see `signoff/pending` for its figure);
- the flat timing of two abutted stops (the hop check with the 100 ps link allowance),
  the SLVT, spare and IR scripts on a routed design, and the scan shift simulation;
- revision B.

The locked size limit (160,000 cells) is twice the specification's estimate of about 80,000
instances; `signoff/pending` records it, and the table above holds the design to 80,000.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` is the compile order, `rtl/models/` the behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model (`tb/README.rst`) |
| `model/` | the two Murphi ordering models (`make model`, outside CI) |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout stages: floorplan, scan swap, power grid, placement with spares and scan stitching |
| `scripts/` | the project's own checks (floorplan and scan, equivalence netlist, layout picture) |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review, ordering models |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |
| `tools/` | the make include and scripts that name the team's tools, with their versions (`tools/README.rst`) |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence
tools (see `tools/README.rst`), OpenROAD and OpenSTA, Verilator, Yosys, KLayout, and the
`signoff` command, which is the project's sign-off: only its verdict `SIGNOFF PASS`
counts as signed off. The ordering models need Debian's `rumur`.

## Test

```
make ci
```

runs what CI runs (`.ci/run` calls it on a clean checkout): the sign-off command's
lock, design, bench and mutant checks, the flow at full size from synthesis through
placement, `signoff run --early` on the placed design, the equivalence check of the
synthesized and the placed netlist against the RTL, the project's floorplan and scan
check (and its refusal of a bad placement), and the slack check against
`signoff/pending`. `make bench` runs the testbench alone, `make model` the Murphi models.
