#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}]*?|\{[^}]*\})\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |[\w$\[\]]+)\s*=\s*(\\\S+ |[\w$\[\]']+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*$", re.S)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell == "ASSIGN" or re.match(r"(BUF|HB)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)\w*_ASAP7", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        # a plain assign joins two nets as a buffer would
        alias = ASSIGN.match(statement)
        if alias:
            instances[f"assign {len(instances)}"] = ("ASSIGN", {"Y": alias.group(1).strip(), "A": alias.group(2).strip()})
            continue
        if re.match(r"^\s*(wire|reg|assign|supply)\b", statement) or not statement.strip():
            if statement.strip().startswith("assign"):
                raise SystemExit(f"error: unparsed assign: {statement.strip()[:80]}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"error: unparsed statement: {statement.strip()[:120]}")
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.strip()] = (cell, connections)
    return ports, instances


def build_graph(instances):
    sinks = defaultdict(list)
    driver = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net.startswith("{") or not net:
                continue
            if pin in OUTPUT_PINS:
                if net in driver:
                    raise SystemExit(f"error: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return sinks, driver


def follow(net, inverted, sinks, instances, ports, seen=None):
    # chain ends reached through buffers and inverters
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    reached = []
    if ports.get(net) == "output" and net.startswith("scan_out["):
        reached.append(("port", net, inverted))
    for name, pin in sinks.get(net, []):
        cell, connections = instances[name]
        if is_scan_flop(cell) and pin == "SI":
            reached.append(("flop", name, inverted))
        elif is_buffer(cell) and pin == "A":
            reached += follow(connections["Y"], inverted, sinks, instances, ports, seen)
        elif is_inverter(cell) and pin == "A":
            reached += follow(connections["Y"], not inverted, sinks, instances, ports, seen)
    return reached


def source_port(net, driver, instances, ports, through_gates):
    # the input port behind a net, through buffers, inverters and optionally clock gates
    inverted = False
    for _ in range(1000):
        if ports.get(net) == "input":
            return net, inverted
        if net not in driver:
            return None, inverted
        name, _pin = driver[net]
        cell, connections = instances[name]
        if is_buffer(cell):
            net = connections["A"]
        elif is_inverter(cell):
            net = connections["A"]
            inverted = not inverted
        elif through_gates and is_clock_gate(cell):
            net = connections["CLK"]
        else:
            return f"{cell} {name}", inverted
    return None, inverted


def trace(ports, instances, chains):
    sinks, driver = build_graph(instances)
    flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    errors = []
    results = []
    on_chain = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = start
        inverted = False
        order = []
        clocks = set()
        while True:
            reached = follow(net, inverted, sinks, instances, ports)
            if len(reached) != 1:
                where = order[-1] if order else start
                names = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
                errors.append(f"chain {chain}: after {where} ({len(order)} flops) the chain reaches {names}")
                order = None
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                    order = None
                break
            if name in on_chain:
                errors.append(f"chain {chain}: flop {name} is already on chain {on_chain[name]}")
                order = None
                break
            on_chain[name] = chain
            order.append(name)
            cell, connections = instances[name]
            clock, clock_inverted = source_port(connections["CLK"], driver, instances, ports, True)
            clocks.add(f"~{clock}" if clock and clock_inverted else clock)
            enable, enable_inverted = source_port(connections["SE"], driver, instances, ports, False)
            if enable != "scan_en" or enable_inverted:
                errors.append(f"chain {chain}: flop {name} has its scan enable from {enable}")
            inverted = not inverted
            net = connections["QN"]
        if order is not None and not order:
            errors.append(f"chain {chain}: no flops between scan_in and scan_out")
            order = None
        if order is not None:
            if len(clocks) != 1 or None in clocks:
                errors.append(f"chain {chain}: flops clocked from {', '.join(sorted(map(str, clocks)))}")
            results.append((chain, order, inverted, sorted(map(str, clocks))))
    missing = sorted(flops - set(on_chain))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")
    return results, errors, len(flops)


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="testbench plusargs to write")
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    results, errors, flop_count = trace(ports, instances, arguments.chains)

    lines = [f"# written by tb/scan/trace_chains.py from {arguments.netlist}",
             f"{'chain':>5} {'length':>6}  {'polarity':<13} {'clock':<10} first flop / last flop"]
    plusargs = []
    for chain, order, inverted, clocks in results:
        polarity = "inverting" if inverted else "non-inverting"
        lines.append(f"{chain:>5} {len(order):>6}  {polarity:<13} {','.join(clocks):<10} {order[0]} / {order[-1]}")
        plusargs += [f"+chain{chain}_length={len(order)}", f"+chain{chain}_invert={int(inverted)}"]
    total = sum(len(order) for _, order, _, _ in results)
    lines.append(f"traced {len(results)} of {arguments.chains} chains, {total} of {flop_count} scan flops")
    for error in errors:
        lines.append(f"ERROR {error}")
    open(arguments.table, "w").write("\n".join(lines) + "\n")
    open(arguments.plusargs, "w").write(" ".join(plusargs) + "\n")
    print("\n".join(lines[1:]))
    return 1 if errors or len(results) != arguments.chains else 0


if __name__ == "__main__":
    sys.exit(main())
