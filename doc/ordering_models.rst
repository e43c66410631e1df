===============
Ordering models
===============

Two Murphi models check the ordering rules of "Snoop ring stop specification" at a
reduced size. The message model, ``model/ring_messages.m``, follows snoops, notification
vectors and the hold and reserve bits around a ring of stops, window by window. The
pipeline model, ``model/filter_pipeline.m``, follows one stop's dispatcher, filter banks,
victim buffer, eviction queue and result stage cycle by cycle, together with the cores of
its cluster. Each configuration is explored completely by rumur (Debian package
``rumur``), which turns a model into a C verifier. ``make model`` builds and runs every
configuration listed in the section "Runs" and fails when one of them ends otherwise than
expected.

Each model is one file whose constants select a configuration. The sizes are the
constants at the top of the file, with the values of the specification beside them. Rule
choices are constants too, so that a rule that the specification fixes can be switched to
a tempting alternative and the failure shown. A configuration that must reach a scenario
says so with a ``cover`` property, and rumur counts an unreached cover as an error.

Message model
-------------

The ring is synchronous. One rule is one edge of ``core_clk`` at every stop, and its
parameters are the cluster inputs of that cycle. Each stop has its two hop registers (a
slot with valid, hold, reserve, source and snoop, and a notification vector), an inject
queue, its count of injections in the window, its own count, hold and reserve for the
window, and the ``hold_seen`` and ``reserve_seen`` of the last close. Stop 0 is the
observed stop. In the flow-control runs it also has the reorder buffer of every source,
the order queue and a dispatcher. A snoop is reduced to its source, the parity of its window and its index among
the snoops that its source injected in that window. These identify it exactly once in
every buffer it reaches.

Size
~~~~

The model has 4 stops and a window of 2 cycles. With 2 stops a window would be one
cycle, every snoop would be injected in cycle 0 and gone by the next window start, and no
stop would ever find a slot taken, so reservation would never act. With 4 stops a snoop
injected in cycle 1 still holds the clockwise input of the next stop at the next window
start, two stops inject in the same cycle, and a hold raised at one stop reaches the
others only at a later close, as at 16 stops.

The rules keep their form when the window is half the ring. The clockwise copy is
delivered to stops src+1 to src+2, the counter-clockwise copy to src-1, and the
notification merge covers all stops after one merge each way. Every snoop counted in a
window therefore reaches its last receiver by the close, as at full size. The injection
limit of 1 a window stays below the window length, as at full size, so that it binds.
The burst runs raise it to 2, so that a source can inject in both cycles of a window. The
reorder threshold
covers three windows of injections of one source and one snoop that enters at the edge of
the check, 3L+1 for a limit of L a window, which gives 10 at L = 3. The order queue
threshold counts closes, not snoops, and does not scale.

.. list-table:: Scaled quantities of the message model
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - specification
     - model
   * - stops
     - 16
     - 4
   * - cycles a window
     - 8
     - 2
   * - start stop of window n
     - n mod 16
     - n mod 4
   * - injections a window and stop (L)
     - 3
     - 1, 2 in the burst runs
   * - reorder buffer entries
     - 67
     - 5, 9 in some runs
   * - hold below this many free reorder entries (3L+1)
     - 10
     - 4, 7 in the burst runs
   * - order queue entries
     - 16
     - 5, 9 or 12 in some runs
   * - hold below this many free order entries
     - 4
     - 4
   * - inject queue entries
     - 4
     - 1, 2 in the burst runs

The model writes a received snoop into its reorder buffer at the edge at which the slot
passes, and the own snoop at the edge of its injection. That is one edge earlier than the
receive registers of the specification. The specification counts a snoop in a receive
register as occupying its buffer, so the hold condition sees the same count. The order
entry is written at the close rather than from the close register one cycle later, which
the specification's free count treats as taken already.

Inputs and checks
~~~~~~~~~~~~~~~~~

In every cycle any set of stops can be offered a request. The runs are of two kinds.

* Ordering runs. Every stop may inject. The own hold of stop 0 is a free input taken at each
  close, and the other stops never raise hold. By symmetry of the ring this covers a
  holding stop at every distance from a waiting one.
