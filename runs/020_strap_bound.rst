Strap crossings bounded
=======================

The constraints of 7a4af64 bound the strap's paths into the other clock's registers by one
``cfg_clk`` period, where the layout of run 019 had them false-pathed, which sign-off's
constrained check refused (crossings without a bound). Synthesis reads the functional
constraints, so the netlist and everything after it were built again: 52,258 cells after
synthesis against 52,414, the same outline (die 300.24 x 187.92 um, 62.34% at the
floorplan) and the same flow as run 019.

============================== ============ ============ ============ ============
Figure                         placement    clock tree   global route final
============================== ============ ============ ============ ============
Setup WNS, slow corner         -1.8 ps      +5.5 ps      +1.2 ps      +2.4 ps
Setup TNS                      -4.0 ps      0            0            0
Hold WNS, fast corner          -2.6 ps      +10.0 ps     +10.2 ps     +7.1 ps
Pick loop slack                +93.0 ps     +153.5 ps    +162.1 ps    +148.1 ps
Instances (with taps)          70,712       74,469       79,175       79,175
============================== ============ ============ ============ ============

Detailed routing took 83 s on 8 threads with no violation. The ECO stage found setup at
-1.0 ps on extracted wires (TNS -1.2 ps) and no pin over a limit, and its repair brought
setup to +2.4 ps. The ``core_clk`` tree has a latency of 376-399 ps, ``cfg_clk`` 258-260 ps.
This layout keeps 17 ps less setup slack than run 019 after extraction. A build from a clean
clone of commit 87c0786 reproduced every figure above to the picosecond and
passed the slack, layout, scan and reset checks.

``make signoff`` from a clean clone of 9855fba rebuilt this layout bit for bit and ran the
whole sign-off on it (about 2 hours 10 minutes). It ended SIGNOFF FAIL with 26 checks
passed, constrained among them, and two failed by small margins: slack (hold -1.2 ps at the
slow, -1.9 ps at the typical and -1.1 ps at the fast corner, at two input-port endpoints) and
electrical (two loads of lane 1's clear-owner buffer at 0.3244 and 0.3222 ns against
0.32 ns). Setup was +8.9 ps, power 205.7 mW. Excerpts are in ``runs/signoff/run_020.txt``;
the causes and fixes are in ``runs/021_port_reference.rst`` and
``runs/022_clear_owner_tree.rst``. The project's checks that the target runs after it
passed on this layout: equivalence, scan shift, reset check, layout checks, clock report,
two-stop timing and the pick loop on the run's own parasitics (+160.1 ps). The target took
about three hours and failed on the sign-off run alone.

=========================== ===========================================================
Check                       Result
=========================== ===========================================================
``make check-layout``       all pass: SLVT 21.0% without taps, spares 1.97% and 29.0 um,
                            utilization 67.3%, keep-out clear, layers M2 to M7, 16 chains
                            (702 to 704 flops and 130)
``make scan-sim``           SCAN PASS, 16 chains, 1,424 shift cycles
``make xcheck``             XCHECK PASS on the RTL and the routed netlist
``make equiv-final``        EQUIVALENT, ``scan_en`` held at 0
``make clock-report``       ``core_clk`` 357.8-405.0 ps at the slow corner (macro pins
                            367.7-394.9 ps), 199.8-232.5 ps at the fast corner
``make two-stop``           PASS: worst hop setup +131.2 ps (slow), hold +27.8 ps (fast)
early sign-off              on the placed design of run 019 with these constraints:
                            constrained 19 of 19, exceptions and sdc pass
=========================== ===========================================================
