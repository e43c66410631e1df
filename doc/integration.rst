=================================
Snoop ring stop integration notes
=================================

The chip places the stop 16 times from one netlist, one per cluster, and joins the
copies into a bidirectional ring. The chip supplies the clocks, the resets and each stop's
number, connects the cluster ports to the cores and the response network, and runs the
master of the register ring. Ports and formats are given in "Snoop ring stop interface".

Ring abutment
-------------

Stop k drives stop k+1 (modulo 16) clockwise and stop k+1 drives stop k
counter-clockwise:

* ``ring_cw_slot_out`` and ``ring_cw_notify_out`` of stop k go to ``ring_cw_slot_in``
  and ``ring_cw_notify_in`` of stop k+1,
* ``ring_ccw_slot_out`` and ``ring_ccw_notify_out`` of stop k+1 go to
  ``ring_ccw_slot_in`` and ``ring_ccw_notify_in`` of stop k.

The clockwise ports are on the west (in) and east (out) edges, so stops placed side by
side abut. A link is wire and buffers only. A register on a link would break the
one-cycle hop on which delivery and the window order depend.

The block keeps a link allowance of 100 ps. On every link, turns of the ring included,
the link delay plus the clock skew between the hop registers of the two stops must stay
within 100 ps. The block's ring inputs are constrained at 411 ps and its outputs at 511 ps,
which leaves 411 ps for the input half of a hop inside a stop, 311 ps for the output half
and 100 ps for the link within the 822 ps of a hop. The input half holds the injection
decision, while the output half is the hop register's wire to the port. The flat timing of two abutted stops is the check of the hop (``make two-stop``). Two
copies of the routed stop, each with its own extracted wires, are joined through link cells
that carry the allowance: setup is timed with 60 ps of link delay and 40 ps of skew either
way, hold with no link delay and the whole 100 ps as skew either way. In run 031 the worst
hop keeps +122.5 ps of setup at the slow corner and +16.0 ps of hold at the fast corner on
revision A, and +122.4 ps and +16.0 ps on revision B (``make two-stop-b``).

Stop numbers
------------