* Flow-control runs. One stop injects, any of the four, chosen at the start. Stop 0
  raises hold from its reorder buffers and order queue, and its dispatcher takes 0, 1 or
  2 ordered snoops a cycle, never past the end of an order entry. Other injecting stops
  could only take slots from this one, and one stop injecting in every window already
  adds an order entry at every close, so one injecting stop gives the largest count in
  a reorder buffer and in the order queue.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 34 66

   * - check
     - fails when
   * - same order
     - two stops compute a different vector V at a close, or a different ``hold_seen`` or
       ``reserve_seen`` (the start stop is the window number at every stop)
   * - no snoop lost or duplicated
     - a stop receives a snoop of a source out of injection order or twice, a slot
       reaches a stop past its last receiver, a snoop from an older window is still on
       the ring, or the count of a source in V differs from the snoops of that source
       and window that reached the stop by the close
   * - ordered exactly once
     - the dispatcher of stop 0 takes a snoop that is not in its reorder buffer
   * - no overflow
     - a reorder buffer of stop 0 or its order queue is full when a snoop or an entry
       arrives
   * - bounded waiting
     - a stop waits from cycle 0 through a whole window in which it is allowed to inject
       (no ``hold_seen``) more often than the bound, counted until it injects

Bounded waiting also stands for the absence of deadlock in this model. A waiting stop
injects within the bound of windows in which it may inject, and the only windows not
counted are those in which it sees hold.

Left out
~~~~~~~~

The message model has no snoop contents, parity, register ring, reset or initialization,
and no same-line check (an inject may wait for any reason). The macro part and head
buffers of a reorder buffer are one count. In the ordering runs only stop 0 raises hold,
and in the flow-control runs only stop 0 has buffers.

Pipeline model
--------------

The pipeline model follows one stop from the order queue and the head buffers to the
result stage and the cores. One rule is one cluster input or one clock edge. Cluster
inputs are a core's request into the inject queue, a remote snoop arriving in the head
buffer of the remote source, a core dropping a line (unmarked report), a core's
acknowledgment of a BACK_INVALIDATE (marked report) and a window close that orders the
snoops that have arrived. At most one input is taken in a cycle, and it acts at the next
edge. At each edge each core's forward port is ready or not, and the decision port is
always ready.

At the edge the dispatcher picks from the pre-edge state. A is the next snoop of the head
entry, B the one after it in the same entry. The pick follows the rules of the
specification for a free bank, the victim room, one result credit per pick cycle and
``second_pick_permit``, and a non-urgent eviction report takes its bank only when no
candidate wants it and the bank is not held. The bank pipeline has the dispatch
register (E2) and the SRAM read stage (E3), and at E4 the lookup compares the set and the
victim buffer, forwards, updates and moves a victim. A lookup with hold2 and an eviction
hold their bank for the pick of the next cycle. The results of a dispatch pair stay in
the result stage until the pair's decisions and forwards have left.

Each core requests only a line that it does not hold, one request at a time, and may drop
a held line at any cycle. It takes the forwards on its port in order. A BACK_INVALIDATE
drops the copy it was sent for, and the core sends its acknowledgment at any later cycle,
also after it has requested the line again. Copies are kept in global order: a copy
starts with the lookup of the core's own request and ends with the lookup of a write of
another requester or with the core's own drop. The copy that a BACK_INVALIDATE names ends
only when the core takes it from its port.

Size
~~~~

Bank 0 has one set of two ways, used by three lines, so that two lines fill the set and
the third forces a victim. Bank 1 takes only remote snoops and its set stays empty, so
that lookups pair across banks and bank holds meet without adding filter state. There are
two cores, one local and one remote source, and small queues. Requests collide in this
size: two cores and remote snoops use one set, a victim leaves the set while its holder
still has it, a core requests its victimized line again before acknowledging it, and an
eviction report waits behind snoops for its bank.

