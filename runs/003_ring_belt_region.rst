Ring belt as a placement region
===============================

In run 002 the placer drew each hop register to its output pin: the clockwise slot registers
stood at x = 237 to 248 um, next to the east pins, and the counter-clockwise ones at x = 54 to
60 um. The input half of each hop then carried the whole width of the die as well as the inject
logic, while the output half had several hundred picoseconds to spare. The window order stood
in the south-east corner (y = 16 to 41 um), away from both notification inputs.

The trial put the two ring lanes and the window order (833 cells) into an inclusive region
between the reorder rows (97.0 to 207.2 um by 75.5 to 112.3 um), from the same power grid
database as the baseline.

============================ ============ ============
Figure                       Baseline     Region
============================ ============ ============
Setup WNS                    -144.7 ps    -241.4 ps
Setup TNS                    -143.9 ns    -332.8 ns
Pick loop slack              -54.8 ps     -65.5 ps
============================ ============ ============

The region pulled the dispatcher's registers to the south edge (median y = 22 um) and left the
order queue between the belt and paths that now ran across it::

  FAM   -241.4  23  order -> dispatch   order.entry[1].value[35] -> dispatch.data_second[9]
  FAM   -235.4  15  ring_cw_notify_in -> order

The region was taken out of the flow.
