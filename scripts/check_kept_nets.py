"""The nets that revision B changes in metal must stand in a netlist.

second_pick_permit is driven by a tie-high cell and read inside the dispatcher; each lane's
clear_owner flag is driven by a tie-low cell and reaches the update logic of every bank
through its E3 register.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def main():
    netlist = open(sys.argv[1]).read()
    banks = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    drivers = {}
    readers = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(netlist):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[net_name(name)] = cell
        for pin, net in PIN.findall(body):
            net = net_name(net)
            if pin in ("H", "L", "Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers.setdefault(net, []).append((cell, net_name(name)))
            else:
                readers.setdefault(net, []).append((cell, net_name(name)))
    failures = 0

    def check(ok, text):
        nonlocal failures
        print(("check pass  " if ok else "check FAIL  ") + text)
        if not ok:
            failures += 1

    def driven_by(net, cell_prefix):
        return any(cell.startswith(cell_prefix) for cell, _ in drivers.get(net, []))

    check(driven_by("second_pick_permit", "TIEHI") and bool(readers.get("second_pick_permit")),
          "second_pick_permit driven by a tie-high cell and read")
    for lane in (0, 1):
        net = f"decode_lane{lane}.clear_owner_flag"
        check(driven_by(net, "TIELO") and bool(readers.get(net)),
              f"{net} driven by a tie-low cell and read")
    for bank in range(banks):
        register = [name for name in cells if name.startswith(f"bank[{bank}].filter.clear_owner_e3")]
        check(bool(register), f"bank[{bank}] clear_owner_e3 register stands")
        outputs = [net for net, items in drivers.items() if any(n in register for _, n in items)]
        check(any(readers.get(net) for net in outputs), f"bank[{bank}] clear_owner_e3 is read")
    sys.exit(1 if failures else 0)


main()