.. list-table:: Scaled quantities of the pipeline model
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - specification
     - model
   * - cores
     - 4
     - 2
   * - banks, sets, ways
     - 8, 256, 8
     - 2, 1, 2 (bank 1 stays empty)
   * - lines
     - 2^37
     - 3 in bank 0, any in bank 1
   * - victim buffer entries
     - 4
     - 1, or 2 where noted
   * - source stops, head buffer entries
     - 16, 3
     - 2, 3 (no macro part)
   * - order queue entries
     - 16
     - 2
   * - inject queue, eviction queue
     - 4, 4
     - 1, 2
   * - result stage pairs
     - 8
     - 2
   * - urgent from this cycle at the head, numbered from 0
     - 8
     - 7, 1 in one run

A report turns urgent one cycle earlier in the model than in the specification. The
urgency check counts cycles from the first urgent cycle only, so it does not depend on
the length of the wait.

The victim buffer is cut to one entry, so that it is full after one victim and an
allocation waits for it. An allocation waits for a full buffer even when its set has a
free way, because the room rule does not look at the set. With one entry a core can
therefore never have its victimized line allocated again before its acknowledgment frees
the entry, and the run for a late acknowledgment uses two entries.

The full state of this model at these sizes is far more than rumur explores in the time
limit. Each run therefore allows episodes of a few core requests and remote snoops. When
everything has drained and no core holds a line, a new episode starts. A run covers every
order and timing of the inputs within an episode.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 34 66

   * - check
     - fails when
   * - ownership
     - a core holds a copy that neither the set nor a victim entry shows present, an
       owned copy has no owner bit, a write snoop of another requester is not forwarded
       to a core that holds the line, or a read snoop is not forwarded to the core that
       owns it
   * - global order
     - the dispatcher picks a snoop out of its order position, or a lookup reaches E4
       out of order (each ordered snoop carries its position)
   * - no snoop lost or duplicated
     - the order positions of the lookups leave a gap or repeat one
   * - victim buffer
     - a victim finds no free entry at E4
   * - result stage
     - a pair arrives at a full result stage, or a forward waits at a port without
       its pair in the result stage
   * - single-port banks
     - a bank is read at E3 at the edge at which it is written at E4, by an updating
       lookup, an unmarked report or the clear_owner term of revision B
   * - eviction urgency
     - an urgent report is not issued in its first or second urgent cycle
   * - no deadlock
     - a state is reached in which work is left and only the clock edge is enabled,
       and it leaves the state unchanged (rumur's deadlock check)
   * - owner bit in revision B
     - a way with the owner bit has more than one present core, or its core neither owns
       the line nor has an unmarked report of it queued or issued

Left out
~~~~~~~~

The pipeline model has no macro part in the reorder buffers, no dispatcher load stage and
hence no rule against issuing an eviction in a load cycle, and no E5 or E6 stage. The
decision port never stalls. There are no tags, no other sets, no local READ_ONCE or
UPGRADE (UPGRADE takes the flags of READ_UNIQUE), no revision B change 2 and no
initialization. In revision A, parity errors and remote READ_SHARED take part in one run
only. Within an episode the number of requests is bounded, so longer sequences are
checked only as sequences of episodes.

Revision B change 1
~~~~~~~~~~~~~~~~~~~

With ``REVISION_B`` set the model carries change 1 of "Snoop ring stop specification",
section "Revision B". The clear_owner flag of a lane is 1 for a READ_SHARED without a
parity error, local or remote. The model follows the flag through the registers of the
design at its usual cycle granularity. The decode of each lane's dispatch data changes
when a snoop is picked into the lane and otherwise keeps the flag of the lane's last
snoop, because the dispatch data register is clock-gated. The lane's clear_owner
register loads the decode at every edge. At the E3 edge each bank sets its lookup bit
when it takes a snoop from a valid lane and records that lane, and it records lane 0
when it takes an eviction report. At E4 the bank's term is its lookup bit AND the
register of its recorded lane. The term clears the owner bit of the hit way after
invalidate and before set_presence and set_owner, and the bank then counts as writing its
row for the single-port check. The term never changes a victim entry.

The cores follow the revised L2 protocol. At the lookup of a READ_SHARED every other core
that owns the line keeps it as a shared copy. This includes a copy whose way was
victimized and whose BACK_INVALIDATE the core has not yet taken. Its victim entry keeps
the owner bit until the acknowledgment frees it, so read snoops for the line are still
forwarded to the core, which the ownership check allows. In revision B the remote inputs
also include READ_SHARED for bank 1, so that lane 0 can carry a READ_SHARED for bank 1
in the cycle in which bank 0 takes a report.

Revision B adds one check (the last row of the table of checks). A way with the owner bit
must have exactly one present core, and that core must own the line or have an unmarked
report of it in the eviction queue or the pipeline. Together with the ownership check
this ties the owner bit in the set to the owning core. In revision A a READ_SHARED of
another core joins an owned way and leaves the bit set, so the check applies to revision
B only. It does not cover victim entries, which snoops do not change.

Each rule of change 1 is needed, and a rule constant switches it to the alternative.

* Without the lookup bit (``LOOKUP_BIT``) an unmarked report takes the register of lane
  0, which holds the flag of the last READ_SHARED picked into that lane, in the same
  cycle for bank 1 or earlier for either bank. The report then clears the owner bit of a
  line that another core owns.
* With the flag read from the decode during E3 (``CLEAR_OWNER_EDGE`` 2), a bank takes the
  flag of the snoop picked into its lane in the next cycle. With the register read a
  cycle late (``CLEAR_OWNER_EDGE`` 4), it takes the flag of the lane's previous snoop. In
  both cases a READ_SHARED can leave the owner bit set after the owner has given up
  ownership.
* If the owning core keeps ownership (``OWNER_GIVES_UP``), the filter clears the owner bit
  under an owned copy. Change 1 therefore needs the protocol revision.

With remote READ_ONCE or parity errors among the inputs, a wrongly paired flag can also
clear the owner bit of an owned line, or make a bank write its row at the edge at which
the next lookup reads it, which the single-port check reports. A failing run stops at the
first error that its threads meet, so the two timing runs leave these inputs out
(``REMOTE_READ_ONCE`` and ``REMOTE_READS`` false) and always end at the revision B check.

The revision B runs keep the sizes of the section "Size". Two requests and one remote
snoop an episode are the least at which every revision B cover is reached. The report
beside a READ_SHARED for bank 1 needs all three: one core reads the line and drops it,
the other core takes it with READ_UNIQUE before the report is issued, and the remote
snoop is the READ_SHARED. ``filter_revb`` runs at this size with every revision B cover,
and the failing runs use it as well. ``filter_revb_remote`` adds a second remote snoop
and ``filter_revb_victim`` a third request, which a victim needs. Both close windows in
full only, to stay within the time limit.

.. list-table:: Revision B covers
   :header-rows: 1
   :widths: 30 52 18

   * - constant
     - scenario reached
     - runs
   * - ``COVER_OWNED_SHARED``
     - a READ_SHARED in E3 hits a way with the owner bit, and its bank's term is set
     - ``filter_revb``
   * - ``COVER_BACK_TO_BACK``
     - a READ_SHARED for bank 0 is picked at the edge at which the previous READ_SHARED
       for bank 0 is looked up
     - ``filter_revb``, ``filter_revb_remote``
   * - ``COVER_LANE_CHANGE``
     - a lane carries a READ_SHARED and another snoop at consecutive edges, one of them
       for bank 0
     - ``filter_revb``
   * - ``COVER_LANE1_FLAG``
     - bank 0 takes the flag of a READ_SHARED from lane 1
     - ``filter_revb``, ``filter_revb_remote``
   * - ``COVER_REPORT_SAME_LINE``
     - a READ_SHARED in E3 hits an owned way whose owner has an unmarked report of the line
       queued or issued
     - ``filter_revb``
   * - ``COVER_REPORT_BESIDE_SHARED``
     - an unmarked report for an owned way and a READ_SHARED for bank 1 in lane 0 are in
       E3 together
     - ``filter_revb``
   * - ``COVER_VICTIM_OWNER``
     - a READ_SHARED in E3 finds the owner in a victim entry only
     - ``filter_revb_victim``

Without the lookup bit a bank that takes nothing would also write its row at E4, with the
address and read data of its last access. The model applies the term without the lookup
bit to unmarked reports only, which is enough for the run to fail. Marked reports make no
SRAM access and never take the term. The clear_owner registers and the dispatch data have
no reset in the design, and the model starts them at 0. Where the specified rules are
checked, no term reads the flag of an empty lane or the lane of a bank that takes nothing,
so the model holds both at 0. The added registers then follow the pipeline registers, and
the revision A runs reach the same states as without them. Change 2 has no run.

Runs
----

All runs below were made with ``make model``, which takes each configuration of the
table, builds its verifier with ``rumur --threads 4 --pack-state off`` and
``cc -O2 -mcx16 -pthread``, and runs it under a limit of 300 s. The states, rules fired
and times are as the verifiers printed them. The whole target took 29 minutes, of
which the verifiers ran 17, and every run ended as expected. A run that ends at
an error stops where its threads first meet one, so its counts change from one run to the
next. The counts of a run without error do not.

.. list-table:: Message model runs
   :header-rows: 1
   :widths: 26 40 14 10 10

   * - run
     - configuration
     - result
     - states, rules fired
     - time
   * - ``ring_order``
     - ordering run, bound of 1 window
     - no error
     - 394,784, 4,443,568
     - 63 s
   * - ``ring_order_bound``
     - bound of 0 windows
     - waiting stop passed the bound
     - 5,040, 11,616
     - 1 s
   * - ``ring_rob``
     - flow control, reorder hold below 4 free, order queue of 9
     - no error
     - 12,368, 38,412
     - 1 s
   * - ``ring_rob_less``
     - reorder hold below 3 free
     - reorder buffer overflow
     - 6,980, 16,714
     - 1 s
   * - ``ring_order_queue``
     - flow control, order hold below 4 free, reorder buffers of 9
     - no error
     - 18,560, 58,224
     - 1 s
   * - ``ring_order_queue_less``
     - order hold below 3 free
     - order queue overflow
     - 6,982, 16,576
     - 1 s
   * - ``ring_burst``
     - flow control, L = 2, reorder hold below 7 free
     - no error
     - 281,572, 1,061,372
     - 19 s
   * - ``ring_burst_less``
     - L = 2, hold below 6 free
     - reorder buffer overflow
     - 55,342, 158,190
     - 3 s
   * - ``ring_burst_late_hold``
     - L = 2, hold below 7 free, condition one cycle late
     - reorder buffer overflow
     - 50,793, 154,396
     - 3 s
   * - ``ring_burst_late_hold_more``
     - L = 2, hold below 8 free, condition one cycle late
     - no error
     - 102,948, 377,040
     - 7 s
   * - ``ring_every_cycle_seen``
     - own hold and reserve taken in every cycle
     - stops computed different ``reserve_seen``
     - 297, 296
     - 0 s
   * - ``ring_every_cycle_starve``
     - own hold and reserve taken in every cycle, bound of 3 windows
     - waiting stop passed the bound
     - 612,762, 5,872,950
     - 78 s

.. list-table:: Pipeline model runs
   :header-rows: 1
   :widths: 26 40 14 10 10

   * - run
     - configuration
     - result
     - states, rules fired
     - time
   * - ``filter_victim_wait``
     - 1 victim entry, 4 requests an episode
     - no error
     - 1,953,324, 9,063,412
     - 57 s
   * - ``filter_late_ack``
     - 2 victim entries, 4 requests an episode
     - no error
     - 2,557,146, 11,821,306
     - 71 s
   * - ``filter_remote_reads``
     - 3 requests and 1 remote snoop of any kind an episode
     - no error
     - 4,601,310, 21,429,058
     - 153 s
   * - ``filter_pipeline``
     - 2 requests and 3 remote READ_UNIQUE or READ_ONCE an episode
     - no error
     - 4,376,187, 20,660,064
     - 149 s
   * - ``filter_urgent``
     - as ``filter_pipeline``, urgent from cycle 1 at the head
     - no error
     - 4,549,373, 21,466,788
     - 153 s
   * - ``filter_marked_touches_set``
     - a marked report also clears the set
     - presence check fails
     - 127,845, 478,175
     - 3 s
   * - ``filter_no_victim_room_check``
     - no victim room rule
     - victim buffer overflow
     - 352,787, 1,375,279
     - 9 s
   * - ``filter_no_same_line_check``
     - as ``filter_pipeline`` without the same-line check
     - presence check fails
     - 848,762, 3,366,156
     - 24 s
   * - ``filter_ack_keeps_victim``
     - a marked report does not free its entry
     - deadlock
     - 61,501, 218,077
     - 2 s
   * - ``filter_early_credit``
     - a pair's credit returns with its decisions, before its forwards
     - forward outside the result stage
     - 3,556, 10,714
     - 0 s
   * - ``filter_revb``
     - revision B, 2 requests and 1 remote snoop of any kind an episode
     - no error
     - 106,140, 492,226
     - 3 s
   * - ``filter_revb_remote``
     - revision B, 2 requests and 2 remote snoops of any kind an episode, full closes
     - no error
     - 2,087,559, 9,813,181
     - 73 s
   * - ``filter_revb_victim``
     - revision B, as ``filter_remote_reads``
     - no error
     - 4,819,758, 22,417,090
     - 156 s
   * - ``filter_revb_no_lookup_bit``
     - as ``filter_revb``, flag applied without the lookup bit
     - owner bit check fails
     - 112,530, 454,383
     - 3 s
   * - ``filter_revb_flag_early``
     - as ``filter_revb`` without remote READ_ONCE or parity errors, flag read from the
       decode in E3
     - revision B owner check fails
     - 15,248, 52,213
     - 0 s
   * - ``filter_revb_flag_late``
     - as ``filter_revb_flag_early``, flag register read a cycle late
     - revision B owner check fails
     - 13,042, 47,153
     - 0 s
   * - ``filter_revb_owner_keeps``
     - as ``filter_revb``, the owning core keeps ownership
     - owner bit check fails
     - 36,361, 129,936
     - 2 s

The covers reached in the passing runs are an allocation waiting for victim room
(``filter_victim_wait``, ``filter_revb_victim``), a marked acknowledgment applied while
its core holds the line again in the set (``filter_late_ack``), a lookup that finds its
line only in the victim buffer (these three), two snoops dispatched in one cycle
(``filter_pipeline``, ``filter_urgent``), an inject held by the same-line check and an
order walk that starts at the remote source (``filter_pipeline``), and an urgent report
(``filter_urgent``). With urgency from cycle 7 no episode of ``filter_pipeline`` keeps
bank 0 taken for 8 cycles, so urgency is checked from cycle 1 only. The covers of the
revision B runs are listed in the section "Revision B change 1".

Rules the models rely on
------------------------

Writing the models fixed the following rules, and "Snoop ring stop specification" states
each of them. Rules 1, 4, 6 and 9 were in it before the models, and the runs confirm
them. Rules 2, 3 and 5 and the precise forms of rules 7 and 8 came from the models.

1. The own count, own hold and own reserve of a stop for window n are registered at the
   close of window n-1 and stay constant through window n. With values taken in every
   cycle a hold or reserve raised during a window reaches only part of the ring by the
   close, stops disagree on ``hold_seen`` and ``reserve_seen``, and a stop can wait
   without bound (scenarios 4 and 5).
2. The hold condition checked in cycle 7 counts every snoop written into a reorder buffer
   at the close, those in the receive registers and the own snoop injected in cycle 6
   included, with no further register stage. A condition one cycle older needs a
   reorder threshold of 11 instead of 10 (``ring_burst_late_hold``). This matters only
   where the reorder part of hold can act (rule 3). The order queue changes at closes
   and pops only, so a late count of it errs on the safe side.
3. The order queue's hold bounds every reorder buffer to 16 x 3 + 6 = 54 entries (the
   snoops of 16 queued entries and of the two windows whose entries are not yet appended),
   below the 58 at which the reorder part of hold rises. At 16 stops that part therefore
   never acts and remains a guard, and no traffic that follows the ring's rules can reach
   it. Its threshold of 10 is the least that works when the order queue does not act first
   (``ring_rob``, ``ring_rob_less``).
