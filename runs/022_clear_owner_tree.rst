Clear-owner tree
================

Run 021 (``runs/021_port_reference.rst``) mended the port-hold misses but not the slew of the
clear-owner nets, which the flow's timer cannot see behind the tie cells. Each lane's
clear-owner flag now drives a BUFx12f trunk at the middle of its loads, which drives one
BUFx12f at the middle of each bank group (west and east, four banks each). The six buffers
are kept from repair, and the tie cells and their nets stay as the respin expects them. The
RTL, synthesis and placement are those of run 020; the clock tree stage and everything after
it were built again with the flow of e6cd5e7.

============================== ============ ============ ============
Figure                         clock tree   global route final
============================== ============ ============ ============
Setup WNS, slow corner         +18.0 ps     -40.1 ps     +0.9 ps
Setup TNS                      0            -0.80 ns     0
Hold WNS, fast corner          +10.0 ps     +9.9 ps      +10.1 ps
Pick loop slack                +155.3 ps    +181.5 ps    +171.5 ps
Instances (with taps)          74,247       78,822       78,856
============================== ============ ============ ============

Global routing left 3,960 gcell edges over the adjusted capacity by 4,037 tracks, each with
free tracks, and read 41 ps worse than the extracted result. Detailed routing ended with no
violation. On extracted wires the ECO stage started at -12.3 ps (TNS -75.8 ps, 12 endpoints)
and its first round reached +0.9 ps of setup and +9.9 ps of hold, with no pin over a limit.

``signoff run --only slack,electrical`` on this layout passed both (18 minutes): setup
+12.6 ps and hold +8.5 ps over both modes and the three corners, no pin over a slew,
capacitance or fanout limit. The whole sign-off run that followed, from a clean clone of
e6cd5e7 with this layout, took about two hours and ended::

  SIGNOFF PASS srs_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

with setup +12.6 ps and hold +8.5 ps, the 1,421 port registers of ``core_clk`` within
22.7 ps of the mean (42.4 ps allowed), clock slew 29.4 ps at typical, IR drop 2.54%, power
205.5 mW, DRC without a marker, coverage 100% of lines and 99.3% of branches, and mutants 29 of
30 and 19 of 20 in control logic. Its figures are in ``runs/signoff.csv`` and excerpts in
``runs/signoff/run_022.txt``. The pick loop on its parasitics keeps +182.0 ps
(``make pick-loop-signoff``).

=========================== ===========================================================
Check                       Result
=========================== ===========================================================
``make check-layout``       all pass: SLVT 20.5% without taps, spares 1,558 (1.98%) and
                            29.0 um, utilization 67.2%, keep-out clear, layers M2 to M7,
                            16 chains (702 to 704 flops and 130)
``make scan-sim``           SCAN PASS, 16 chains, 1,424 shift cycles
``make xcheck``             XCHECK PASS on the RTL and the routed netlist
``make equiv-final``        EQUIVALENT, ``scan_en`` held at 0
``make check-views``        CHECK views PASS
``make clock-report``       ``core_clk`` 359.3-410.7 ps at the slow corner (macro pins
                            369.1-397.8 ps), 199.9-238.0 ps at the fast corner
``make two-stop``           PASS: worst hop setup +115.9 ps (slow), hold +20.4 ps (fast)
=========================== ===========================================================
