#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import traceback
from pathlib import Path

from netlist import NetlistError, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    bench = Path(arguments.bench)
    top = bench.stem
    log = out / "four_state.log"

    # SIMULATION
    try:
        for path in [bench, *map(Path, arguments.netlist), *map(Path, arguments.macro_models)]:
            if not path.is_file():
                raise FileNotFoundError(f"{path} is missing")
        models = write_cell_models(arguments.models, out.parent / "cells")
        command = [str(SIMULATE), str(log), top, str(bench), *arguments.netlist,
                   *arguments.macro_models, *map(str, models)]
        status = subprocess.run(command, timeout=900).returncode
        text = log.read_text()
    except (OSError, NetlistError, subprocess.TimeoutExpired) as error:
        print(f"FAIL four-state reset of {level}: {error}")
        return 1

    # RESULT
    outputs = re.findall(r"^OUTPUT (\S+) (\d+)$", text, re.M)
    first_unknown = dict(re.findall(r"^UNKNOWN (\S+) (after edge \d+)$", text, re.M))
    checked = re.search(r"^CHECKED .*$", text, re.M)
    start = re.search(r"^START (\d+) .*$", text, re.M)
    verdicts = re.findall(r"^FOUR STATE (PASS|FAIL)$", text, re.M)
    print(f"Four-state reset of {level}, netlists from X")
    for line in (start, checked):
        if line:
            print(line.group(0))
    print(f"{'output':<28} {'unknown cycles':>14}  first")
    for name, count in outputs:
        print(f"{name:<28} {count:>14}  {first_unknown.get(name, '')}")
    problems = []
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    if not outputs or not checked:
        problems.append("the bench checked no output")
    if not start or int(start.group(1)) == 0:
        problems.append("the netlist did not start from X")
    unknown = sum(int(count) > 0 for _, count in outputs)
    if unknown:
        problems.append(f"{unknown} of {len(outputs)} outputs unknown after reset")
    if verdicts != ["PASS"]:
        problems.append("the bench gave no PASS")
    if problems:
        print(f"FAIL four-state reset of {level}: {', '.join(problems)}, see {log}")
        return 1
    print(f"PASS four-state reset of {level}: {len(outputs)} outputs known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL four-state reset: the check stopped on an error")
        sys.exit(1)
