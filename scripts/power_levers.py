#!/usr/bin/env python3
"""Measured share of each release 1.3 power lever, from release 1.2's and release 1.3's sign-off runs of a partition."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import FLOP, Failure, Netlist, read_instances, read_netlist  # noqa: E402

# Levers by partition: name, pattern of the clock gates that the lever adds
LEVERS = {
    "lane": [
        ("FFE sample line", r"u_ffe\.u_line_gate\."),
        ("FFE tree stage A", r"u_ffe\.u_tree_gate\."),
        ("FFE stages B, C and the sum", r"u_ffe\.u_later_gate\."),
        ("DFE Y delay", r"u_dfe\.u_delay_gate\."),
        ("Echo symbol line", r"u_echo\.u_line_gate\."),
    ],
    "crosstalk": [
        ("Crosstalk delay lines", r"u_delay_line\.u_line_gate\."),
        ("Crosstalk products", r"u_filter\.u_product_gate\."),
        ("Crosstalk filter sums", r"u_filter\.u_sum_gate\."),
    ],
}
# Registers and counters that the levers add on the free-running clock
OVERHEAD = re.compile(r"u_line_hold\.|u_delay_hold\.|coefficients_steady|tree_loaded|taps_steady|sum_enable")
CLOCK_BUFFER = re.compile(r"^clkbuf_")


def gated_tree(netlist, gate):
    """Flops and clock buffers on a gate's clock."""
    flops, buffers, seen = [], [], set()
    stack = netlist.output_nets(gate)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads[net]:
            cell = netlist.cell(load)
            if FLOP.match(cell) and pin == "CLK":
                flops.append(load)
            elif re.match(r"^(BUF|INV|CKINV|HB)", cell):
                buffers.append(load)
                stack.extend(netlist.output_nets(load))
    return flops, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVERS))
    parser.add_argument("before", type=Path, help="release 1.2's sign-off run of the level")
    parser.add_argument("after", type=Path, help="release 1.3's sign-off run of the level")
    parser.add_argument("--copies", type=int, default=1, help="instances of the level at the top")
    arguments = parser.parse_args()

    try:
        before = {row["instance"]: row for row in read_instances(arguments.before)}
        after = {row["instance"]: row for row in read_instances(arguments.after)}
        netlist = Netlist(*read_netlist(arguments.after))
    except Failure as failure:
        print(f"FAIL power levers: {failure}")
        return 1

    # Release 1.2's clock tree power a flop, to count the tree below a new gate
    flops_before = [name for name, row in before.items() if FLOP.match(row["cell"])]
    tree_before = sum(row["total"] for name, row in before.items() if CLOCK_BUFFER.match(name))
    tree_per_flop = tree_before / len(flops_before)

    failures = []
    rows = []
    total = 0.0
    for lever, pattern in LEVERS[arguments.level]:
        gates = [name for name, (cell, _) in netlist.instances.items()
                 if cell.startswith("ICG") and re.search(pattern, name)]
        if not gates:
            failures.append(f"no clock gate matches {pattern}")
            continue
        flops, buffers = [], []
        for gate in gates:
            found = gated_tree(netlist, gate)
            flops += found[0]
            buffers += found[1]
        missing = [name for name in flops if name not in before or name not in after]
        if missing or not flops:
            failures.append(f"{lever}: {len(missing)} of {len(flops)} flops are not in both runs, such as {missing[:2]}")
            continue
        old = sum(before[name]["total"] for name in flops) + tree_per_flop * len(flops)
        new = (sum(after[name]["total"] for name in flops) + sum(after[name]["total"] for name in buffers)
               + sum(after[name]["total"] for name in gates))
        saved = (old - new) * arguments.copies * 1e3
        total += saved
        rows.append((lever, len(gates), len(flops), len(buffers), saved))
    overhead = [name for name in after if OVERHEAD.search(name)]
    if not overhead:
        failures.append("no register or counter of the levers is found")
    cost = sum(after[name]["total"] for name in overhead) * arguments.copies * 1e3
    total -= cost
    level_before = sum(row["total"] for row in before.values()) * arguments.copies * 1e3
    level_after = sum(row["total"] for row in after.values()) * arguments.copies * 1e3

    print(f"{'lever':<30} {'gates':>5} {'flops':>6} {'buffers':>7} {'saved mW':>9}")
    for lever, gates, flops, buffers, saved in rows:
        print(f"{lever:<30} {gates:>5} {flops:>6} {buffers:>7} {saved:>9.3f}")
    print(f"{'overhead (counters, enables)':<30} {'':>5} {len(overhead):>6} {'':>7} {-cost:>9.3f}")
    print(f"{'levers together':<30} {'':>5} {'':>6} {'':>7} {total:>9.3f}")
    print(f"{'rest of the level':<30} {'':>5} {'':>6} {'':>7} {level_before - level_after - total:>9.3f}")
    print(f"level's instances: {level_before:.3f} mW before, {level_after:.3f} mW after, "
          f"{level_before - level_after:.3f} mW saved ({arguments.copies} copies)")
    for failure in failures:
        print(f"FAIL power levers: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
