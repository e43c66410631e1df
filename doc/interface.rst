==========================
Snoop ring stop interface
==========================

The stop has two ring directions to its neighbours, cluster ports to the four cores and
the response network of its cluster, a node of the register ring, and clock, reset, strap
and scan pins. All ports except the register ring and scan belong to ``core_clk``.
How the stop works is given in "Snoop ring stop specification", and what the chip must
provide in "Snoop ring stop integration notes".

Ports
-----

The budget is the input or output delay against which the block is constrained, counted
from the mean clock arrival at its port registers. The chip's side of each path must fit
in it.

.. list-table:: Ring ports, ``core_clk``, cw in on the west and out on the east, ccw the reverse
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - name
     - width
     - dir
     - budget
     - meaning
   * - ``ring_cw_slot_in``
     - 72
     - in
     - 411 ps
     - clockwise slot from the stop before
   * - ``ring_cw_slot_out``
     - 72
     - out
     - 511 ps
     - clockwise slot to the stop after, from the hop register
   * - ``ring_ccw_slot_in``
     - 72
     - in
     - 411 ps
     - counter-clockwise slot from the stop after
   * - ``ring_ccw_slot_out``
     - 72
     - out
     - 511 ps
     - counter-clockwise slot to the stop before, from the hop register
   * - ``ring_cw_notify_in``
     - 32
     - in
     - 411 ps
     - clockwise notification vector
   * - ``ring_cw_notify_out``
     - 32
     - out
     - 511 ps
     - clockwise notification vector, from the hop register
   * - ``ring_ccw_notify_in``
     - 32
     - in
     - 411 ps
     - counter-clockwise notification vector
   * - ``ring_ccw_notify_out``
     - 32
     - out
     - 511 ps
     - counter-clockwise notification vector, from the hop register

.. list-table:: Cluster ports, ``core_clk``, north edge
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - name
     - width
     - dir
     - budget
     - meaning
   * - ``cluster_snoopN_valid``
     - 1
     - out
     - 340 ps
     - a snoop for core N (N = 0 to 3) is offered
   * - ``cluster_snoopN_ready``
     - 1
     - in
     - 340 ps
     - core N takes it
   * - ``cluster_snoopN_data``
     - 64
     - out
     - 340 ps
     - forwarded snoop or BACK_INVALIDATE
   * - ``cluster_inject_valid``
     - 1
     - in
     - 340 ps
     - the cluster offers a request
   * - ``cluster_inject_ready``
     - 1
     - out
     - 340 ps
     - the inject queue has room, initialization is done, reset is released
   * - ``cluster_inject_data``
     - 64
     - in
     - 340 ps
     - snoop to inject
   * - ``cluster_evict_valid``
     - 1
     - in
     - 340 ps
     - the cluster offers an eviction report
   * - ``cluster_evict_ready``
     - 1
     - out
     - 340 ps
     - the eviction queue has room, initialization is done, reset is released
   * - ``cluster_evict_data``
     - 40
     - in
     - 340 ps
     - eviction report
   * - ``cluster_decision_valid``
     - 1
     - out
     - 340 ps
     - a decision pair is offered
   * - ``cluster_decision_ready``
     - 1
     - in
     - 340 ps
     - the response network takes it
   * - ``cluster_decision_data``
     - 16
     - out
     - 340 ps
     - lane 0 field in bits 7:0, lane 1 field in bits 15:8

.. list-table:: Register ring, ``cfg_clk``, south edge
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - name
     - width
     - dir
     - budget
     - meaning
   * - ``reg_ring_in``
     - 8
     - in
     - 2.5 ns
     - flit from the previous node
   * - ``reg_ring_in_valid``
     - 1
     - in
     - 2.5 ns
     - ``reg_ring_in`` holds a flit
   * - ``reg_ring_out``
     - 8
     - out
     - 2.5 ns
     - flit to the next node
   * - ``reg_ring_out_valid``
     - 1
     - out
     - 2.5 ns
     - ``reg_ring_out`` holds a flit

.. list-table:: Clocks, resets, strap and scan, south edge
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - 847 ps in function mode, 10 ns in shift mode
   * - ``cfg_clk``
     - 1
     - in
     -
     - 5 ns in function mode, 10 ns in shift mode, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - core domain reset, active low, synchronous
   * - ``cfg_rst_n``
     - 1
     - in
     - ``cfg_clk``
     - register ring reset, active low, synchronous
   * - ``stop_id``
     - 4
     - in
     - strap
     - this stop's number, constant whenever either domain is out of reset
   * - ``scan_en``
     - 1
     - in
     - static
     - 0 in function mode, 1 to shift. It also opens every clock gate.
   * - ``scan_in``
     - 16
     - in
     - shift
     - chain inputs, chain 15 on ``cfg_clk``, chains 0 to 14 on ``core_clk``
   * - ``scan_out``
     - 16
     - out
     - shift
     - chain outputs

