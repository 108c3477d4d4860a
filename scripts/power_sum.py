#!/usr/bin/env python3
"""Logic power of the grade from --only power runs of its three levels, summed as the top counts it."""

import argparse
import sys
from pathlib import Path

import power_breakdown as breakdown

PARTITIONS = {"lane": 4, "crosstalk": 1}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=Path, required=True, help="the lane's run folder")
    parser.add_argument("--crosstalk", type=Path, required=True, help="the crosstalk partition's run folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's run folder")
    parser.add_argument("--limits", type=Path, default=Path("signoff/lane-1125.limits.toml"))
    arguments = parser.parse_args()

    try:
        macros = breakdown.read_limits(arguments.limits)
        levels = {name: breakdown.read_level(getattr(arguments, name), macros, {}) for name in PARTITIONS}
        top, figures, notes = breakdown.read_report(arguments.top)
        if top != "chautauqua":
            breakdown.fail(f"{arguments.top} is a run of {top}, not of the top")
        rows = breakdown.read_instances(arguments.top)
        window = breakdown.read_window(arguments.top)
        for name, level in levels.items():
            if level["window_ns"] != window:
                breakdown.fail(f"the {name} run has the activity window {level['window_ns']}, not the top's {window}")

        # The top's own cells: every instance but the partitions, whose
        # power in this run is only what their Liberty states
        copies = {name: sum(1 for row in rows if row["cell"] == name) for name in PARTITIONS}
        for name, count in PARTITIONS.items():
            if copies[name] != count:
                breakdown.fail(f"{arguments.top} has {copies[name]} instances of {name}, not {count}")
        own = sum(row["total"] for row in rows if row["cell"] not in PARTITIONS) * 1e3
        sram = levels["lane"]["units"]["SRAM"]["total_mw"]
    except breakdown.Failure as failure:
        print(f"FAIL power sum: {failure}")
        return 1

    total = own + sum(count * levels[name]["figures"]["power_mw"] for name, count in PARTITIONS.items())
    logic = total - PARTITIONS["lane"] * sram
    print(f"top's own cells {own:.3f} mW, lane {levels['lane']['figures']['power_mw']:.3f} mW x 4, "
          f"crosstalk {levels['crosstalk']['figures']['power_mw']:.3f} mW, SRAM {sram:.3f} mW x 4")
    print(f"PASS power sum: logic power {logic:.3f} mW ({total:.3f} - {4 * sram:.3f}), activity window {window} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
