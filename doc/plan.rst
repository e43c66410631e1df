=============================
Snoop ring stop specification
=============================

Design
------

The stop joins one cluster of four cores to the chip's snoop ring. The chip has 16
clusters, and 16 copies of the stop, one per cluster, form a bidirectional ring. A core's
request leaves its cluster as a snoop, is injected into the ring at its own stop and is
delivered to the other 15 stops. Each stop copies the snoops that reach it into a
reorder buffer for the snoop's source stop, learns the global order from a notification
vector that all stops merge over an 8-cycle window, and sends the snoops, two per cycle
and in that order, to a snoop filter. The filter tracks the lines held by the four L2
caches of its cluster, forwards each snoop to the cores that must see it and reports
one decision per snoop to the response network. All stops walk the same vector, so
all 16 filters see the snoops in the same order. The ordering follows the notification
network of "SCORPIO: 36-Core Shared Memory Processor Demonstrating Snoopy Coherence on a
Mesh Interconnect" (sections "Globally-Ordered Virtual Network" and "Notification
Network"), mapped onto a ring.

The top module is ``srs_stop``. Core logic runs on ``core_clk`` (847 ps) and the
register ring with its registers on ``cfg_clk`` (5 ns), which is asynchronous to it.
The parameter ``NUM_BANKS`` sets the number of filter banks, 8 as planned or 4. Ports,
bit formats and registers are given in "Snoop ring stop interface", and the chip side of
the block in "Snoop ring stop integration notes".

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - instances
     - function
   * - ``ring_lane``
     - 2
     - hop and receive registers of one direction, insert and remove
   * - ``window_order``
     - 1
     - window counter, notification merge, hold and reserve, close register, order queue
   * - ``reorder_buffer``
     - 16
     - 64 x 64 two-port macro FIFO and three-entry head buffer for one source
   * - ``dispatcher``
     - 1
     - picks the next two snoops in order, bank and result stalls, eviction issue
   * - ``filter_decode``
     - 2
     - update flags of one lane
   * - ``filter_bank``
     - ``NUM_BANKS``
     - 256 x 256 single-port macro, compare, update, victim buffer
   * - ``cluster_out``
     - 1
     - ordered results, a forward port register per core, decision port
   * - ``cluster_in``
     - 1
     - inject and eviction queues, same-line check
   * - ``reg_ring``
     - 1
     - register ring node, registers, counters, crossings

The SRAMs, clock gates, synchronizers and tie cells sit behind the wrappers
``srs_ram_2p64x64``, ``srs_ram_sp256x256``, ``srs_clock_gate``, ``srs_sync2`` and
``srs_tie``.

.. note:: The cell count of each unit is added to this table from a synthesis report by
   unit. The totals of the whole design are given in section "Sizes and margins".

Clocks, resets and windows
--------------------------

All core logic is clocked on the rising edge of ``core_clk`` and the register ring on
``cfg_clk``. Both resets are active low and synchronous to their clock. Each is
registered twice on entry by two flops that reset to 0 (in reset), and the second flop
is the internal synchronous reset of its domain.

Let t0 be the first rising edge of ``core_clk`` that samples ``core_rst_n`` high. The
internal core reset is released after edge t0+1, and the cycle between edges t0+1 and
t0+2 is cycle 0 of window 0. A window is 8 cycles, so window n occupies cycles 8n to
8n+7 counted from that cycle. A 3-bit counter gives the cycle within the window and a
4-bit counter the window number modulo 16. The close of window n is the rising edge at
the end of its cycle 7. The chip releases ``core_rst_n`` in the same cycle at all 16
stops, so all stops start window 0 in the same cycle and the windows stay aligned
around the ring.

Function
--------

A snoop is 64 bits: even parity, transaction ID, requester core and stop, opcode and a
37-bit line address of a 64-byte line. A snoop is local when its requester stop equals
``stop_id``. The opcode sets the class of the snoop, whether its lookup holds the bank
for two cycles (hold2), and whether a local snoop may allocate a filter entry (alloc).

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - opcode
     - name
     - class
     - hold2
     - alloc when local
   * - 0
     - READ_SHARED
     - read
     - yes
     - yes
   * - 1
     - READ_UNIQUE
     - write
     - yes
     - yes
   * - 2
     - UPGRADE
     - write
     - yes
     - yes
   * - 3
     - READ_ONCE
     - read
     - no
     - no
   * - 4
     - WRITE_UNIQUE
     - write
     - yes
     - no
   * - 5 to 14
     - reserved, handled as READ_ONCE
     - read
     - no
     - no
   * - 15
     - BACK_INVALIDATE, sent by a stop to its own cores only. An injected one is
       handled as READ_ONCE.
     - read
     - no
     - no

Ring transport
--------------

Each direction, clockwise (cw) and counter-clockwise (ccw), has one 72-bit slot register
and one 32-bit notification register in the stop. These are the hop registers, and the
ring outputs come straight from them, so a slot or a notification moves one stop per
cycle. A slot carries a valid bit, the hold and reserve bits, the source stop, one
reserved bit and the snoop ("Snoop ring stop interface", section "Ring slot").

A snoop travels both ways at once. The cw copy is delivered to stops src+1 to src+8 and
the ccw copy to stops src-1 to src-7 (modulo 16), so a valid slot that reaches a stop
is always meant for it. The stop is the last receiver of a cw slot when
``(stop_id - src) mod 16 = 8`` and of a ccw slot when ``(src - stop_id) mod 16 = 7``.
The last receiver forwards the slot with valid cleared. Its hold and reserve bits are
still merged, and the source and snoop bits pass unchanged.

Beside its hop registers each direction has a receive register, which holds a valid bit,
the source stop and the 64-bit snoop. It is loaded from the ring input at every edge, as
the hop register is. The reorder buffer for src is written from the receive register at
the next edge, one edge after the slot has passed the stop.

In cycle c the stop injects the head of its inject queue when all of these hold:

* injection is allowed in this window (section "Notification and window order"),
* fewer than 3 snoops have been injected in this window,
* both incoming slots are free, that is invalid or ending here at their last receiver,
* the same-line check passes (section "Cluster ports"),
* filter initialization is done.

The snoop is written into both outgoing slot registers with valid set, the source set to
``stop_id`` and bit 64 cleared. No register bit gates injection. The injection decision
drives only the hop registers and ``cluster_inject_ready``, because it follows the ring
inputs in the same cycle. Its other users take a registered copy one edge later: the
write of the snoop into the reorder buffer for its own source, the pop of the inject
queue, the own count and the reserve flag. The own snoop therefore reaches its buffer one
edge after the injection, as a received snoop does one edge after it passes. The ring
outputs and the ready output are not delayed by this.