.. note:: The budgets of the resets, the strap and the scan ports are entered here from
   the function and shift mode constraints.

Formats
-------

Ring slot
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 71
     - valid
   * - 70
     - hold, merged over the window
   * - 69
     - reserve, merged over the window
   * - 68:65
     - source stop, the ``stop_id`` of the injecting stop
   * - 64
     - reserved, 0 at injection and forwarded unchanged
   * - 63:0
     - snoop

A slot with valid 0 still carries the merged hold and reserve bits. A stop that is the
last receiver clears valid and passes bits 68:0 unchanged.

Notification vector
~~~~~~~~~~~~~~~~~~~

Bits 2i+1:2i hold the count of stop i, 0 to 3, for the window. The merge is given in
"Snoop ring stop specification", section "Notification and window order".

Snoop
~~~~~

The same format is used on the ring, on ``cluster_inject_data`` and on
``cluster_snoopN_data``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 63
     - parity, set so that the XOR of bits 63:0 is 0
   * - 62:47
     - transaction ID
   * - 46:45
     - requester core, 0 to 3
   * - 44:41
     - requester stop. The cluster writes its own stop number, and the stop does not
       check it.
   * - 40:37
     - opcode, listed in "Snoop ring stop specification", section "Function"
   * - 36:0
     - line address of a 64-byte line

A BACK_INVALIDATE sent on ``cluster_snoopN_data`` has the victim's line, opcode 15, the
stop's ``stop_id`` as requester stop, requester core 0, transaction ID 0 and valid parity.
An injected opcode 15 is handled as READ_ONCE. The cluster must not inject opcode 15.
An injected snoop with bad parity is carried and ordered like any other and gives a
parity error at each stop.

Eviction report
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 36:0
     - line address
   * - 38:37
     - core that dropped the line
   * - 39
     - mark. 1 acknowledges a BACK_INVALIDATE and is sent once for every
       BACK_INVALIDATE the core receives, whether or not it still held the line. 0 reports
       a line that the core dropped on its own.

Decision field
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 7
     - valid
   * - 6
     - parity error. When set, bit 7 is set and bits 5:0 are 0.
   * - 5:2
     - forward mask, bit 2+i for core i
   * - 1
     - owned, a hit owner was found and the forward mask is nonzero
   * - 0
     - shared. For the read class, the line's presence in the set after the update is
       nonzero, taken without the bit of the requester core (snoop bits 46:45) when the
       snoop is local. For a remote snoop every holding core counts. 0 for the write
       class.

``cluster_decision_data`` carries the two lane fields of one dispatch pair, lane 0 (the
earlier) in bits 7:0 and lane 1 in bits 15:8. Lane 0 is valid in every transfer, and lane
1 may be invalid. Taken lane 0 before lane 1, the valid fields come in global order, one
per snoop, for local and remote snoops alike. How they are paired depends on bank and
credit stalls and is not part of the interface. The forward and hit rules are given in
"Snoop ring stop specification", section "Filter".

Register ring flits
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - flit
     - content
   * - 0, header
     - [7] response, [6] write, [5:4] 0, [3:0] target stop
   * - 1
     - register address
   * - 2
     - data. For a request, the write data (any value for a read). For a response, the
       register's value, after the write for a write.

Valid and ready
---------------

* A transfer happens at a rising edge of ``core_clk`` at which valid and ready are both 1.
* All outputs come from registers, and no input reaches an output in the same cycle.
  The valid and ready outputs pass a gate with the internal reset, which is a register
  too.
* Once the stop raises a valid, it keeps valid at 1 and the data stable until the
  transfer. The cluster must do the same on ``cluster_inject`` and ``cluster_evict``.
* The stop's ready outputs do not wait for valid. They fall only at a transfer that
  fills the queue or when the core domain enters reset. They rise after a core reset only
  once filter initialization is done.
* The cluster's ready inputs may change in any cycle.
* The order between different ports is free. Within ``cluster_snoopN`` and
  ``cluster_decision`` it is the global order.
* ``cluster_snoopN_data`` carries, in global order, the snoops whose forward mask has bit
  N, each followed by the BACK_INVALIDATE that it caused for core N, if any.
* A ready held low backs up through the result buffering and the dispatcher into the
  reorder buffers and, through hold, stops injection on the whole ring. No snoop is lost.