``stop_id`` is a strap. Stop k gets the number k, so the clockwise neighbour of stop k
has the number k+1 modulo 16, and the 16 numbers are all different. The strap must be
constant whenever either domain is out of reset, so it may change only while both
domains are in reset: from the start of the later of the two internal resets ("Snoop ring
stop interface", section "Reset at the ports") until the first of ``core_rst_n`` and
``cfg_rst_n`` rises. The STOP_ID register and the register ring's packet match read the
strap pins directly, without a synchronizer, and a ``core_clk`` register takes the strap
at every edge.

Clocks and resets
-----------------

``core_clk`` (847 ps) reaches all 16 stops, and its skew between neighbours counts in
the link allowance. ``cfg_clk`` (5 ns) is asynchronous to it.

``core_rst_n`` is active low and synchronous to ``core_clk``. The chip asserts it at all
16 stops together and releases it in the same cycle at all of them, so that every stop
samples the release at the same edge and starts window 0 in the same cycle. A core reset
at fewer than 16 stops is not allowed. After the release each stop writes zero to every
row of its filter in 256 cycles, and the cluster ports take no request or report until
that is done.

Each reset passes two flops inside the block. A domain is in reset from the edge after
the first edge that samples its port low until the edge after the first edge that
samples it high, so a port low at n edges gives n cycles of reset. Its valid and ready
outputs fall in the cycle after the first of these edges. In the two cycles before, the
stop still takes requests and reports, and these are lost with the reset. The cluster
must count a transfer in those cycles as lost.

``cfg_rst_n`` is active low and synchronous to ``cfg_clk``, and it may be applied at one
stop alone. While it is asserted at a stop, every register ring packet that passes that
stop is lost.

At power-up, ``cfg_rst_n`` must have been asserted for at least two ``cfg_clk`` edges
before the filter initialization ends, 256 cycles after the core reset is released. In
revision B the CONTROL register's SINGLE_PICK bit otherwise has no known value when the
dispatcher makes its first pick. Either value is a legal mode, but a four-state
simulation shows it unknown.

Cluster and register ring budgets
---------------------------------

The cluster ports are constrained at 340 ps in and out on ``core_clk``, the register
ring ports at 2.5 ns in and out on ``cfg_clk``. The budgets count from the mean clock
arrival at the port registers of the block, and the chip side of each path must fit in
them.
Every output of the block comes from a register. The valid and ready outputs pass a gate
with the internal reset, which is itself a register.

Register ring master
--------------------

The master is one node of the register ring. Its output drives ``reg_ring_in`` of one
stop, and ``reg_ring_out`` of the stop before it drives the master's input. The master
keeps these rules:

* A packet is three flits in consecutive cycles with valid high: a header (bit 7 = 0 for
  a request, bit 6 = 1 for a write, bits 5:4 = 0, bits 3:0 the target stop), the register
  address and the data, any value for a read.
* At least one cycle with valid low separates two packets.
* The answer returns as a packet with header bit 7 set, the same address and the
  register's value, after the write for a write. Answers return in the order of the
  requests.
* A run of fewer than three flits is a fragment of a lost packet and is discarded.
* A packet that has not returned within one trip round the ring, one ``cfg_clk`` cycle
  per stop plus the master's own delay, is lost. A lost write may have taken effect, so
  the master reads the register back before writing it again.
* A counter snapshot is a write to SNAPSHOT, reads of STATUS until bit 0 is 0, and reads
  of the snapshot bytes. SNAPSHOT is written only while STATUS[0] is 0, because the stop
  ignores a write while a snapshot is busy. A snapshot that overlaps a core reset
  completes after it, and its values are undefined.

Supply
------

VDD and VSS are pins on M7, the top layer of the grid in the block, and the chip grid
connects to them from above. The static drop in the block, at most 3% per rail, is
counted from these pins. The drop in the chip up to the pins adds to it, so the chip
budget must leave these 3% to the block.

The block is 300.24 x 187.92 um, the outline of the frozen RTL, which the floorplan stage
places from fixed figures. It leaves a keep-out of 50 x 40 um on its south edge,
its west side one third of the block width from the south-west corner, for one of the
chip process and thermal monitors. In block coordinates it spans x = 100.06 to 150.12 um
and y = 0 to 40 um. The block has no cells and no M1 to M5 routing there. Its M6 and M7
straps and wires cross it.

Scan
----

The block has 16 scan chains, chains 0 to 14 on ``core_clk`` and chain 15 on
``cfg_clk``. The chip must

* hold ``scan_en`` at 0 in function mode, because it also opens every clock gate,
* drive every ``scan_in`` bit, from its own chains or tied,
* connect ``scan_out`` to its own chains or leave it open,
* shift with both clocks at 100 MHz on their own pins.

ASAP7 scan flops have only a QN output, so the chains invert. Patterns must be made from
the netlist of the block.

The chains are stitched by location after the first global placement. In the routed stop
(run 025) chains 0 to 14 hold 702 to 705 flops each and chain 15 holds 130.

Revision B
----------

Revision B is a metal-only respin of the same layout with two changes, wired from spare
cells. No instance is added, removed, moved or resized, every layer below V1 equals
revision A's, and the ports, pins and outline are unchanged, so the chip places it exactly
as revision A.

* Change 1: a READ_SHARED snoop that hits an entry with the owner bit set clears that bit
  in the same update, and keeps the presence bits. In revision A the owner bit stays set.
* Change 2: CONTROL[0] (address 0x01) is SINGLE_PICK. It reads 0 after every ``cfg_clk``
  reset. While it is 1 the dispatcher issues at most one snoop per cycle, in global order,
  and loses none. It reaches ``core_clk`` through a two-flop synchronizer and the permit
  register, so it takes effect three or four ``core_clk`` edges after the write. In
  revision A the bit reads 0 and ignores writes.

SINGLE_PICK is set by a register ring write to address 0x01 with data 0x03 (bit 1 is
COUNT_ENABLE, which is 1 after reset and should normally be kept) and cleared by a write
of 0x02. A read of 0x01 returns both bits. Throughput with SINGLE_PICK set is at most one
snoop per cycle, half of the normal rate, so the bit is for debug only.

``make compare-views`` compares the two revisions' views at the pins (on the layout of
run 025 and its revision B ECO with the SINGLE_PICK repeater, run 027). The abstracts have the same size and the same 865 pins,
directions and pin shapes. Only obstruction rectangles on M3 to M7 differ, 9 to 28 a layer,
where the ECO's wires run. The timing models have the same pins and arcs. Most table values
move by about 0.01 ps, from the extraction of the rerouted wires. More than 1 ps changes
only at the register ring inputs ``reg_ring_in[2:0]`` and ``reg_ring_in_valid``, the
``cfg_clk`` minimum period, ``stop_id[0]``, three ``ring_cw_slot_in`` setup constraints and
two ring slot outputs. The largest change is the setup constraint of ``reg_ring_in[0]``,
91.2 ps at the slow corner and 44.3 ps at the fast corner, because that input now also
feeds the SINGLE_PICK register. The chip must time revision B with its own models.

