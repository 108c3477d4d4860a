"""Power of the spare cells in a sign-off run, against the level's own cells."""
import argparse
import csv
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders")
arguments = parser.parse_args()

status = 0
for run in arguments.runs:
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        print(f"FAIL spare power: {table} is missing")
        status = 1
        continue
    total = 0.0
    spare = 0.0
    spare_cells = 0
    spare_flops = 0.0
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            power = float(row["total_w"])
            total += power
            if row["instance"].startswith("spare_"):
                spare += power
                spare_cells += 1
                if row["cell"].startswith("SDF"):
                    spare_flops += power
    report = run / "report.json"
    level = json.loads(report.read_text())["figures"].get("power_mw") if report.is_file() else None
    if total <= 0.0 or spare_cells == 0 or not level:
        print(f"FAIL spare power: {run} has no power figure, no instance power or no spare cell")
        status = 1
        continue
    print(f"{run.name}: {spare_cells} spare cells take {spare * 1e6:.1f} uW "
          f"({spare_flops * 1e6:.1f} uW in flops) of the level's {level:.3f} mW, "
          f"{100 * spare * 1e3 / level:.2f}%")
sys.exit(status)
