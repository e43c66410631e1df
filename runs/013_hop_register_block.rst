Hop registers in a block at the middle of the belt
==================================================

The RTL of 19:00 writes the reorder buffers from a receive register in each lane and appends the
order entry from a close register one edge after the close. Placed with the flow of run 012, the
reorder buffer and notification families left the list, and the paths through the injection
decision into the hop registers were the worst (-123.6 ps). The trials start from the power grid
database of that RTL.

Cause
-----

The slot registers of both lanes stood in the west half (median x = 98 to 104 um), the
notification registers and the window control in the east (x = 209 to 221 um), and the decision
between them at x = 166 um. The select of the decision fanned out over 176 um of the belt
(x = 71 to 247 um). The clockwise compare sits at the west pin, so the worst path ran from the
west edge to the decision and back::

  end             start                 slack   logic  buffer  wire  distance  length  detour
  ccw_lane.slot   ring_cw_slot_in[68]  -123.6   236.0  119.6   88.3  87.1      274.9   3.16
  cw_lane.slot    ring_cw_slot_in[68]  -114.0   238.5  118.2   88.7  83.8      269.1   3.21

Fix
---

After the first global placement, the 208 slot and notification registers are set in a block at
the centre of the core, ten columns 3 um apart on every second row (30 x 11 um), clockwise lane
to the west and counter-clockwise to the east. They are fixed through the timed global placement
and the repair, and only released for the last legalization. The decision, the select buffers
and the multiplexers gather around the block, and each ring input crosses half the die to it.

========================= ========================= ============================ =====================
Setting                   Setup WNS, seeds 1/2/3    TNS (ns), seeds 1/2/3        Pick loop, seeds 1/2/3
========================= ========================= ============================ =====================
Flow of run 012           -123.6 / -99.4 / -149.7   -20.5 / -18.3 / -35.2        -8.5 / +13.5 / -51.0
Hop register block        -68.0 / -70.2 / -74.9     -9.6 / -11.6 / -13.8         +13.0 / -2.9 / -25.3
========================= ========================= ============================ =====================

The block gains about 53 ps on the mean and narrows the spread from 50 to 7 ps. The worst path
now runs straight in, and most of what is left is logic::

  end             start                 slack   logic  buffer  wire  distance  length  detour
  ccw_lane.slot   ring_ccw_slot_in[68]  -68.0   263.1  83.9    47.5  144.7     185.9   1.28

  pin or cell               x (um)  y (um)  arrival (ps)
  ring_ccw_slot_in[68]      298.0   90.0    461.0
  XNOR2x1, compare          295.3   90.9    516.3
  NAND2x2, slot free        144.4   91.4    671.8   after four repeaters
  AND2x6, select            143.2   93.3    742.4
  OA332x2, multiplexer      143.6   94.9    822.8
  AO21x1                    156.3   94.4    861.4
  ccw_lane.slot[57]/D       157.2   93.6    861.4

The repair took the hop registers as its worst ends and no longer judged the clock out of reach.