The own count for window n is the number of snoops injected in window n-1 (0 to 3). A
snoop injected in cycle 7 enters the hop registers at the close and counts in the window
that closes.

Each direction has 16 slot registers around the ring, 128 slot cycles a window, and a
cw copy takes 8 of them, so the ring carries at most 16 snoops a window on average. That
equals the dispatch rate of two per cycle.

Reservation on demand
~~~~~~~~~~~~~~~~~~~~~

A snoop injected after cycle 0 is still on the ring at the next window start, so a stop
can find a slot taken window after window. The stop's ``own_reserve`` for window n+1 is 1
when, in cycle 0 of window n, the head of its inject queue was waiting and had passed the
same-line check, injection was allowed in that cycle by hold and reserve, and the snoop
could not go because an outgoing slot was taken. The bit is registered at the close of
window n, merged through window n+1 and seen by every stop at the close of n+1. All stops
then inject only in cycle 0 of window n+2. The ring carries only cycle-0 snoops in that
window, which reach their last receivers within 8 cycles, so every slot is free in cycle 0
of window n+3.

A stop that fails in cycle 0 of window n therefore injects in cycle 0 of window n+3 at the
latest, while no hold is seen. The longest wait starts in cycle 1 of window n-1, when the
head can be blocked for the rest of that window and then fails in cycle 0 of window n, and
it lasts 7 + 3 x 8 = 31 cycles. Bursts of three remain possible while no stop is waiting.

Notification and window order
-----------------------------

The notification vector holds 2 bits per stop, stop i at bits 2i+1:2i. The hold and
reserve bits in the headers of both slot registers follow the same merge. The stop's own
values for window n (its own count, ``own_hold`` and ``own_reserve``) are registered at
the close of window n-1 and stay constant through window n. Each outgoing register is
loaded

* at the close of window n-1 with the own values for window n only, the own count at the
  bits of ``stop_id``,
* at the end of cycles 0 to 6 of window n with the OR of the incoming register and the
  own values.

.. list-table:: Merge at stop j in window n
   :header-rows: 1
   :widths: 16 28 28 28

   * - cycle
     - cw input holds own values of
     - ccw input holds own values of
     - outgoing register loaded at the end of the cycle with
   * - 0
     - j-1
     - j+1
     - incoming OR own
   * - k = 1 to 6
     - j-1 to j-1-k
     - j+1 to j+1+k
     - incoming OR own
   * - 7
     - j-1 to j-8
     - j+1 to j+8
     - own value for window n+1 (the close)

During cycle 7 of window n the stop computes

* ``V = cw_notify_in | ccw_notify_in | own vector``,
* ``hold_seen = cw_in.hold | ccw_in.hold | own_hold``,
* ``reserve_seen = cw_in.reserve | ccw_in.reserve | own_reserve``,

and uses them at the close. Stops j-8 and j+8 are the same stop, so V holds the counts
of all 16 stops. Every stop merges the same own values of every other stop for the
window, because these do not change within it, so V, ``hold_seen`` and ``reserve_seen``
are the same at all stops.

Injection in window n+1 follows from the close of window n:

* nothing if ``hold_seen``,
* otherwise only in cycle 0 if ``reserve_seen``,
* otherwise in any cycle, at most 3.

Every close of window n loads V and the start stop n mod 16 into the close register. In
the next cycle, cycle 0 of window n+1, the vector is rotated by the start and appended to
the order queue. The next free entry is loaded at the end of that cycle and is marked used
only when V is nonzero. The entry orders the snoops injected during window n-1: stop
s = start first, then s+1 to s+15 (modulo 16), and the snoops of each stop in its
injection order, oldest first. For example, with start 14 and counts of 1 at stop 15 and
2 at stop 1, the order is the snoop of stop 15, then the two of stop 1.

The snoops of window n-1 are in their reorder buffers at all stops by the append. A snoop
injected at the close of n-1 enters the receive register of its last cw receiver at the
close of n and is written into the reorder buffer at the edge that appends the entry.

Hold flow control
-----------------

The hold condition is 1 when the reorder buffer of any source has fewer than 10 free
entries of its 67 (64 in the macro and 3 in the head buffer), or when the order queue has
fewer than 4 free entries of its 16. ``own_hold`` for window n+1 is the hold condition in
cycle 7 of window n. A reorder buffer forms its part of the condition from registered
state only: its count, a pending macro read and a pending write. A snoop in a receive
register and the own snoop registered after its injection are pending writes, so each
counts as occupying its source's buffer. In cycle 7 the condition therefore counts every
snoop that the close writes into a reorder buffer, from both receive registers and the own
snoop injected in cycle 6, and it is taken at the close with no further register. The free
count of the order queue treats an entry in the close register as taken. The close
register is always empty in cycle 7, so the count made in that cycle is the free count
before the close. A close that saw ``hold_seen`` stops all injection in the next window.
The append after a close must always find room in the order queue, because a lost window
would leave this stop in an order that the other 15 do not share.

The threshold of 10 of 67 covers what a buffer can still receive after the last check that
found no hold, in cycle 7 of window m-1. The next check, in cycle 7 of window m, sets
``own_hold`` for window m+1, all stops see it at the close of m+1, and nothing is injected
in m+2. Until then a source can still deliver its snoops of window m-1 that are in flight
and those of windows m and m+1. That is three windows at three a window, 9 snoops, and one
more can enter the receive register at the edge at which the check is made, 10 in all. A
buffer that saw 10 or more free entries therefore takes all snoops that follow, even when
the dispatcher takes none. This count relies on the check including the writes at its own
edge. A condition registered one cycle later lets one more snoop arrive after the last
check that found no hold and needs a threshold of 11.

The threshold of 4 of 16 covers the closes that still append an entry after the order
queue is seen with fewer than 4 free. If the check in cycle 7 of window m finds the
condition, the closes of m and m+1 append entries for windows m-1 and m, and the close of
m+2 appends one for window m+1, the last window with injection. The close of m+3 finds V
zero. Three entries fit in the 3 free entries that raised the hold. If the queue had 4
free at the check of window m-1, the append after the close of m-1 leaves 3 and the same
count applies from window m.

At 16 stops the order queue's part of the condition always acts first. A reorder buffer
holds only snoops of the windows whose entries are in the order queue, at most 3 for each
of the 16 entries, and of the two windows whose entries are not yet appended, so it never
holds more than 16 x 3 + 6 = 54 entries. Its part of the condition rises only at 58 (fewer
than 10 free of 67), so it never raises hold and stays in the design as a guard. No
traffic that follows the ring's rules reaches it, and its coverage stays empty. The
threshold of 10 is still the least that works when the order queue does not act first, as
in the reduced ring of the message model.

The Murphi message model in "Ordering models" covers injection, reservation,
notification, order and hold.

