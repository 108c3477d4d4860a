#!/usr/bin/env python3
"""Writes MANIFEST.txt of a hand-off folder: each file's kind, size and SHA-256."""

import hashlib
import sys
from pathlib import Path

KINDS = {".gds": "layout (GDS)", ".lef": "abstract (LEF)", ".lib": "timing (Liberty)",
         ".v": "netlist", ".spef": "parasitics (SPEF)", ".sdc": "constraints (SDC)",
         ".tsv": "spare cells (TSV)"}
EXPECTED = [".gds", ".lef", "_slow.lib", "_typical.lib", "_fast.lib", ".v", ".spef", ".func.sdc", ".shift.sdc"]


def main():
    folder = Path(sys.argv[1])
    lines = []
    missing = []
    for level in sorted(path for path in folder.iterdir() if path.is_dir()):
        for suffix in EXPECTED:
            if not (level / f"{level.name}{suffix}").is_file():
                missing.append(f"{level.name}/{level.name}{suffix}")
        for path in sorted(level.iterdir()):
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            kind = KINDS.get(path.suffix, "other")
            lines.append(f"{level.name}/{path.name}  {kind}  {path.stat().st_size} bytes  sha256 {digest}")
    if missing or not lines:
        sys.exit("FAIL missing from the hand-off: " + (" ".join(missing) or "every file"))
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"PASS {len(lines)} files listed in {folder / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
