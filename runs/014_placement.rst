Placement of the RTL of 19:24
=============================

The flow with the changes of runs 012 and 013 (no swelling for routes, hop register block), from a
clean build, on the RTL as it stood at 19:18 (dispatcher and filter bank reworked after run 013).
A rebuild on the dispatcher of 19:24 gave the same figures to the picosecond.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        52,235
Registers                    10,373
Outline (die)                300.24 x 187.92 um
Utilization at floorplan     62.2%
Setup WNS (slow, ideal)      -66.0 ps
Setup TNS                    -8.8 ns
Hold WNS (fast, ideal)       -2.8 ps
Pick loop slack              +63.1 ps
Instances                    71,018
Spare cells                  1,558 (2.2%)
Farthest cell from a spare   29.2 um
Cell area                    9,349 um2
============================ ==========

The milestone asks for -42 ps, so this run misses it by 24 ps. The floorplan check passed at both
stages. The global router routes the placement with no overflow at 20% use of the tracks, with
7.9% of the die above what detailed routing can fill; the tightest spot (123%) lies at the
top edge of the south reorder row, below the hop block. Detailed routing, the equivalence
check and the early sign-off were not run on it.

Worst path of each start and end unit, with the distance from start to end and the length of the
path through its cells:

================ ================================= ===== ====== ======== ======
From             To                                Worst Levels Distance Length
================ ================================= ===== ====== ======== ======
ring_ccw_slot_in ccw_lane (slot)                   -66.0 15     146 um   180 um
ring_ccw_slot_in cw_lane (slot)                    -65.0 15     163 um   173 um
ring_cw_slot_in  ccw_lane (slot)                   -47.6 13     159 um   163 um
ring_cw_slot_in  cw_lane (slot)                    -46.6 13
stop_id_core     cw_lane (``slot[70]``)            -25.9 18     99 um    315 um
ring_ccw_slot_in inputs (``cluster_inject_ready``) -25.7 15     151 um   175 um
source           source (``write_pointer``)        -24.8 25     84 um    368 um
stop_id_core     ccw_lane (``slot[70]``)           -15.1 18
dispatch         source (``read_pointer``)         -11.2 22     144 um   281 um
stop_id_core     order (``own_hold_window``)       -10.4 18     118 um   289 um
ring_ccw_slot_in ``inject_fired``                  -3.9  13     152 um   167 um
bank             bank                              -1.6  12
================ ================================= ===== ====== ======== ======

The ring outputs leave the hop block with 57 to 69 ps to spare.

The ring input paths now run close to straight, and their wire and repeaters (87 ps on the worst)
are near what the best wires would take for the distance (49 to 55 ps). The rest is logic, 300 ps
over 12 cells: the last-receiver compare at the pin (three cells), slot free and the injection
decision at the block (two or three), one select buffer, and a multiplexer of two or three complex
cells (``AO332x2`` or ``OA332x1``, then ``AO21``, about 90 ps). Synthesis folded the inject
queue's read selection (``inputs.inject_read``, ``inject_fired``, the four ``inject_value``
entries) into the hop multiplexer, so the late select enters a slow complex gate instead of a
plain two-input select.

The hold bit of both outgoing slots (``slot[70]``) still follows the reorder buffers' fill in
the same cycle. The path starts at the strap register in the south, goes through the lane choice
of every source (``from_cw``, ``from_ccw``), the write count, the compare with 58 and the OR of 16
hold requests.