4. An allocating lookup goes only when its bank's victim buffer has a free entry beyond
   the allocating lookups already picked for the bank and not yet past E4.
5. Rule 4 does not look at the set, so an allocation waits for a full victim buffer even
   when its set has a free way. A core can have a victimized line allocated again before
   its acknowledgment only while the bank has a second free entry.
6. A marked report from core c clears bit c of the lowest-numbered victim entry that holds
   the line and has bit c set, and never touches the set. An unmarked report never
   touches the victim buffer.
7. The same-line check holds the inject queue head while any queued report, unmarked or
   marked, has its core and line. A non-urgent report yields its bank to snoops, so without
   the check a core's new request for a line can reach the bank before its own report of
   dropping it (scenario 8).
8. An urgent report is issued at the latest in the cycle after it turns urgent, the one
   cycle covering a bank still held by the lookup picked in the cycle before. A report
   therefore takes its bank at the latest in its cycle 9 at the head, with its cycles
   there numbered from 0.
9. A pick cycle takes one result credit, which returns only when the pair's decisions and
   all its forwards, BACK_INVALIDATEs included, have left the result stage.

Counterexamples
---------------

Each scenario below was found by one of the runs. It is given at full size where the
testbench can replay it, with the outcome expected under the rules of the specification.

1. Reorder threshold one less (``ring_rob_less``). At 4 stops the stop opposite stop 0
   injects one snoop in every window, late in the window, while the dispatcher of stop 0
   takes nothing. With hold below 3 free the sixth snoop finds its buffer of 5 full. At
   16 stops the order queue holds first (rule 3), so the testbench cannot reach this case.
