Early sign-off, crossings and equivalence
=========================================

The placed DEFs of runs 008 and 011 were given to the early sign-off run, with a configuration
that adds one port entry for the ports the specification gives no budget (resets, strap, scan)
and for every port in the shift mode. On an earlier layout, a run with the locked port entries
alone had failed in ``sdc`` on every port that they do not name::

  fail input_delay/func: cfg_rst_n, scan_in[15]: no [[timing.port]] gives input_ns
  fail driver/func: cfg_clk, cfg_rst_n, core_clk and 21 more: driven by BUFx2_ASAP7_75t_R,
  and no [[timing.port]] gives its driver

With it both runs ended alike; on run 011::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 18 s
  PASS  exceptions   3 of 3 items passed, 415 s
  PASS  constrained  19 of 19 items passed, 416 s
  PASS  sdc          21 of 21 items passed, 417 s
  figures: timed_endpoints=47706 exceptions=10 excepted_endpoints=424 max_delays_ns=0.847
  SIGNOFF PARTIAL srs_stop (not signed off): 5 passed

The run also noted that the design's ``flow.sdc`` names ``constraints/shift.sdc``, which the main
mode does not list.

The crossings check, run alone on the placed netlist of run 008 with the stitched chains, passed its six
items: the four synchronizers (``count_enable``, ``snapshot_request``, ``core_acknowledge``,
``init_done``), the counter copy as qualified data and the strap as static. The strap entry is
taken on its reason and is not verified.

Both equivalence checks of runs 008 and 011 passed: the synthesized netlist, and the placed netlist with
``scan_en`` held at 0 and the scan outputs removed. With two clocks they run without the rule on
glitches at clocks and resets.

Times on 8 threads, run 011 from a clean build:

================================================== ==========
Step                                               Time
================================================== ==========
Synthesis                                          20 s
Floorplan, scan swap, power grid                   10 s
Placement                                          80 s
Floorplan check at both stages, and on a bad input 45 s
Equivalence, both netlists                         50 s
Early sign-off                                     7 min
Crossings alone (outside CI)                       6 min
================================================== ==========
