#!/usr/bin/env python3
"""Power of txeq in a window of the workload run"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_ratio import LIBRARY_GROUPS, MACROS, THRESHOLDS, pin_saif, read_netlist, read_saif, split_command

ROOT = Path(__file__).resolve().parent.parent
UNITS = ["u_blk", "u_fft", "u_eq", "u_ifft", "u_rbuf", "u_clip", "u_rchk", "u_dfifo", "u_regs", "u_clkctl"]
CLASSES = ["macro", "sequential", "clock", "combinational"]
MACRO_CLOCK_PINS = {"fakeregfile_64x64": ["rclk", "wclk"], "fakeregfile_32x46": ["rclk", "wclk"],
                    "fakeram7_64x28": ["clk"]}
PLATFORM_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef"]
CLOCK_OUTPUTS = ("Y", "GCLK")
MIN_ANNOTATED_PCT = 95.0
MAX_UNWIRED_SHARE = 0.02
STREAM_START = re.compile(r"^\[\w+ ([\d.]+) us\] streaming$", re.M)
SAIF_COUNTS = re.compile(r"\(TC (\d+)\)")


def log(message):
    print(f"window_power: {message}", flush=True)


class Failure(Exception):
    pass


def run(command, log_path, environment=None):
    began = time.time()
    with open(log_path, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    return status, log_path.read_text(), time.time() - began


# Find the libraries of the corner, macros last
def libraries(corner):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    found = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if not matches:
                raise Failure(f"no {group} {threshold} library at {corner} in {folder}")
            found.append(matches[0])
    return found + [folder / f"{name}.lib" for name in MACROS]


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if head in UNITS and "." in instance else "rest"


# Simulate the window and check that it is the one asked for
def simulate(args, out, netlist, cycles):
    saif = out / "window.saif"
    command = split_command(args.simulate)
    words = command[0] + [str(out / "sim"), args.top, str(Path(args.bench).resolve()), str(netlist), str(saif),
                          str(args.from_ns * 1000), str(args.to_ns * 1000)] + shlex.split(args.plusargs)
    log(f"simulating {netlist.name} from {args.from_ns} ns to {args.to_ns} ns")
    status, text, seconds = run(words, out / "sim.log", command[1])
    log(f"  simulation ended with {status} after {seconds:.0f} s, log in {out / 'sim.log'}")
    if status != 0 or f"WINDOW END {args.to_ns * 1000}" not in text:
        raise Failure(f"the run did not reach {args.to_ns} ns, see {out / 'sim.log'}")
    if re.search(r"BENCH FAIL|^.*\$error|^ERROR", text, re.M):
        raise Failure(f"the bench reported an error before {args.to_ns} ns, see {out / 'sim.log'}")
    stream = STREAM_START.search(text)
    if not stream or float(stream.group(1)) * 1000 >= args.from_ns:
        raise Failure(f"streaming does not start before {args.from_ns} ns, so the window is not at full load")
    log(f"  streaming from {float(stream.group(1)):.2f} us, {cycles} dsp_clk cycles in the window")
    return saif


# Rising edges of each macro clock pin, from the blocks the SAIF keeps for the macros
def macro_pins(blocks, masters, cycles):
    rows = {}
    for block in blocks:
        lines = block.splitlines()
        instance = re.sub(r"\\(.)", r"\1", lines[0].split(None, 1)[1])
        master = masters.get(instance)
        for line in lines:
            match = re.match(r"^\((\w+) \(T0 .*\(TC (\d+)\)", line)
            if match and master and match.group(1) in MACRO_CLOCK_PINS[master]:
                rises = int(match.group(2)) / 2
                rows[f"{instance}/{match.group(1)}"] = [instance, master, match.group(1), rises, rises / cycles]
    return rows


# Share each clock cell's power among the units of the registers and macros it feeds
def clock_by_sinks(pins, kinds, power):
    loads = defaultdict(list)
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin not in CLOCK_OUTPUTS:
                loads[net].append(instance)
    sinks = {}

    def leaves(instance):
        if instance not in sinks:
            sinks[instance] = defaultdict(int)
            for pin in CLOCK_OUTPUTS:
                for load in loads.get(pins.get(instance, {}).get(pin), []):
                    if kinds.get(load) == "clock":
                        for unit, count in leaves(load).items():
                            sinks[instance][unit] += count
                    else:
                        sinks[instance][unit_of(load)] += 1
        return sinks[instance]

    shares = defaultdict(float)
    for instance, watts in power.items():
        counts = leaves(instance)
        total = sum(counts.values())
        for unit, count in counts.items():
            shares[unit] += watts * count / total
        if not total:
            shares[unit_of(instance)] += watts
    return shares


def main():
    parser = argparse.ArgumentParser(description="Power of a txeq layout in a window of the workload run")
    parser.add_argument("--netlist", required=True, help="netlist of the layout, simulated for the activity")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--spef", help="parasitics of the routed layout")
    layout.add_argument("--def", dest="def_file", help="placed layout, whose wires are estimated")
    parser.add_argument("--out", required=True, help="folder for the runs and reports")
    parser.add_argument("--from-ns", type=int, default=5500)
    parser.add_argument("--to-ns", type=int, default=13500)
    parser.add_argument("--period-ns", type=float, default=0.8, help="dsp_clk period of the run")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"])
    parser.add_argument("--bench", default=str(ROOT / "build/eco/src/tb/txeq_tb.sv"))
    parser.add_argument("--top", default="txeq_tb")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.8")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/g125/txeq_func.sdc"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/txeq_g125_lp.limits.toml"), help="limits with [power] macro_mw")
    parser.add_argument("--saif", help="window activity of an earlier run, in place of a new simulation")
    parser.add_argument("--min-macro-rate", type=float, default=0.01,
                        help="fewest rising edges per dsp_clk cycle at any macro clock pin")
    parser.add_argument("--simulate", default=f"SIM_THREADS=4 bash {ROOT}/tools/window_sim.sh",
                        help="command that takes WORKDIR TOP TESTBENCH NETLIST ACTIVITY FROM_PS TO_PS [plusargs]")
    parser.add_argument("--analyze", default=f"PNR_THREADS=4 bash {ROOT}/tools/pnr_script.sh",
                        help="command that runs an OpenROAD Tcl script")
    args = parser.parse_args()

    began = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("power.json", "instances.tsv", "pins.tsv", "window_power.tsv", "summary.txt"):
        (out / name).unlink(missing_ok=True)
    try:
        status = measure(args, out)
    except Failure as failure:
        log(f"FAIL: {failure}")
        return 1
    log(f"done in {time.time() - began:.0f} s")
    return status


def measure(args, out):
    # Check the inputs
    layout_file = Path(args.spef or args.def_file)
    netlist = Path(args.netlist).resolve()
    for path in (netlist, layout_file, Path(args.sdc), Path(args.limits), Path(args.bench)):
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{path} is missing or empty")
    macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    if set(macro_mw) != set(MACROS):
        raise Failure(f"{args.limits} gives macro_mw for {sorted(macro_mw)}, not for {MACROS}")
    cycles = round((args.to_ns - args.from_ns) / args.period_ns)

    # Record the window's activity
    if args.saif:
        saif = Path(args.saif).resolve()
        log(f"activity from {saif}")
    else:
        saif = simulate(args, out, netlist, cycles)
    head = saif.read_text()[:2000]
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if not duration or int(duration.group(1)) != (args.to_ns - args.from_ns) * 1000:
        raise Failure(f"{saif} covers {duration.group(1) if duration else 'no'} ps, "
                      f"not the {args.to_ns - args.from_ns} ns of the window")

    # Move the activity onto the cell pins
    log(f"reading {netlist}")
    pins, ports, aliases = read_netlist(netlist)
    masters = {}
    for line in netlist.read_text().splitlines():
        match = re.match(r"^\s*(fakeregfile_64x64|fakeregfile_32x46|fakeram7_64x28)\s+\\?(\S+)", line)
        if match:
            masters[match.group(2)] = match.group(1)
    pin_file = out / "window_pins.saif"
    found, total, missing, _ = pin_saif(saif, pin_file, [args.top, "dut"], pins, ports, aliases)
    log(f"  {len(pins)} cells, {len(masters)} macros, {found} pins annotated, {len(missing)} nets without activity")
    if len(missing) > MAX_UNWIRED_SHARE * len(pins):
        raise Failure(f"{len(missing)} nets of the netlist have no activity in {saif}")

    # Check the clock and every macro clock pin in the window
    _, nets, blocks = read_saif(saif, [args.top, "dut"])
    clock = SAIF_COUNTS.search(nets.get("dsp_clk", ""))
    if not clock or abs(int(clock.group(1)) / 2 - cycles) > 0.01 * cycles:
        raise Failure(f"dsp_clk rises {int(clock.group(1)) / 2 if clock else 0:.0f} times, not {cycles}")
    rates = macro_pins(blocks, masters, cycles)
    expected = sum(len(MACRO_CLOCK_PINS[master]) for master in masters.values())
    if len(rates) != expected:
        raise Failure(f"the activity has {len(rates)} of the {expected} macro clock pins")
    slow = [name for name, row in rates.items() if row[4] < args.min_macro_rate]
    for name in slow:
        log(f"  {name} rises {rates[name][3]:.0f} times, {rates[name][4]:.3f} per cycle")
    if slow:
        raise Failure(f"{len(slow)} macro clock pins rise less than {args.min_macro_rate} times per cycle")
    log(f"  {expected} macro clock pins rise {min(row[4] for row in rates.values()):.3f} to "
        f"{max(row[4] for row in rates.values()):.3f} times per cycle")

    # Analyze power
    environment = dict(POWER_LIBS=" ".join(str(path) for path in libraries(args.corner)),
                       POWER_SDC=str(Path(args.sdc).resolve()), POWER_SAIF=str(pin_file),
                       POWER_SCOPE=f"{args.top}/dut", POWER_REPORT=str(out / "power.json"),
                       POWER_INSTANCES=str(out / "instances.tsv"), POWER_PINS=str(out / "pin_power.tsv"),
                       POWER_MACRO_PINS=" ".join(re.sub(r"([\[\]])", r"\\\1", name) for name in rates))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if args.spef:
        environment.update(POWER_NETLIST=str(netlist), POWER_SPEF=str(layout_file.resolve()))
    else:
        environment.update(POWER_DEF=str(layout_file.resolve()), POWER_RC=str(platform / "setRC.tcl"),
                           POWER_LEFS=" ".join([str(platform / "lef" / name) for name in PLATFORM_LEFS] +
                                               [str(platform / "lef" / f"{name}.lef") for name in MACROS]))
    words, variables = split_command(args.analyze)
    variables.update(environment)
    log(f"power at {args.corner} with {'the SPEF' if args.spef else 'wires estimated on the placed DEF'}")
    status, text, seconds = run(words + [str(ROOT / "scripts" / "window_power.tcl")], out / "power.log", variables)
    log(f"  analysis ended with {status} after {seconds:.0f} s, log in {out / 'power.log'}")
    if status != 0 or not (out / "instances.tsv").is_file() or not (out / "pin_power.tsv").is_file():
        raise Failure(f"the power analysis failed, see {out / 'power.log'}")
    if args.spef:
        unwired = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if not unwired or int(unwired.group(1)) > MAX_UNWIRED_SHARE * len(pins):
            raise Failure(f"{unwired.group(1) if unwired else 'an unknown number of'} drivers have no parasitics")
        log(f"  {unwired.group(1)} drivers without parasitics")
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise Failure(f"no activity annotation report in {out / 'power.log'}")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    log(f"  activity on {share:.1f}% of the pins")
    if share < MIN_ANNOTATED_PCT:
        raise Failure(f"activity on {share:.1f}% of the pins, at least {MIN_ANNOTATED_PCT}% needed")

    # Sum by unit and class
    table = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    added = defaultdict(float)
    kinds = {}
    clock_cells = {}
    with open(out / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["instance"] = row["instance"].replace("\\", "")
            if row["master"] in MACROS:
                kind = "macro"
                added[unit_of(row["instance"])] += macro_mw[row["master"]]
            else:
                kind = {"clock": "clock", "sequential": "sequential"}.get(row["kind"], "combinational")
            kinds[row["instance"]] = kind
            if kind == "clock":
                clock_cells[row["instance"]] = 1e3 * float(row["total_w"])
            values = [1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            for key in ((unit_of(row["instance"]), kind), ("all", kind), (unit_of(row["instance"]), "all"),
                        ("all", "all")):
                table[key] = [old + new for old, new in zip(table[key], values)]
    report = json.loads((out / "power.json").read_text())
    liberty = 1e3 * float(report["Total"]["total"])
    if abs(table["all", "all"][3] - liberty) > 1e-3 * liberty:
        raise Failure(f"instances add up to {table['all', 'all'][3]:.3f} mW, the report gives {liberty:.3f} mW")
    if liberty <= 0 or table["all", "macro"][3] <= 0:
        raise Failure(f"power is {liberty:.3f} mW with {table['all', 'macro'][3]:.3f} mW in macros")
    limits_mw = sum(added.values())
    clock_shares = clock_by_sinks(pins, kinds, clock_cells)

    # Join the pin powers to the edge counts
    with open(out / "pin_power.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rates[row["pin"].replace("\\", "")].append(1e3 * float(row["pin_w"]))
    if any(len(row) != 6 for row in rates.values()):
        raise Failure("the analysis measured not every macro clock pin")

    # Write the table
    added["all"] = limits_mw
    with open(out / "window_power.tsv", "w") as handle:
        handle.write("section\tname\tclass\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\twith_limits_mw"
                     "\trises\trises_per_cycle\n")
        for unit in UNITS + ["rest", "all"]:
            for kind in CLASSES + ["all"]:
                values = table[unit, kind]
                extra = added[unit] if kind in ("macro", "all") else 0.0
                handle.write(f"unit\t{unit}\t{kind}\t" + "\t".join(f"{value:.4f}" for value in values) +
                             f"\t{values[3] + extra:.4f}\t\t\n")
        for unit in UNITS + ["rest"]:
            handle.write(f"clock_by_sinks\t{unit}\tclock\t\t\t\t{clock_shares[unit]:.4f}\t\t\t\n")
        for name, (instance, master, pin, rises, rate, power) in sorted(rates.items()):
            handle.write(f"pin\t{name}\t{master}\t\t\t\t{power:.4f}\t\t{rises:.0f}\t{rate:.4f}\n")

    # Write the summary
    lines = [f"Power in {args.from_ns} to {args.to_ns} ns ({cycles} dsp_clk cycles) at {args.corner}, "
             f"{'routed with SPEF' if args.spef else 'placed, wires estimated'}",
             f"netlist {netlist}", f"layout  {layout_file.resolve()}", "",
             f"total {liberty + limits_mw:8.2f} mW with the limits' macro power, {liberty:.2f} mW from Liberty alone",
             f"      {limits_mw:8.2f} mW added for {len(masters)} macros from {args.limits}", "",
             f"{'unit':10s}" + "".join(f"{kind:>14s}" for kind in CLASSES + ["leakage", "total"]) + f"{'+limits':>10s}"]
    for unit in UNITS + ["rest", "all"]:
        lines.append(f"{unit:10s}" + "".join(f"{table[unit, kind][3]:14.3f}" for kind in CLASSES) +
                     f"{table[unit, 'all'][2]:14.3f}{table[unit, 'all'][3]:14.3f}"
                     f"{table[unit, 'all'][3] + added[unit]:10.3f}")
    lines += ["", "Clock cells shared out by the units of the registers and macros they feed (mW):",
              "  " + ", ".join(f"{unit} {clock_shares[unit]:.3f}" for unit in UNITS + ["rest"] if clock_shares[unit])]
    lines += ["", "Classes include their leakage. Clock means buffers, inverters, clock gates and muxes "
              "whose output carries a clock.", "", f"{'macro clock pin':60s} {'rises/cycle':>12s} {'mW':>8s}"]
    for name, row in sorted(rates.items()):
        lines.append(f"{name:60s} {row[4]:12.4f} {row[5]:8.3f}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    log(f"PASS: {liberty + limits_mw:.2f} mW ({liberty:.2f} mW from Liberty), table in {out / 'window_power.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
