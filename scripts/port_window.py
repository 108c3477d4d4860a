#!/usr/bin/env python3
"""Setup and hold slack together at every port of a partition, from a sign-off run's functional timing."""
import argparse
import math
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SETUP_CORNER = "SS"
WINDOW_MIN_PS = 10.0


def read_slacks(path, setup, hold):
    """Adds the worst setup and hold slack of each port path in one corner's table."""
    port_paths = {"max": 0, "min": 0}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            known = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
            try:
                if len(fields) != 7 or fields[2] not in known[fields[1]]:
                    raise ValueError
                slack = float(fields[4])
                if not math.isfinite(slack):
                    raise ValueError
            except (KeyError, ValueError):
                raise ValueError(f"{path}:{number}: unexpected slack line: {line.strip()}") from None
            side, check, endpoint, startpoint = fields[1], fields[2], fields[5], fields[6]
            port = endpoint if check.startswith("output") else startpoint
            if "/" in port:
                continue
            port_paths[side] += 1
            if side == "max" and path.parent.name == SETUP_CORNER:
                setup[port] = min(setup.get(port, slack), slack)
            elif side == "min":
                hold[port] = min(hold.get(port, slack), slack)
    return port_paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--show", type=int, default=5, help="ports to list, narrowest first")
    arguments = parser.parse_args()

    setup, hold = {}, {}
    for corner in CORNERS:
        path = Path(arguments.run) / "timing" / arguments.mode / corner / "sta.tsv"
        try:
            count = read_slacks(path, setup, hold)
        except (OSError, ValueError) as error:
            print(f"FAIL port window: {error}")
            return 1
        if count["max"] == 0 or count["min"] == 0:
            print(f"FAIL port window: {path} has {count['max']} setup and {count['min']} hold port paths")
            return 1

    ports = sorted(setup.keys() | hold.keys())
    missing = [port for port in ports if port not in setup or port not in hold]
    rows = sorted((1000 * (setup[port] + hold[port]), 1000 * setup[port], 1000 * hold[port], port)
                  for port in ports if port in setup and port in hold)
    print(f"{'window':>8} {'setup':>8} {'hold':>8}  port (ps; setup at {SETUP_CORNER}, hold at the worst corner)")
    for window, setup_ps, hold_ps, port in rows[:arguments.show]:
        print(f"{window:8.1f} {setup_ps:8.1f} {hold_ps:8.1f}  {port}")

    failed = [row for row in rows if row[0] < WINDOW_MIN_PS or row[1] < 0 or row[2] < 0]
    for window, setup_ps, hold_ps, port in failed:
        print(f"fail  {port}: setup {setup_ps:.1f} ps, hold {hold_ps:.1f} ps, {window:.1f} ps together")
    for port in missing:
        print(f"fail  {port}: timed for {'hold' if port in hold else 'setup'} only")
    if failed or missing:
        print(f"FAIL port window: {len(failed) + len(missing)} of {len(ports)} ports")
        return 1
    print(f"PASS port window: {len(ports)} ports, each with setup and hold at least 0 and "
          f"{WINDOW_MIN_PS:g} ps together; narrowest {rows[0][0]:.1f} ps at {rows[0][3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
