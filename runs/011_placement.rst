Placement of the RTL of 17:57
=============================

The flow as it stands, from a clean build, on the RTL of 17:57.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        49,552
Registers                    9,860
Outline (die)                298.08 x 187.92 um
Utilization at floorplan     62.0%
Setup WNS (slow, ideal)      -44.9 ps
Setup TNS                    -11.5 ns
Hold WNS (fast, ideal)       -1.1 ps
Pick loop slack              +18.4 ps
Instances                    69,445
Spare cells                  1,517 (2.2%)
Farthest cell from a spare   29.4 um
Cell area                    9,077 um2
============================ ==========

The milestone asks for -42 ps; this run misses it by 2.9 ps, which is inside the spread of
runs 005 and 010. ``setup_families.txt``::

  from              to        ends   worst levels  path
  ring_cw_slot_in   source     124   -44.9     11  ring_cw_slot_in[71] -> source[14].buffer.macro_wrote
  ring_ccw_slot_in  ccw_lane   102   -39.3     18  ring_ccw_slot_in[65] -> ccw_lane.slot[42]
  ring_ccw_slot_in  cw_lane    101   -39.2     17  ring_ccw_slot_in[65] -> cw_lane.slot[4]
  stop_id_core      cw_lane      1   -37.2     19  stop_id_core[2] -> cw_lane.slot[70]
  ring_ccw_slot_in  source     128   -32.9     12  ring_ccw_slot_in[40] -> source[2].buffer.slot[0].value[67]
  ring_cw_notify_in order      374   -23.0     10  ring_cw_notify_in[28] -> order.next_value[8]
  dispatch          source       6   -11.2     25  dispatch.bank_alloc_open[4] -> source[0].buffer.read_pointer[5]

The worst path crosses from the west pin to the reorder buffer of source 14 at x = 196 um,
through the write enable of that buffer (valid, source match, lane)::

  port ring_cw_slot_in[71]                      0.0
  input1431/Y    BUFx6f                          2.3   91.8
  rebuffer9396/Y INVx6                          53.2   91.8
  rebuffer9397/Y INVx6                         104.4   91.5
  remap14607/Y   AND3x4                        137.8   93.7
  _085888_/Y     AND2x2                        196.1   98.5

The counter-clockwise slot reaches the inject decision at x = 140 um from the east pin and then
the clockwise hop register at x = 92 um. The hold bit of both outgoing slots (``slot[70]``)
follows the reorder buffers' free counts in the same cycle, through a full adder, 19 levels.
The pick loop closes with 18.4 ps, from ``dispatch.bank_alloc_open[4]`` to
``dispatch.second_stop[0]``.
