#!/usr/bin/env python3
"""Frozen table of the ECO sign-off"""

import argparse
import csv
from pathlib import Path

HEADER = """# Written by scripts/eco_frozen.py from the ECO's cell lists (make eco), and
# committed so that the sign-off compares it with a fresh build
"""

REASON = (
    "Release 1.1 is a functional ECO on the routed release 1.0 layout, so the ports, pins, pin order, outline, "
    "placement and clock tree of 1.0 are kept, with these exceptions. The new registers of the DAC FIFO slip "
    "status are new sinks of the dsp_clk, dac_clk and pclk trees. The swept cells drove only the old read cones "
    "of apb_prdata[5:4], which the new cones replace."
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout, from the project root")
    parser.add_argument("--cells", nargs="+", required=True, help="cell lists of the ECO stages")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the new registers, the swept cells and the removed fillers
    registers, swept, fillers = [], [], []
    for path in args.cells:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["change"] == "added" and row["cell"].startswith(("SDFH", "DFF")):
                    registers.append(row["instance"])
                elif row["change"] == "swept":
                    swept.append(row["instance"])
                elif row["change"] == "filler removed":
                    fillers.append(row["instance"])
    if not registers:
        raise SystemExit("eco_frozen: the cell lists name no new register")

    # Write the table. The placement check does not compare fillers, so the
    # fillers that the new cells replace are counted but not listed.
    names = sorted(registers) + sorted(swept)
    lines = [HEADER, "[frozen]", f'start = "{args.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             f"# {len(registers)} new registers and {len(swept)} swept cells. The new cells replace "
             f"{len(fillers)} fillers,",
             "# which the placement check does not compare.",
             "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", f'reason = "{REASON}"', ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"eco_frozen: {len(registers)} registers and {len(swept)} swept cells excepted, {len(fillers)} fillers replaced")


if __name__ == "__main__":
    main()