Reorder buffer and head buffers
-------------------------------

There is one reorder buffer per source stop, 16 in all with its own source. Each
is a 64 x 64 two-port macro FIFO followed by a three-entry head buffer in flops, and its
snoops leave in arrival order. At most one snoop per cycle arrives for a source. When
the macro part is empty and the head buffer has room, counting macro reads in flight, an
arriving snoop is written straight into the head buffer, otherwise into the macro. The
macro is read at most once a cycle to refill the head buffer. A read and a write of the
same macro row at one edge return the old row.

A head entry holds the 64-bit snoop with its bank (line bits 2:0 at 8 banks, 1:0 at 4),
hold2 and alloc, computed on entry, so the pick loop reads flops only. The dispatcher pops
0, 1 or 2 head entries a cycle and never more than are present. The hold rule keeps the
buffer from overflowing, and an assertion checks it.

Dispatcher
----------

In each cycle the dispatcher picks the next one or two snoops in global order from its
loaded order entry and the 16 head buffers. Lane 0 carries the earlier. The pick is a
single loop closed in one cycle, because each pick depends on the one before.

While the dispatcher holds no entry, it loads the head entry of the order queue in the
cycle after that entry reaches the head, and it picks from the entry from the next cycle
on. An entry is popped when its last snoop is picked, and the next entry, if the queue
holds one, is loaded at the same edge, so entries follow each other without a gap. Every
snoop of an entry is in its reorder buffer when the entry reaches the head.

The first candidate A is the next snoop in order. It goes when

* its head entry is present,
* its bank is free in the next lookup slot,
* it does not allocate, or its bank has room in the victim buffer (below),
* the result buffering has a credit.

The second candidate B is the snoop after A in order within the same order entry. B never
comes from the next entry. B goes when A goes and

* ``second_pick_permit`` is 1,
* bank(B) differs from bank(A) and B's bank is free,
* the victim room rule holds for B.

A pick cycle takes one credit, whether it picks one snoop or two (section "Result
credits").

An allocating lookup may go when its bank has at least two free victim buffer entries, or
one free entry and no allocating lookup was picked for that bank two or three cycles
earlier. This keeps a free entry for the lookup at E4 whatever the lookups already in
flight to that bank do. The rule is conservative, because it does not look at the set. An
allocation waits for a full victim buffer even when its set has a free way and would move
no victim, which costs rate but not correctness. A core's new request for a line that was
victimized from it can therefore be allocated before its acknowledgment only while another
entry of the bank's victim buffer is free.

``second_pick_permit`` is one net at the input of the pick loop, used once, in the term
of the second pick. It is the output of the permit register, which loads
``second_pick_flag`` at every ``core_clk`` edge and has no reset. Revision A drives the
flag from a tie-high cell instantiated through ``srs_tie``, so that flag, register and
permit keep their names through synthesis and placement, and revision B drives it from
the synchronized ``SINGLE_PICK`` bit (section "Revision B"). Because the permit comes from
a register in both revisions, its paths into the pick logic and on into the reorder
buffers are timed and repaired in the base like any other register's.

A lookup with hold2 makes its bank busy for the pick in the next cycle. A snoop whose bank
is busy stalls the pick and the snoops behind it, so the banks see the lookups in global
order.

The loop computes the next pick state for no pick, one pick and two picks from flops and
keeps the three in registers. The picks are registered as well, and at the start of the
next cycle they select one of the three states, so the picks drive only a few flops. The
bank, hold2 and alloc of the candidates are looked up from the head entries by one-hot
selects on the candidates' stops.

The dispatcher issues the head of the eviction queue to its bank. A non-urgent eviction is
issued only when its bank is not busy and neither candidate wants that bank, and not in a
cycle in which the dispatcher loads an entry. An eviction becomes urgent when it has
waited 8 cycles at the head of the queue. Its cycles at the head are numbered from 0,
starting with the cycle after the edge at which it became the head, and from exactly its
cycle 8 its bank is closed to snoops until it is issued. An urgent eviction is issued in
cycle 8, or in cycle 9 when a lookup picked in cycle 7 still holds the bank, so it takes
its bank at the latest in its cycle 9 at the head. An unmarked eviction uses its bank for
two cycles, a read and a write of the set. A marked eviction takes its bank's issue slot
for two cycles as well but makes no SRAM access.

The dispatch register (E2) holds, for each lane, the valid bit, the snoop and its bank.

Filter
------

Bank interleave
~~~~~~~~~~~~~~~

The bank is taken from the lowest line bits, so adjacent lines fall in different banks
and a streaming run spreads over all of them.

.. list-table:: Line address split
   :header-rows: 1
   :widths: 16 20 20 44

   * - ``NUM_BANKS``
     - bank
     - set
     - tag
   * - 8
     - line[2:0]
     - line[10:3]
     - line[36:11], 26 bits
   * - 4
     - line[1:0]
     - line[9:2]
     - line[36:10], 27 bits

Entry format
~~~~~~~~~~~~

Each bank is one 256 x 256 single-port SRAM. Its row is a set, eight ways of 32 bits,
way w at bits 32w+31:32w. A way is valid when its presence bits are nonzero.

.. list-table:: Way format
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 25:0
     - tag bits 25:0
   * - 29:26
     - presence, bit 26+i for core i
   * - 30
     - owner
   * - 31
     - written 0 at 8 banks, tag bit 26 at 4 banks

Update flags
~~~~~~~~~~~~

``filter_decode``, one instance per lane in the E2 to E3 stage, derives the update flags
of a snoop from the opcode and locality: allocate, set_presence, set_owner, invalidate and
clear_owner. The first four reach the banks' E3 registers as logic. clear_owner is
registered inside ``filter_decode`` at the E3 edge, and every bank reads that register
during E3. It has no clear_presence output. The bank derives clear_presence from an
unmarked eviction report.

.. list-table:: Update flags (core c is the requester or reporter)
   :header-rows: 1
   :widths: 34 40 26

   * - request
     - revision A
     - revision B adds
   * - READ_SHARED, local
     - allocate, set_presence(c)
     - clear_owner
   * - READ_SHARED, remote
     - none, the bank is still held two cycles
     - clear_owner
   * - READ_UNIQUE or UPGRADE, local
     - allocate, invalidate, set_presence(c), set_owner
     -
   * - READ_UNIQUE or UPGRADE, remote
     - invalidate
     -
   * - WRITE_UNIQUE, local or remote
     - invalidate
     -
   * - READ_ONCE, reserved opcodes
     - none
     -
   * - unmarked eviction report of core c
     - clear_presence(c)
     -

A bank applies the flags to the hit way in this order: invalidate (presence and owner to
0), clear_owner, clear_presence, set_presence, set_owner. A way whose presence becomes 0
is invalid and its owner bit is written 0. On a miss only an allocating lookup changes the
set.

In revision A the clear_owner flag of each ``filter_decode`` is driven by a tie-low cell
through ``srs_tie`` into the lane's clear_owner register, which loads at every
``core_clk`` edge and has no reset. The bank's lookup bit is 1 only in the cycle after an
E3 edge at which the bank took a snoop from a valid lane. An eviction report (marked or
unmarked) and an initialization write never set it. At that edge the bank also records
the lane it took the snoop from (lane 1 when both could, which the dispatcher never
allows). In the cycle between edges E3 and E4, in which the lane's register and the
bank's E3 registers hold the same snoop, the bank's clear_owner term is the registered
flag of that lane ANDed with the lookup bit. Nothing from E2 on stalls, so the pairing
holds in every cycle. The term clears the owner bit of the hit way and also makes the
bank write the row at the E4 edge, the same write and the same cycle that an updating
lookup uses. Victim buffer entries are not changed by a snoop, so a READ_SHARED that finds
its owner only in a victim entry leaves that owner bit set. The entry is freed by the
owner's marked acknowledgment, and until then a READ_SHARED of the line is forwarded to
the owner with ``owned`` set, as in revision A.
Without it the row write depends only on the other four flags, as before. A bank is
busy in E3 after every READ_SHARED in both revisions (hold2), so the added write never
meets a new lookup or an eviction on the same bank. The register resets nothing and
needs no reset, because a bank uses it only together with its own lookup bit, which is
cleared by the core reset. Register, tie and the nets ``read_shared`` (the opcode
decode) and ``apply`` (no parity error) are kept through synthesis, so that revision B
changes only ``filter_decode``: the gate of change 1 drives the register's D pin from
the two nets. In revision A the lane select, the term and its share of the row write
never switch. Their coverage holes and surviving mutants are expected there, and the
revision B bench runs exercise them.

Lookup and forward
~~~~~~~~~~~~~~~~~~

In E3 the SRAM reads the set. In E4 the eight ways and the four victim buffer entries of
the bank are compared, the result is registered and, for an updating lookup, the new row
is written at the same edge. The bank is busy for this second cycle, and the SRAM's read
output stays unchanged in a write cycle. A hit is a valid way with an equal tag. A victim
entry matches when it has presence bits and holds the line.

The present cores are the presence bits of the hit way OR those of every matching victim
entry, read before the update. The lookup finds a hit owner when the hit way or any
matching victim entry has its owner bit set. The forward mask is

* for the read class, the present cores if a hit owner was found, and no core otherwise,
* for the write class, the present cores,

in both cases without the requester core when the snoop is local. The snoop is forwarded
to the cores in the mask. The decision field ("Snoop ring stop interface", section
"Decision field") reports the mask, the owned bit (a hit owner was found and the mask is
nonzero) and the shared bit. For the read class, shared is 1 when the presence of the
line in the set after the update is nonzero, taken without the bit of the requester core
(snoop bits 46:45) when the snoop is local. For a remote snoop every holding core counts.
For the write class shared is 0.

Allocation and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss with allocate takes the lowest-index invalid way of the set and writes the tag
with the set_presence and set_owner flags. If all eight ways are valid, the victim is
the way at the bank's replacement pointer. The pointer is 3 bits, 0 after reset, and
advances by one after every victim eviction. The victim's line (its tag with this set
and this bank), presence and owner move into the lowest-numbered free victim buffer
entry, and a BACK_INVALIDATE for the victim line is forwarded to each core in the
victim's presence, right after the allocating snoop in that core's order.

