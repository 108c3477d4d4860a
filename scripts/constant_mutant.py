#!/usr/bin/env python3
"""Runs one case of the testbench on a scratch copy of a source tree with a hand-made mutant."""
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Exit 0 only when the mutant is caught: the build and edits are good, and the run ends
# without BENCH PASS. A case that fails without the mutant is no evidence, so the unchanged
# tree is run first unless --no-baseline is given.


def build_and_run(tree, test, work, jobs, models):
    # The bench's own file list, with any module that a later patch of the tree adds
    files = [str(tree / line.strip()) for line in (tree / "tb" / "files.f").read_text().splitlines()
             if line.strip()]
    files += [str(path) for path in sorted(tree.glob("rtl/*/*.sv")) if str(path) not in files]
    objects = work / "obj"
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--top-module", "chautauqua_tb", "--Mdir", str(objects), "-j", str(jobs),
         "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", "bench"]
        + [argument for model in models for argument in ("-v", str(model))] + files,
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        sys.exit(f"FAIL the bench did not build in {work}; see build.log")
    cases = tree / "tests" / "cases"
    if not (cases / test).is_dir():
        sys.exit(f"FAIL no case {test} in {cases}")
    run = subprocess.run([str(objects / "bench"), f"+test={test}", "+revision=final",
                          f"+cases={cases}", "+period_ns=0.88889"],
                         capture_output=True, text=True, timeout=600)
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", type=Path, required=True, help="patched tree (rtl, tb, tests)")
    parser.add_argument("--test", required=True, help="case to run")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder, emptied first")
    parser.add_argument("--edit", nargs=3, action="append", required=True,
                        metavar=("FILE", "OLD", "NEW"),
                        help="replace OLD, which must occur exactly once, in FILE of the tree")
    parser.add_argument("--models", type=Path, action="append",
                        help="library file of the kit cells that the RTL instantiates (the "
                        "clock gate); default: the platform's sequential cells")
    parser.add_argument("--no-baseline", action="store_true")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    arguments = parser.parse_args()
    models = arguments.models or [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                  / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    for model in models:
        if not model.is_file():
            sys.exit(f"FAIL no cell models {model}")

    # BASELINE
    shutil.rmtree(arguments.work, ignore_errors=True)
    arguments.work.mkdir(parents=True)
    if not arguments.no_baseline:
        base = arguments.work / "baseline"
        base.mkdir()
        passed, lines = build_and_run(arguments.tree.resolve(), arguments.test, base,
                                      arguments.jobs, models)
        if not passed:
            sys.exit(f"FAIL {arguments.test} fails with no mutant; see {base / 'run.log'}")
        print(f"baseline: {arguments.test} gives BENCH PASS")

    # MUTANT
    tree = arguments.work / "tree"
    shutil.copytree(arguments.tree, tree)
    for name, old, new in arguments.edit:
        path = tree / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"FAIL '{old}' occurs {text.count(old)} times in {name}, not once")
        path.write_text(text.replace(old, new))
        print(f"mutant: {name}: '{old}' -> '{new}'")
    mutant = arguments.work / "mutant"
    mutant.mkdir()
    passed, lines = build_and_run(tree.resolve(), arguments.test, mutant, arguments.jobs, models)
    for line in [line for line in lines if line.startswith(("ERROR", "MISMATCH"))][:6]:
        print("    " + line)
    print("    " + (lines[-1] if lines else "(no output)"))
    if passed:
        print(f"FAIL the mutant survives {arguments.test}")
        sys.exit(1)
    print(f"PASS the mutant is caught by {arguments.test}")


if __name__ == "__main__":
    main()
