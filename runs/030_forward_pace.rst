Forward-port timing in revision B's main bench, and property checks for two survivors
=====================================================================================

At the release of run 029, revision B's twelve main runs left one mutant more than the
sign-off draw with the second bench: in ``cluster_out``, the one-item test behind core 3's
last-item flag with bit 0 stuck at 1. The flag is then never set, so the forward port moves
its read pointer to the next result entry one cycle after it takes the entry's last snoop
instead of in the same cycle. Order, content, decisions and counters stay correct, and only
the port's pace changes: consecutive pairs that each send the core one snoop are taken one
every two cycles.

The mutation was made by hand in a copy of revision B's RTL (``build/revb/rtl``, line 315 of
``cluster_out.sv``, for core index 3 only) and run in a bench built as ``make bench-revb``
builds it. Of the second bench's runs only ``forward_heavy`` fails on it, through the rate of
its last case (1000 decisions per kcycle against 1980, with one forward a pair to each of
cores 2 and 3) and the hold that the slow port raises. ``starve``, ``stall`` and ``bursts``
pass. None of the twelve main runs fails.

The specification's result credits give the rule: with every ready high, a pair's credit
returns at the transfer at the end of p+5, once its decisions and forwards have left the
result buffering. ``revb_owner`` now starts with a case for every core and lane, eight
consecutive picks that each forward one READ_ONCE to that core, and checks that the core
takes each snoop in the cycle of its pair's decision transfer (commit 5573563).

.. code-block:: text

   BENCH FAIL pace case 3.0: core 3 took 3cabe26000699532(op 3 core 3 stop 1 line 0000699532)
   in cycle 2826, its decision went in cycle 2825
   ERROR ... pace case 3.0: core 3 took c7c0c6600069a534(...) in cycle 2828, its decision went in cycle 2826
   ERROR ... pace case 3.0: core 3 took 17adca600069b536(...) in cycle 2830, its decision went in cycle 2827

================================== =================== ===================
run                                design (revision B) core 3 mutant
================================== =================== ===================
``revb_owner``, before the case    BENCH PASS          not caught (run 029)
``revb_owner``, with the case      BENCH PASS          BENCH FAIL, 14 checks
other eleven main runs             BENCH PASS          BENCH PASS
``forward_heavy`` (second bench)   BENCH PASS          BENCH FAIL
================================== =================== ===================

The same mutation on cores 0, 1 and 2 fails ``revb_owner`` as well, and the design passes
``revb_owner`` with seeds 1 to 24. ``make bench-revb`` passes its 16 runs, ``make bench``
its 12 runs on revision A and ``make bench-random`` its 24. The run takes about 0.15 s more.
The sign-off draw's own count on revision B's main bench is taken by the release runs, not
here.

The same commit range adds property checks for the two survivors that were called
unreachable by reasoning alone (commit 15e8db6). Each proves on the reorder buffer alone,
unbounded, from any contents after a core reset with every input free, the condition that
the reasoning in the testbench's notes rests on, and each has a refusing run.

============================== ======== ==========================================================
target                         time     verdict
============================== ======== ==========================================================
``formal-read-hold``           1.1 s    PASS (abc pdr), a slot takes read data only after a read
``formal-read-hold-refuses``   1.4 s    counterexample at step 15 for a read two edges before
``formal-head-slot``           2.6 s    PASS (abc pdr), the three properties of slot 2
``formal-head-slot-refuses``   2.7 s    counterexample at step 9 for the same property of slot 1
============================== ======== ==========================================================

Left unchecked: the mutants themselves are not compared with the RTL by any check, and the
step from each property to an unchanged output is reasoning, as the testbench's notes say.
The new timing case covers only pairs that send at most one snoop to a core with every ready
high.