2. Order threshold one less (``ring_order_queue_less``). One stop injects one snoop in
   every window while one core of stop 0 holds its ready low, so that the dispatcher
   soon stops. Expected: hold rises once 13 entries are queued, the queue holds at most
   16 entries, and no window is lost. With hold below 3 free the 17th entry would find
   the queue full.
3. Late hold condition (``ring_burst_late_hold``). As scenario 1 with the stop opposite
   stop 0 injecting in both cycles of every window. A hold condition formed one cycle
   late lets one more snoop arrive after the last check that saw no hold, and the
   buffer overflows at the threshold 3L+1. Like scenario 1 it cannot be reached at 16
   stops.
4. Disagreeing ``reserve_seen`` (``ring_every_cycle_seen``). Stop k fails to inject in
   cycle 0 of window n because its clockwise input holds a snoop injected in cycle 7 of
   window n-1. With its reserve taken in that cycle and merged from then on, it reaches
   stops k-7 to k+7 by the close of n and stop k+8 computes ``reserve_seen`` = 0. Expected
   under rule 1: every stop sees the reserve at the close of n+1, only cycle-0 injections
   happen in window n+2, and stop k injects in cycle 0 of window n+3 at the latest.
5. Waiting without bound (``ring_every_cycle_starve``). Stop k waits, and its clockwise
   neighbour k-1 injects in the last cycle of every window in which no reserve restricts
   it, so that its snoop holds the clockwise input of stop k at the next window start.
   The hold condition of stop k is true only in cycle 7 of two windows out of every
   three. With own values taken in every cycle, stop k sees its own hold at those closes
   while stop k-1 does not, stop k drops its reservation in the held windows, and stop k-1
   blocks it again at the start of every allowed window. Expected under rule 1: the hold
   of stop k is seen by every stop at the same closes, no stop injects in a held window,
   and stop k injects in cycle 0 of the first allowed window that follows a held one.
