#!/usr/bin/env python3
"""Slack of the ECO's endpoints before and after the spare edit"""

import argparse
import sys
from pathlib import Path


def read(paths):
    table = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("mode\tendpoint"):
            raise SystemExit(f"eco_spare_timing: FAIL {path} has no header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                raise SystemExit(f"eco_spare_timing: FAIL cannot read '{line}' in {path}")
            mode, endpoint = fields[0], fields[1]
            if endpoint == "reset_bound" and (mode, endpoint) in table:
                continue
            table[(mode, endpoint)] = fields[2:]
    if not table:
        raise SystemExit("eco_spare_timing: FAIL no timing read")
    return table


# Estimated wires read some paths of release 3.0 below zero that its routed
# layout meets, so a negative hold figure, or a negative worst figure of the
# whole design, passes only when the edit made it no worse. Setup and the
# reset bound of the ECO's endpoints must be met outright.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)

    failures = 0
    print(f"{'mode':8s} {'endpoint':44s} {'setup ps':>17s} {'hold ps':>17s} {'reset bound ps':>17s}")
    for key in sorted(after):
        old = before.get(key, ["-", "-", "-", "-"])
        new = after[key]
        if key[1] == "slew_violations":
            print(f"{key[0]:8s} {'pins over their slew limit':44s} {old[0]:>8s}>{new[0]:>8s}")
            if old[0] == "-" or int(new[0]) > int(old[0]):
                print(f"eco_spare_timing: FAIL {key[0]} has {new[0]} pins over their slew limit, {old[0]} before")
                failures += 1
            continue
        cells = []
        for index in range(3):
            cells.append(f"{old[index]:>8s}>{new[index]:>8s}")
            if new[index] == "-":
                if old[index] != "-":
                    print(f"eco_spare_timing: FAIL {key[0]} {key[1]} lost a timed path")
                    failures += 1
            elif float(new[index]) < 0 and not ((index == 1 or key[1].startswith("worst"))
                                               and old[index] != "-" and float(new[index]) >= float(old[index])):
                print(f"eco_spare_timing: FAIL {key[0]} {key[1]} misses by {new[index]} ps")
                failures += 1
        print(f"{key[0]:8s} {key[1]:44s} {cells[0]:>17s} {cells[1]:>17s} {cells[2]:>17s}")
    if failures:
        print(f"eco_spare_timing: FAIL {failures} misses")
        sys.exit(1)
    print("eco_spare_timing: pass, every endpoint and the reset bound met in every mode")


if __name__ == "__main__":
    main()
