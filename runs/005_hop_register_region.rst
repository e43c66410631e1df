Hop registers at mid-width
==========================

After run 003 the trial was narrowed to the 208 hop registers alone (``cw_lane`` and ``ccw_lane``
slot and notification registers), in an inclusive region of 40 x 24 um at the centre of the die,
so that both halves of a hop get about half the width.

============================ ============ ============ ============
Figure                       Baseline     Empty region Region
============================ ============ ============ ============
Setup WNS                    -144.2 ps    -186.1 ps    -169.0 ps
Setup TNS                    -75.1 ns     -116.6 ns    -171.1 ns
Pick loop slack              +15.5 ps     -36.5 ps     -69.0 ps
============================ ============ ============ ============

The first attempt matched no register, because the database escapes the brackets of the names,
and so placed with an empty region. That run moved the worst slack by 42 ps with no cell
constrained, which shows how far a small change to global placement can move the figures. The
baseline itself repeated to the picosecond in a second run. The region with the registers was
worse than the baseline on every figure and was not taken into the flow.
