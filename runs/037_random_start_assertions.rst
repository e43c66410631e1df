Random-start runs with the RTL's assertions on from reset
=========================================================

``make bench-random`` repeats every bench entry from random register and memory contents
(Verilator's random reset, seeds 7 and 8). Up to commit 09a17a7 it ran with
``+verilator+noassert``, which turns assertion checking off for the whole run. The make file
said that the assertions were off until reset had acted, and nothing turned them on again.
The RTL's own assertions, each guarded by the internal core reset, are the checks that catch
a control register that a reset fails to clear while its effect stays inside its block, so
these runs showed less than design review row S2 took from them.

Cause and fix
-------------

The flag was there because before the first edge of the internal core reset each
assertion's guard (``rst_n``, the second flop of the reset synchronizer) is itself random,
and the assertions fire on random state. ``tb/random_start.sv``, bound to the bench top in
the random-start build only, turns the assertions off at time 0 and on at the first
``core_clk`` edge at which ``dut.core_rst_sync`` is low, and prints the time. The runtime
flag is gone, and the target fails when a run's log lacks that line. The locked testbench
files are unchanged.

The bad input ``tests/cases/random_start_unreset_load.py`` removes the reset of the
dispatcher's ``port_loaded``, a copy of the loaded flag for the source ports. Commit
6ea4e26 adds it as ``make bench-random-refuses``, which CI runs beside ``make bench-random``.

Runs
----

All at 0.847 ns, on commit 09a17a7 with the new file and targets in the working tree. The
middle two rows are ``make bench-random-refuses`` and ``make bench-random`` as committed in
6ea4e26; the first and last were run by hand, the last on a first build of the file that
printed the time in picoseconds and was otherwise the same.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - build
     - RTL
     - result
   * - assertions off for the whole run (the earlier target)
     - ``port_loaded`` without reset
     - 24 of 24 runs pass
   * - assertions on from the first edge of the internal core reset
     - ``port_loaded`` without reset
     - 0 of 24 pass; every run stops at 9.000 ns on
       ``dispatcher.sv:633: Assertion failed in srs_stop_tb.dut.dispatch``
       (``assert (port_loaded == loaded)``)
   * - the same
     - ``rtl/`` as committed
     - 24 of 24 pass (``make bench-random``); assertions on at 2.117 ns in each
   * - the same, seeds 1 to 40, every entry
     - ``rtl/`` as committed
     - 480 of 480 pass; assertions on at 0.423, 1.270 or 2.117 ns, by the random
       contents of the synchronizer

No assertion fired on the design from a random start, so no RTL change follows. The
presence check of the "assertions on" line was seen to fail on the 24 logs of the earlier
build, which lack it.

Not checked: revision B and the grade from a random start (``make bench-random`` builds
revision A only), and assertions in the ``cfg_clk`` domain, which has none.
