First placement
===============

The first run through floorplan, scan swap, power grid and placement on the RTL of run 001.

The outline came out at 298.08 x 187.92 um (core 293.76 x 183.60 um, 1.60:1), with the cells
and macros at 61.7% of the core. All 9,681 flops were swapped to scan flops, 16 chains were
stitched (15 of 647 or 648 core_clk flops, one of 130 cfg_clk flops), and 1,189 spare cells were
placed in 41 groups, the farthest cell 29.1 um from a group.

============================ ==========
Figure                       Value
============================ ==========
Setup WNS (slow, ideal)      -137.3 ps
Setup TNS                    -257.8 ns
Hold WNS (fast, ideal)       +1.8 ps
Pick loop slack              -104.6 ps
Instances                    68,555
Cell area                    8,875 um2
============================ ==========

The failing endpoints group by start and end unit as follows (count, worst slack, cell levels
on the worst path):

=============================== ====== ======== ======
Start to end                    Ends   Worst    Levels
=============================== ====== ======== ======
cluster_in to reorder buffers   2,782  -127.7   29
ring_cw_notify_in to order      528    -102.2   11
window order to reorder buffers 477    -121.6   31
ring_cw_slot_in to reorder      240    -137.3   17
ring_ccw_slot_in to reorder     155    -136.7   17
cluster_out internal            135    -94.7    16
cluster_in to dispatcher        44     -131.8   31
=============================== ====== ======== ======

The worst path runs from the source field of the incoming slot to a reorder buffer's count::

  Startpoint: ring_cw_slot_in[67] (input port clocked by core_clk)
  Endpoint: source[2].buffer.count[1]$_SDFF_PP0_
               411.0  411.0 ^ input external delay
                      931.1   data arrival time
                     -137.3   slack (VIOLATED)

The last-receiver compare, the slot-free terms of both lanes, the inject decision and the write
enables of 16 reorder buffers all follow the input port in the same cycle, with 411 ps left
inside the block. The pick loop (``dispatch.first_stop`` to ``dispatch.second_stop``) had 33
levels. These are paths of the RTL, reported for change there; no constraint was relaxed.
