#!/usr/bin/env python3
"""Timing model check against the flat block"""

import argparse
import re
import sys

WRAPPER_TOP = "txeq_view_top"
INSTANCE = "u_txeq"
CELL = "txeq"

# Commands that name objects inside the block. The derates stay, because the
# model's delay and clock tree arcs are nominal and take them from the
# constraints, as they will at the top, while its setup and hold arcs already
# hold the block's own.
INTERNAL = re.compile(r"\[\s*get_(pins|cells|nets|lib_cells)\b")

# Port groups, and whether the model is judged on them. The table's head says
# why the bounded ports are not.
GROUPS = {
    "s_axis_tdata": ("s_axis_tdata to first register", True),
    "apb_pwdata": ("apb_pwdata to first register", True),
    "dac": ("last register to dac_i, dac_q, dac_valid", True),
    "apb_prdata": ("last register to apb_prdata", True),
    "resets": ("resets to first register (not judged)", False),
    "scan_in": ("scan_in to first register (not judged)", False),
}
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}


class CheckError(Exception):
    pass


def write_wrapper(arguments):
    ports = []
    with open(arguments.netlist) as netlist:
        header = False
        for line in netlist:
            text = line.strip()
            if not header:
                header = text.startswith(f"module {CELL} ") or text.startswith(f"module {CELL}(")
                continue
            match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;$", text)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and text and not text.endswith(",") and not text.endswith(");"):
                break
    if not ports:
        raise CheckError(f"{arguments.netlist}: no port declarations of module {CELL}")
    lines = [f"module {WRAPPER_TOP} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {CELL} {INSTANCE} ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"model_check: wrapper {arguments.out} with {len(ports)} ports")
    return 0


def write_sdc(arguments):
    kept = []
    dropped = 0
    names = set()
    with open(arguments.sdc) as sdc:
        for number, line in enumerate(sdc, 1):
            if line.lstrip().startswith("#"):
                kept.append(line)
                continue
            if line.rstrip().endswith("\\"):
                raise CheckError(f"{arguments.sdc}:{number}: continued lines are not read")
            if re.match(r"\s*set_driving_cell\b", line):
                raise CheckError(f"{arguments.sdc}:{number}: the model's constraints must have no driver")
            used = set(re.findall(r"\$\{?(\w+)", line))
            if INTERNAL.search(line) or used & names:
                assigned = re.match(r"\s*set\s+(\w+)\s", line)
                if assigned:
                    names.add(assigned.group(1))
                dropped += 1
                continue
            kept.append(line)
    with open(arguments.out, "w") as out:
        out.writelines(kept)
    print(f"model_check: {arguments.out} keeps the port constraints, {dropped} internal lines dropped")
    return 0


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if len(words) != 5:
                    raise CheckError(f"{path}:{number}: unreadable line")
                group, port, check, slack, credit = words
                slacks[(group, check, port)] = (float(slack), float(credit))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not slacks:
        raise CheckError(f"{path}: no slacks")
    return slacks


def number(value, sign=False):
    text = f"{value:+.2f}" if sign else f"{value:.2f}"
    return text.replace("-0.00", "0.00").replace("+0.00", "0.00")


def write_table(arguments):
    rows = []
    faults = []
    compared = 0
    for model in arguments.models:
        mode, corner = model.rsplit("_", 1)
        flat = read_slacks(f"{arguments.work}/{model}_flat.tsv")
        wrapped = read_slacks(f"{arguments.work}/{model}_model.tsv")
        for key in sorted(set(flat) ^ set(wrapped)):
            side = "flat block" if key in flat else "model"
            faults.append(f"{model}: {key[2]} {key[1]} is timed only in the {side}")
        for group, (label, judged) in GROUPS.items():
            row = [mode, CORNERS[corner], label]
            worst = 0.0
            for check in ("setup", "hold"):
                ports = [port for (name, kind, port) in flat if name == group and kind == check
                         and (name, kind, port) in wrapped]
                if not ports:
                    row += ["-"] * 4
                    continue
                compared += judged
                flat_port = min(ports, key=lambda port: flat[(group, check, port)][0])
                flat_slack, credit = flat[(group, check, flat_port)]
                model_slack = min(wrapped[(group, check, port)][0] for port in ports)
                row += [number(flat_slack), number(model_slack), number(model_slack - flat_slack, True),
                        number(credit)]
                for port in ports:
                    difference = wrapped[(group, check, port)][0] - flat[(group, check, port)][0]
                    residual = difference + flat[(group, check, port)][1]
                    worst = max(worst, abs(residual))
                    if not judged:
                        continue
                    if difference > arguments.tolerance:
                        faults.append(f"{model}: the model is {difference:.2f} ps optimistic at {port} {check}")
                    if abs(residual) > arguments.tolerance:
                        faults.append(f"{model}: {port} {check} differs by {residual:+.2f} ps beyond the flat "
                                      "block's reconvergence credit")
            rows.append(row + [number(worst)])
    if compared == 0:
        raise CheckError("no port path to compare")

    head = ["mode", "corner", "path", "setup flat", "model", "difference", "CRPR",
            "hold flat", "model", "difference", "CRPR", "residual"]
    table = [head] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(head))]
    lines = [f"# make views with scripts/model_check.py, source commit {arguments.source}",
             "# Worst slack in ps of each port group, flat block and model in a wrapper, at the same corner.",
             "# The difference is model minus flat. CRPR is the reconvergence credit that the flat worst path",
             "# takes between the register that its port budget follows and its own register, which the model",
             "# cannot take. The residual is the largest difference at one port once that port's credit is",
             f"# added back, and must stay within {arguments.tolerance:.1f} ps.",
             "# The resets, and scan_in outside shift, are bounded by set_max_delay -ignore_clock_latency, which",
             "# the model cannot hold. Their setup arcs contain the block's clock insertion, so under the same",
             "# bound at the top they read optimistic by about that much, and they are not judged."]
    for row in table:
        cells = [value.ljust(width) if column < 3 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("#")))
    for fault in faults:
        print(f"model_check: FAIL {fault}")
    if faults:
        return 1
    print(f"model_check: PASS {compared} port paths in {len(arguments.models)} models, "
          f"within {arguments.tolerance:.1f} ps once the flat block's CRPR is added back")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that holds the model once")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    sdc = commands.add_parser("sdc", help="keep the port constraints of a mode for the wrapper")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--out", required=True)
    table = commands.add_parser("table", help="compare the port slacks")
    table.add_argument("--work", required=True)
    table.add_argument("--models", nargs="+", required=True)
    table.add_argument("--source", required=True)
    table.add_argument("--tolerance", type=float, default=1.0)
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    actions = {"wrapper": write_wrapper, "sdc": write_sdc, "table": write_table}
    try:
        return actions[arguments.command](arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"model_check: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
