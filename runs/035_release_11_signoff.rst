Sign-off of both revisions and the speed grade in one make signoff
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit bc9e81f with an
empty build folder. That commit makes the grade a third lane of ``make signoff`` beside
revisions A and B; each lane's sign-off run takes three jobs (``SIGNOFF_LANE_JOBS``), and
``scripts/memory_peak.sh`` samples the machine's memory in use every 5 s. The checkout first
built revision A from synthesis to GDS, revision B's ECO, RTL and synthesis, and the grade
from its RTL copy to its hand-off views (7 minutes), then ran the three lanes side by side.
The whole target took 2 h 43 min; the grade's lane ended after 1 h 54 min, and revisions A
and B after 2 h 36 min, their timing-constraint checks (clocks, constrained, exceptions, sdc)
being the last to end at about 7,600 s.

.. code-block:: text

   A: SIGNOFF PASS srs_stop: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   B: SIGNOFF PASS srs_stop_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   G: SIGNOFF OPEN srs_stop_1250 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   A: signoff-a: the sign-off run of revision A and the project's checks on it ran and passed
   B: signoff-b: the sign-off run of revision B and the project's checks on it ran and passed
   G: signoff-1250: the sign-off run of the grade and the project's checks on it ran and passed
   signoff: memory in use peaked at 46094 MiB (free, sampled every 5 s)

Memory
------

The memory in use peaked at 46,094 MiB of the machine's 47 GiB, 28 minutes into the run,
when the three sign-off processes held 7 to 9 GB each and their timing, routing and DRC tools
ran beside them. The largest process took 12.2 GB. After that peak had been read, a 16 GiB
swap file was added to the machine as a guard; a sampler read its use every 5 s from then on,
and it stayed at 0 MiB. The three lanes fit, with little room: on a machine with less memory,
``SIGNOFF_LANE_JOBS=2`` or the grade's lane after the other two is the bound.

What it shows
-------------

- Revisions A and B are signed off again, with every project check passing, and rebuild to
  the same routed netlists: SHA-256 acd6b2c9bf277f76 (revision A) and 4ba55bb5e33bd0c1
  (revision B), as the scan, reset and two-stop checks' logs state. The grade's routed
  netlist is 627902217885987d, as in run 034.
- The grade ends SIGNOFF OPEN, as in run 034: every timing, layout, power and physical check
  passes, and its project checks all pass (pins at revision A's positions, scan shift through
  16 chains, four-state checks of the RTL and routed netlist, two-stop timing at the slow and
  fast corners, clock report, pick loop +155.7 ps, equivalence with ``scan_en`` at 0, and the
  views with their comparison to revision A's). The open checks are the bench, coverage,
  mutants and gate-level simulation, all from run ``test=revb_resets,seed=16`` of the locked
  testbench, which fails at 800 ps as described in run 034.
- The record step wrote 19 figures of revision A, 18 of revision B and 17 of the grade to
  ``runs/signoff.csv``, byte for byte as committed, so commit bc9e81f holds the record. The
  excerpts (``runs/signoff/run_035_a.txt``, ``run_035_b.txt``, ``run_035_1250.txt``) differ
  from runs 031 and 034 only in the RTL simulation time and in the lock check.
- The lock check had nothing to compare in this checkout (its notes: no lock beside the
  checkout), so each configuration counts one check fewer than in runs 031 and 034. The
  release runs (run 036) ran from a checkout beside the lock, where the check compares it.
