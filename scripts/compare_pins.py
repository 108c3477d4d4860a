#!/usr/bin/env python3
"""Fails unless two LEF views of a block have the same size and pin shapes."""

import re
import sys


def view(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL no PIN in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py BASE.lef NEW.lef")
    base_size, base_pins = view(sys.argv[1])
    new_size, new_pins = view(sys.argv[2])
    faults = []
    if base_size != new_size:
        faults.append(f"size {base_size} became {new_size}")
    for name in sorted(set(base_pins) | set(new_pins)):
        if base_pins.get(name) != new_pins.get(name):
            faults.append(f"pin {name}: {base_pins.get(name)} became {new_pins.get(name)}")
    for fault in faults[:20]:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print(f"PASS {len(new_pins)} pins and the {new_size[0]} x {new_size[1]} um outline are unchanged")


if __name__ == "__main__":
    main()
