Placement of the RTL of 17:06
=============================

The flow of run 004 with the spares on the supply and at 2.5%, on the RTL whose dispatcher was
reworked at 17:06. Synthesis gave 50,357 cells (9,714 registers).

============================ ==========
Figure                       Value
============================ ==========
Setup WNS (slow, ideal)      -144.2 ps
Setup TNS                    -75.1 ns
Hold WNS (fast, ideal)       +1.4 ps
Pick loop slack              +15.5 ps
Instances                    69,270
Spare cells                  1,517 (2.2%)
Farthest cell from a spare   29.2 um
Cell area                    9,002 um2
============================ ==========

The pick loop is taken as the 75 dispatcher flops whose next state depends on their own value
in the same cycle (``loaded``, ``first_stop``, ``first_left``, ``second_stop``, ``second_slot``,
``second_valid``, ``bank_busy``, ``credits``, ``lane0_valid`` and the initialization state).

The worst path of each start and end unit (slack, cell levels):

========================================= ======== ====== ===================================================
Start to end                              Worst    Levels Worst path
========================================= ======== ====== ===================================================
ring_ccw_slot_in to cw_lane               -144.2   16     ``ring_ccw_slot_in[65]`` to ``cw_lane.notify[22]``
ring_ccw_slot_in to ccw_lane              -138.8   16     ``ring_ccw_slot_in[65]`` to ``ccw_lane.notify[14]``
ring_ccw_slot_in to reorder buffers       -135.7   17     ``ring_ccw_slot_in[67]`` to ``source[4].buffer.hold_request``
ring_ccw_slot_in to cluster_in            -124.2   20     ``ring_ccw_slot_in[65]`` to ``inputs.inject_count[2]``
ring_cw_slot_in to cw_lane                -112.3   18     ``ring_cw_slot_in[67]`` to ``cw_lane.notify[0]``
ring_cw_slot_in to reorder buffers        -109.7   11     ``ring_cw_slot_in[43]`` to ``source[12].buffer.slot[0].value[68]``
dispatcher to reorder buffers             -107.7   27     ``dispatch.victim_room[14]`` to ``source[12].buffer.hold_request``
cluster_in to reorder buffers             -92.7    29     ``inputs.entry[0].evict_value[1]`` to ``source[5].buffer.hold_request``
ring_cw_notify_in to window order         -92.1    15     ``ring_cw_notify_in[2]`` to ``order.entry[0].value[8]``
cluster_out internal                      -46.1    20     ``outputs.entry[4].items[0]`` to ``outputs.core[0].port_data[26]``
========================================= ======== ====== ===================================================

The ring paths start at the source field of an incoming slot (bits 68:65). The last-receiver
compare of both lanes makes ``slot_free``, which with the inject permit makes ``inject_fire``;
that selects the insert slot in both hop registers (144 multiplexers), the own notification
count, the write of the own reorder buffer and the pop of the inject queue. The counter-clockwise
slot enters at the east pin, reaches the inject decision at x = 135 um and returns to the
clockwise hop registers at x = 240 um::

  port ring_ccw_slot_in[65]        at 298.0 89.5
  input1328/Y  BUFx6f              at 295.3 89.4
  remap15263/Y NAND2x2             at 134.6 90.5
  cw_lane.notify[22]$_SDFF_PP0_/D  at 240.3 89.1

The reorder buffer paths end at ``hold_request``, which counts the pops of the same cycle, so
the pick and the victim-room state reach 16 buffers through the pop counts. These are paths of
the RTL; the constraints stay as they are.
