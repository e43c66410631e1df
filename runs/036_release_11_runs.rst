Release runs of release 1.1
===========================

``signoff run --release`` ran on the three configurations from a clean checkout of commit
bc9e81f, which holds the sign-off record of run 035, beside the lock and with an empty build
folder. The checkout first built the layouts and views (``make final views revb rtl-b
synth-b rtl-1250 final-1250 layout-views-1250``, 7 minutes), then ran the three
configurations side by side with four jobs each, as
``signoff run signoff/NAME.toml --release -j 4 --out build/signoff_release/NAME``. The whole
run took 81 minutes.

.. code-block:: text

   SIGNOFF PASS srs_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_stop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL srs_stop_1250 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project with the lock in all three. The record check compared
21 figures of revision A, 20 of revision B and 19 of the grade with ``runs/signoff.csv``, all
within the bar. A release admits nothing open, so the grade's four open checks fail it; they
are the locked testbench's run ``test=revb_resets,seed=16`` at 800 ps (run 034), and every
other check of the grade passes. A release counts the mutants that each design's own bench
catches, without revision B's second bench:

============================ ===================== ===================== ==========================
mutants caught               revision A            revision B            grade ``srs_stop_1250``
============================ ===================== ===================== ==========================
all, at least 85%            28 of 30 (93.3%)      28 of 30 (93.3%)      not measured: with no
control, at least 70%        19 of 20 (95.0%)      19 of 20 (95.0%)      mutant on, the failing run
                                                                         fails as well
============================ ===================== ===================== ==========================

The survivors of revisions A and B are the three of run 032: the regfile model's read data,
the dispatcher's second successor table and head slot 2's empty flag.

Memory
------

The memory in use, sampled every 5 s by ``scripts/memory_peak.sh``, peaked at 46,742 MiB, and
the swap file added in run 035 held up to 3,127 MiB (sampled the same way), so the three
release runs at four jobs each needed more than the machine's memory and ran only with the
swap file. At three jobs each, as ``make signoff`` runs them, the three sign-off runs and the
project's checks fit without it in run 035.
