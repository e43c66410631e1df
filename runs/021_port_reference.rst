Port reference after extraction
===============================

The whole sign-off run of run 020 (``make signoff`` from a clean clone of 9855fba) failed
two checks by small margins::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst load_slew17623/A 0.3244 ns (at most 0.32),
        load_slew17624/A 0.3222 ns (at most 0.32)
  FAIL  slack        30 of 36 items passed
        fail hold/func/TT: -0.001895 ns (at least 0), cluster_evict_data[25] to
        inputs.entry[3].evict_value[25]$_DFFE_PP_/D; 2 of 24625 endpoints miss

The port budgets count from a register near the mean ``core_clk`` arrival, which the
constraints pick when they are read. The ECO and final stages read them before extraction,
and picked a register whose extracted arrival was 352.3 ps at the slow corner, where sign-off,
which reads its parasitics first, took one at 337.5 ps. Every input hold path was therefore
about 15 ps better in the flow than at sign-off: the flow read +15.2 ps on the path above at
the slow corner, sign-off -1.2 ps. Both stages now extract before they read the
constraints, and the ECO aims at 10 ps of hold instead of 5, since sign-off's extraction
read hold 2.9 ps worse than the flow's on run 019.

The two slew pins were the loads of lane 1's clear-owner buffer, which repair had shrunk from
BUFx4 to BUFx2 on a net of 37 fF. The flow's timer carries the tie cell's constant through the
buffer and gives its output no slew (0 ps at the buffer, 95 ps at the loads against
sign-off's 304 and 324 ps), so repair neither sees nor mends it. This run kept the buffers at
their size (dont_touch).

============================== ============ ============ ============
Figure                         run 020      run 021      run 021,
                               sign-off     flow         sign-off
============================== ============ ============ ============
Setup WNS, slow corner         +8.9 ps      +11.0 ps     +16.7 ps
Hold WNS                       -1.9 ps      +10.1 ps     +8.9 ps
Pins over the slew limit       2            none seen    5
============================== ============ ============ ============

Run 021's sign-off figures come from ``signoff run --only slack,electrical`` (33 minutes):
slack passed in both modes at every corner, and electrical failed on five loads of lane 0's
clear-owner buffer, a BUFx4 that now drove all eight banks itself (0.3304 ns). Keeping the
buffers' size is not enough while the flow cannot see these slews, so run 022 builds the
clear-owner nets as a fixed tree.
