#!/usr/bin/env python3
"""Read the clock gate enable report of each partition and fail on a negative or missing slack."""
import re
import sys


def check(path):
    failures, gates, worst = [], 0, {}
    lines = open(path).read().splitlines()
    if not lines or not re.fullmatch(r"GATES \d+", lines[0]):
        return [f"{path} has no GATES line"], worst
    expected = int(lines[0].split()[1])
    for line in lines[1:]:
        match = re.fullmatch(r"(\S+) max (-?[0-9.]+) min (-?[0-9.]+)", line)
        if not match:
            failures.append(f"{path}: line '{line}' is not read")
            continue
        gates += 1
        for side, value in (("setup", float(match.group(2))), ("hold", float(match.group(3)))):
            if side not in worst or value < worst[side][0]:
                worst[side] = (value, match.group(1))
            if value < 0:
                failures.append(f"{match.group(1)} enable {side} slack {value} ps")
    if gates != expected:
        failures.append(f"{path} gives {gates} gates of {expected}")
    return failures, worst


def main():
    status = 0
    for path in sys.argv[1:]:
        failures, worst = check(path)
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            status = 1
        else:
            print(f"PASS {path}: " + ", ".join(f"worst enable {side} {value:.1f} ps at {gate}"
                                             for side, (value, gate) in sorted(worst.items())))
    return status


if __name__ == "__main__":
    sys.exit(main())
