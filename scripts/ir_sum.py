#!/usr/bin/env python3
"""Static drop of each rail in every partition plus the top's, from sign-off runs."""

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^(-?[0-9.]+) %")
LIMIT_PCT = 3.0


def drops(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"FAIL no report {report}")
    checks = json.loads(report.read_text())["checks"]
    ir = [check for check in checks if check["name"] == "ir"] if isinstance(checks, list) else [checks.get("ir")]
    if not ir or not ir[0] or not ir[0].get("items"):
        sys.exit(f"FAIL no ir check in {report}")
    rails = {}
    for item in ir[0]["items"]:
        match = DROP.match(item.get("text", ""))
        if not item["name"].startswith("drop/") or not match:
            sys.exit(f"FAIL unread ir item in {report}: {item}")
        rails[item["name"][len("drop/"):]] = float(match.group(1))
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("partitions", nargs="+", help="each partition's sign-off run folder")
    arguments = parser.parse_args()

    top = drops(arguments.top)
    worst = 0.0
    for run in arguments.partitions:
        partition = drops(run)
        for rail in sorted(partition):
            if rail not in top:
                sys.exit(f"FAIL rail {rail} of {run} has no drop at the top")
            total = partition[rail] + top[rail]
            worst = max(worst, total)
            print(f"{Path(run).name:12s} {rail}: {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}%")
    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    print(f"{verdict} worst sum {worst:.3f}% (at most {LIMIT_PCT:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