6. Marked report applied to the set (``filter_marked_touches_set``). Core 1 takes line A
   with READ_UNIQUE and core 0 takes B with READ_SHARED, filling two ways of a set. Core
   0's READ_UNIQUE of C evicts A into the victim buffer and sends a BACK_INVALIDATE to
   core 1. Core 0 drops B, so a way is free. Core 1 takes the BACK_INVALIDATE, requests A
   with READ_SHARED before acknowledging, and A is allocated into the free way. Then core
   1 acknowledges. Expected: the acknowledgment frees the victim entry, the set keeps
   core 1 present for A, and a following READ_UNIQUE of A from another stop is forwarded
   to core 1. At full size the set must first be filled with 8 lines.
7. Allocation without victim room (``filter_no_victim_room_check``). A set is full, its
   bank's victim buffer is full with entries whose holders have not acknowledged, and
   another allocating miss in the same set arrives. Expected: the allocation waits until
   an acknowledgment frees an entry, and the snoops behind it wait with it.
8. New request before the report (``filter_no_same_line_check``). Core 1 holds X in bank
   b. Two remote READ_UNIQUE for other lines of bank b are ordered, so that the bank is
   held for four cycles. Core 1 drops X while they are picked, and its report waits
   because snoops take the bank first. Core 1 requests X with READ_UNIQUE at once.
   Expected: the request stays in the inject queue until the report has been issued, the
   report clears core 1 before the new lookup, and afterwards X is present at core 1
   with the owner bit set. Without the check the new lookup comes first and the late
   report clears core 1's new presence.
