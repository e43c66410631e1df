Sign-off of the three configurations with the strap rule and the random-start runs
===================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit 5a1e7c8 with an
empty build folder, in a checkout that sits beside the lock, so the lock check compares it.
Against release 1.1 (commit bc9e81f) the inputs that the run reads differ in three ways:

- the static waiver of ``stop_id`` in ``signoff/srs_stop.toml``, ``srs_stop_b.toml`` and
  ``srs_stop_1250.toml`` now gives the rule that the strap changes only while
  ``core_rst_n`` and ``cfg_rst_n`` both hold their domains in reset;
- the comment above the strap's ``set_max_delay`` lines in the function and shift
  constraints of revision A and the grade says the same, so the SDC files differ in
  comments only;
- revision A's lane runs ``make bench-random``, with the RTL's assertions on from the first
  edge of the internal core reset (run 037).

.. code-block:: text

   A: SIGNOFF PASS srs_stop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   B: SIGNOFF PASS srs_stop_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   G: SIGNOFF OPEN srs_stop_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
   A: signoff-a: the sign-off run of revision A and the project's checks on it ran and passed
   B: signoff-b: the sign-off run of revision B and the project's checks on it ran and passed
   G: signoff-1250: the sign-off run of the grade and the project's checks on it ran and passed
   signoff: memory in use peaked at 47182 MiB (free, sampled every 5 s)

The crossing check reads the waiver as before (``note: listed with a reason, and not
verified: static/stop_id``); it does not judge the reason.

Why the waiver holds
--------------------

The reason was checked by reading ``rtl/reg_ring.v``, not by simulation, since a two-state
simulation cannot show a strap sampled mid-change. The ``cfg_clk`` registers whose inputs
depend on the strap are ``packet_match`` (header match), ``reg_ring_out`` (answered header,
and the STOP_ID read value at a data flit) and none else. While the cfg domain is in
reset, ``flit_index`` is held at 0, so every cycle is a header: ``packet_match`` is loaded
but feeds only the data-flit and register-write terms, which cannot occur, and is loaded
again at the first header after the release before it is used. ``reg_ring_out`` is loaded
too, and ``reg_ring_out_valid`` (the registered accept, gated by the reset) is low in the
cycle after each such edge, including the edge that ends the reset. The core domain takes
the strap into ``stop_id_core`` at every ``core_clk`` edge, and its ring outputs are zero in
a core reset.

The edge that ends an internal reset comes two edges after the port rises, and
``stop_id_core`` is loaded at that edge too. A strap that moved up to that edge could leave
``stop_id_core`` unsettled in the first cycle out of reset, so the integration notes
close the window at the first of the two reset ports to rise, at least one cycle before
either domain leaves reset. This was found while reading the RTL for the waiver; the run
above was made before that sentence was added, and no check of the project covers it.

What it shows
-------------

- All three configurations give the same verdicts as in run 035, with the lock check now
  compared and passing in each (one check more than in run 035). The grade's four open
  checks are the locked testbench's run ``test=revb_resets,seed=16`` at 800 ps, as in runs
  034 to 036.
- The layouts are those of release 1.1: routed netlists acd6b2c9bf277f76 (revision A),
  4ba55bb5e33bd0c1 (revision B) and 627902217885987d (the grade), as the scan, reset and
  two-stop checks' logs state. The record step left ``runs/signoff.csv`` byte for byte as
  committed. The excerpts ``runs/signoff/run_038_a.txt``, ``run_038_b.txt`` and
  ``run_038_1250.txt`` differ from run 035's only in the lock line and the RTL simulation
  time.
- ``make bench-random`` passed 24 of 24 runs in revision A's lane.
- The target took 2 h 54 min (2 h 43 min in run 035). Revision A's sign-off run ended its
  timing-constraint checks at 8,313 s, against about 7,600 s in run 035. The memory in use
  peaked at 47,182 MiB of 47 GiB; a 16 GiB swap file was on the machine from the start, and
  about 2 GiB of it was in use when read by hand twice in the first hour of the lanes. No
  sampler recorded the swap's peak.

Not run: the release runs (``signoff run --release``); release 1.1 stands as commit bc9e81f.
