"""Slack of the final layout against the open items.

A negative setup or hold figure of the final layout, on extracted wires, fails unless
signoff/pending holds the row of that check for the functional mode. The third argument names
the configuration (srs_stop by default).
"""
import re
import sys


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    return figures


def pending_keys(path):
    keys = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    for key in keys:
        pattern = "^" + re.escape(key).replace(r"\*", ".*") + "$"
        if re.match(pattern, item):
            return True
    return False


def main():
    figures = read_figures(sys.argv[1])
    keys = pending_keys(sys.argv[2])
    config = sys.argv[3] if len(sys.argv) > 3 else "srs_stop"
    failures = 0
    for name, item in (("setup_wns_ps", f"{config}:slack:setup/func/slow"),
                       ("hold_wns_ps", f"{config}:slack:hold/func/fast")):
        if name not in figures:
            print(f"check {name}: FAIL, no such figure in {sys.argv[1]}")
            failures += 1
            continue
        value = float(figures[name])
        if value >= 0:
            print(f"check {name}: pass, {value} ps")
        elif listed(keys, item):
            print(f"check {name}: open, {value} ps, listed as {item}")
        else:
            print(f"check {name}: FAIL, {value} ps and no row for {item}")
            failures += 1
    sys.exit(1 if failures else 0)


main()
