Second routed pass
==================

The layout of the first routed pass with the two fixes that its sign-off run asked for, on
the same RTL (77fac65) and constraints, with the flow of e3b25b3:

* Each lane's tie-low clear-owner net reached the update logic of all eight banks from one
  tie cell and broke the slew limit at eight pins (0.463 ns against 0.32 ns). A BUFx4 at
  the middle of the loads now takes them over before the clock tree. The tie cell and its
  net stay as the respin expects them, and the respin's gate will drive the buffer.
* A repair step had removed the buffer behind ``ring_cw_slot_in[68]``. The repairs now keep
  every port buffer.

============================== ============ ============ ============ ============
Figure                         placement    clock tree   global route final
============================== ============ ============ ============ ============
Setup WNS, slow corner         +16.7 ps     +5.0 ps      -9.9 ps      +19.6 ps
Setup TNS                      0            0            -0.12 ns     0
Hold WNS, fast corner          -3.1 ps      +10.0 ps     +10.0 ps     +9.3 ps
Pick loop slack                +120.6 ps    +170.2 ps    +157.4 ps    +174.0 ps
Instances (with taps)          71,175       74,193       77,518       77,518
============================== ============ ============ ============ ============

Placement uses ideal clocks, the final column the flow's own extraction. The ECO stage found
no pin over a limit and nothing to repair, and detailed routing ended with no violation.
Global routing again read about 30 ps worse than the extracted result, so the detailed route
was started at -9.9 ps.

The project's checks on this layout:

=========================== ===========================================================
Check                       Result
=========================== ===========================================================
``make check-layout``       all pass: SLVT 20.3% without taps, spares 2.01% and 29.0 um,
                            utilization 67.2%, keep-out clear, layers M2 to M7, 16 chains
``make scan-sim``           SCAN PASS, 16 chains, 1,422 shift cycles
``make xcheck``             XCHECK PASS on the RTL and the routed netlist
``make equiv-final``        EQUIVALENT, ``scan_en`` held at 0
``make clock-report``       ``core_clk`` 341.3-391.8 ps at the slow corner (macro pins
                            341.3-373.3 ps), 193.5-228.3 ps at the fast corner
``make two-stop``           PASS: worst hop setup +135.3 ps (slow), hold +18.6 ps (fast)
=========================== ===========================================================

The whole sign-off run of this layout, with the configuration of 5f3cdbb (three times the
tools' time-outs), passed every check that had ended by its timing audit: lock, size, design,
structure, placement, grid, equivalence, LVS, parasitics, electrical (no pin over a limit,
every port buffered), slack (setup +24.1 ps, hold +6.4 ps), corners, crossings, rtl, macros,
coverage, power, routing, gate simulation, IR drop (2.40%), DRC and mutants. Its excerpts
are in ``runs/signoff/run_019.txt`` once it ends. The pick loop on its slow-corner
parasitics keeps +189.1 ps (``make pick-loop-signoff``).
