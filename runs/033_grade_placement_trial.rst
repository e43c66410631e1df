Speed grade srs_stop_1250: placement trials at 800 ps
=====================================================

The grade takes revision B's RTL (``make rtl-b``) and builds it with the same stages at a
``core_clk`` period of 800 ps, in revision A's outline, keep-out and pin positions. The pins
are copied shape for shape from revision A's floorplan, and the layout check compares all
865 with it. Macros, spares, scan flops, clock gates, derates and uncertainties are as in
revision A. Each trial below ran synthesis and placement (``make place-1250``), and
``make trial-paths-1250`` read the placed database at the slow corner with ideal clocks.

The first trial changed only the constraints: the period, the cluster budgets of 321 ps and
ring budgets of 445 ps in and 435 ps out, which together keep the 100 ps link allowance of
revision A's hop budget. Placed setup came out at -71.0 ps, 9% of the period, with a TNS of
-27.6 ns.

.. code-block:: text

   family ring_cw_slot_in  ccw_lane    102  -71.0  ring_cw_slot_in[68] -> ccw_lane.notify[20]$_SDFF_PP0_/D
   family dispatch         source     3374  -53.8  dispatch.took_two[1]$_SDFF_PP0_/QN -> source[4].buffer.macro_count[5]$_SDFF_PP0_/D
   family source           source      292  -40.0  source[12].buffer.slot[1].value[66]$_DFFE_PP_/QN -> source[14].buffer.macro_count[6]$_SDFF_PP0_/D
   family stop_id_core     ccw_lane      1  -39.4  stop_id_core[1]$_DFF_P_/QN -> ccw_lane.slot[70]$_SDFF_PP0_/D

Causes and fixes
----------------

Four causes were read from the paths, and each fix went into the next trial.

* Every endpoint flop was an RVT scan flop, with 42 ps of setup. Synthesis now reads LVT
  first (``synth_flavours`` in the grade's settings), which gives LVT flops with 24 to 31 ps.
* The reorder buffer's pop count arrives from the pick at about 520 ps, and its count and
  pointer arithmetic took about 250 ps behind it. Grade patch 1 makes every decision that
  follows from the pop count for each of its values from the registers alone, and lets the
  pop count select last. The hold request, which adds the write to the count, selects between
  two thresholds in the same way.
* The lane flags of each source (``from_cw``, ``from_ccw``, ``from_own``) were a subtract
  and compare of ``stop_id_core`` in every cycle, in front of the write data select. Grade
  patch 2 loads them at every edge from the strap port, as ``stop_id_core`` is loaded, so
  they hold the same values and the compare leaves the path.
* The injection decision left one lane as ``slot_free``, met the other lane's at the top and
  came back into both lanes for 208 hop registers. Grade patch 3 lets each lane make its
  own copy from both lanes' inputs for its 104 registers.

Then the ring split was set from the figures. The input half needs more than the output
half at 800 ps, so the input delay went to 425 ps and then 405 ps, and the output delay to
450 ps and then 470 ps; the sum stays at 875 ps, so the link allowance stays 100 ps.

Before and after
----------------

Worst families at the slow corner. Run 031 is revision A's sign-off at 847 ps (propagated
clocks, sign-off parasitics, ``make setup-families``); the other columns are placed with
ideal clocks.

=============================== ========= ========= ========= =========
family (start, end)             run 031   A placed  800 first 800 last
                                847 ps    847 ps    trial     trial
=============================== ========= ========= ========= =========
ring inputs to ``ccw_lane``     +30.3     -0.7      -71.0     -33.6
ring inputs to ``cw_lane``      +37.1     -6.1      -64.3     -34.6
``dispatch`` to ``source``      > +43     -3.9      -53.8     -13.7
``source`` to ``source``        +22.4     > +43     -40.0     -15.1
``stop_id_core`` to lanes       +26.3     +13.6     -39.4     none
``stop_id_core`` to ``source``  +20.9     +30.6     < +100    none
``bank`` to ``bank``            +40.8     +28.3     -21.6     -5.9
``outputs`` to ``outputs``      > +43     +43.0     -27.8     +6.8
=============================== ========= ========= ========= =========

"none" means the family no longer exists: the strap flags now start at the port. The last
placement trial here is the one with ring budgets of 425 and 450 ps (setup -34.6 ps, TNS
-4.7 ns, 4% of the period); with 405 and 470 ps the placed setup is -20.2 ps (2.5%).

Port paths of the last trial, against the specification's budgets, and the pick loop
(``make trial-paths-1250``):

.. code-block:: text

   port ring inputs      -34.6 ps at in delay 425 ps,   31.4 ps at the budget of 359 ps
   port ring outputs      37.2 ps at out delay 450 ps,  128.2 ps at the budget of 359 ps
   port cluster inputs    65.2 ps at in delay 321 ps,   65.2 ps at the budget of 321 ps
   port cluster outputs  107.4 ps at out delay 321 ps,  107.4 ps at the budget of 321 ps
   pick loop     55.9 ps

The pick loop figure is the slack against the period less 125 ps, the bound that the flow
holds it to, so the loop has about 180 ps at placement.

What was not checked here
-------------------------

The trials judge setup at the slow corner only. The cell count rose from 52,463 to 54,929
synthesized cells with the LVT flops and patch 1. The patches were not proved equivalent to
revision B's RTL by a tool; their cycle behaviour is judged by the locked bench in the sign-off run (run 034).
