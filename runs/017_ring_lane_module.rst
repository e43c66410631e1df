Ring lanes kept as a module
===========================

Synthesis keeps ``ring_lane`` as a module of its own, so that each hop register's input stays a
2:1 select with the injection decision entering last. Same RTL as run 016.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        52,606
Registers                    10,501
Setup WNS (slow, ideal)      -29.5 ps
Setup TNS                    -5.4 ns
Hold WNS (fast, ideal)       -1.7 ps
Pick loop slack              +62.0 ps
Instances                    71,075
Spare cells                  1,558 (2.2%)
Farthest cell from a spare   28.7 um
Cell area                    9,423 um2
============================ ==========

WNS is within 5% of the 847 ps period (the milestone's -42 ps). Worst path of each family::

  from              to        ends   worst levels  path
  dispatch          source     176   -29.5     22  dispatch.took_none[1] -> source[10].buffer.read_pointer[3]
  source            source     116   -24.2     27  source[13].buffer.slot[0].value[64] -> source[8].buffer.write_pointer[3]
  ring_ccw_slot_in  ccw_lane   102   -23.8     13  ring_ccw_slot_in[68] -> ccw_lane.notify[22]
  ring_ccw_slot_in  cw_lane    101   -19.7     13  ring_ccw_slot_in[68] -> cw_lane.notify[14]
  dispatch          bank         6   -18.4     18  dispatch.lane0_data[32] -> bank[2].filter.write_e3
  ring_ccw_slot_in  inputs       1    -5.0     12  ring_ccw_slot_in[68] -> inputs.cluster_inject_ready

What is left is the reorder buffer's pop and write-pointer logic after the dispatcher's picks,
the notification hop registers, and the dispatch register to the banks. The pick loop keeps
+62 ps against the 100 ps that revision B needs. Clock tree, routing, the early sign-off and the
equivalence check of this run are recorded with the CI run of the same commit.