Victim buffer
~~~~~~~~~~~~~

Each bank has a victim buffer of 4 entries (line, presence, owner). Each lookup compares
it, so a later snoop for a victim still reaches the cores that hold it until they have
dropped it. An entry with no presence bits is free. Snoops never change victim entries.

Evictions and marked acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster reports a dropped line on the eviction port with its core and a mark bit. A
marked report acknowledges a BACK_INVALIDATE. A core sends one for each BACK_INVALIDATE
it receives, whether or not it still held the line. An unmarked report says that the core
dropped the line on its own.

* A marked report from core c clears bit c of the lowest-numbered matching victim entry
  that has bit c set. If no entry matches, nothing changes. It never touches the set.
* An unmarked report from core c applies clear_presence(c) to the line in the set and
  changes nothing on a miss. It never touches the victim buffer.

A marked report therefore cannot clear the presence of a newer entry for the same line. An
eviction is applied two cycles after it is issued, and a report accepted at edge t is
applied within 48 cycles. It waits behind at most three other reports, each report takes
its bank at the latest in its cycle 9 at the head of the queue (section "Dispatcher"), and
the update follows two cycles after issue. The order between an unmarked report and a
snoop of another core for the same line that is dispatched within these 48 cycles is free,
and the decision may reflect either order.

Parity errors
~~~~~~~~~~~~~

A snoop whose 64 bits have odd parity makes no update and is not forwarded. Its decision
field has the valid and parity error bits set and no other bit. It still takes its order
position and its bank slot, with bank and hold2 taken from its bits as received.

Initialization after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep whatever they hold through a reset, which would read as full sets of
random lines. After each core reset the stop therefore writes zero to all 256 rows of
every bank, all banks in parallel, in 256 cycles. Inject and evict ready stay low and the
stop injects nothing until this is done. Victim buffers and replacement pointers reset to
0.

Cluster ports
-------------

``cluster_in`` holds an inject queue of 4 snoops and an eviction queue of 4 reports. Each
port is ready when its queue has room, initialization is done and the core domain is out
of reset. The inject queue head is not injected while the eviction queue holds a report,
marked or unmarked, whose core and line equal the requester core (bits 46:45) and the line
of the snoop. The check compares every queued snoop with every queued report, and the
result of the head is taken. Once issued to its bank, such a report is applied two cycles
later, long before the snoop can reach a bank. A later request from the same core for the
line therefore finds the eviction applied.

``cluster_out`` takes the registered results of both lanes, keeps them in global order
and drives the decision port and the four forward ports. One transfer on the decision
port carries the two lane fields of a dispatch pair, lane 0 in bits 7:0. The forward
items of a pair, both lanes forwarding to the same core and the BACK_INVALIDATE that
follows each of them, wait in the pair's result stage entry, and each forward port has
one register. Order between different ports is free. When the result buffering is full
the dispatcher stops, so a core that holds its ready low backs up through the dispatcher
into the reorder buffers and raises hold. No snoop is lost.

Pipeline and latency
--------------------

The decision latency is counted from the close of a window to the edge at which
``cluster_decision_valid`` rises with the decision of the first snoop of the entry that
the close appends, with the dispatcher and banks idle and ready high. Edges E2 to E6 are
the lookup stages named in the sections on the dispatcher and the filter.

