Sign-off of both revisions
==========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 9344f0e, with an
empty build folder. It built the base from synthesis to GDS, the hand-off views, the revision
B ECO (with the SINGLE_PICK repeater of run 027), revision B's patched RTL and synthesis, and
revision B's views. It then ran the two revisions side by side, each as the sign-off command
with four jobs followed by the project's own checks. The whole target took 1 h 35 min. The
largest process took 10.4 GB, and the machine's memory in use peaked at about 39 GB of 47.

Both sign-off runs ended SIGNOFF PASS:

.. code-block:: text

   A: SIGNOFF PASS srs_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B: SIGNOFF PASS srs_stop_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: the sign-off runs of both revisions and the project's checks ran and passed

Every project check passed on both revisions: on revision A the equivalence of the routed
netlist, the kept nets, the views, the scan shift simulation, the four-state reset check,
the routed-layout checks, the clock report, the two-stop timing, the pick loop on the
sign-off parasitics and the property check of the dispatcher; on revision B the equivalence
of the routed netlist with the patched RTL, the layer comparison and its refusal of a moved
cell and an added M1 box, the gate count, the spares list, the views and their comparison
with revision A's, the revision B bench (16 of 16 runs) and the pick loop. The excerpts of
each sign-off run are in ``runs/signoff/run_028_a.txt`` and ``runs/signoff/run_028_b.txt``,
and the recorded figures in ``runs/signoff.csv``.

============================================ ========================= =========================
figure                                       revision A                revision B
============================================ ========================= =========================
setup slack, all modes and corners           +20.9 ps (func, SS)       +21.0 ps (func, SS)
hold slack, all modes and corners            +9.9 ps (FF)              +9.9 ps (FF)
worst slew, limit 0.32 ns                    0.2542 ns                 0.2542 ns
pick loop on the sign-off parasitics         +183.4 ps                 +183.4 ps
snoops per 1000 cycles (goal 1980)           1995                      1995, 993 with SINGLE_PICK
decision latency (at most 8 cycles)          7                         7
die area                                     56,421.1 um2              56,421.1 um2
cells added, removed, resized, moved         (none)                    0, 0, 0, 0
nets rerouted against the base               (none)                    184
synthesized cells                            52,637                    52,722 (patched RTL)
power, typical corner, workload              205.7 mW                  205.7 mW
static IR drop                               2.54%                     2.54%
DRC violations (118 of 589 windows)          0                         0
coverage, lines and branches                 100%, 99.3%               100%, 99.3%
mutants caught, all and control              28 of 30, 19 of 20        28 of 30, 19 of 20
============================================ ========================= =========================

The figures of revision A equal those of run 025, since the flow and its inputs did not
change. The mutant draw of revision B now leaves the same three survivors as revision A's
(the regfile model's read data, a head slot's empty flag and bit 13 of the dispatcher's second
successor table, described in the testbench's notes); the owner term of run 026's survivor is
caught by the new case of ``revb_owner``. With the main bench alone the draw catches 90.0% of
all mutants and 95.0% of the control mutants on revision B.

The two-stop timing of revision A gave setup +122.5 ps at the slow corner and hold +16.0 ps
at the fast corner, on all 104 links each way. The clock report gave ``core_clk`` 352.4 to
403.3 ps at 10,586 sinks and 364.1 to 384.6 ps at the 40 macro clock pins, at the slow
corner.
