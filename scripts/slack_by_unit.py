#!/usr/bin/env python3
"""Placement slack by unit and path class, from the per-mode path lists"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

RESET_PORTS = {"dsp_rst_n", "dac_rst_n", "apb_presetn"}
MACRO = re.compile(r"\.u_macro/|u_mem\w*/|/(?:QA|QB|Q)\[?\d*\]?$")


def unit_of(pin):
    # The top-level instance of a register pin, or the port itself
    if "/" not in pin and "." not in pin:
        return "port"
    return pin.split(".", 1)[0].split("/", 1)[0]


def path_class(row):
    start, end = row["start"], row["end"]
    if start in RESET_PORTS:
        return "reset port"
    if "/" not in start:
        return "input port"
    if "/" not in end:
        return "output port"
    if "u_macro" in start:
        return "macro read"
    if "u_macro" in end:
        return "macro write"
    if row["start_clock"] != row["end_clock"]:
        return "crossing"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", nargs="+", help="path lists of flow/place_modes.tcl")
    parser.add_argument("--within", type=float, default=150.0, help="count endpoints within this slack in ps")
    args = parser.parse_args()
    rows = []
    for path in args.tsv:
        with open(path) as handle:
            read = list(csv.DictReader(handle, delimiter="\t"))
        if not read:
            sys.exit(f"slack_by_unit: {path} holds no path")
        for row in read:
            for key in ("mode", "check", "start", "end", "start_clock", "end_clock", "slack_ps"):
                if key not in row or row[key] is None:
                    sys.exit(f"slack_by_unit: {path} has a line without {key}")
            row["slack"] = float(row["slack_ps"])
        rows.extend(read)
    groups = defaultdict(list)
    for row in rows:
        if row["slack"] > args.within:
            continue
        key = (row["mode"], row["check"], unit_of(row["end"]), path_class(row))
        groups[key].append(row["slack"])
    print(f"{'mode':8}{'check':7}{'unit':10}{'class':22}{'ends':>7}{'failing':>9}{'worst ps':>10}")
    for key in sorted(groups, key=lambda k: (k[0], k[1], min(groups[k]))):
        slacks = groups[key]
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"{key[0]:8}{key[1]:7}{key[2]:10}{key[3]:22}{len(slacks):7d}{failing:9d}{min(slacks):10.1f}")
    worst = min(rows, key=lambda row: row["slack"])
    print(f"slack_by_unit: {len(rows)} paths read, worst {worst['slack']:.1f} ps ({worst['mode']} {worst['check']}, "
          f"{worst['start']} to {worst['end']}), {sum(1 for row in rows if row['slack'] < 0)} failing endpoints")


if __name__ == "__main__":
    main()