.. list-table:: Pipeline from a window close
   :header-rows: 1
   :widths: 10 10 18 62

   * - edge
     - cycles after the close
     - stage
     - action at the edge
   * - C
     - 0
     - close
     - V and the start stop loaded into the close register. The last snoops counted in V
       enter their receive registers.
   * - Q
     - 1
     - order queue append
     - rotated vector and start written into the empty order queue as its head entry.
       The last snoops of the entry written into their reorder buffers.
   * - L
     - 2
     - dispatcher load
     - head entry loaded into the dispatcher's pick state and entry tables
   * - E2
     - 3
     - pick and dispatch
     - first pick made in the cycle after L, lanes registered with snoop and bank
   * - E3
     - 4
     - SRAM read
     - bank address and enable captured by the SRAM, update flags registered
   * - E4
     - 5
     - compare and write
     - ways and victim entries compared, result registered, updated row and victim entry
       written
   * - E5
     - 6
     - ordered result
     - decision fields and forwards of the pair enter the result buffering
   * - E6
     - 7
     - port
     - port registers loaded, ``cluster_decision_valid`` rises

The latency is therefore 7 cycles, from C to E6, against the specification's limit of 8.
Later snoops of the window follow at two a cycle. The testbench reports the latency as
the figure ``decision_latency_cycles``. Its throughput figure ``snoops_per_kcycle``
counts valid lane fields per 1000 cycles in steady state, with all 16 stops injecting one
snoop per window at spread addresses (line[2:0] equal to the snoop's position in global
order modulo 8, random tags). The ideal is 2000 and the goal at least 1980. The
throughput workload uses the hit rates of a 16-cluster system, where about 1 in 16
remote snoops finds a local copy and 1 in 16 snoops is local.

The testbench prints both figures, and their latest values are kept in the section
"Targets and results" of the project overview.

Register ring and registers
---------------------------

The register ring is an 8-bit ring on ``cfg_clk`` through all 16 stops and the chip's
master. Each stop forwards flits from ``reg_ring_in`` to ``reg_ring_out`` one cycle later.
A packet is three flits in consecutive cycles: a header with the response and write bits
and the target stop, a register address and a data byte. A request for this stop is
answered in place. The stop sends the header back with the response bit set, the same
address and the register's value, after the write for a write request. All other packets
pass unchanged. Flit formats and packet rules are given in "Snoop ring stop interface".

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 22 62

   * - address
     - name
     - use
   * - 0x00
     - STOP_ID
     - the strap as seen by the stop
   * - 0x01
     - CONTROL
     - SINGLE_PICK (revision B) and COUNT_ENABLE
   * - 0x02
     - STATUS
     - snapshot busy, filter initialization done
   * - 0x03
     - SNAPSHOT
     - a write starts a counter snapshot
   * - 0x04 to 0x0B
     - SNOOPS, FORWARDS
     - 32-bit snapshots of dispatched snoops and of lookups that forwarded
   * - 0x0C to 0x0F
     - PARITY_ERRORS, HOLD_WINDOWS
     - 16-bit saturating snapshots of parity errors and of closes that saw hold

STOP_ID reads the strap pins directly. This is a static crossing into ``cfg_clk``,
because the strap is constant whenever either domain is out of reset. The counters are
in ``core_clk``, are cleared by a core reset and count while the synchronized
COUNT_ENABLE is 1. SNOOPS and FORWARDS wrap, and PARITY_ERRORS and HOLD_WINDOWS
saturate. ``cluster_out`` gives the decision events at the ordered result stage and
``window_order`` a pulse at each close that saw hold.

A valid flit that follows a cycle without a valid flit, or the end of the cfg reset, is
taken as a header, and the master leaves at least one idle cycle between packets, so a
stop finds the next header after a cut packet. A fragment of fewer than three flits writes
nothing. The flits of it that were already forwarded stay forwarded.

Control bits reach ``core_clk`` through ``srs_sync2``, and the initialization done bit
reaches ``cfg_clk`` the same way. The counters cross by a four-phase handshake. A write
to SNAPSHOT raises a request, which reaches ``core_clk`` through ``srs_sync2``. The core
side then copies the counters into a register that stays stable while the request is
high and raises an acknowledge, which returns through ``srs_sync2``. The ``cfg_clk`` side
loads its shadow registers when the synchronized acknowledge rises and then lowers the
request, and the core side lowers the acknowledge in turn. STATUS[0] is 1 from the write
until the shadow registers are loaded, and a write to SNAPSHOT while it is 1 is ignored.

Reset of one domain
-------------------

Either reset alone leaves the other domain running. A domain is in reset from the edge
after the first edge of its clock that samples its reset port low until the edge after
the first edge that samples it high, so a port low at n edges gives n cycles of reset.
The valid and ready outputs of the domain are gated by the internal reset, so they are 0
from the first cycle of the internal reset, and no port of the domain accepts a
transfer. The ring outputs are zero from the edge after. In the two cycles between the
fall of the reset port and the start of the internal reset the domain runs on, and what
it accepts in them is lost with the reset.

A core reset clears the queues, buffers, counters and pipeline registers of the core
domain and drops their contents. The ring outputs are all zero (empty slots and zero
vectors) and the ring inputs are ignored. After the release the stop starts window 0,
forwards slots, merges notifications, writes zero to every filter row in 256 cycles and
only then raises inject and evict ready. The register ring keeps working. STATUS[1] falls
and rises again when the new initialization is done, and the synchronized control bits
are taken again from CONTROL two cycles after the release. A snapshot that overlaps the
core reset completes after it, and its values are undefined because the counters are
cleared while the handshake is open. The chip applies a core reset at all 16 stops in the
same cycle, because a stop that restarts alone loses the window alignment and the order
that the other stops share.

A cfg reset may be applied at one stop alone. ``reg_ring_out_valid`` is 0, incoming flits
are dropped, CONTROL returns to 0x02 and the shadow registers to 0. A packet cut by the
start or the end of the reset is lost and the master times out. The core domain keeps
running. The counters keep counting, because COUNT_ENABLE is 1 at its reset value, and in
revision B the second pick is permitted again once the cleared SINGLE_PICK has passed its
synchronizer and the permit register. A snapshot in progress is abandoned. The core side sees the request fall
and lowers its acknowledge.

Floorplan and clocking
----------------------

