#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tb", "scan"))
import trace_chains  # noqa: E402

parser = argparse.ArgumentParser(description="copy a netlist with one scan chain link cut")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

ports, instances = trace_chains.read_netlist(arguments.netlist)
results, errors, _ = trace_chains.trace(ports, instances, 16)
if errors:
    sys.exit(f"error: the intact netlist does not trace: {errors[0]}")
# the middle flop of the chain gets its scan input tied low
order = dict((chain, flops) for chain, flops, _, _ in results)[arguments.chain]
cut_flop = order[len(order) // 2]

text = open(arguments.netlist).read()
start = re.search(r"\s" + re.escape(cut_flop) + r"\s*\(", text)
if not start:
    sys.exit(f"error: instance {cut_flop} not found in the text")
end = text.index(";", start.end())
statement = text[start.start():end]
cut, count = re.subn(r"\.SI\((\\\S+ |[^()]*?)\s*\)", ".SI(1'b0)", statement)
if count != 1:
    sys.exit(f"error: instance {cut_flop} has {count} scan inputs")
open(arguments.output, "w").write(text[:start.start()] + cut + text[end:])
print(f"{arguments.output}: chain {arguments.chain} cut at flop {len(order) // 2 + 1} of {len(order)}, {cut_flop}")