9. Acknowledgment that frees nothing (``filter_ack_keeps_victim``). A set is full, one
   victim waits in a victim buffer of one entry, and an allocation to the same bank waits
   for room. Expected: the holder's acknowledgment frees the entry and the allocation
   goes in the cycles that follow. If the acknowledgment left the entry in place, the
   allocation and everything ordered after it would wait for ever.
10. Credit returned before the forwards (``filter_early_credit``). Core 1 and core 0
    hold X. Core 1 drops X and requests it with WRITE_UNIQUE, which is forwarded to core
    0 while core 0 holds its forward port's ready low. Expected: the pair's credit stays
    taken until the forward has been loaded into core 0's port register, and the
    dispatcher stops when all credits are taken. If the credit returned with the
    decision, forwards of pairs that have left the result stage would outgrow its
    storage.
11. Flag without the lookup bit (``filter_revb_no_lookup_bit``). Core 1 reads X with
    READ_SHARED and drops it. Its report waits, because core 0's READ_UNIQUE of X and then
    a remote READ_SHARED of line Y in the same bank take the bank first, both in lane 0.
    Core 0 now owns X. The report is issued with lane 0 empty, and its bank records lane
    0, whose register still holds the flag of the READ_SHARED of Y. Expected: the report
    clears core 1's presence only, the way keeps its owner bit, and a following
    READ_SHARED of X from another stop is forwarded to core 0. Without the lookup bit the
    report also clears the owner bit. The same holds when the READ_SHARED goes to another
    bank in the cycle in which the report is issued.