.. list-table:: Targets
   :header-rows: 1
   :widths: 34 66

   * - item
     - target
   * - setup corner
     - SS, 0.63 V, 100 C, with OCV
   * - hold corners
     - SS and FF
   * - ``core_clk``
     - 847 ps, uncertainty 25 ps setup and 8 ps hold
   * - ``cfg_clk``
     - 5 ns, asynchronous to ``core_clk``, uncertainty 150 ps setup and 8 ps hold
   * - shift mode
     - both clocks at 100 MHz on their own pins, every clock gate open through
       ``scan_en``
   * - ring ports
     - 411 ps in and 511 ps out, tighter than the specification's 380 ps
   * - cluster ports
     - 340 ps in and out
   * - register ring
     - 2.5 ns in and out on ``cfg_clk``
   * - Vt mix
     - SLVT at most 28% of instances
   * - static IR drop
     - at most 3% on each rail
   * - routing
     - signal routing on M2 to M7

Port budgets count from the mean clock arrival at the port registers.

Outline and pins
~~~~~~~~~~~~~~~~

The core is a rectangle of 1.6:1 with the long side east-west, sized for a starting
utilization of 62% (section "Sizes and margins"). For the frozen RTL (run 019 in the run
table) the die is 300.24 x 187.92 um (56,421 um2) and the core 295.92 x 183.60 um, with a
margin of 2.16 um, at 62.3% at the floorplan and 67.2% once taps, clock trees and repair
are in. The outline is fixed at these figures from the RTL freeze on: the floorplan stage
places it from them, and the floorplan check holds the die and core to them. The die area
is also a goal of the sign-off configuration (at most 56,422 um2). The clockwise ring and notification
enter on the west and leave on the east, and the counter-clockwise ones the reverse. The
cluster ports are on the north. The register ring, clocks, resets, ``stop_id`` and scan
are on the south, clear of the keep-out.

A keep-out of 50 x 40 um on the south edge, its west side one third of the die width
from the south-west corner, is left to one of the chip's process and thermal monitors. In
die coordinates it spans x = 100.06 to 150.12 um and y = 0 to 40 um (run 017), snapped
outwards to the sites. It holds no cells and no routing or grid on M1 to M5.

Macro arrangement
~~~~~~~~~~~~~~~~~

::

           north: cluster ports
   +-----+---+-----+--------------------------+-----+---+-----+
   | F   |   | F   |  reorder row, 8 macros   | F   |   | F   |
   | MY  | c | R0  |  dispatcher, outputs     | MY  | c | R0  |
   |     | h |     |== ring belt, hop regs ===|     | h |     |
   | F   | a | F   |  reorder row, 8 macros   | F   | a | F   |
   | MY  | n | R0  | [keep-out]   reg ring    | MY  | n | R0  |
   +-----+---+-----+--------------------------+-----+---+-----+
   west: cw in, ccw out         south         east: cw out, ccw in

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 14 66

   * - group
     - macros
     - placement
   * - filter, west and east
     - 4 each
     - two columns of two banks per side with their pin edges facing a common channel
       of about 20 um. The west column is mirrored (MY) and the east column unmirrored
       (R0), because the macros have their pins on the west edge. The compare and
       update logic of the four banks sits in the channel.
   * - reorder, north and south
     - 8 each
     - one row north and one row south of the ring belt, R0, pins west

Only lookup requests and results travel between a bank channel and the centre, so the
256-bit row traffic stays beside its macro. The centre holds the ring belt at mid-height
with the hop registers and the order logic, the reorder rows north and south of it, the
dispatcher between them and the output stage near the north pins. The macros block M1 to
M4, so the ring crosses them on M6 and M7.

Power grid
~~~~~~~~~~

The grid is sized for the macros (8 x 4 mW for the filter banks, 16 x 1 mW for the
reorder macros, 48 mW together) and the logic, estimated at 60 to 100 mW at TT. At 0.7 V
that is up to 148 mW, or about 211 mA on each rail. A static drop of 3% is 21 mV per
rail, so the grid from the supply pins to the farthest cell may have about 0.1 ohm per
rail. The grid has the row rails, vertical M5 straps that reach the macros' M4 supply
pins and stop short of the keep-out, M6 and M7 straps that cross it, and VDD and VSS pins
on M7, the top grid layer.

.. note:: Strap widths and pitches are entered here with the drop measured by the first
   IR run. The logic power figure is an estimate until the workload's power is measured.

Clocks and Vt
~~~~~~~~~~~~~

The SRAM clock pins are balanced with the flops that feed and read the macros, because
the read, compare and write paths run between macro and flops. The Liberty views of both
macros have a typical corner only, so the paths through a macro are timed on an estimate.
Synthesis maps to RVT and LVT cells. SLVT cells come only from timing repair, which must
stay under the limit of 28% of instances.

.. note:: The SLVT share and the skew at the SRAM clock pins are entered here from the
   routed design.

Scan, clock gating and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design has full scan on 16 chains, chains 0 to 14 on ``core_clk`` and chain 15 on
``cfg_clk``, stitched by location after the first global placement. ASAP7 scan flops have
only a QN output, so the chains invert. Every register group with an enable is clocked
through ``srs_clock_gate``, whose test enable is ``scan_en``.

Spare groups of mixed gates and scan flops on ``core_clk`` are placed after global
placement and before the clock tree, at least 1.5% of instances in all. Groups near the
register ring also hold ``cfg_clk`` flops. A group within 30 um of every cell means a
grid pitch of at most 42 um (30 um times the square root of 2). One more group sits inside
the dispatcher and one at each lane's parity decode, for the two changes of revision B.
Spare flops hang on leaves of the ungated clock trees and sit in the scan chains.
Spare inputs are tied through M2 or above, so that a metal change can free them.

Sizes and margins
-----------------

Area
~~~~

.. list-table:: Macro area
   :header-rows: 1
   :widths: 30 12 26 32

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_256x256``, filter bank
     - 8
     - 33.25 x 84.0
     - 22,344
   * - ``fakeregfile_64x64``, reorder FIFO
     - 16
     - 8.36 x 28.0
     - 3,745
   * - total
     -
     -
     - 26,089

At 4 banks the macros take 11,172 + 3,745 = 14,917 um2.

.. list-table:: Measured size at 8 banks
   :header-rows: 1
   :widths: 56 20 24

   * - figure
     - value
     - run in the run table
   * - cells after synthesis
     - 48,969
     - 001
   * - registers
     - 9,681
     - 001
   * - cell area after synthesis
     - 6,771 um2
     - 001
   * - cells and macros after synthesis
     - 32,860 um2
     - 001
   * - placed instances, with scan, spares and repair
     - 68,555
     - 002
   * - cell area after placement
     - 8,875 um2
     - 002
   * - cells after synthesis, current RTL
     - 52,606
     - 017
   * - placed instances, current RTL
     - 71,075
     - 017

The stop comes to about 53,000 synthesized cells and about 71,000 placed instances with
scan flops, spares and timing repair, before the clock tree and routing (run 017). At 4 banks it
would be smaller still, so 8 banks come nearest to the specification's estimate of about
80,000 instances, and ``NUM_BANKS`` stays at 8.

