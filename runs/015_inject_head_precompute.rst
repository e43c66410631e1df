Inject head and pop outcomes precomputed
========================================

The ring-side RTL of commit 8b98e2a added a receive register per lane and a close register
(which removed the reorder and notification families of run 014), and also a registered inject
head loaded by the injection decision and a reorder buffer that computes its next state for 0, 1
and 2 pops and selects with the pop count at the end.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        59,006
Registers                    10,438
Setup WNS (slow, ideal)      -128.4 ps
Setup TNS                    -26.9 ns
Hold WNS (fast, ideal)       +1.4 ps
Pick loop slack              +59.8 ps
Cell area                    10,236 um2
============================ ==========

The worst family moved into the inject head::

  from              to        ends   worst levels  path
  ring_cw_slot_in   inputs      55  -128.4     15  ring_cw_slot_in[66] -> inputs.head_value[13]
  ring_ccw_slot_in  inputs      11  -102.9     16  ring_ccw_slot_in[66] -> inputs.head_value[43]
  ring_cw_slot_in   ccw_lane   102   -94.3     16  ring_cw_slot_in[66] -> ccw_lane.slot[38]
  source            source      94   -77.3     20  source[15].buffer.read_pending -> source[15].buffer.macro_count[6]

Loading the head copy with the injection decision put the decision in front of 64 more
flops, and the three-way precompute cost about 5,900 cells without shortening the pop path.
Both were taken back in run 016.
