=============
Design review
=============

Rows R1 to R11 are the faults found in the plan before design work, each shown by a
failing case, with the fix now in "Snoop ring stop specification". Rows S1 to S4 are
further cases found by reading the plan against the requirements. Row S5 was found by a
trial of the revision B ECO on the routed base of run 022, and row S6 by the same trial on
run 023. Each fix changed the architecture, so each changed plan was reviewed again with
only the requirements and the plan in hand: rows D1 to D7 are the findings on the
registered clear-owner flag, rows E1 to E7 those on the permit register. Rows G1 to G3 are
the findings of a review of the speed grade's three timing changes, made with only the
specification, the interface and the changes in hand. It found no case in which a port or
register differs from revision B's, with a pop count of at most 2. The last column names
the run that covers each fix. Bench runs are named by their test (``+test=``), and each of
them is also repeated from random register and memory contents by ``make bench-random``.
Flow runs are named by their row in the run table.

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
     - 8-bit decision fields, two lane fields per transfer in global order, the forwards
       of both lanes kept with their pair in the result stage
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
     - kept-net check of the synthesized netlist (the net stands), revision B bench run
       ``revb_single``
   * - R7
     - Both respin changes touched the one-cycle pick loop. A spare gate up to 30 um away
       adds about 80 to 100 ps at SS, and nothing may be resized, so a base loop closed
       near zero slack fails revision B.
     - serious
     - READ_SHARED holds its bank two cycles in revision A already, so change 1 acts at
       E4. The base closes the loop with at least 100 ps of slack, with a spare group in
       the dispatcher.
     - pick loop slack on the parasitics of the sign-off run: +183.4 ps in revision A and
       in revision B (run 035)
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
     - random-start runs of every bench test (``make bench-random``), with the RTL's
       assertions checked from the first edge of the internal core reset, bench run
       ``reset_core``. With the zeroing removed, the ``workload`` run failed 307 checks
       from a random start. The random-start runs refuse the RTL with one dispatcher
       register left without reset (``make bench-random-refuses``).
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
       whose ``second_pick_permit`` was a plain constant. The routed netlist of revision B
       is equal to the patched RTL (``make equiv-b``).
   * - S5
     - Change 1 drives each lane's clear-owner tree from apply AND read_shared. apply
       arrives about 457 ps after the clock edge at the slow corner (it waits for the
       64-bit parity), and the tree reaches the E3 registers of all eight banks, about
       100 um each way. A trial ECO on run 022, with spare AND2 gates 14 to 18 um from the
       drivers, missed setup by 157 ps (lane 0) and 208 ps (lane 1); with the tree's repair
       buffers bypassed it still missed by 93 and 133 ps. The base never times this path,
       because the tie cell holds it constant.
     - serious
     - each lane's flag registered in ``filter_decode`` at the E3 edge. The spare gate
       drives only that register's D pin beside the decode, and the register's output is
       an ordinary timed net that the base's repair closes into every bank.
     - the trial of the revision B ECO stage (``eco/revb.tcl``) on run 025: change 1 at
       +171.1 ps of setup (slow) and +40.7 ps of hold (fast) at the registers, and the
       base's paths through ``apply`` at +52.0 ps. On run 024, with the register placed
       by its loads, the tap had cost those paths up to 91.2 ps.
   * - S6
     - In revision A ``second_pick_permit`` was the tie-high net itself, so the timer held
       the pick logic behind it constant. A trial of change 2 on run 023 missed setup by
       108.5 ps on 1,378 endpoints from the synchronizer's spare flop through a BUFx2 and
       the base's unsized logic into the reorder buffers.
     - serious
     - the permit register: ``second_pick_flag`` (tie-high in revision A) feeds a register
       whose output is the permit, and change 2 drives the flag from the synchronizer
     - the trial on run 025: change 2 at +456.1 ps of setup and +27.5 ps of hold, pick loop
       +173.6 ps
   * - D1
     - The plan did not say whether an eviction report sets the bank's lookup bit. If it
       did, a report issued to another bank in the cycle of a lane 0 READ_SHARED would take
       lane 0's flag: a marked report would write another set's row over its own, an
       unmarked one would clear a dirty owner.
     - moderate
     - the plan states that the lookup bit is set only by a snoop taken from a valid lane,
       that reports and initialization never set it, and that nothing stalls from E2 on.
       The RTL loads it from the two lanes' bank match alone.
     - model runs ``filter_revb`` (a report in E3 beside a READ_SHARED for the other bank
       is reached) and ``filter_revb_no_lookup_bit`` (fails, as it must). Bench run
       ``revb_evict``: 160 rounds of reports issued near a lane 0 READ_SHARED for another
       bank, the report's set checked each round.
   * - D2
     - The kept-net check did not cover ``apply`` and ``read_shared``. Without ``apply`` the
       64-bit parity would have to be rebuilt from spares, far over 30 gates.
     - moderate
     - the check requires both nets of each lane, driven by logic, and runs on the
       synthesized and on the routed netlist
     - ``make check-kept`` and ``make check-kept-final``, run 023; ``make check-kept-refuses``
       fails on a netlist without lane 0's register and on one without lane 1's tie cell
   * - D3
     - The plan gave change 1 no timing margin, and nothing showed that the register's
       outputs into the banks are timed rather than held constant.
     - moderate
     - the trial of the revision B ECO stage on the routed base reports the slack of every
       path that the changes create, at the slow and the fast corner
     - the trial on run 025 reports every created path with its slack at both corners
       (``runs/025_owner_register_place.rst``)
   * - D4
     - The pipeline model did not cover the registered flag, the lane record and the
       lookup bit, which is the kind of state in which D1 hides.
     - moderate
     - the filter pipeline model gains revision B change 1 with the registered flag, and
       alternatives (flag without the lookup bit, flag one cycle off) that must fail
     - ``make model``: ``filter_revb``, ``filter_revb_remote`` and ``filter_revb_victim``
       pass; ``filter_revb_no_lookup_bit``, ``filter_revb_flag_early``,
       ``filter_revb_flag_late`` and ``filter_revb_owner_keeps`` fail with their named
       errors
   * - D5
     - "During E3" could be read as the cycle before the E3 edge, in which the lane
       register still holds the lane's previous snoop, so a bank would pair with the
       wrong snoop.
     - minor
     - the plan names the cycle between edges E3 and E4, in which the register and the
       bank's E3 registers hold the same snoop
     - model runs ``filter_revb_flag_early`` and ``filter_revb_flag_late`` (fail, as they
       must). Bench run ``revb_owner``: a READ_SHARED in lane 0 followed by a snoop of an
       owned line in lane 0 for another bank, whose owner bit must stay set.
   * - D6
     - In revision A the lane select and the term never switch, so their coverage stays
       empty and mutants in them survive.
     - minor
     - the plan states it. The revision B bench runs exercise the logic.
     - bench runs ``revb_owner`` and ``revb_evict`` exercise the logic on revision B.
       Revision B's sign-off run measures its coverage and mutants (100% of lines, 99.3% of
       branches, 28 of 30 mutants, run 035).
   * - D7
     - A READ_SHARED that finds its owner only in a victim entry does not clear it, and the
       plan did not say so.
     - minor
     - the plan states the exception and its reason: the owner's marked acknowledgment
       frees the entry, and until then the line is forwarded to the owner as in revision A
     - model run ``filter_revb_victim`` (an owner found only in a victim entry is
       reached). Bench run ``revb_owner``: the owner in a victim entry stays set until the
       marked acknowledgment.
   * - E1
     - The plan still described the kept-net check of the tie-driven permit, which the new
       netlist fails and the old structure passes.
     - serious
     - the check and the plan require the tie to drive ``second_pick_flag`` into the permit
       register and the register's output to be read by logic
     - ``make check-kept`` and ``make check-kept-final``, run 024; ``make check-kept-refuses``
       fails on a netlist without the permit register
   * - E2
     - Nothing showed that the permit register's paths are timed in the base.
     - moderate
     - the base flow and sign-off time them like any register's
     - runs 024 and 025: the flow and ``signoff run --only slack,electrical`` time the
       permit register's paths with the rest (run 025: setup +20.9 ps at sign-off, pick
       loop +173.6 ps in the flow)
   * - E3
     - Change 2's cfg-side nets (CONTROL write strobe, ``reg_ring_in[0]``, cfg reset,
       address 0x01 select, read data of bit 0) are not kept by name.
     - moderate
     - none in the RTL. The ECO script finds each net by its logic function from named
       registers and ports, proves it on every input of its cone or on 16,384 random
       ones, and stops unless exactly one net matches.
     - the trial on run 025 found each net, the cfg reset as the nearest of two copies
       behind repair buffers, and compared every changed D input with the patched RTL
       (``runs/025_owner_register_place.rst``)
   * - E4
     - The plan did not say that the synchronizer's spare flops sit on ungated clock leaves.
     - moderate
     - the plan states it: placement connects the spare flops to the clock nets before the
       trees are built, so they hang on leaves of the ungated trees
     - the trial on run 025: the SINGLE_PICK flop hangs on ``clknet_leaf_4_cfg_clk`` and
       both synchronizer flops on ``clknet_leaf_146_core_clk``, leaves of the ungated
       trees
   * - E5
     - The synchronizer is two spare flops with a reset gate before each stage, not an
       ``srs_sync2`` instance, and the crossing check must still recognize it.
     - moderate
     - the same structure as ``srs_sync2`` (synchronous reset gate ahead of each stage,
       nothing else between them), named in revision B's crossing table
     - not covered yet: revision B's sign-off run
   * - E6
     - The latency of SINGLE_PICK is three or four ``core_clk`` edges, not exactly three.
     - minor
     - the plan and the interface give three or four
     - bench run ``revb_single`` allows a settling window after each change of the bit
       and checks lane 1 empty after it
   * - E7
     - If the cfg reset ends after filter initialization, a four-state simulation of
       revision B reads an unknown SINGLE_PICK at the first pick.
     - minor
     - the integration notes require the cfg reset to end before the core reset does
     - not simulated: the four-state reset check runs revision A only
   * - G1
     - A pop count of 3 would be taken as 2 by the grade's reorder buffer, while revision
       B's accepts 3 when three head entries are held. The change's reason, that the pop
       count never exceeds the head count, does not exclude 3.
     - minor
     - none in the RTL: the dispatcher picks at most two snoops a cycle, so the pop count is
       never 3; an assertion of that in the reorder buffer is not yet added
     - an equivalence run of the two reorder buffers with the pop count at most 2, made in
       the review and not kept in the repository; bench runs of run 034
   * - G2
     - The grade's hold request differs from revision B's when more than 67 entries are
       held.
     - minor
     - none: the hold rule stops the source before that count, and the overflow assertion
       holds the bound
     - bench run ``stall``; not proved in the repository
   * - G3
     - The changes add 50 flops without reset.
     - minor
     - none: each loads at every ``core_clk`` edge, and every flop is in a scan chain
     - four-state reset check of run 034, with no control output unknown after reset
