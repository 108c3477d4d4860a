#!/usr/bin/env python3
"""Skew between core_clk and cfg_clk at the pins that the crossing paths tolerate."""
import argparse
import re
import sys

LINE = re.compile(r"^CROSSING (\w+) (max|min) (\w+) (\w+) (-?[0-9.]+) ps$")
CORNERS = ("slow", "typical", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="crossing slack report of each corner")
    args = parser.parse_args()

    slack = {}
    for path in args.reports:
        with open(path) as report:
            for line in report:
                match = LINE.match(line.strip())
                if match:
                    corner, side, source, target, value = match.groups()
                    slack[corner, side, source, target] = float(value)

    missing = [(corner, side, source, target) for corner in CORNERS for side in ("max", "min")
               for source, target in (("cfg_clk", "core_clk"), ("core_clk", "cfg_clk"))
               if (corner, side, source, target) not in slack]
    if missing:
        for item in missing:
            print("FAIL crossing skew: no figure for %s %s %s to %s" % item)
        return 1

    def worst(side, source, target):
        return min(slack[corner, side, source, target] for corner in CORNERS)

    print("%-8s %-5s %10s %10s %10s" % ("side", "from", "slow", "typical", "fast"))
    for side in ("max", "min"):
        for source, target in (("cfg_clk", "core_clk"), ("core_clk", "cfg_clk")):
            print("%-8s %-5s %10.1f %10.1f %10.1f" % (
                "setup" if side == "max" else "hold", source.split("_")[0],
                *(slack[corner, side, source, target] for corner in CORNERS)))

    # cfg_clk late at its pin takes slack from cfg-to-core setup and core-to-cfg hold
    late = min(worst("max", "cfg_clk", "core_clk"), worst("min", "core_clk", "cfg_clk"))
    early = min(worst("min", "cfg_clk", "core_clk"), worst("max", "core_clk", "cfg_clk"))
    print("cfg_clk may arrive up to %.1f ps after core_clk and up to %.1f ps before it" % (late, early))
    if late < 0 or early < 0:
        print("FAIL crossing skew: a crossing path has negative slack at zero skew")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
