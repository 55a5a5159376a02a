#!/usr/bin/env python3
"""Static drop of each floorplan region, from sign-off's voltage reports."""

import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7
LIMIT_PCT = 3.0


def region(x, y, half):
    if x < half and y >= half:
        return "northwest"
    if x < half:
        return "southwest"
    if y < half:
        return "southeast"
    return "notch"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_regions.py SIGNOFF_OUT SIDE_UM")
    folder = Path(sys.argv[1]) / "ir"
    half = float(sys.argv[2]) / 2.0
    failed = False

    # Read each rail's pin voltages and keep the worst drop of each region
    for net, ground in (("VDD", False), ("VSS", True)):
        path = folder / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"ir-regions: missing {path}")
        worst = {}
        rows = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, ValueError):
                    sys.exit(f"ir-regions: unparsed line {rows + 2} of {path}")
                drop = volts if ground else SUPPLY_V - volts
                name = region(x, y, half)
                if drop > worst.get(name, (-1.0, ""))[0]:
                    worst[name] = (drop, row["Instance"])
                rows += 1
        if rows == 0:
            sys.exit(f"ir-regions: no pins in {path}")
        if "notch" in worst:
            print(f"ir-regions: {net} has pins in the notch, outside the L")
            failed = True

        # Print each region against the limit
        for name in ("northwest", "southwest", "southeast"):
            if name not in worst:
                sys.exit(f"ir-regions: {net} has no pin in the {name} region")
            drop, instance = worst[name]
            percent = 100.0 * drop / SUPPLY_V
            print(f"ir-regions: {net} {name:9s} {1000.0 * drop:5.1f} mV ({percent:.2f}%) at {instance}")
            failed |= percent > LIMIT_PCT

    print("ir-regions: FAIL" if failed else "ir-regions: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
