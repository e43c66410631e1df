Room for routes in the ring belt
================================

With the ring ports at 461 ps, the placement of the RTL of 18:26 missed by 109.8 ps, and every
failing family started at a ring input. The trials below all start from the same power grid
database of that RTL, so that only the placement changes. A single placement moves the worst
slack by up to 13 ps with the seed of global placement alone, so each setting that was kept or
compared closely was placed with seeds 1, 2 and 3.

Cause
-----

``report_failing_paths`` splits the worst paths into logic, repeaters and wire. The ring paths
spent 190 to 200 ps in repeaters and wire (750 to 900 ps/mm over 180 to 250 um) and 200 to 260 ps
in five to nine cells of logic, against 361 ps for the whole input half::

  end                               start                  slack  logic  buffer  wire  distance  length
  source[11].buffer.slot[1].value   ring_ccw_slot_in[38]  -109.8  234.0  106.3   91.3  198.4     235.8
  ccw_lane.slot                     ring_ccw_slot_in[65]  -106.4  230.6  136.7   70.7  128.6     239.0
  order.head_value                  ring_cw_notify_in[29]  -98.3  214.0  113.1   75.5  239.2     267.9

Three features of the placement lengthened them:

- The ring belt between the reorder rows (x = 100 to 180 um, y = 80 to 100 um) was filled to 28
  to 50% while the rest of the core stood at about 60%. The placer had swollen the cells there
  for routes (its estimate put the top 1% of the belt at 1.34 of capacity), and the ring logic
  went elsewhere: the window order and the dispatcher's loop to the south-east corner (y = 2 to
  35 um), the hop registers of both lanes to x = 190 to 215 um, some as far as y = 3 and y = 156 um.
  The global router routes that placement with no overflow at 19% use of the tracks.
- The injection decision stood at x = 134 to 161 um, and its select reached the hop registers 30
  to 60 um further east, so the counter-clockwise slot crossed to the middle and came back
  (length 239 um for a distance of 129 um).
- Half of the slot input pins face a bank macro instead of the 15.6 um gap between the banks, and
  their input buffer stands up to 37 um from the pin (``ring_cw_notify_in[29]`` took 31 ps from
  the port to its buffer).

Trials
------

=============================================== ========================= ============================ =====================
Setting                                         Setup WNS, seeds 1/2/3    TNS (ns), seeds 1/2/3        Pick loop, seeds 1/2/3
=============================================== ========================= ============================ =====================
Flow of run 011                                 -109.8 / -115.3 / -123.0  -106.6 / -90.4 / -119.4      -22.0 / -22.5 / -26.2
No swelling for routes                          -112.3 / -126.6 / -100.6  -92.7 / -82.4 / -88.4        +5.3 / +4.7 / -5.0
No swelling, inputs in the gap                  -128.4 / -106.8 / -122.8  -90.7 / -83.5 / -86.2        -17.0 / -8.1 / -18.4
No swelling, hop registers fixed in the middle  -125.5 / -93.1 / -128.8   -95.4 / -71.4 / -99.1        -1.6 / +20.0 / +8.3
=============================================== ========================= ============================ =====================

Without swelling (``-routability_max_inflation_ratio 1`` on the timed global placement) the belt
filled to about 60%, the total negative slack fell by 17% and the dispatcher's loop gained 25 ps
on the mean of three seeds, while the worst slack stayed within the spread. Its placement routes
globally with no overflow, at 18% use, with 6.4% of the die above what detailed routing can
fill (3.3% before). The setting is kept.

Pins constrained to the gap between the banks (slot and notification inputs on 86.2 to 101.8 um,
outputs above and below) changed nothing beyond the spread: ``place_pins`` had already put the
source and valid bits, which carry the worst paths, into the gap. A fixed block of hop registers
at the die's centre did not help on this RTL, because the reorder buffer and notification
families were as late, and (with swelling) the multiplexers in front of the registers stayed 20
to 26 um east of them. Inclusive regions were tried once each on the flow of run 011 and were worse, as in runs
003 and 005: the hop registers with the cells that feed only them (554 cells, 30 x 14 um),
-125.5 ps, and the same with the window control and ``inject_fired`` (568 cells, 36 x 16 um),
-134.4 ps.

Timing repair
-------------

The repair times the enables of clock gates for the tree still to come. On this RTL the enables
of the reorder head slots follow ``write_valid``, so the ring input in the same cycle, and the
repair took them as its worst ends throughout (-280 ps at its first step, -154 ps at the end,
against +21 ps in the report with ideal clocks). It then judged the clock out of reach and took
fewer steps. A second repair on the placed database reached -113.3 ps; the same with the gates'
clock pins held ideal reached -88.3 ps. The enables are left as the repair times them, since they
will be late behind the tree. ``-setup_margin 20`` and ``-repair_tns 0`` were tried once on a
database saved before the repair, whose replay alone moved the result by 24 ps, and showed
nothing beyond that.

Not checked: detailed routing of the denser belt.