The sign-off limits carry a ceiling of 160,000 cells on the planned size, twice the
estimate, and the size check of the sign-off command allows 1.5 times the ceiling.
Synthesis settings alone move the count by about half, so the ceiling is set well clear
of them. It is a ceiling, not a target: the design is held to about 80,000 instances.

The floorplan sizes the core for the synthesized cells and the macros at 62% and 1.6:1,
and snaps its sides to 2.16 um, a common step of the rows and the macro pin tracks. On
the netlist of run 001 this gave a core of 293.76 x 183.60 um (53,934 um2), with the
cells and macros at 61.7% (run 002 in the run table). The netlist of run 017, with the
receive, close and head-copy registers, gave a core of 295.92 x 185.76 um at 61.7%, and
the frozen RTL of run 019 one of 295.92 x 183.60 um at 62.3%. Two columns of banks and a
channel take 2 x 33.25 + 20 = 86.5 um on each side, which leaves 295.92 - 2 x 86.5 =
122.9 um in the centre for a reorder row of 8 x 8.36 = 67 um. Two banks stacked take 168 of
the 183.60 um height.

The ports need 208 pins on each of the west and east edges, 390 on the north and 59 on
the south. The north edge of 300.24 um leaves 0.77 um per pin, the least of the four.

Hop budget
~~~~~~~~~~

A hop runs from the hop register of stop k through its exit half, the link and the entry
half of stop k+1 to the next hop register, within one period less the setup uncertainty.
The ring is closed by 16 stops, so at least its turns carry real wire, and the stops'
clock arrivals differ. The block keeps a link allowance L for the longest link delay plus
the inter-stop clock skew.

.. list-table:: Hop budget
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period less setup uncertainty, 847 - 25
     - 822
   * - link allowance L, link delay plus inter-stop clock skew
     - 100
   * - both halves, 822 - 100
     - 722
   * - input half, injection decision and select
     - 411
   * - output half, hop register to port
     - 311
   * - ring port input delay, 822 - 411
     - 411
   * - ring port output delay, 822 - 311
     - 511

The specification's 380 ps would leave 442 ps for each half, 884 ps for two, which does
not fit in 822 ps. The halves are unequal because the input half holds up to 14 levels of
logic after the port, while the output half is only the hop register and its wire across
half the die, which took under 250 ps after the clock tree. The flat timing of two abutted stops adds L as an external delay on the
link.

Order queue depth
~~~~~~~~~~~~~~~~~

At most one entry is appended a window. At full load each entry holds 16 snoops, which
the dispatcher takes at two a cycle in the 8 cycles before the next append, so normal
operation holds one or two entries. The rest of the 16 entries absorbs a stall of the
result side. Hold rises at 13 entries in use, about 100 cycles of backlog at one entry a
window, and the 3 entries above the threshold take the closes that follow (section "Hold
flow control").

Head buffer depth
~~~~~~~~~~~~~~~~~

A source has at most three consecutive order positions in a window. A head buffer of
three entries holds the whole run, so the dispatcher takes it at two a cycle without
waiting for the macro, whose refill read can only start once the pops that make room are
known. With two entries the third snoop of a run would wait for a macro read.

Victim buffer depth
~~~~~~~~~~~~~~~~~~~

With the hit rates of a 16-cluster system, 1 in 16 snoops is local. At two snoops a cycle
over 8 banks a bank sees at most one local allocating snoop every 64 cycles on average.
An entry is held from the allocation's E4 until the last marked acknowledgment is applied,
which includes the forward to the core, the core's answer and at most 48 cycles in the
eviction path. Four entries let each entry stay 4 x 64 = 256 cycles before an allocation
waits, which leaves about 200 cycles for the core to answer. A burst that outruns the
acknowledgments makes allocations wait, which costs rate but not correctness.

Result credits
~~~~~~~~~~~~~~

The result stage holds 8 entries, each for the results of one dispatch pair, and the
dispatcher counts its credits per pair. A pick cycle with one or two snoops takes one
credit, which returns at the edge after the pair's decision and forwards have all been
loaded into the port registers, whether or not the ports have taken them. With all ready
inputs high that is the transfer at the end of cycle p+5 for a credit taken in pick
cycle p (E2 at the end of p, E6 at the end of p+4), and the credit can be used again in
cycle p+6. While a port is held, up to 9 pairs are picked and not taken: 8 in the result
stage and one in the port registers. A pick in every cycle over the round trip of 6
cycles needs 6 credits. The other 2 cover two cycles of added latency on the result
path, such as a transport register added in placement. A core that takes fewer than two
forwards a cycle slows the dispatcher through the credits, and the forward-heavy run
records the rate reached.

Revision B
----------

Revision B is a metal-only respin that carries two changes. Each change uses at most 30
gates taken from spares. No instance is added, removed, moved or resized, and every layer
below V1 matches the base, as a layer XOR of the two GDS shows. Each change is proved
equivalent to the patched RTL by equivalence check and signed off again at the same
limits. Both revisions are delivered.

Change 1 follows a revision of the L2 protocol, in which a READ_SHARED that hits an
entry with the owner bit set clears that bit in the same update. In each
``filter_decode`` the D pin of the clear_owner register is taken from its tie-low cell
and driven by one spare AND gate, clear_owner = apply AND read_shared, so the flag is set
for every READ_SHARED without a parity error, local or remote. The register loads it at
the E3 edge together with the bank's request registers, and the bank applies it in E3
and writes the row at E4. READ_SHARED already holds its bank for two cycles in revision
A, so the pick loop is not touched.

Change 2 implements CONTROL[0] SINGLE_PICK, reset 0, which limits the dispatcher to one
snoop per cycle for debug. It uses one ``cfg_clk`` spare flop with its write-enable,
reset and read-back gates, and two ``core_clk`` spare flops with their reset gates as the
synchronizer. The second stage's inverted output takes ``second_pick_flag`` from its
tie-high cell, so the permit register holds 0 while the synchronized bit is 1, and the
bit reaches the pick three or four ``core_clk`` edges after it is written, as the first
edge may miss it. Both stages reset synchronously with the core reset, as ``srs_sync2``
does, and nothing but that reset gate lies between them. The spare flops hang on leaves
of the ungated ``core_clk`` and ``cfg_clk`` trees, because the placement stage connects
them to the clock nets before the trees are built. The cfg side reuses the nets of the
CONTROL write strobe, ``reg_ring_in[0]``, the cfg reset, the address 0x01 select and
the read data of bit 0, which synthesis does not keep by name. The ECO script
(``eco/revb.tcl``) finds each by its logic function from named registers and ports,
compares the function on all inputs of its cone up to 22 signals or on 16,384 random ones
above that, takes the matching net nearest the gate that uses it, and stops if that is
not one net. After the edits it compares every changed D input with the patched RTL in
the same way. The permit gates the
second pick at the loop's input, because gating lane 1's valid after the pick would still
advance the order position by two and lose a snoop. The pick loop itself does not change.
The base still holds it at least 100 ps inside the cycle, and a spare group sits inside
the dispatcher, next to the permit register.

The permit was first the tie-high net itself, read by the pick logic. A trial of change 2
on the routed layout of run 023 missed setup at the slow corner by 108.5 ps on 1,378
endpoints from the synchronizer's spare flop through the permit into the reorder buffers:
behind the tie's constant that logic had never been timed or sized (design review, row S6).
With the permit register the spare flop drives only that register's D pin.

The flag was first a tie-low net that reached the E3 registers of all eight banks as
logic. A trial of change 1 on the routed layout of run 022 missed setup at the slow corner
by 157 ps (lane 0) and 208 ps (lane 1) on that net's two buffer trees, because the timer
carries the tie's constant and never timed or repaired the logic behind it (design
review, row S5). With the register in ``filter_decode`` the spare gate and its short wire
end at one flop beside the decode, and the register's output is an ordinary timed net
into the banks that the base's own repair already closes. The placement stage fixes each lane's
register beside the driver of its ``apply`` net and puts a spare group at the same spot.
Placed by its loads alone the register stood about 95 um from the decode, and the tap of
change 1 then added enough wire to ``apply`` to cost the base's own paths through it up to
91 ps (run 024).

