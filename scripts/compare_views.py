"""usage: compare_views.py [--other-layout] VIEWS_A VIEWS_B

Compares the hand-off views of the two revisions at the pins: the abstract's size, pins and
pin shapes, and each timing model's pins, arcs and table values. The pins must agree; what
differs in the obstructions and the timing values is reported. With --other-layout the second
views come from a layout of their own, whose output drivers give some tables another load
index; those tables are counted and not compared.
"""

import re
import sys
from collections import Counter
from pathlib import Path

from check_views import TOP, MODES, CORNERS, lef_macro

failures = []


def read(path):
    if not path.is_file():
        failures.append("missing %s" % path)
        return None
    return path.read_text()


def pin_shapes(text):
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (TOP, TOP), text, re.S | re.M).group(1)
    shapes = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro, re.S | re.M):
        shapes[name] = " ".join(body.split())
    obstructions = Counter()
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", macro, re.S | re.M)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[(layer, " ".join(words))] += 1
    return shapes, obstructions


# arcs of a model: (pin, related pin, timing type, table name) -> values
def liberty_arcs(text):
    arcs = {}
    for pin_match in re.finditer(r"\bpin\(\"?([^\")]+)\"?\)\s*\{", text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            tail = body[timing.end():]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", tail)
            kind = re.search(r"timing_type\s*:\s*(\w+)", tail)
            end = tail.find("timing()")
            block = tail if end < 0 else tail[:end]
            for table, values in re.findall(r"(\w+)\s*\(\s*\w+\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", block):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", table)
                arcs[key] = numbers
    return arcs


def main():
    arguments = sys.argv[1:]
    other_layout = "--other-layout" in arguments
    if other_layout:
        arguments.remove("--other-layout")
    views_a, views_b = Path(arguments[0]), Path(arguments[1])
    lef_a, lef_b = read(views_a / ("%s.lef" % TOP)), read(views_b / ("%s.lef" % TOP))
    if lef_a and lef_b:
        size_a, pins_a, _ = lef_macro(lef_a)
        size_b, pins_b, _ = lef_macro(lef_b)
        shapes_a, obstructions_a = pin_shapes(lef_a)
        shapes_b, obstructions_b = pin_shapes(lef_b)
        moved = sorted(name for name in shapes_a if name in shapes_b and shapes_a[name] != shapes_b[name])
        print("lef size      %s %.3f x %.3f and %.3f x %.3f" % (
            "equal" if size_a == size_b else "DIFFER", *size_a, *size_b))
        print("lef pins      %d and %d; missing %s, extra %s, direction %s, shape %s" % (
            len(pins_a), len(pins_b), sorted(set(pins_a) - set(pins_b))[:5], sorted(set(pins_b) - set(pins_a))[:5],
            sorted(name for name in pins_a if name in pins_b and pins_a[name] != pins_b[name])[:5], moved[:5]))
        if size_a != size_b or pins_a != pins_b or moved:
            failures.append("abstracts differ at the pins")
        layers = sorted({layer for layer, _ in obstructions_a} | {layer for layer, _ in obstructions_b})
        for layer in layers:
            only_a = sum(count for (name, _), count in (obstructions_a - obstructions_b).items() if name == layer)
            only_b = sum(count for (name, _), count in (obstructions_b - obstructions_a).items() if name == layer)
            total = sum(count for (name, _), count in obstructions_a.items() if name == layer)
            print("lef obs %-6s %d rectangles in A, %d only in A, %d only in B" % (layer, total, only_a, only_b))
    for mode in MODES:
        for corner in CORNERS:
            name = "%s_%s_%s.lib" % (TOP, mode, corner)
            text_a, text_b = read(views_a / name), read(views_b / name)
            if not (text_a and text_b):
                continue
            arcs_a, arcs_b = liberty_arcs(text_a), liberty_arcs(text_b)
            if not arcs_a or not arcs_b:
                failures.append("no timing tables read from %s" % name)
                continue
            missing, extra = set(arcs_a) - set(arcs_b), set(arcs_b) - set(arcs_a)
            worst, where, changed, beyond, reindexed = 0.0, "", 0, 0, 0
            for key in set(arcs_a) & set(arcs_b):
                if len(arcs_a[key]) != len(arcs_b[key]):
                    if other_layout:
                        reindexed += 1
                    else:
                        failures.append("%s: table %s has another size" % (name, key))
                    continue
                difference = max((abs(a - b) for a, b in zip(arcs_a[key], arcs_b[key])), default=0.0)
                if difference > 0:
                    changed += 1
                if difference > 1.0:
                    beyond += 1
                if difference > worst:
                    worst, where = difference, "%s from %s, %s %s" % key
            print("%-26s %d tables in A, missing %d, extra %d, other index %d, changed %d (%d by over 1 ps), largest change %.2f ps at %s" % (
                name, len(arcs_a), len(missing), len(extra), reindexed, changed, beyond, worst, where or "none"))
            if missing or extra:
                failures.append("%s: arcs differ" % name)
    for failure in failures:
        print("compare FAIL %s" % failure)
    print("compare-views: %s" % ("FAIL" if failures else "PASS, the pins agree"))
    sys.exit(1 if failures else 0)


main()
