Sign-off run of the speed grade srs_stop_1250
=============================================

``make signoff-1250 SIGNOFF_ARGS=--record`` ran on commit 38ba1a5 with the grade's layout
built by ``make final-1250`` from an empty build folder (synthesis to final layout in 11
minutes). The target runs the sign-off command on ``signoff/srs_stop_1250.toml`` and then the
project's checks on the grade's routed layout. It took 64 minutes with six jobs, and the
machine's memory in use stayed below 15 GB.

.. code-block:: text

   SIGNOFF OPEN srs_stop_1250 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-1250: the sign-off run of the grade and the project's checks on it ran and passed

Every timing, layout, power and physical check passed. Setup is +4.2 ps at the slow corner
and hold +9.7 ps at the fast corner, over both modes. The four open checks all come from one
run of the locked testbench, ``test=revb_resets,seed=16``, which fails at 800 ps:

.. code-block:: text

   fail run/test=revb_resets,seed=16: BENCH FAIL window-start notification 00000000 00000000,
     expected 00000400, after: ERROR core cycle 4506 cfg cycle 720

Cause of the bench failure
--------------------------

The run releases ``core_port`` from a ``cfg_clk`` task. The testbench drives ``core_rst_n``
at a ``core_clk`` falling edge and records ``core_port`` 0.3 of a cycle later. At 800 ps the
release falls exactly on a falling edge (3392.8 ns), after the drive and before the record,
so the testbench's reset model runs one cycle ahead of the reset that the stop sees. Revision
B's released RTL fails the same run at 800 and 790 ps and passes at 799, 801, 810, 825 and
847 ps, and the grade's RTL behaves the same. The other fifteen runs pass, and the
gate-level simulation fails only this run, on both netlists and from every start state.
The testbench is locked, so the run stays failing and is listed in ``signoff/pending`` for
the bench, coverage, mutants and both gate-level netlists. Coverage and mutants are not
measured, because the command measures them only when every run passes.

The first run of the target, on commit 3639d10, failed two more checks. The sdc check
refused the shift mode's cluster budgets of 321 ps (``input_delay/shift``: max at least
0.34), so the shift mode keeps 340 ps there. The view comparison stopped on timing tables
with another load index, which the grade's own output drivers give, and now counts them.

Project checks
--------------

.. code-block:: text

   equiv-final: Verdict: EQUIVALENT, routed netlist against the grade's RTL with scan_en 0
   scan-sim: read build/srs_stop_1250/flow/final/srs_stop.v, sha256 627902217885987d
   SCAN PASS 16 chains, 1436 shift cycles
   XCHECK PASS 16 signals known in every checked cycle        (RTL and routed netlist)
   check slvt             PASS  24.2% without the 8465 taps (limit 28%)
   check spares           PASS  1634 spare cells in 43 groups, 2.02%; farthest cell 29.1 um
   check utilization      PASS  67.6% of the core with cells, taps and macros
   check pin_positions    PASS  865 of 865 pins as in build/flow/floorplan/srs_stop.def
   check scan_chains      PASS  16 chains, 0-14 on core_clk with 706 to 710 flops, 15 on cfg_clk with 131
   result slow PASS       two stops, 100 ps link allowance, worst setup +79.3 ps
   result fast PASS       worst hold +41.0 ps
   pick_loop_slack_ps 155.7 (194 registers, slow corner, build/signoff/srs_stop_1250)
   compare-views: PASS, the pins agree

The layout check refuses a copy of the grade's layout with ``ring_cw_slot_in[0]`` moved
2.16 um along its edge (``make check-layout-refuses-1250``, 14 cases refused):

.. code-block:: text

   refuse pin_shifted: pass, check pin_positions    FAIL  864 of 865 pins as in build/flow/floorplan/srs_stop.def; moved 1 (ring_cw_slot_in[0]), missing 0

Figures beside revision A
-------------------------

============================== =================== ===================
figure                         revision A, run 031 grade, run 034
============================== =================== ===================
period                         847 ps              800 ps
setup, slow corner             +20.9 ps            +4.2 ps
hold, fast corner              +9.9 ps             +9.7 ps
pick loop, sign-off parasitics +183.4 ps           +155.7 ps
two stops, setup / hold        +122.5 / +16.0 ps   +79.3 / +41.0 ps
synthesized cells              52,637              54,959
placed cells                                       72,210
cell area                      10,338 um2          10,417 um2
SLVT without taps              21.6%               24.2%
power, typical, workload       205.7 mW            218.8 mW
of it in the macros            178.3 mW            188.6 mW
static IR drop                 2.54%               2.69%
throughput, latency            1995, 7             1995, 7
============================== =================== ===================

Revision A's routed netlist was rebuilt in the same build folder for the view comparison,
and its SHA-256 begins with acd6b2c9bf277f76, as released.

What was not run
----------------

The whole ``make signoff`` of all three configurations and the release runs were not run
for the grade, because the grade can't reach SIGNOFF PASS with the locked testbench. The
equivalence checks compare the grade's netlists with the grade's RTL. No check compares the
grade's RTL with revision B's, so the cycle behaviour of the three timing changes rests on
the fifteen passing runs of the locked bench.