The kept-net check (``scripts/check_kept_nets.py``) reads the synthesized and the routed
netlist. It requires ``second_pick_flag`` to be driven by a tie-high cell and read by the
permit register, the register to stand and its output ``second_pick_permit`` to be read
by logic, the clear_owner flag of each lane to be driven by a tie-low cell and read by
the lane's clear_owner register, that register to stand and reach every bank's
clear_owner term within four gates (timing repair remaps the lane select in front of the
term), and each lane's ``apply`` and ``read_shared`` to stand, driven by
logic.

The ECO on run 025 uses 14 of the 1,548 spare gates and flops (``make revb-spares`` lists
each with its kind, clock and place):

========== ============================================================ ==========
change     spares                                                       groups
========== ============================================================ ==========
1          2 AND2x2                                                     41, 42
2          3 SDFHx1 (one on ``cfg_clk``, two on ``core_clk``), 2 INVx1, 2, 11, 20
           2 NOR2x1, 2 BUFx2, 1 AOI22x1, 1 AO21x1, 1 AND2x2
========== ============================================================ ==========

The SINGLE_PICK register and its logic sit in group 2 beside the register ring, and the
synchronizer in group 20 beside the permit register, about 150 um away. A spare BUFx2 in
group 11, the group nearest the middle, repeats SINGLE_PICK on the way, because the
register's output inverter alone gave 0.374 ns of slew at the synchronizer against the
0.32 ns limit (run 026). The ECO stage checks the slew, capacitance and fanout limits of
every net that it touches at both corners and stops on a fault.

Besides the spares, change 2 moves one input of the CONTROL read mux (an AO32 of the base)
onto the spare that forms the new read bit, and the three tie cells that the changes free
stay in place, each on a net of its own. 1,534 spares are left: 169 flops and 1,365
gates.

Speed grade srs_stop_1250
-------------------------

The speed grade ``srs_stop_1250`` runs ``core_clk`` at 1.25 GHz (800 ps). It carries revision
B's function, with both changes built from logic, and sits in revision A's outline with
revision A's pins, so sixteen grade stops abut on the ring as the released ones do. Every
other target of this specification holds for the grade, except the port budgets and the
macro power, which scale with the period:

.. list-table:: Targets that change at the grade
   :header-rows: 1
   :widths: 50 25 25

   * - target
     - 847 ps
     - 800 ps
   * - ``core_clk`` period
     - 847 ps
     - 800 ps
   * - ring ports, in and out
     - 380 ps
     - 359 ps
   * - cluster ports, in and out
     - 340 ps
     - 321 ps
   * - macro power, 256x256 and 64x64
     - 4.0 and 1.0 mW
     - 4.24 and 1.06 mW

The cluster budgets bind the functional mode. While the chains shift, the cluster ports keep
340 ps, the budget that the sign-off configuration gives every port in the shift mode.

Hop budget at 800 ps
~~~~~~~~~~~~~~~~~~~~

The link allowance stays 100 ps. The input half needs more than it gets at 847 ps relative to
the output half, because the injection decision and the lane select keep their logic depth
while the period shrinks, so the split moves towards the input half.

.. list-table:: Hop budget at 800 ps
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period less setup uncertainty, 800 - 25
     - 775
   * - link allowance L
     - 100
   * - both halves, 775 - 100
     - 675
   * - input half, injection decision and select
     - 370
   * - output half, hop register to port
     - 305
   * - ring port input delay, 775 - 370
     - 405
   * - ring port output delay, 775 - 305
     - 470

Both port delays are tighter than the 359 ps of the target table, as at 847 ps.

RTL of the grade
~~~~~~~~~~~~~~~~

The grade's RTL is revision B's, with three changes for timing applied after revision B's
patches. None of them moves a pipeline stage, the pick loop or a port's cycle behaviour, and
none adds a timing exception.

.. list-table:: Timing changes of the grade
   :header-rows: 1
   :widths: 25 75

   * - change
     - logic
   * - pop count last
     - The reorder buffer computes its read pointer, count and head-slot updates for each pop
       count (0, 1 or 2) from its registers, and the pop count from the pick selects among
       them. The hold request selects between two count thresholds by the write valid in the
       same way.
   * - strap lane flags
     - Each source's arrival-lane flags (``from_cw``, ``from_ccw``, ``from_own``) are
       registers loaded at every ``core_clk`` edge from ``stop_id``, as ``stop_id_core`` is,
       so the subtract and compare leave the write-data path. The strap is static while
       ``core_rst_n`` is high, so the flags hold the values that the compare gave.
   * - lane insert
     - Each ring lane makes the injection decision for its own hop registers from both
       lanes' inputs (``insert_armed``, ``other_valid``, ``other_source`` and the other
       lane's last source), in place of one decision shared by both lanes.

Cells and clock trees
~~~~~~~~~~~~~~~~~~~~~

Synthesis takes LVT before RVT, which gives LVT flops with 24 to 31 ps of setup in place of
42 ps. The clock trees are built from SLVT buffers, which shortens the insertion delay and
with it the share of the capture skew that the derates take. SLVT stays below 28% of the
instances without taps. Repair on the global routes keeps 15 ps of setup margin for what
detailed routing adds.
