Static drop of the grid, and spares off the supply
==================================================

The grid was judged on the placement of the RTL of 16:45 (row 004 of runs.csv) by OpenROAD's static
analysis at the slow corner, fed at every M7 strap, with a switching activity of 0.2 on the
inputs, the clock at twice that, and the macros set to the specification's 4 mW and 1 mW.

============ =============== ============
Net          Worst drop      Share
============ =============== ============
VDD          10.6 mV         1.51%
VSS          12.2 mV         1.75%
============ =============== ============

Both rails stay under the specification's 3%. The figures rest on an assumed activity and on
typical-only SRAM views, so they are estimates; sign-off's drop analysis with the workload has
not been run.

The analysis also showed that no spare cell drew current::

  [WARNING PSM-9092] 1230 instances have power and draw no current from VDD: they are
  unplaced, or their supply pin isn't connected to the net that feeds it. The first is
  spare_0_tie.

The spares are made after the grid, so their supply pins stayed open. The placement now
connects the supplies again after its last step. The spare share was also raised from 2% to
2.5% of the instances at the time the spares are made, so that the count stays above 1.5% once
the clock tree and hold repair add their cells.
