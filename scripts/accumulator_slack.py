#!/usr/bin/env python3
"""Worst setup slack into the LMS accumulators of a sign-off run.

Design review case G1 names the LMS accumulators (FFE, DFE, echo and the
crosstalk taps) as logic depth: a partition's own run must leave them at
least --min ps at the slow corner, so that the flat path keeps its margin
behind the top's clock trunk. The figures come from the run's slack table
(timing/MODE/SS/sta.tsv), one group for each unit that holds an
accumulator register (the name just before ``accumulator``). The check fails
when the table is missing, a line can't be read, no accumulator is timed or
one group is under the limit.
"""

import argparse
import re
import sys
from pathlib import Path

ACCUMULATOR = re.compile(r"(?:^|\.)([A-Za-z_0-9]+)\.accumulator(?:_low|_high)?\[\d+\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--min", type=float, default=15.0, help="least setup slack in ps")
    arguments = parser.parse_args()

    path = Path(arguments.run) / "timing" / arguments.mode / arguments.corner / "sta.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        print(f"FAIL accumulator slack: {error}")
        return 1
    worst = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 3 or fields[2] != "setup":
            continue
        if len(fields) < 6:
            print(f"FAIL accumulator slack: {path}:{number}: short slack line")
            return 1
        endpoint = fields[5]
        if not endpoint.endswith("/D"):
            continue
        match = ACCUMULATOR.search(endpoint)
        if not match:
            continue
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            print(f"FAIL accumulator slack: {path}:{number}: slack '{fields[4]}' is not a number")
            return 1
        if slack != slack or slack in (float("inf"), float("-inf")):
            print(f"FAIL accumulator slack: {path}:{number}: slack '{fields[4]}'")
            return 1
        group = match.group(1)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, endpoint)
    if not worst:
        print(f"FAIL accumulator slack: no accumulator endpoint in {path}")
        return 1
    failed = 0
    for group, (slack, endpoint) in sorted(worst.items()):
        verdict = "ok  " if slack >= arguments.min else "fail"
        failed += slack < arguments.min
        print(f"{verdict}  {group:8s} {slack:+7.1f} ps  {endpoint}")
    if failed:
        print(f"FAIL accumulator slack: {failed} of {len(worst)} groups under {arguments.min:g} ps")
        return 1
    print(f"PASS accumulator slack: {len(worst)} groups, each at least {arguments.min:g} ps at "
          f"{arguments.corner} in {arguments.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