Registers
---------

Registers are addressed by the 8-bit address of flit 1. Unlisted addresses read 0 and
ignore writes, and so do the bits not listed below.

.. list-table::
   :header-rows: 1
   :widths: 11 15 8 10 56

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x00
     - STOP_ID
     - RO
     - ``stop_id``
     - [3:0] ``stop_id``, read from the strap pins directly, [7:4] 0
   * - 0x01
     - CONTROL
     - RW
     - 0x02
     - [0] SINGLE_PICK. In revision A it reads 0 and ignores writes. In revision B it is
       read and write, reset 0, and while it is 1, once it has passed its two-flop
       synchronizer into ``core_clk`` and the permit register (three or four
       ``core_clk`` edges after the write), the dispatcher takes one snoop per cycle.
       [1] COUNT_ENABLE, the counters count while it is 1.
       [7:2] read 0.
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] snapshot busy, 1 from a write to SNAPSHOT until the shadow registers are
       loaded. [1] filter initialization done, synchronized from ``core_clk``.
   * - 0x03
     - SNAPSHOT
     - WO
     -
     - A write of any value starts a counter snapshot. A write while STATUS[0] is 1 is
       ignored. Reads 0.
   * - 0x04 to 0x07
     - SNOOPS
     - RO
     - 0
     - snapshot of the count of dispatched snoops (valid lane fields), 32 bits, wrapping,
       byte 0 at 0x04
   * - 0x08 to 0x0B
     - FORWARDS
     - RO
     - 0
     - snapshot of the count of lookups with a nonzero forward mask, 32 bits, wrapping,
       byte 0 at 0x08
   * - 0x0C to 0x0D
     - PARITY_ERRORS
     - RO
     - 0
     - snapshot of the count of parity errors, 16 bits, saturating, byte 0 at 0x0C
   * - 0x0E to 0x0F
     - HOLD_WINDOWS
     - RO
     - 0
     - snapshot of the count of window closes that saw hold, 16 bits, saturating, byte 0
       at 0x0E

The reset column gives the value after a cfg reset. The counters behind the snapshot
registers are in ``core_clk``. A core reset clears them, and they count while the
synchronized COUNT_ENABLE is 1. SNOOPS, FORWARDS and PARITY_ERRORS count a pair's lane
fields at its E6 edge ("Snoop ring stop specification", section "Pipeline and latency"),
0 to 2 a cycle, whether or not the decision port takes them, and HOLD_WINDOWS counts a
close that saw hold at the edge after the close.

A snapshot copies all four counters at one ``core_clk`` edge between the write and the
fall of STATUS[0], so a testbench compares exact counts once traffic has stopped. Write
SNAPSHOT only while STATUS[0] is 0. Read while STATUS[0] is 1, a snapshot register gives
its previous value. The STOP_ID read is a static crossing, because the strap is constant
whenever either domain is out of reset.

Register ring packets
---------------------

* A packet is three flits in consecutive cycles with ``reg_ring_in_valid`` high, and
  packets are separated by at least one cycle with valid low.
* The stop takes the first valid flit after a cycle with valid low, or after its reset
  ends, as a header.
* Each flit leaves on ``reg_ring_out`` one cycle after it arrives.
* A request (header bit 7 = 0) whose target equals ``stop_id`` is answered in place. The
  header leaves with bit 7 set and bits 6:0 unchanged, flit 1 leaves unchanged and flit 2
  carries the register's value. A write takes effect at the edge that takes flit 2. The
  answer to a write carries the value after the write.
* Other packets and all responses pass unchanged.
* A run of fewer than three flits writes nothing. It is forwarded as far as it goes, with
  its header answered in place if it is a request for this stop, and the flits already
  forwarded stay forwarded.

Reset at the ports
------------------

Each reset port passes two flops before it acts. A domain is in reset from the edge
after the first edge of its clock that samples its port low until the edge after the
first edge that samples it high, so a port low at n edges gives n cycles of reset. The
valid and ready outputs of the domain are gated by the internal reset, so they are 0
from the first cycle of the internal reset, and none of its ports accepts a transfer
then. The ring outputs are zero from the edge after. In the two cycles between the fall
of the reset port and the start of the internal reset the domain runs on, and a transfer
it accepts in them is lost with the reset. The first cycle out of reset is the one
between edges t0+1 and t0+2, where t0 is the first edge of the domain's clock that
samples its reset port high.

