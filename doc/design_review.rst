=============
Design review
=============

Rows R1 to R11 are the faults found in the plan before design work, each shown by a
failing case, with the fix now in "Snoop ring stop specification". Rows S1 to S4 are
further cases found by reading the plan against the requirements. Row S5 was found by a
trial of the revision B ECO on the routed base of run 022, and is still open. The last column names
the run that covers each fix. Bench runs are named by their test (``+test=``), and each of
them is also repeated from random register and memory contents by ``make bench-random``.
Flow runs are named by their row in the run table.

.. note:: Rows R6 and R7 are covered only in part, because the revision B bench run,
   equivalence check and sign-off are still to be made. Each row gets its result when its
   run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At full load two results a cycle reach the output stage, but the decision port
       moved one 16-bit decision a cycle. The backlog stalled the dispatcher at half the
       rate, 1,000 snoops per 1000 cycles.
     - serious
     - 8-bit decision fields, two lane fields per transfer in global order, per-core
       forward queues that take both lanes
     - bench runs ``workload`` (``snoops_per_kcycle``) and ``bursts`` (rates of runs of
       three and of sequential lines, goal 1980)
   * - R2
     - With every slot reserved at each window start, a snoop injected after cycle 0 still
       holds a slot at the next start. Under moderate load some stops waited for most of
       a long run.
     - serious
     - reservation on demand through the reserve header bit, and injection only in cycle
       0 after a close that saw it
     - Murphi message model, bench run ``starve`` (longest inject wait against the bound
       of 31 cycles)
   * - R3
     - With one core's ready low for a long time at full load, the order queue needs an
       entry per window and fills long before the reorder buffers. A close that cannot be
       stored leaves the stop in an order the others do not share.
     - serious
     - one entry per nonzero window, 16 entries, hold at fewer than 4 free, thresholds
       derived for the closes that follow
     - Murphi message model, bench run ``stall`` (one core's ready low for 500 cycles
       under load, hold must rise)
   * - R4
     - An allocation overwrites an owned victim before its back-invalidation reaches the
       owner. A remote READ_UNIQUE for the victim right after misses and is not forwarded,
       while the owner still holds the line modified.
     - serious
     - 4-entry victim buffer per bank, compared on every lookup and freed by the
       holders' reports, and an allocation waits while it is full
     - Murphi pipeline model, bench run ``directed`` (victim found after an allocation
       into a full set, fifth allocation held while the victim buffer is full), bench run
       ``filter``
   * - R5
     - A core evicts a clean line and requests it again at once. With the bank busy, the
       eviction, which had no bound on its wait, lands after the new request and clears
       the new presence bit.
     - serious
     - same-line check on the inject queue head, and an eviction takes its bank after 8
       cycles of waiting
     - bench run ``directed`` (eviction and re-request of one line by one core with the
       bank kept busy)
   * - R6
     - The single-pick debug bit, applied by dropping lane 1's valid after the pick,
       still advances the order position by two, so a snoop is lost and its requester
       never gets an answer.
     - serious
     - the bit gates the second pick through one kept net at the pick loop's input,
       driven by a tie-high cell in revision A
     - kept-net check of the synthesized netlist (the net stands). The revision B bench
       run is not made yet.
   * - R7
     - Both respin changes touched the one-cycle pick loop. A spare gate up to 30 um away
       adds about 80 to 100 ps at SS, and nothing may be resized, so a base loop closed
       near zero slack fails revision B.
     - serious
     - READ_SHARED holds its bank two cycles in revision A already, so change 1 acts at
       E4. The base closes the loop with at least 100 ps of slack, with a spare group in
       the dispatcher.
     - pick loop slack in the base: +171.5 ps in the flow's extraction and +182.0 ps on the
       parasitics of its sign-off run (run 022). Revision B sign-off is not made yet.
   * - R8
     - With 380 ps budgets each half of a hop may take 442 ps, so two abutted stops need
       884 ps against 822 ps.
     - serious
     - ring ports constrained tighter than the specification's 380 ps, at 461 ps since
       S3 and at 411 ps in and 511 ps out since the first routed pass, and the abutment
       stated in the integration notes
     - ring ports at 411 ps in and 511 ps out in the function-mode constraints. The flat timing of two
       abutted stops passes at both corners (run 022: setup +115.9 ps, hold +20.4 ps).
   * - R9
     - A source with three snoops in a window takes three consecutive order positions.
       With two head entries the third waits for a macro read and the pick slips.
     - moderate
     - three head entries per source
     - bench run ``bursts`` (runs of three from one source at the full rate)
   * - R10
     - With the bank taken above the set index, all lines of a page fall in one bank and
       a streaming run of updating lookups issues every other cycle.
     - moderate
     - bank from line bits 2:0 (1:0 at 4 banks)
     - bench run ``bursts`` (sequential lines in global order, every lookup updating)
   * - R11
     - The plan gave no power figure, Vt policy or macro clocking, so the grid, the SLVT
       limit and the SRAM paths had nothing to be checked against.
     - moderate
     - power estimate and grid sizing, RVT and LVT synthesis with SLVT only from repair,
       SRAM clock pins balanced with their flops
     - static drop estimate of run 004 in the run table, sign-off drop of the routed design.
       SLVT 20.5% of the instances and macro clock pins within the registers' spread
       (369-398 against 359-411 ps at the slow corner), run 022.
   * - S1
     - A core acknowledges a back-invalidation late, after a newer request has put it
       back in the set for the same line. Applied to the set, the acknowledgment clears
       the new presence bit and a later write misses the core.
     - serious
     - mark bit 39 of the eviction report. A marked report touches only the victim
       buffer.
     - bench run ``directed`` (late acknowledgment after a new entry for the same line)
   * - S2
     - The filter SRAMs are never cleared, so after reset their random rows read as full
       sets of valid ways. Lookups find false hits and allocations evict false victims
       with back-invalidations.
     - serious
     - every row zeroed after each core reset, in 256 cycles, with inject and evict ready
       low until it is done
     - random-start runs of every bench test (``make bench-random``), bench run
       ``reset_core``. With the zeroing removed, the ``workload`` run failed 307 checks
       from a random start.
   * - S3
     - At 411 ps each way the two halves of a hop take the whole 822 ps, leaving nothing
       for the wire at the ring's turns or for clock skew between stops when 16 stops
       close the ring.
     - serious
     - 100 ps link allowance, ring ports constrained at 411 ps in and 511 ps out, link
       allowance included in the flat timing of two stops and stated in the integration
       notes
     - ring ports at 411 ps in and 511 ps out in the function-mode constraints. The flat timing of two
       abutted stops passes at both corners (run 022: setup +115.9 ps, hold +20.4 ps).
   * - S4
     - The clear-owner flag is constant 0 in revision A, so synthesis can remove its
       registers and the bank logic behind them. Change 1 of revision B would then need
       new instances.
     - serious
     - each lane's clear-owner flag driven by a tie-low cell in ``filter_decode`` and
       kept through synthesis to every bank, with the nets ``read_shared`` and ``apply``
       kept for the one AND gate of change 1
     - kept-net check of the synthesized netlist, which was seen to fail on a netlist
       whose ``second_pick_permit`` was a plain constant. The revision B equivalence check
       is not made yet.
   * - S5
     - Change 1 drives each lane's clear-owner tree from apply AND read_shared. apply
       arrives about 457 ps after the clock edge at the slow corner (it waits for the
       64-bit parity), and the tree reaches the E3 registers of all eight banks, about
       100 um each way. A trial ECO on run 022, with spare AND2 gates 14 to 18 um from the
       drivers, missed setup by 157 ps (lane 0) and 208 ps (lane 1); with the tree's repair
       buffers bypassed it still missed by 93 and 133 ps. The base never times this path,
       because the tie cell holds it constant.
     - serious
     - open. The base must leave this path closable with spares alone. Either the base
       flow times and repairs the bank logic with change 1 connected, or the flag is
       registered in ``filter_decode`` so that the banks take it from a register at E3,
       which changes the RTL. Both change the layout of the base.
     - not covered. The trial ECO and its timing were run outside the repository's flow;
       change 2 met timing in the same trial (+46.9 ps on ``second_pick_permit``).
