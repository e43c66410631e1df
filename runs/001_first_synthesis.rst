First synthesis
===============

The first synthesis of the full RTL (eight banks) at the slow corner, RVT and LVT, with
registers kept as written.

============================ ==========
Figure                       Value
============================ ==========
Cells                        48,969
Registers                    9,681
Area, cells and macros       32,860 um2
Area, macros                 26,089 um2
Area, cells                  6,771 um2
Estimated slack              -231 ps
============================ ==========

The count is below the plan's estimate of about 60,000 cells, so the sizing parameter stays at
eight banks. The outline follows from these figures at 62% (run 002).

Synthesis reported the clock as missed by its own estimate of the layout::

  Note: [FLOW-040] 48969 cells, 9681 of them registers, area 32860.0; the clock of 847 ps is
  missed by 231 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
  Note: [FLOW-046] the latest path runs from order.entry[0].value[5]$_DFF_P_/QN to
  order.entry[7].gate.gate/ENA

Two kept nets lost their names because they carry a constant::

  Warning: [OUT-027] the kept wire decode_lane0.clear_owner_flag of srs_stop is a constant,
  and its name goes

The same holds for ``second_pick_permit``. A trial on a small design showed that a kept net
driven by an instantiated tie cell (``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``) keeps its
name through synthesis and placement. The RTL still assigns the constants directly, so this is
open.
