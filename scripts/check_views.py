"""usage: check_views.py VIEWS_DIR DEF CONSTRAINTS_DIR"""

import re
import sys
from pathlib import Path

TOP = "srs_stop"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SUPPLIES = {"VDD": "power", "VSS": "ground"}


def netlist_ports(text):
    module = re.search(r"module\s+%s\s*\(.*?\);(.*?)endmodule" % TOP, text, re.S)
    if not module:
        raise ValueError("no module %s in the netlist" % TOP)
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M
    ):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def lef_macro(text):
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (TOP, TOP), text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO %s in the abstract" % TOP)
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError("no SIZE in the abstract")
    pins = {}
    supplies = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if not direction or "RECT" not in pin_body:
            raise ValueError("pin %s of the abstract has no direction or no shape" % name)
        if use and use.group(1).lower() in ("power", "ground"):
            supplies[name] = use.group(1).lower()
        else:
            pins[name] = direction.group(1).lower()
    return (float(size.group(1)), float(size.group(2))), pins, supplies


def liberty_pins(text):
    if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % TOP, text):
        raise ValueError("no cell %s" % TOP)
    pins = {}
    for name, direction in re.findall(r"pin\(\"?([^\")]+)\"?\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[name] = direction
    arcs = len(re.findall(r"timing_type\s*:\s*(setup_rising|hold_rising|combinational|rising_edge)", text))
    return pins, arcs


def clock_periods(text):
    clocks = {}
    for line in text.splitlines():
        if not line.strip().startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if name and period:
            clocks[name.group(1)] = float(period.group(1))
    return clocks


def def_die(text):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError("no units or die area in the DEF")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    views = Path(sys.argv[1])
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    try:
        ports = netlist_ports((views / ("%s.v" % TOP)).read_text())
        size, lef_pins, lef_supplies = lef_macro((views / ("%s.lef" % TOP)).read_text())
        die = def_die(Path(sys.argv[2]).read_text())
    except (OSError, ValueError) as error:
        print("check views_input FAIL %s" % error)
        print("CHECK views FAIL")
        return 1

    for name in ("gds", "spef"):
        path = views / ("%s.%s" % (TOP, name))
        record("file_" + name, path.is_file() and path.stat().st_size > 0, str(path))

    record("lef_size", all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
           "abstract %.3f x %.3f um, DEF die %.3f x %.3f um" % (size + die))
    missing = sorted(set(ports) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(lef_pins) if ports[name] != lef_pins[name])
    record("lef_pins", not (missing or extra or wrong),
           "%d ports, %d pins; missing %s, extra %s, direction %s" % (len(ports), len(lef_pins), missing[:3], extra[:3], wrong[:3]))
    record("lef_supplies", lef_supplies == SUPPLIES, "supply pins %s" % lef_supplies)

    for mode in MODES:
        for corner in CORNERS:
            path = views / ("%s_%s_%s.lib" % (TOP, mode, corner))
            try:
                pins, arcs = liberty_pins(path.read_text())
            except (OSError, ValueError) as error:
                record("liberty_%s_%s" % (mode, corner), False, str(error))
                continue
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            wrong = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
            record("liberty_%s_%s" % (mode, corner), not (missing or extra or wrong) and arcs > 0,
                   "%d pins, %d arcs; missing %s, extra %s, direction %s" % (len(pins), arcs, missing[:3], extra[:3], wrong[:3]))

        path = views / ("%s_%s.sdc" % (TOP, mode))
        try:
            sdc = path.read_text()
        except OSError as error:
            record("sdc_" + mode, False, str(error))
            continue
        clocks = clock_periods(sdc)
        try:
            expected = clock_periods((Path(sys.argv[3]) / ("%s.sdc" % mode)).read_text())
        except OSError as error:
            record("sdc_" + mode, False, str(error))
            continue
        sourced = re.search(r"^\s*source\b", sdc, re.M)
        record("sdc_" + mode, bool(expected) and clocks == expected and not sourced,
               "clocks %s, constraints %s%s" % (clocks, expected, ", sources another file" if sourced else ""))

    for name, passed, detail in results:
        print("check %-20s %s  %s" % (name, "pass" if passed else "FAIL", detail))
    verdict = all(passed for _, passed, _ in results)
    print("CHECK views %s" % ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
