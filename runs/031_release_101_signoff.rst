Sign-off of both revisions with revision B's own checks
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 5573563, with an
empty build folder. The checkout holds the layouts of release 1.0 unchanged, and adds to
``make signoff-b`` the scan shift simulation, the four-state reset check and the two-stop
timing on revision B, the two property checks of the reorder buffer, and the forward-port
timing case of ``revb_owner`` (run 030). The whole target took 1 h 52 min. The largest
process took 10.9 GB, and the machine's memory in use peaked at about 37 GB of 47.

.. code-block:: text

   A: SIGNOFF PASS srs_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B: SIGNOFF PASS srs_stop_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   A: signoff-a: the sign-off run of revision A and the project's checks on it ran and passed
   B: signoff-b: the sign-off run of revision B and the project's checks on it ran and passed
   signoff: the sign-off runs of both revisions and the project's checks ran and passed

The record step wrote 19 figures of revision A and 18 of revision B to ``runs/signoff.csv``,
byte for byte as committed, and the excerpts (``runs/signoff/run_031_a.txt`` and
``run_031_b.txt``) differ from run 028's only in the RTL simulation time. Both layouts were
rebuilt to the same netlists: the routed netlists' SHA-256 begin with acd6b2c9bf277f76
(revision A) and 4ba55bb5e33bd0c1 (revision B), as each check's log states.

Revision B's new checks read the ECO's netlist and parasitics and the patched RTL:

.. code-block:: text

   B: scan-sim: read build/revb/eco/srs_stop.v, sha256 4ba55bb5e33bd0c1
   B: SCAN PASS 16 chains, 1426 shift cycles
   B: xcheck-rtl: read the files of design_b.json: build/revb/rtl/models/fakeregfile_64x64.v ...
   B: XCHECK PASS 16 signals known in every checked cycle
   B: xcheck-netlist: read build/revb/eco/srs_stop.v, sha256 4ba55bb5e33bd0c1
   B: XCHECK PASS 16 signals known in every checked cycle
   B: two-stop: read build/revb/eco/srs_stop.v, sha256 4ba55bb5e33bd0c1
   B: two-stop: read build/revb/eco/srs_stop.spef, sha256 9e2d9d2c52cf2f2e
   B: two-stop: read constraints/func.sdc, sha256 181824c59a71c2ae
   B: result slow PASS
   B: result fast PASS

============================================ ========================= =========================
figure                                       revision A                revision B
============================================ ========================= =========================
setup slack, all modes and corners           +20.9 ps (func, SS)       +21.0 ps (func, SS)
hold slack, all modes and corners            +9.9 ps (FF)              +9.9 ps (FF)
worst slew, limit 0.32 ns                    0.2542 ns                 0.2542 ns
pick loop on the sign-off parasitics         +183.4 ps                 +183.4 ps
two-stop hop, setup slow and hold fast       +122.5 ps, +16.0 ps       +122.4 ps, +16.0 ps
scan chains shifted, mismatches              16, 0                     16, 0
unknown control outputs, RTL and netlist     none                      none
snoops per 1000 cycles (goal 1980)           1995                      1995, 993 with SINGLE_PICK
decision latency (at most 8 cycles)          7                         7
die area                                     56,421.1 um2              56,421.1 um2
power, typical corner, workload              205.7 mW                  205.7 mW
static IR drop                               2.54%                     2.54%
coverage, lines and branches                 100%, 99.3%               100%, 99.3%
mutants caught, all and control              28 of 30, 19 of 20        28 of 30, 19 of 20
the same by the main bench alone             28 of 30, 19 of 20        28 of 30, 19 of 20
============================================ ========================= =========================

Revision B's main bench now catches as many mutants as the whole draw (93.3% and 95.0%,
against 90.0% and 95.0% in run 028): the forward-port timing case of ``revb_owner`` catches
the last-item mutant of run 029. The three survivors on each revision are those of run 028,
now with a property check for each (the testbench's notes). Every other project check of both
revisions passed, as in run 028, and the property checks of the reorder buffer proved in
``signoff-a``.
