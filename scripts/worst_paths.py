#!/usr/bin/env python3
"""Five worst setup and hold paths of a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

PATH = re.compile(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.S)


def paths(report, mode, corner):
    text = report.read_text()
    found = []
    for start, end, slack, _ in PATH.findall(text):
        found.append((float(slack) * 1000.0, start, end, mode, corner))
    if "Startpoint:" in text and not found:
        sys.exit(f"FAIL no path parsed from {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/lane")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    timing = Path(arguments.run) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"FAIL no timing report under {timing}")
    for check in ("setup", "hold"):
        found = []
        for report in sorted(timing.glob(f"*/*/{check}.rpt")):
            found += paths(report, report.parent.parent.name, report.parent.name)
        if not found:
            sys.exit(f"FAIL no {check} path in {timing}")
        found.sort()
        print(f"{check}:")
        for slack, start, end, mode, corner in found[:arguments.count]:
            print(f"  {slack:7.1f} ps  {mode:5s} {corner}  {start} -> {end}")


if __name__ == "__main__":
    main()
