"""Short excerpts of a sign-off run for the repository: the verdict of every check with its failed
items, the figures, and the worst reported setup and hold path of each mode at its corner.

usage: signoff_excerpts.py RUN_FOLDER OUTPUT_FILE
"""
import json
import pathlib
import sys


def worst_path(report):
    if not report.exists():
        return [f"  (no {report.name})"]
    worst, block = None, []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = []
        block.append("  " + line)
        if "slack (" in line:
            slack = float(line.split()[0])
            if worst is None or slack < worst[0]:
                worst = (slack, block)
    return worst[1] if worst else [f"  (no path in {report.name})"]


def main():
    run = pathlib.Path(sys.argv[1])
    report = json.loads((run / "report.json").read_text())
    out = [f"Excerpts of the sign-off run in {run.name}, written by scripts/signoff_excerpts.py from its report.json",
           f"and timing reports. Verdict: {report['verdict']}.", ""]
    out.append("Checks")
    for name, check in report["checks"].items():
        out.append(f"  {check['status'].upper():6} {name}")
        for item in check.get("items", []):
            if item["status"] not in ("pass", "n/a"):
                out.append(f"         {item['status']} {item['name']}: {item['text']}")
    out.append("")
    out.append("Figures")
    for name, value in report["figures"].items():
        if "_min_" in name or "_max_" in name:
            continue
        out.append(f"  {name} {value}")
    for mode in ("func", "shift"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            out.append("")
            out.append(f"Worst {kind} path, mode {mode}, corner {corner}")
            out.extend(worst_path(run / "timing" / mode / corner / f"{kind}.rpt"))
    text = "\n".join(out) + "\n"
    text = text.replace(str(run.resolve()), f"build/signoff/{run.name}")
    pathlib.Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
