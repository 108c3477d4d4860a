#!/usr/bin/env python3
"""Clock gate open shares of a bench run, by the gate cell's name in each level's database."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^GATE_SHARE (\S+)\.u_share (\d+) (\d+) ([0-9.]+)$")
LANES = [f"u_lane{index}" for index in range(4)]
PARTITIONS = LANES + ["u_crosstalk"]


def read_shares(log):
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise ValueError(f"{log}: the bench did not pass")
    shares = {}
    for line in text.splitlines():
        if not line.startswith("GATE_SHARE"):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{log}: unread line: {line}")
        path, open_edges, edges, _ = match.groups()
        if int(edges) == 0:
            raise ValueError(f"{log}: {path} saw no clock edge")
        shares[path] = int(open_edges) / int(edges)
    if not shares:
        raise ValueError(f"{log}: no clock gate reported a share")
    return shares


def by_level(shares, dut):
    """Gate paths below the bench's design instance, split by partition."""
    levels = {"lane": {}, "crosstalk": {}, "chautauqua": {}}
    lanes = {lane: {} for lane in LANES}
    prefix = dut + "."
    for path, share in shares.items():
        if not path.startswith(prefix):
            raise ValueError(f"{path} is not below {dut}")
        instance, _, rest = path[len(prefix):].partition(".")
        # The wrapper's cell is u_icg in every database.
        if instance in LANES:
            lanes[instance][rest + ".u_icg"] = share
        elif instance == "u_crosstalk":
            levels["crosstalk"][rest + ".u_icg"] = share
        else:
            levels["chautauqua"][path[len(prefix):] + ".u_icg"] = share
    names = set(lanes[LANES[0]])
    for lane in LANES[1:]:
        if set(lanes[lane]) != names:
            raise ValueError(f"{lane} has other clock gates than {LANES[0]}")
    return levels, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="the bench run's log, with the GATE_SHARE lines")
    parser.add_argument("--dut", default="chautauqua_tb.dut")
    parser.add_argument("--lane", choices=LANES + ["mean"], default="u_lane0",
                        help="the lane whose shares the lane's file takes, or the mean of the four")
    parser.add_argument("--out", type=Path, required=True, help="folder for LEVEL.txt")
    arguments = parser.parse_args()

    try:
        levels, lanes = by_level(read_shares(arguments.log), arguments.dut)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    for name in lanes[LANES[0]]:
        values = [lanes[lane][name] for lane in LANES]
        mean = sum(values) / len(values)
        levels["lane"][name] = mean if arguments.lane == "mean" else lanes[arguments.lane][name]

    # The lane's gates of one lane against the others
    spread = max(max(lanes[lane][name] for lane in LANES) - min(lanes[lane][name] for lane in LANES)
                 for name in lanes[LANES[0]])

    arguments.out.mkdir(parents=True, exist_ok=True)
    for level, gates in levels.items():
        with open(arguments.out / f"{level}.txt", "w") as output:
            for name in sorted(gates):
                output.write(f"{name} {gates[name]:.6f}\n")
        print(f"{level}: {len(gates)} clock gates")
    print(f"lane: shares of {arguments.lane}; the four lanes differ by at most {spread:.6f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
