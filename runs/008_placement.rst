Placement of the RTL of 17:27
=============================

The whole flow on the RTL as it stood at 17:27, with the synthesis reading a copy of the RTL that
the equivalence check then takes as its reference. An earlier check had compared a netlist with
RTL edited after its synthesis and reported ``NOT-EQUIVALENT`` at ``cluster_snoop0_data[18]``;
with the copy, a stage and its check always see the same text.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        49,207
Registers                    9,745
Outline (die)                298.08 x 187.92 um
Utilization at floorplan     61.8%
Setup WNS (slow, ideal)      -117.9 ps
Setup TNS                    -69.5 ns
Hold WNS (fast, ideal)       -1.4 ps
Pick loop slack              -0.3 ps
Instances                    68,358
Spare cells                  1,476 (2.2%)
Cell area                    8,877 um2
============================ ==========

``setup_families.txt`` of the run, worst path of each start and end unit::

  from              to          ends   worst levels  path
  ring_cw_slot_in   source       377  -117.9     19  ring_cw_slot_in[65] -> source[5].buffer.count[1]
  ring_cw_slot_in   ccw_lane      96  -117.1     18  ring_cw_slot_in[65] -> ccw_lane.slot[35]
  ring_cw_slot_in   cw_lane       97  -116.4     19  ring_cw_slot_in[65] -> cw_lane.slot[42]
  ring_cw_slot_in   inputs         6  -107.4     19  ring_cw_slot_in[65] -> inputs.inject_read[0]
  source            source       422  -101.4     27  source[7].buffer.slot[1].value[64] -> source[4].buffer.hold_request
  ring_cw_notify_in order        272   -84.3     14  ring_cw_notify_in[16] -> order.entry[10].value[18]
  ring_ccw_notify_in order       256   -82.3     11  ring_ccw_notify_in[19] -> order.entry[7].value[17]
  bank              bank           5   -69.2     15  bank[3].filter.ram.macro/rd_out[196] -> bank[3].filter.result_forward[2]
  order             dispatch      49   -52.1     21  order.entry[0].value[17] -> dispatch.lane0_data[46]

The pick loop (94 dispatcher flops that feed themselves) closes at -0.3 ps, from
``dispatch.second_slot[7]`` to ``dispatch.second_stop[1]`` through 16 cells; the plan asks for
100 ps there for the respin. Both equivalence checks passed on this run, and the floorplan check
passed at both stages.
