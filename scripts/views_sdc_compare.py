#!/usr/bin/env python3
"""SDC views against the project's constraints"""

import argparse
import re
import sys
from pathlib import Path

# The views write every delay to 0.1 ps, so rounding alone moves a slack by
# up to 0.05 ps, and the tables add 0.001 ps. On the release 1.1 views the
# input slacks agreed within 0.05 ps. An input slack must therefore agree
# within 0.06 ps, and an output slack may read lower by any amount (a plain
# number carries no reconvergence credit) but never higher by more than that.
TOLERANCE = 0.06

HEADER = ["port", "direction", "setup", "hold"]
SLACK = re.compile(r"^-?[0-9]+\.[0-9]+$")
BUS = re.compile(r"\[\d+\]$")


class CompareError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CompareError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output") or \
                not all(value == "-" or SLACK.match(value) for value in fields[2:]):
            raise CompareError(f"{path}:{number}: cannot parse '{line}'")
        port, direction, setup, hold = fields
        if port in ports:
            raise CompareError(f"{path}:{number}: {port} is listed twice")
        ports[port] = (direction, {"setup": None if setup == "-" else float(setup),
                                   "hold": None if hold == "-" else float(hold)})
    if not ports:
        raise CompareError(f"{path} lists no port")
    return ports


# Compare one mode, returning its rows, its worst slacks and its failures
def compare_mode(mode, constraints, view, tolerance):
    rows = []
    failures = []
    for port in sorted(set(constraints) | set(view), key=lambda name: (BUS.sub("", name), len(name), name)):
        if port not in constraints or port not in view:
            failures.append(f"{mode}: {port} is listed only under the {'view' if port in view else 'constraints'}")
            continue
        direction, mode_slacks = constraints[port]
        if view[port][0] != direction:
            failures.append(f"{mode}: {port} is an {direction} under the constraints and not under the view")
            continue
        view_slacks = view[port][1]
        for check in ("setup", "hold"):
            before, after = mode_slacks[check], view_slacks[check]
            if (before is None) != (after is None):
                timed = "view" if before is None else "constraints"
                failures.append(f"{mode}: {port} {check} is timed only under the {timed}")
                continue
            if before is None:
                continue
            difference = after - before
            rows.append((port, direction, check, before, after, difference))
            if direction == "input" and abs(difference) > tolerance:
                failures.append(f"{mode}: {port} {check} slack differs by {difference:+.3f} ps "
                                f"({before:.3f} under the constraints, {after:.3f} under the view)")
            elif direction == "output" and difference > tolerance:
                failures.append(f"{mode}: {port} {check} slack reads {difference:+.3f} ps higher under the view "
                                f"({before:.3f} under the constraints, {after:.3f} under the view)")
    return rows, failures


def summarize(mode, rows):
    lines = []
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            chosen = [row for row in rows if row[1] == direction and row[2] == check]
            if not chosen:
                lines.append(f"{mode:8} {direction:6} {check:5} {'no timed port':>12}")
                continue
            worst_before = min(row[3] for row in chosen)
            worst_after = min(row[4] for row in chosen)
            low = min(row[5] for row in chosen)
            high = max(row[5] for row in chosen)
            lines.append(f"{mode:8} {direction:6} {check:5} {len(chosen):5} {worst_before:12.3f} {worst_after:12.3f} "
                         f"{worst_after - worst_before:+10.3f} {low:+10.3f} {high:+10.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks under the SDC views and the mode's constraints")
    parser.add_argument("--work", required=True, help="folder of txeq_MODE_constraints.tsv and txeq_MODE_view.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="in ps")
    parser.add_argument("--out", help="write the summary and every port's slacks here")
    args = parser.parse_args()

    # Read and compare every mode
    work = Path(args.work)
    summary = [f"{'mode':8} {'dir':6} {'check':5} {'ports':>5} {'constraints':>12} {'view':>12} "
               f"{'worst diff':>10} {'least':>10} {'most':>10}"]
    details = ["port\tmode\tdirection\tcheck\tconstraints\tview\tdifference"]
    failures = []
    for mode in args.modes:
        print(f"views_sdc_compare: comparing {mode}")
        try:
            constraints = read_table(work / f"txeq_{mode}_constraints.tsv")
            view = read_table(work / f"txeq_{mode}_view.tsv")
        except CompareError as error:
            failures.append(f"{mode}: {error}")
            continue
        rows, found = compare_mode(mode, constraints, view, args.tolerance)
        failures += found
        summary += summarize(mode, rows)
        details += [f"{port}\t{mode}\t{direction}\t{check}\t{before:.3f}\t{after:.3f}\t{difference:+.3f}"
                    for port, direction, check, before, after, difference in rows]

    # Report
    print("\n".join(summary))
    for failure in failures:
        print(f"views_sdc_compare: FAIL {failure}")
    if args.out:
        Path(args.out).write_text("\n".join(summary + [""] + [f"FAIL {failure}" for failure in failures] +
                                            [""] + details) + "\n")
    if failures:
        print(f"views_sdc_compare: FAIL, {len(failures)} findings (tolerance {args.tolerance} ps)")
        return 1
    print(f"views_sdc_compare: PASS, inputs agree within {args.tolerance} ps and no output slack is higher "
          f"under the views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
