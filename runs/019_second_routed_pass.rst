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
tools' time-outs), took 8,519 s and ended SIGNOFF FAIL: 27 checks passed and one failed.
Among those that passed: slack in both modes at the three corners (setup +24.1 ps, hold
+6.4 ps), clocks (the 1,421 port registers of ``core_clk`` within 17.0 ps of the mean, 42.4 ps
allowed; clock slew 27.9 ps at typical), electrical (no pin over a limit, every port
buffered), DRC (no marker), LVS, IR drop 2.54%, gate simulation, equivalence, coverage (100%
of lines, 99.3% of branches) and mutants (29 of 30, 19 of 20 in control logic). The timing
audit, which searches from each of the 866 ports before and after the exceptions, took
about two hours in each mode. The failure::

  FAIL  constrained  17 of 19 items passed
        fail crossings/func: core_clk to cfg_clk: no bound on the paths to
        registers.packet_match/D, registers.reg_ring_out[0]/D and 4 more; cfg_clk to core_clk:
        no bound on the paths to stop_id_core[0]/D, stop_id_core[1]/D and 2 more
        fail crossings/shift: the same

The strap's paths into the other clock's registers had been false-pathed to remove their
budget from the crossing bound, which also removed every bound on them. The constraints of
7a4af64 bound them by one ``cfg_clk`` period instead (run 020). The pick loop on this run's
slow-corner parasitics keeps +189.1 ps (``make pick-loop-signoff``). Excerpts are in
``runs/signoff/run_019.txt`` and the figures in ``runs/signoff.csv``.