12. Flag read from the decode (``filter_revb_flag_early``). Core 1 takes X with
    READ_UNIQUE. Core 0's READ_SHARED of X is picked into lane 0, and a remote READ_UNIQUE
    for another bank is picked into lane 0 in the next cycle. Expected: the lookup of X
    clears the owner bit, core 1 keeps a shared copy, and a following READ_SHARED of X
    from another stop is not forwarded. With the flag taken from the decode during E3 the
    bank of X sees the flag of the READ_UNIQUE, and the owner bit stays set.
13. Flag register read a cycle late (``filter_revb_flag_late``). Core 1 takes X with
    READ_UNIQUE in lane 0, and core 0's READ_SHARED of X is the next snoop in lane 0.
    Expected: as in scenario 12. With the register read a cycle late the READ_SHARED
    takes the flag of the READ_UNIQUE before it, and the owner bit stays set.
14. Owner that keeps ownership (``filter_revb_owner_keeps``). Core 1 takes X with
    READ_UNIQUE, and a READ_SHARED of X from another stop follows. Expected under the
    revised protocol: the READ_SHARED is forwarded to core 1, core 1 keeps a shared copy,
    and the way shows core 1 present without the owner bit. A core that kept ownership
    would hold an owned copy that the set no longer marks, and a later READ_SHARED of X
    would not reach it.
