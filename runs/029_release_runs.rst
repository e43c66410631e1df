Release runs
============

``signoff run --release`` ran on both configurations from a clean checkout of commit
b907b36, which holds the sign-off record of run 028, with an empty build folder. The
checkout first built the layouts (``make final views revb rtl-b synth-b``, 4 minutes), then
ran the two configurations side by side with four jobs each, as
``signoff run signoff/srs_stop.toml --release -j 4`` and the same for
``signoff/srs_stop_b.toml``. Both took about 72 minutes.

.. code-block:: text

   SIGNOFF PASS srs_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srs_stop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run also compares the figures with the record (21 items for revision A and 20 for
revision B, all within the bar), and counts the mutants that each design's own bench catches,
without the second bench of revision B:

============================ ========================= =========================
mutants caught               revision A                revision B
============================ ========================= =========================
all, at least 85%            28 of 30 (93.3%)          27 of 30 (90.0%)
control, at least 70%        19 of 20 (95.0%)          19 of 20 (95.0%)
============================ ========================= =========================

Revision B's main bench leaves one survivor more than the whole draw of run 028 does:

.. code-block:: text

   survivor 28 (all): cluster_out.sv:315: bit 0 of 'item_bits & (item_bits - 4'd1)' stuck at 1
   in '(item_bits & (item_bits - 4'd1)) == 4'd0', in the logic of outputs.core[3].last_item

Run 028's draw, which also ran revision B's second bench (the starve, stall, bursts and
forward-heavy runs of revision A), caught it, so one of those four runs does. No run of
revision B's main bench catches it, and none that would is written yet, so it stays a listed
miss of revision B's bench. The other survivors are those of run 028.

The figures of both runs equal those of run 028: setup +20.9 ps and +21.0 ps, hold +9.9 ps,
1995 snoops per 1000 cycles, 205.7 mW, for revisions A and B.
