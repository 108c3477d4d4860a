#!/usr/bin/env python3
"""Write a copy of a DEF with one cell pin moved to the net of another pin, as a bad input for a check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("cell")
    parser.add_argument("pin")
    parser.add_argument("--to-driver-of", nargs=2, metavar=("CELL", "PIN"), required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("FAIL no NETS section")
    nets = text[start:end]

    moved = f"( {arguments.cell} {arguments.pin} )"
    target = "( {} {} )".format(*arguments.to_driver_of)
    statements = re.split(r"(?<=;)\n", nets)
    sources = [index for index, statement in enumerate(statements) if moved in statement]
    targets = [index for index, statement in enumerate(statements) if target in statement]
    if len(sources) != 1 or len(targets) != 1:
        sys.exit(f"FAIL {moved} is on {len(sources)} nets and {target} on {len(targets)}")
    if sources == targets:
        sys.exit(f"FAIL {moved} is already on the net of {target}")
    statements[sources[0]] = statements[sources[0]].replace(moved, "", 1)
    statements[targets[0]] = statements[targets[0]].replace(target, f"{target} {moved}", 1)
    sys.stdout.write(text[:start] + "\n".join(statements) + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
