First routed pass
=================

The first pass through clock tree, global and detailed routing, the ECO stage and the final
stage, on the RTL of 77fac65 with the constraints and flow of 9be933d and the final stage of
the commit after it. Three changes came out of the first tries and are in this run:

* The clock tree was built from BUFx4 to BUFx12 cells with a 50 ps sink slew aim and came to
  400-431 ps of latency. Every port path lost about 70 ps to the derates on that latency
  (late arrival at the reference register against early arrival at the capturing one). With
  BUFx8 to BUFx24 cells and a 70 ps aim, which the tree meets at 37.5 ps, the latency fell to
  360-386 ps and the worst end after the tree went from -43.4 to -17.2 ps on the same
  placement.
* Three clock-gate enables carried the dispatcher's late decisions into gates that are
  clocked about 200 ps before their registers (RTL commit 77fac65).
* The hop budget was split 411 ps for the input half and 311 ps for the output half, since
  the outputs kept 66 ps while the inputs missed by 44 ps (commit c93b9eb).

============================== ============ ============ ============ ============
Figure                         placement    clock tree   global route final
============================== ============ ============ ============ ============
Setup WNS, slow corner         +17.4 ps     +5.3 ps      +1.9 ps      +20.5 ps
Setup TNS                      0            0            0            0
Hold WNS, fast corner          -2.7 ps      +10.0 ps     +10.0 ps     +10.1 ps
Pick loop slack                +94.7 ps     +168.0 ps    +173.3 ps    +186.5 ps
Instances (with taps)          71,360       74,493       77,607       77,607
============================== ============ ============ ============ ============

Placement uses ideal clocks and the final column extracted wires. Synthesis gave 52,414
cells and 10,501 registers. The clock tree of ``core_clk`` has 821 leaf buffers and a
latency of 377-394 ps (17 ps apart), that of ``cfg_clk`` 199-200 ps. Global routing left
3,867 gcell edges over their adjusted capacity, all with free tracks. Detailed routing took
216 s on 8 threads and ended with no violation; the ECO stage's repair on extracted wires
found nothing to change (setup +20.4 ps, hold +10.1 ps) and left 8 pins over their slew
limit, all on the two clear-owner tie nets, which the flow holds untouched. SLVT cells are
20.7% of the instances without taps.

The whole sign-off run of this layout (first row of ``runs/signoff.csv``, commit 9be933d with
the final stage of the commit after it) ended SIGNOFF FAIL. Lock, size, design, structure,
placement, LVS, crossings, rtl, grid, bench, power, equivalence, IR drop, macros,
coverage, parasitics, corners, routing, gate simulation and DRC passed; setup and hold
passed in both modes at every corner (setup +32.3 ps, hold +9.9 ps), so only the pending
rows of the slack check failed. The misses::

  FAIL  electrical   slew/func/SS: 8 pins over; worst _070602_/A3 0.4631 ns (at most 0.32)
                     port_buffers: 1 ports meet logic with no buffer or pad between: ring_cw_slot_in[68]
  OPEN  mutants      25 of 30 caught (bar 26), the bench of that commit
  ERROR sdc, exceptions, constrained, clocks
                     openroad had not finished after 60 minutes

The slew misses are the eight loads of lane 0's tie-low clear-owner net, which the flow held
untouched, and the port buffer was taken out by a repair step; both are mended in run 019.
The timing audit searches from each port in turn, and the run now has three times the
time-outs. The mutant bar was met by the bench of e37058d.
