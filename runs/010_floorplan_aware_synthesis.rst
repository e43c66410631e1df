Synthesis with the floorplan
============================

The ring port paths carry 150 to 300 um of wire that synthesis does not see: its estimate met
the clock on the RTL of 17:50 while the placement missed by 112 ps. The trial gave synthesis the
floorplan DEF of the same outline (``read_def``: pins, macros, rows), in a second pass after a
first synthesis that sizes the outline.

========================= ============== ============== ============ ============
RTL                       One pass WNS   Two passes WNS One pass TNS Two passes TNS
========================= ============== ============== ============ ============
17:50                     -112.4 ps      -70.7 ps       -51.7 ns     -26.3 ns
17:57                     -44.9 ps       -86.7 ps       -11.5 ns     -23.6 ns
========================= ============== ============== ============ ============

The two comparisons disagree in sign by about 40 ps, the same spread that an empty placement
region gave in run 005. The second pass was not kept: it adds a stage and a floorplan that
depends on an earlier netlist, for no gain that shows above the spread of a single placement.
Judging such changes needs several placements of each, or a later stage where the tree and the
repair take out part of the spread.
