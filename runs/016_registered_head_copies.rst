Registered inject head copies
=============================

The inject queue keeps two registered copies of the next cycle's head, without and with an
injection at this edge, loaded from registered state and the port alone; the hop registers take
the copy that the registered injection bit selects. The reorder buffer is back to its version of
run 014 with the receive register.

============================ ==========
Figure                       Value
============================ ==========
Cells after synthesis        53,092
Registers                    10,501
Setup WNS (slow, ideal)      -53.0 ps
Setup TNS                    -9.3 ns
Hold WNS (fast, ideal)       -3.1 ps
Pick loop slack              +75.7 ps
============================ ==========

The worst path still ran five gate levels after the injection decision::

  ring_ccw_slot_in[66] (in)        461.0
  input buffer, XNOR2, NOR2, NAND3  550.9   last-receiver compare, slot free
  three buffers                     631.6   wire to the belt
  NAND2, NAND3, OR2, NOR2, AO21     821.8   injection decision folded with the sync reset
  AO21                              852.0   ccw_lane.slot[48] D, slack -53.0

Synthesis had merged the lane's sync reset and select across the module boundary. Run 017 keeps
the lane as a module of its own.
