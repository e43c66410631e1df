Release runs of release 1.0.1
=============================

``signoff run --release`` ran on both configurations from a clean checkout of commit
eb0ae16, which holds the sign-off record of run 031, with an empty build folder. The
checkout first built the layouts (``make final views revb rtl-b synth-b``, 4 minutes), then
ran the two configurations side by side with four jobs each, as
``signoff run signoff/srs_stop.toml --release -j 4`` and the same for
``signoff/srs_stop_b.toml``. The whole run took 76 minutes.

.. code-block:: text

   SIGNOFF PASS srs_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_stop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 21 figures of revision A and 20 of revision B with
``runs/signoff.csv``, all within the bar. A release counts the mutants that each design's
own bench catches, without revision B's second bench:

============================ ========================= =========================
mutants caught               revision A                revision B
============================ ========================= =========================
all, at least 85%            28 of 30 (93.3%)          28 of 30 (93.3%)
control, at least 70%        19 of 20 (95.0%)          19 of 20 (95.0%)
============================ ========================= =========================

Revision B's own bench now leaves the same three survivors as revision A's (the regfile
model's read data, the dispatcher's second successor table and head slot 2's empty flag),
against four in run 029. The last-item mutant of run 029 is caught by the forward-port timing
case of ``revb_owner`` (run 030).

The figures of both runs equal those of run 031: setup +20.9 ps and +21.0 ps, hold +9.9 ps,
1995 snoops per 1000 cycles, 205.7 mW, for revisions A and B.