The table gives the ports while the internal reset is active and after its release.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - ports
     - core domain in reset
     - after the core release
     - cfg domain in reset
   * - ``ring_*_out``
     - all 0 from the second cycle of the internal reset, empty slots and zero vectors
     - window 0 starts in the first cycle. Slots are forwarded and notifications merged
       from then on, and injection waits for initialization.
     - unaffected
   * - ``ring_*_in``
     - ignored
     - sampled from edge t0+2
     - unaffected
   * - ``cluster_inject_ready``, ``cluster_evict_ready``
     - 0
     - 0 until filter initialization is done, at least 256 cycles
     - unaffected
   * - ``cluster_snoopN_valid``, ``cluster_decision_valid``
     - 0 from the first cycle of the internal reset, queued results dropped
     - 0 until the first lookups reach the ports
     - unaffected
   * - ``reg_ring_out_valid``
     - unaffected
     - unaffected
     - 0 from the first cycle of the internal reset, incoming flits dropped
   * - registers
     - counters cleared. STATUS[1] reads 0 once the reset has crossed.
     - STATUS[1] rises when initialization is done. SINGLE_PICK and COUNT_ENABLE are
       taken again two cycles after the release.
     - CONTROL 0x02, shadow registers 0, STATUS[0] 0. Counting goes on, because
       COUNT_ENABLE is 1 at reset.

The first flit that a stop takes after a cfg reset is the one present in the first cycle
out of reset, and it is treated as a header.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two snoops for the same line in one dispatch pair
     - Cannot happen. Both map to one bank, and B is only picked with A on another bank.
       B is picked at the earliest two cycles after A if A holds its bank two cycles, and
       one cycle after otherwise, so its read follows A's write. B's decision and
       forwards reflect A's update and any victim that A moved. The same holds for any
       two snoops on one bank.
   * - an eviction report against a later request of the same core for the line
     - A request that reaches the head of the inject queue while a report with the same
       core and line is queued waits until the report is issued. The report is applied
       two cycles after issue, before the request's lookup, so a presence set by the
       request stays set. For a request injected at or before the edge that accepts the
       report, the order is free. The cluster must have the report accepted no later than
       the edge that accepts the request.
   * - a back-invalidation against a later snoop of the victim
     - The victim entry matches every later lookup of the line until each holder's
       marked report has been applied. The later snoop is forwarded to the cores left in
       the entry, for the write class always and for the read class when the victim (or
       a set entry) is owned. Each holder receives the BACK_INVALIDATE on its port before
       that snoop. Whether a snoop dispatched within 48 cycles after a holder's marked
       report is accepted still reaches that holder is free.
   * - two lanes forwarding to one core, with back-invalidations in the same stream
     - Core N receives, one per transfer, lane 0's snoop, the BACK_INVALIDATE that lane
       0 caused for core N, lane 1's snoop and the BACK_INVALIDATE that lane 1 caused for
       core N, each only if present. A BACK_INVALIDATE stands at its allocating snoop's
       place even when that snoop is not forwarded to core N. A slow core port holds the
       decisions back only once the result credits run out.
   * - an eviction and the dispatcher on one bank
     - A non-urgent eviction is issued only when its bank is not busy, neither
       candidate snoop of the pick wants that bank and the dispatcher is not loading an
       order entry. It holds the bank's issue slot for two cycles. Counting its cycles
       at the head of the queue from 0, from cycle 8 it is urgent and closes its bank to
       snoops until it is issued, at the latest in cycle 9. A report is applied within 48 cycles of its acceptance. For an unmarked report and a snoop of another core for the same line
       dispatched in that interval, the order is free, and the decision may show the
       reporting core present or not.
   * - a parity error
     - The decision field is 0xC0 at the snoop's place in the global order. There is no
       forward, no update and no allocation. The snoop takes its bank slot as its bits
       say, and the other lane of the pair is unaffected. SNOOPS and PARITY_ERRORS count
       it.
   * - a marked acknowledgment against a new entry for the same line
     - The report clears the core's bit in the lowest-numbered matching victim entry that
       has it set, and the new set entry keeps its presence. While both match, lookups
       forward to the union of their presence bits. A marked report that matches no
       victim entry changes nothing.
   * - a snapshot during a core reset
     - STATUS[0] stays 1 through the reset and the snapshot completes after the release.
       Its shadow values are not defined, because the counters are cleared while the
       handshake is open. A later snapshot reads the counters counted from the release.
   * - a register ring packet cut by a cfg reset
     - The packet is lost and the master times out. The stop in reset forwards nothing,
       and a fragment of one or two flits that leaves it or reaches it after the reset
       ends writes nothing. A write answered by a stop before the cut, with its response
       cut further on, has taken effect.
