#!/usr/bin/env python3
import sys

# the dispatcher's copy of the loaded flag for the source ports loses its reset, so it keeps
# its value through a core reset and can differ from the loaded flag afterwards
source, target = sys.argv[1], sys.argv[2]
removed = "      port_loaded <= 1'b0;\n"
lines = open(source).readlines()
if lines.count(removed) != 1:
    sys.exit(f"error: {source} has not exactly one line '{removed.strip()}'")
lines.remove(removed)
open(target, "w").writelines(lines)
print(f"{target}: port_loaded keeps no reset")
