#!/usr/bin/env python3
"""Idle power ratio of txeq"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
MAX_UNWIRED_SHARE = 0.02
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_64x28"]

# Skip the first 500 ns of the stream, so that the pipeline is full when the workload window opens
WORKLOAD_SETTLE_PS = 500_000

# Window start lines of the two testbenches
STREAM_START = re.compile(r"^\[\w+ ([\d.]+) us\] streaming$", re.M)
IDLE_START = re.compile(r"^idle_tb: idle window opens at (\d+) ps$", re.M)

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SAIF_ENTRY = re.compile(r"^\((\S+) (\(T0 .*)$")


def log(message):
    print(f"idle_ratio: {message}", flush=True)


# Find the time at which a testbench opens its window, in ps
def window_start(text):
    match = IDLE_START.search(text)
    if match:
        return int(match.group(1))
    match = STREAM_START.search(text)
    if match:
        return round(float(match.group(1)) * 1e6) + WORKLOAD_SETTLE_PS
    return None


# Split a command line into its leading variable settings and the command
def split_command(command):
    words = shlex.split(command)
    environment = dict(os.environ)
    while words and re.match(r"^[A-Za-z_]\w*=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    return words, environment


# Run one simulation and return its log, or None when it failed
def simulate(command, work, top, bench, source, saif, start, plusargs):
    words, environment = split_command(command)
    arguments = words + [str(work), top, str(bench), str(source), str(saif), str(start)] + plusargs
    log_path = Path(f"{work}.log")
    began = time.time()
    with open(log_path, "w") as handle:
        status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log_path.read_text()
    passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
    log(f"  {'passed' if passed else 'FAILED'} in {time.time() - began:.0f} s, log in {log_path}")
    if not passed:
        errors = [line for line in text.splitlines() if re.search(r"ERROR|error:", line)]
        for line in errors[:5]:
            log(f"  {line}")
        verdict = re.search(r"^BENCH FAIL.*$", text, re.M)
        log(f"  {verdict.group(0) if verdict else f'exit {status} without BENCH PASS'}")
        return None
    return text


# Split a netlist into statements of tokens, each token a (kind, text) pair
def statements(path):
    statement = []
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            statement.append(("name", escaped))
        elif name is not None:
            statement.append(("name", name))
        elif constant is not None:
            statement.append(("constant", constant))
        elif number is not None:
            statement.append(("number", number))
        elif mark == ";":
            yield statement
            statement = []
        else:
            statement.append(("mark", mark))
    if statement:
        yield statement


# Read the net on every pin of the standard cells, and the ports of the top
def read_netlist(path):
    pins = defaultdict(dict)
    ports = []
    aliases = {}
    for statement in statements(path):
        if not statement or statement[0][0] != "name":
            continue
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout"):
            names = [text for kind, text in statement if kind == "name"][1:]
            numbers = [int(text) for kind, text in statement if kind == "number"]
            for name in names:
                if len(numbers) == 2:
                    low, high = sorted(numbers)
                    ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    ports.append(name)
        elif keyword == "assign" and ("mark", "=") in statement:
            equals = statement.index(("mark", "="))
            left = "".join(text for kind, text in statement[1:equals] if kind != "constant")
            right = "".join(text for kind, text in statement[equals + 1:] if kind != "constant")
            aliases[left] = right
        elif keyword in ("module", "wire", "endmodule") or keyword in MACROS:
            continue
        elif len(statement) > 2 and statement[1][0] == "name" and statement[2] == ("mark", "("):
            instance = statement[1][1]
            index = 3
            while index < len(statement):
                if statement[index] == ("mark", ".") and index + 2 < len(statement):
                    pin = statement[index + 1][1]
                    depth = 0
                    index += 2
                    net = []
                    while index < len(statement):
                        kind, text = statement[index]
                        if text == "(":
                            depth += 1
                        elif text == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif kind in ("name", "number") or text in ("[", "]", "{"):
                            net.append(text)
                        index += 1
                    if net and net[0] != "{":
                        pins[instance][pin] = "".join(net)
                index += 1
    return pins, ports, aliases


# Read the activity of every net at the top of the scope, and keep the macro
# blocks below it as they are
def read_saif(path, scope):
    header = []
    nets = {}
    macros = []
    stack = []
    block = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        instances = stack.count("instance")
        if stripped.startswith("(INSTANCE"):
            stack.append("instance")
            if instances == len(scope):
                block = []
        elif stripped.startswith("(NET") or stripped == "(SAIFILE":
            stack.append("block")
        elif stripped == ")":
            stack.pop()
        elif not stack or stack == ["block"]:
            header.append(stripped)
        elif instances == len(scope) and stack[-1] == "block" and block is None:
            match = SAIF_ENTRY.match(stripped)
            if match:
                nets[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
        if block is not None:
            block.append(stripped)
            if stack.count("instance") == len(scope):
                macros.append("\n".join(block))
                block = None
    return header, nets, macros


# Count the clock edges of each macro in the kept blocks
def macro_clock_edges(blocks):
    edges = {}
    for block in blocks:
        lines = block.splitlines()
        instance = re.sub(r"\\(.)", r"\1", lines[0].split(None, 1)[1])
        edges[instance] = sum(int(match.group(1)) for line in lines
                              for match in [re.match(r"^\((?:r|w)?clk \(T0 .*\(TC (\d+)\)", line)] if match)
    return edges


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Give every cell pin the activity of its net, because the simulator writes
# the nets of the flat netlist but not the pins of library cells
def pin_saif(source, target, scope, pins, ports, aliases):
    header, nets, macros = read_saif(source, scope)
    lines = ["(SAIFILE"] + header
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    lines.append("(NET")
    found = 0
    for port in ports:
        if port in nets:
            lines.append(f"({escape(port)} {nets[port]}")
            found += 1
    lines.append(")")
    missing = set()
    total = 0
    for instance, connections in pins.items():
        entries = []
        for pin, net in connections.items():
            total += 1
            activity = nets.get(net) or nets.get(aliases.get(net, ""))
            if activity is None:
                missing.add(net)
                continue
            entries.append(f"({pin} {activity}")
        if entries:
            lines += [f"(INSTANCE {escape(instance)}", "(NET"] + entries + [")", ")"]
            found += len(entries)
    lines += macros
    lines += [")"] * (len(scope) + 1)
    Path(target).write_text("\n".join(lines) + "\n")
    return found, total, missing, macro_clock_edges(macros)


# Standard-cell power and the groups of a JSON power report, in mW
def read_power(path):
    report = json.loads(Path(path).read_text())
    groups = {}
    for key, value in report.items():
        if isinstance(value, dict) and "total" in value:
            groups[key.lower()] = 1e3 * float(value["total"])
    if "total" not in groups:
        raise ValueError(f"{path} has no total")
    cells = groups["total"] - groups.get("macro", 0.0) - groups.get("pad", 0.0)
    return cells, groups


def main():
    parser = argparse.ArgumentParser(description="Measure the muted idle power of txeq against its workload")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the final layout")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--simulate", required=True,
                        help="command that takes WORKDIR TOP TESTBENCH SOURCE ACTIVITY FROM_PS [plusargs]")
    parser.add_argument("--analyze", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--power-script", required=True, help="power report script")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"], help="Liberty corner")
    parser.add_argument("--workload-bench", default="tb/txeq_tb.sv")
    parser.add_argument("--workload-top", default="txeq_tb")
    parser.add_argument("--workload-args", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--idle-bench", default="tb/idle_tb.sv")
    parser.add_argument("--idle-top", default="idle_tb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest ratio in percent")
    args = parser.parse_args()

    began = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.spef, args.sdc, args.power_script, args.workload_bench, args.idle_bench):
        if not Path(path).is_file():
            log(f"FAIL: {path} does not exist")
            return 1

    # Find the libraries of the corner
    library_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{threshold}_{args.corner}_nldm_*.lib*"))
            if not found:
                log(f"FAIL: no {group} {threshold} library at {args.corner} in {library_dir}")
                return 1
            libraries.append(found[0])
    libraries += [library_dir / f"{name}.lib" for name in MACROS]
    log(f"{len(libraries)} libraries at {args.corner}, macros at their typical view")

    runs = {
        "workload": (args.workload_top, Path(args.workload_bench).resolve(), shlex.split(args.workload_args)),
        "idle": (args.idle_top, Path(args.idle_bench).resolve(), []),
    }
    log(f"reading the netlist {args.netlist}")
    pins, ports, aliases = read_netlist(args.netlist)
    log(f"  {len(pins)} standard cells, {len(ports)} port bits")

    power = {}
    for name, (top, bench, plusargs) in runs.items():
        # Find the window on the RTL, which keeps the netlist's cycle timing
        log(f"{name}: RTL run to find the window")
        text = simulate(args.simulate, work / f"{name}_rtl", top, bench, "rtl", work / f"{name}_rtl.saif", 0,
                        plusargs)
        if text is None:
            log(f"FAIL: {name}: the RTL run failed")
            return 1
        start = window_start(text)
        if start is None:
            log(f"FAIL: {name}: the RTL run prints no window start")
            return 1
        log(f"  window from {start / 1e6:.3f} us")

        # Record the activity of the final netlist from there on
        log(f"{name}: netlist run")
        saif = work / f"{name}.saif"
        text = simulate(args.simulate, work / f"{name}_netlist", top, bench, Path(args.netlist).resolve(), saif,
                        start, plusargs)
        if text is None:
            log(f"FAIL: {name}: the netlist run failed, so its activity is not the {name}'s")
            return 1
        netlist_start = window_start(text)
        if netlist_start is None or abs(netlist_start - start) > 10_000:
            log(f"FAIL: {name}: the netlist run opens its window at {netlist_start} ps, the RTL at {start} ps")
            return 1
        duration = re.search(r"\(DURATION (\d+)\)", saif.read_text()[:2000])
        log(f"  activity over {int(duration.group(1)) / 1e6:.3f} us")

        # Move the activity from nets onto the cell pins
        pin_file = work / f"{name}_pins.saif"
        found, total, missing, edges = pin_saif(saif, pin_file, [top, "dut"], pins, ports, aliases)
        log(f"  {found} pins annotated, {len(missing)} cell nets without activity")
        taps = sum(count for instance, count in edges.items() if instance.startswith("u_eq."))
        others = sum(count for instance, count in edges.items() if not instance.startswith("u_eq."))
        log(f"  clock edges in the window: {taps} at the tap memories, {others} at the other macros")
        if name == "idle" and taps == 0:
            log("FAIL: idle: the tap memories saw no clock, so the tap load did not happen inside the window")
            return 1

        # Analyze power with the parasitics
        report = work / f"{name}_power.json"
        report.unlink(missing_ok=True)
        words, environment = split_command(args.analyze)
        environment.update(POWER_LIBS=" ".join(str(path) for path in libraries),
                           POWER_NETLIST=str(Path(args.netlist).resolve()), POWER_SDC=str(Path(args.sdc).resolve()),
                           POWER_SPEF=str(Path(args.spef).resolve()), POWER_SAIF=str(pin_file),
                           POWER_SCOPE=f"{top}/dut", POWER_REPORT=str(report))
        log(f"{name}: power analysis at {args.corner}")
        analysis_log = work / f"{name}_power.log"
        with open(analysis_log, "w") as handle:
            status = subprocess.run(words + [str(Path(args.power_script).resolve())],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        analysis = analysis_log.read_text()
        if status != 0 or not report.is_file():
            log(f"FAIL: {name}: power analysis ended with {status}, log in {analysis_log}")
            return 1
        unwired = re.search(r"^Found (\d+) unannotated drivers", analysis, re.M)
        if not unwired or int(unwired.group(1)) > MAX_UNWIRED_SHARE * len(pins):
            log(f"FAIL: {name}: {unwired.group(1) if unwired else 'an unknown number of'} drivers have no "
                f"parasitics, log in {analysis_log}")
            return 1
        log(f"  {unwired.group(1)} drivers without parasitics")
        annotated = re.search(r"^saif\s+(\d+)", analysis, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", analysis, re.M)
        if not annotated or not unannotated:
            log(f"FAIL: {name}: no activity annotation report in {analysis_log}")
            return 1
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        log(f"  activity on {share:.1f}% of the pins")
        if share < MIN_ANNOTATED_PCT:
            log(f"FAIL: {name}: activity on {share:.1f}% of the pins, at least {MIN_ANNOTATED_PCT}% needed")
            return 1
        power[name] = read_power(report)

    # Compare
    print()
    print(f"{'group (mW)':16s} {'workload':>10s} {'idle':>10s}")
    for group in ["sequential", "combinational", "clock", "macro", "total"]:
        print(f"{group:16s} {power['workload'][1].get(group, 0.0):10.3f} {power['idle'][1].get(group, 0.0):10.3f}")
    print(f"{'standard cells':16s} {power['workload'][0]:10.3f} {power['idle'][0]:10.3f}")
    print()
    ratio = 100.0 * power["idle"][0] / power["workload"][0]
    log(f"standard-cell power at {args.corner}: workload {power['workload'][0]:.3f} mW, "
        f"idle {power['idle'][0]:.3f} mW, ratio {ratio:.1f}% (limit {args.limit:.0f}%)")
    log(f"done in {time.time() - began:.0f} s")
    if ratio > args.limit:
        log(f"FAIL: idle ratio {ratio:.1f}% is above {args.limit:.0f}%")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
