#!/usr/bin/env python3
import sys

# the eviction queue's valid bits lose their reset, so cluster_evict_ready turns unknown once
# initialization is done
source, target = sys.argv[1], sys.argv[2]
removed = "      evict_used           <= 4'd0;\n"
lines = open(source).readlines()
if lines.count(removed) != 1:
    sys.exit(f"error: {source} has not exactly one line '{removed.strip()}'")
lines.remove(removed)
open(target, "w").writelines(lines)
print(f"{target}: evict_used keeps no reset")
