Floorplan check on a bad placement
==================================

The floorplan check was run on a copy of the placed DEF of run 006 in which one scan flop was
moved into the keep-out (``tests/cases/keepout_intruder.tcl``, ``make check-floorplan-refuses``).

::

  check keepout_cells          FAIL  1 cells or rows inside: {bank\[0\].filter.allocate_e3$_DFF_P_}
  CHECK FAIL: 1 of the checks above failed (place, build/tests/keepout_intruder.def)

The check exited with status 1. On the unchanged DEF every item passed, among them the 16 chains
(15 of 649 to 651 core_clk flops, one of 130 cfg_clk flops, no flop left out) and the keep-out
with no cell, row or supply shape below M6. While it was being written, the check also failed
on the flow's own output twice: the end caps of the rows cut at the keep-out lay 18 nm inside
it, because the keep-out had been snapped inwards to the sites (now outwards), and the chain
trace counted functional outputs as chain ends (now only the scan outputs).
