SINGLE_PICK repeater
====================

Run 026 failed the electrical check of revision B on the ``single_pick`` wire, which one
spare INVx1 in group 2 (about 93, 18 um) drove about 150 um to the synchronizer in group 20
(about 168, 94 um). The ECO stage (``eco/revb.tcl``) now takes a spare BUFx2 from the group
nearest the middle of that wire, group 11 (about 130, 44 um), and drives the synchronizer's
first reset gate from it on a new net, ``single_pick_far``. Change 2 takes 12 spares (9
gates and 3 flops) and the ECO 14 in all, with 1,534 left.

The stage also reads Liberty's and the constraints' slew, capacitance and fanout limits on
every net that it touches, at both corners, and on the whole block's slew and fanout counts,
and stops on any fault. Run on the unchanged wiring first, the new check stopped the stage
on the fault that sign-off had found:

.. code-block:: text

   electrical: 1 faults on touched nets, 3 slew and 0 fanout faults in the block
   Error: revb.tcl, 961 electrical limits broken: single_pick slew -42.07 at spare_20_gate_7/A;
   3 slew and 0 fanout faults in the block

With the repeater (``make revb``, about 25 s):

=================================== ======================= =======================
figure                              run 026 ECO             run 027 ECO
=================================== ======================= =======================
spares, change 1 and change 2       2 and 11                2 and 12
worst slew slack, ``single_pick``   -42.1 ps (0.362 ns)     +184.5 ps
worst slew slack, far segment       (none)                  +166.9 ps
setup WNS, slow                     +0.7 ps                 +0.7 ps
hold WNS, fast                      +10.2 ps                +10.2 ps
change 2 worst setup and hold       +456.1 and +27.5 ps     +458.0 and +27.5 ps
pick loop                           +173.6 ps               +173.6 ps
touched nets                        32                      34
other nets moved by the router      141                     153
router violations                   0                       0
=================================== ======================= =======================

The sign-off command's electrical, frozen and goals checks on the new ECO
(``signoff run signoff/srs_stop_b.toml --only electrical,frozen,goals``) passed the slew and
capacitance limits at every pin, in both modes and at all three corners (worst slew
0.2542 ns at ``rebuffer3932/A``, a base net, against 0.32 ns), and frozen kept placement,
base layers, clock tree, ports, pins and outline. The four cells goals were 0. The run also
failed the pending row, since nothing fails under it any more, so the row is gone; the goals
check erred on the bench and size figures that an ``--only`` run does not measure.

``make revb-gates``, ``revb-spares`` and their refusals, ``revb-layers`` (19 layers below
V1 equal) and ``equiv-b`` (EQUIVALENT with ``scan_en`` at 0) passed on the new ECO. The
views of revision B were written again and ``make compare-views`` passed: the same 865
pins, obstructions that differ on M3 to M7 only, and the largest change in a timing model
91.2 ps, at the setup constraint of ``reg_ring_in[0]`` at the slow corner.

Two project checks that ``make signoff`` runs on revision A alone were also run by hand on
revision B's routed netlist of this ECO. The scan shift simulation (``make scan-sim
NETLIST=build/revb/eco/srs_stop.v SCAN_BUILD=build/scan_sim_b``) traced 16 of 16 chains with
10,676 scan flops, the three spare flops that change 2 uses among them, and shifted every
chain with 0 mismatches (``SCAN PASS 16 chains, 1426 shift cycles``). The four-state reset
check of the netlist (``make xcheck-netlist NETLIST=build/revb/eco/srs_stop.v
XCHECK_BUILD=build/xcheck_b``) found its 16 control outputs known in every checked cycle
(``XCHECK PASS``, 1,401 ``core_clk`` and 235 ``cfg_clk`` cycles after the reset sequence).

The flat timing of two abutted stops was run on revision B's routed netlist and parasitics
as well (``make two-stop NETLIST=build/revb/eco/srs_stop.v
TWO_STOP_SPEF=build/revb/eco/srs_stop.spef TWO_STOP=build/two_stop_b``, 12 minutes). Both
corners passed on all 104 links each way: setup +122.4 ps at the slow corner (revision A
+122.5 ps) and hold +16.0 ps at the fast corner (revision A +16.0 ps).
