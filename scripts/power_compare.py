#!/usr/bin/env python3
"""A power estimate against the sign-off run of the same layout, by class and by instance."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = ["clock", "sequential", "combinational", "macro"]
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")


def read_estimate(folder):
    text = (folder / "power_estimate.txt").read_text()
    groups = {}
    for line in text.splitlines():
        match = GROUP.match(line)
        if match:
            groups[match.group(1).lower()] = float(match.group(5)) * 1e3
    extra = re.search(r"^MACRO_EXTRA_MW (\S+)$", text, re.M)
    annotated = re.search(r"^ANNOTATED .*$", text, re.M)
    if extra is None or annotated is None or set(CLASSES) - set(groups):
        raise ValueError(f"{folder}/power_estimate.txt lacks a figure")
    groups["macro"] += float(extra.group(1))
    groups["total"] = sum(groups[name] for name in CLASSES) + groups.get("pad", 0.0)
    return groups, annotated.group(0)


def read_signoff(folder):
    figures = json.loads((folder / "report.json").read_text())["figures"]
    try:
        result = {name: figures[f"{name}_power_mw"] for name in CLASSES}
        result["total"] = figures["power_mw"]
    except KeyError as error:
        raise ValueError(f"{folder}/report.json has no figure {error}") from None
    return result


def read_instances(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise ValueError(f"{path} is not an instance table")
    return {row["instance"]: (row["cell"], float(row["total_w"]) * 1e3) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", type=Path, help="folder of flow/power_estimate.tcl's output")
    parser.add_argument("signoff", type=Path, help="folder with the sign-off run's report.json and instances.tsv")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        estimate, annotated = read_estimate(arguments.estimate)
        signoff = read_signoff(arguments.signoff)
        estimated_cells = read_instances(arguments.estimate / "instances.tsv")
        signoff_table = arguments.signoff / "instances.tsv"
        if not signoff_table.exists():
            signoff_table = arguments.signoff / "power" / "instances.tsv"
        signoff_cells = read_instances(signoff_table)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{arguments.label} {annotated}")
    print(f"{'class':<14} {'sign-off mW':>12} {'estimate mW':>12} {'error mW':>9} {'error':>8}")
    for name in CLASSES + ["total"]:
        difference = estimate[name] - signoff[name]
        share = f"{difference / signoff[name] * 100:+7.1f}%" if signoff[name] else "       -"
        print(f"{name:<14} {signoff[name]:12.3f} {estimate[name]:12.3f} {difference:+9.3f} {share}")

    # Instances of both layouts, and those of one alone (repair buffers, fill)
    both = set(estimated_cells) & set(signoff_cells)
    only_signoff = sum(power for name, (_, power) in signoff_cells.items() if name not in both)
    only_estimate = sum(power for name, (_, power) in estimated_cells.items() if name not in both)
    deviation = sum(abs(estimated_cells[name][1] - signoff_cells[name][1]) for name in both)
    print(f"instances in both: {len(both)}; sign-off only {len(signoff_cells) - len(both)} "
          f"({only_signoff:.3f} mW), estimate only {len(estimated_cells) - len(both)} ({only_estimate:.3f} mW)")
    print(f"summed absolute difference over the common instances: {deviation:.3f} mW")
    worst = sorted(both, key=lambda name: abs(estimated_cells[name][1] - signoff_cells[name][1]), reverse=True)[:5]
    for name in worst:
        print(f"  {name} {signoff_cells[name][0]}: {signoff_cells[name][1] * 1e3:.1f} uW sign-off, "
              f"{estimated_cells[name][1] * 1e3:.1f} uW estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