Hand-off views
--------------

``make views`` writes the views of the routed stop to ``build/views`` and those of
revision B to ``build/views_b``. ``make check-views`` and ``make check-views-b`` compare
their pins, size and clocks with the routed netlist, the DEF and the constraints, and
``make compare-views`` compares the two revisions at the pins.

=============================== ===========================================================
File                            Contents
=============================== ===========================================================
``srs_stop.gds``                layout, with the kit's cells merged; the two memory macros
                                are empty cells of their own names, so the chip's merge must
                                bring their layouts
``srs_stop.lef``                abstract: signal pins on M4 and M5, VDD and VSS on the M7
                                straps, and the drawn shapes of each layer as obstructions,
                                so that the keep-out stays open below M6
``srs_stop.v``                  routed netlist, with the clock trees, scan chains, taps and
                                fillers
``srs_stop.spef``               parasitics extracted from the routed layout
``srs_stop_func.sdc``,          constraints of each mode as the timer reads them, with the
``srs_stop_shift.sdc``          port budgets written out against a register's clock pin
``srs_stop_func_slow.lib``,     timing models of each mode at the slow (SS) and fast (FF)
``srs_stop_func_fast.lib``,     corners, in ps and fF
``srs_stop_shift_slow.lib``,
``srs_stop_shift_fast.lib``
``signoff_excerpts.txt``        the verdict of each sign-off check with any failed item,
                                the figures, and the worst setup and hold path of each mode,
                                from that revision's run of ``make signoff``
``layer_comparison.txt``        revision B only: the comparison of every layer below V1
                                and of every placement with revision A (``make revb-layers``)
``spares.txt``                  revision B only: the spares that each change uses and those
                                left, by kind, clock and place (``make revb-spares``)
=============================== ===========================================================

The last three files come from the sign-off runs, so ``make signoff`` writes them into the
folders after ``make views`` has written the rest.

Each timing model is written in a session that loads only its own corner, because with both
loaded the fast model takes the slow clock-to-output delays and hides hold misses at the
chip level. The models are written from the constraints without ``set_driving_cell``, so
that the arcs from the clock ports do not contain the driver's delay. The writer leaves out
exceptions given with ``-through`` or ``-to``, so a model can be tighter than the block's own
timing on the strap and reset paths. The memory macros have typical views only, so every
figure through them is an estimate with a 10% derate. The ring hop between two stops is
timed flat from the netlist and SPEF (``make two-stop``), not from the models.

Speed grade srs_stop_1250
-------------------------

The grade takes the same place in the chip floorplan as revision A: the same outline,
keep-out and pins, shape for shape, so sixteen grade stops abut on the ring as before. Its
function is revision B's, with CONTROL[0] SINGLE_PICK and the clear-owner update of
READ_SHARED, so the register ring sees the same registers as on revision B. It is a layout
of its own, and the chip must time it with its own models.

.. list-table:: What changes for the chip at the grade
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revision A and B
     - grade
   * - ``core_clk`` period
     - 847 ps
     - 800 ps, 25 ps setup uncertainty as before
   * - ring port constraints
     - 411 ps in, 511 ps out
     - 405 ps in, 470 ps out, with the same 100 ps link allowance
   * - cluster port budgets
     - 340 ps in and out
     - 321 ps in and out in the functional mode, 340 ps while shifting
   * - ``cfg_clk`` and register ring
     - 5 ns, 2.5 ns budgets
     - unchanged
   * - clock insertion delay, ``core_clk``, slow corner
     - 352.4 to 403.3 ps
     - 275.3 to 307.8 ps, because the tree is built from SLVT buffers
   * - power, typical corner, workload
     - 205.7 mW
     - 218.8 mW, 188.6 mW of it in the macros
   * - static IR drop
     - 2.54%
     - 2.69% of the 3% limit

The ring output half of a hop is shorter at the grade (305 ps from the hop register to the
port), so a link between two grade stops must fit in the same 100 ps as before.

``make layout-views-1250`` writes the grade's views to ``build/srs_stop_1250/views``, with
the same files as revision A's, and ``make signoff-1250`` adds its sign-off excerpts and ``compare_views.txt``. The comparison
with revision A's views finds the same 865 pins, directions and shapes, and the same 1,732
arcs in every model. The timing values differ, and 1,157 of the 3,480 tables of the slow model
have another load index, because the grade's output drivers are other cells. The
largest change in a table of the same index is at ``ring_ccw_slot_out[24]``, whose fall
transition at the largest load of the table drops from 1,013.1 ps to 280.2 ps at the slow
corner, because the grade drives that port with a stronger cell.
