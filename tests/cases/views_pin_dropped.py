"""usage: views_pin_dropped.py LEF BAD_LEF

Writes a copy of the abstract without the pin of ring_cw_slot_in[0]."""

import re
import sys

text = open(sys.argv[1]).read()
bad, count = re.subn(r"^  PIN ring_cw_slot_in\[0\]\n.*?^  END ring_cw_slot_in\[0\]\n", "", text, flags=re.S | re.M)
if count != 1:
    sys.exit("the pin ring_cw_slot_in[0] was not found once in %s" % sys.argv[1])
open(sys.argv[2], "w").write(bad)
