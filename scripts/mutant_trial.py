#!/usr/bin/env python3
"""Every bench run of a sign-off mutant check against every drawn mutant, as a run-by-mutant table."""
import argparse
import csv
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BARS = {"all": 26, "control": 14}
DRAWN = {"all": 30, "control": 20}
TIME_LIMIT = 120


def load_csv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row["number"] = int(row["number"])
        # the same mutant in another build: its change with the build folder taken off
        row["key"] = re.sub(r"^\S*?/1125/tree/", "", row["change"])
    return rows


def run_commands(mutants):
    """Command of every bench run, from the command's own .again.log.cmd files. bench0 is the
    design's own bench, and later folders hold its extra benches, which count for mutants but
    not at a release; their runs are marked with a +."""
    commands = {}
    for cmd in sorted(mutants.glob("bench*/*.again.log.cmd")):
        own = cmd.parent.name == "bench0"
        name = ("" if own else "+") + cmd.name[: -len(".again.log.cmd")]
        text = cmd.read_text().strip()
        directory, _, command = text.partition(" && ")
        words = shlex.split(command)
        script = next((word for word in words if word.endswith(".sh")), None)
        if not directory.startswith("cd ") or script is None or not Path(script).is_file():
            sys.exit(f"FAIL run {name}: no run script in {cmd}")
        words = [word for word in words if not word.startswith("+signoff_mutant=")]
        commands[name] = (directory[3:], words)
    if not any(not name.startswith("+") for name in commands):
        sys.exit(f"FAIL no bench run under {mutants / 'bench0'}")
    return commands


def execute(directory, words, mutant):
    """'pass', 'fail' or 'hang' of one run."""
    argument = [] if mutant is None else [f"+signoff_mutant={mutant}"]
    try:
        done = subprocess.run(words + argument, cwd=directory, capture_output=True, text=True,
                              timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "hang"
    if done.returncode in (126, 127):
        raise RuntimeError(f"{words[0]} could not execute: {done.stderr.strip()}")
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    clean = (done.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
             and "BENCH FAIL" not in done.stdout and "%Error" not in done.stdout + done.stderr)
    return "pass" if clean else "fail"


def counts(rows, caught, draw):
    """Caught of the bar's number of draws: with the proof's replacements, and without them
    (the first draws, a replaced mutant counted as not caught)."""
    drawn = sorted((row for row in rows if row["draw"] == draw), key=lambda row: row["number"])
    kept = [row for row in drawn if row["verdict"] != "equivalent"][: DRAWN[draw]]
    first = drawn[: DRAWN[draw]]
    with_proof = sum(1 for row in kept if caught[row["number"]])
    without = sum(1 for row in first if caught[row["number"]] and row["verdict"] != "equivalent")
    return with_proof, len(kept), without, len(first)


# The command stops at the first run that catches a mutant. Here every run is tried, with the
# command's own bench binary and run scripts, so that a replaced run can be shown to lose
# nothing that an earlier check caught.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="output folder of a signoff run with mutants")
    parser.add_argument("--compare", type=Path, help="an earlier mutants.csv of the same level")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    arguments = parser.parse_args()

    mutants = arguments.out / "mutants"
    rows = load_csv(mutants / "mutants.csv")
    commands = run_commands(mutants)
    names = list(commands)
    failures = []

    # EVERY RUN WITH NO MUTANT, THEN EVERY RUN ON EVERY MUTANT
    jobs = [(name, None) for name in names]
    jobs += [(name, row["number"]) for row in rows for name in names]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {job: pool.submit(execute, *commands[job[0]], job[1]) for job in jobs}
        try:
            outcome = {job: future.result() for job, future in futures.items()}
        except RuntimeError as error:
            sys.exit(f"FAIL {error}")
    for name in names:
        if outcome[(name, None)] != "pass":
            failures.append(f"run {name} does not pass with no mutant on")

    # TABLE
    short = {name: re.sub(r",.*", "", name.replace("test=", "")) for name in names}
    own = [name for name in names if not name.startswith("+")]
    print("columns: " + ", ".join(f"{index + 1} {short[name]}" for index, name in enumerate(names)))
    print(f"{'mutant':>6} {'draw':<8} {'sign-off':<11} " + " ".join(f"{index + 1:>2}" for index in range(len(names)))
          + "  caught by")
    caught = {}
    caught_own = {}
    for row in sorted(rows, key=lambda row: row["number"]):
        marks = [outcome[(name, row["number"])] for name in names]
        caught[row["number"]] = any(mark != "pass" for mark in marks)
        caught_own[row["number"]] = any(outcome[(name, row["number"])] != "pass" for name in own)
        cells = " ".join(f"{'.' if mark == 'pass' else 'x' if mark == 'fail' else 'h':>2}" for mark in marks)
        print(f"{row['number']:>6} {row['draw']:<8} {row['verdict']:<11} {cells}  "
              f"{sum(mark != 'pass' for mark in marks)}")

    # AGREEMENT WITH THE COMMAND AND WITH THE EARLIER CHECK
    for row in rows:
        if row["verdict"] == "caught" and not caught[row["number"]]:
            failures.append(f"mutant {row['number']} caught by the command but by no run here")
    if arguments.compare:
        present = {row["key"]: row for row in rows}
        for old in load_csv(arguments.compare):
            if old["verdict"] != "caught":
                continue
            row = present.get(old["key"])
            if row is None:
                print(f"note: mutant {old['number']} of {arguments.compare} is not drawn here")
            elif not caught[row["number"]]:
                failures.append(f"mutant {row['number']} was caught in {arguments.compare}, "
                                f"and is caught by no run here")
        newly = [row["number"] for row in rows if caught[row["number"]]
                 and any(old["key"] == row["key"] and old["verdict"] != "caught"
                         for old in load_csv(arguments.compare))]
        print("caught here, not in the earlier check: " + (" ".join(map(str, newly)) or "none"))

    # COUNTS
    benches = [("every bench", caught)]
    if len(own) < len(names):
        benches.append(("the design's own bench alone", caught_own))
    for label, marks in benches:
        for draw in ("all", "control"):
            with_proof, kept, without, first = counts(rows, marks, draw)
            print(f"{label}, {draw}: {with_proof} of {kept} caught with the proof's "
                  f"replacements, {without} of {first} without them "
                  f"(bar {BARS[draw]} of {DRAWN[draw]})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every run executes, and no mutant caught before is lost")


if __name__ == "__main__":
    main()
