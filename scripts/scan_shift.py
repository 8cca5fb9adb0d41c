#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
MIN_WINDOW = 50
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops")
# Timing repair after the clock tree can rebuffer a flop's output with a pair
# of inverters, so a link may pass through inverters as well as buffers
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
OUTPUT_GATE = re.compile(r"^(BUF|HB|AND2)")


def read_report(path):
    expected = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            expected[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(expected) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path} lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")
    return expected


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "assign"):
                continue
            pins = dict(PIN.findall(body))
            self.instances[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(source.strip(), []).append(target)

    # Return the next scan flop on a net, following buffers and assigns
    def next_flop(self, net, seen=None):
        seen = seen or set()
        if net in seen:
            return None
        seen.add(net)
        for name, pin in self.loads.get(net, []):
            cell = self.instances[name][0]
            if cell.startswith("SDFH") and pin == "SI":
                return name
            if PASS_THROUGH.match(cell) and pin == "A":
                found = self.next_flop(self.instances[name][1].get("Y", ""), seen)
                if found:
                    return found
        for alias in self.aliases.get(net, []):
            found = self.next_flop(alias, seen)
            if found:
                return found
        return None

    # Return whether a net reaches a port, following assigns, buffers and a
    # gate that holds scan_out low in func mode
    def reaches(self, net, port, seen=None):
        seen = seen or set()
        if net == port:
            return True
        if net in seen:
            return False
        seen.add(net)
        for alias in self.aliases.get(net, []):
            if self.reaches(alias, port, seen):
                return True
        for name, pin in self.loads.get(net, []):
            cell, pins, _ = self.instances[name]
            if OUTPUT_GATE.match(cell) and pin in ("A", "B") and self.reaches(pins.get("Y", ""), port, seen):
                return True
        return False

    # Follow a chain from its scan_in port to its scan_out port
    def trace(self, chain):
        flops = []
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        while True:
            if flops and self.reaches(net, port):
                return flops, True
            flop = self.next_flop(net)
            if flop is None or flop in flops:
                return flops, False
            flops.append(flop)
            net = self.instances[flop][1].get("QN", "")

    # Reconnect one pin of an instance in the text
    def reconnect(self, name, pin, net):
        start, end = self.instances[name][2]
        body = self.text[start:end]
        new_body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"scan_shift: no single {pin} pin on {name}")
        self.text = self.text[:start] + new_body + self.text[end:]


def break_chain(netlist, chain, kind, flops):
    middle = len(flops) // 2
    victim = flops[middle]
    if kind == "cut":
        netlist.reconnect(victim, "SI", "")
        print(f"scan_shift: cut the SI pin of {victim} (flop {middle + 1} of chain {chain})")
    else:
        before = netlist.instances[flops[middle - 1]][1]["SI"]
        netlist.reconnect(victim, "SI", before)
        print(f"scan_shift: flop {middle + 1} of chain {chain} ({victim}) now takes the SI net of flop {middle}, "
              f"skipping {flops[middle - 1]}")


# Return the delay and inversion under which the samples repeat the pattern
def measure(samples, bits):
    cycles = len(samples)
    for delay in range(cycles - MIN_WINDOW + 1):
        for inverted in (0, 1):
            if all(samples[cycle] == str(bits[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="stitching report")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulate", default=f"bash {ROOT}/tools/netlist_sim.sh",
                        help="command taking WORKDIR TOP TESTBENCH NETLIST +plusargs")
    parser.add_argument("--margin", type=int, default=100, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=["cut", "skip"],
                        help="break a chain in a copy of the netlist first")
    parser.add_argument("--break-chain", type=int, default=0)
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv",
                        help="bench with the module scan_shift_tb, relative to the project root")
    args = parser.parse_args()
    if args.margin < MIN_WINDOW:
        sys.exit(f"scan_shift: the margin must be at least {MIN_WINDOW}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the expected chains and trace them in the netlist
    expected = read_report(args.report)
    print(f"scan_shift: reading {args.netlist}")
    netlist = Netlist(Path(args.netlist).read_text())
    traced = {chain: netlist.trace(chain) for chain in range(CHAINS)}

    # Break a chain in a copy of the netlist
    netlist_path = Path(args.netlist).resolve()
    if args.broken:
        flops, closed = traced[args.break_chain]
        if not closed or len(flops) < 3:
            sys.exit(f"scan_shift: chain {args.break_chain} cannot be traced, so it cannot be broken")
        break_chain(netlist, args.break_chain, args.broken, flops)
        netlist_path = work / "broken.v"
        netlist_path.write_text(netlist.text)
        netlist = Netlist(netlist.text)
        traced = {chain: netlist.trace(chain) for chain in range(CHAINS)}

    # Write a random pattern for every chain
    longest = max(length for _, length in expected.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_path = work / "pattern.hex"
    capture_path = work / "capture.txt"
    pattern_path.write_text("".join(f"{word:04x}\n" for word in words))
    capture_path.unlink(missing_ok=True)
    print(f"scan_shift: {cycles} shift cycles, longest chain {longest}")

    # Shift in the simulator
    arguments = [str(work / "sim"), "scan_shift_tb", str(ROOT / args.bench), str(netlist_path),
                 f"+pattern={pattern_path}", f"+capture={capture_path}", f"+cycles={cycles}"]
    command = args.simulate + " " + " ".join(shlex.quote(argument) for argument in arguments)
    log_path = work / "sim.log"
    print(f"scan_shift: simulating {args.bench}, log in {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not capture_path.exists():
        print(Path(log_path).read_text()[-3000:])
        sys.exit(f"scan_shift: simulation failed with exit {status}")
    samples = [line.strip() for line in capture_path.read_text().splitlines()]
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        sys.exit(f"scan_shift: {capture_path} holds {len(samples)} samples, not {cycles}")

    # Measure every chain and compare with the report
    rows = []
    checks = CHAINS + 1
    failures = 0
    for chain in range(CHAINS):
        domain, length = expected[chain]
        flops, closed = traced[chain]
        structural = str(len(flops)) if closed else "open"
        column = [sample[CHAINS - 1 - chain] for sample in samples]
        bits = [(word >> chain) & 1 for word in words]
        delay, inverted = measure(column, bits)
        measured = "none" if delay is None else str(delay)
        polarity = "-" if delay is None else ("inverted" if inverted else "true")
        passed = delay == length and inverted == length % 2 and structural == str(length)
        failures += not passed
        result = "pass" if passed else "FAIL"
        rows.append((chain, domain, length, structural, measured, polarity, result))
        print(f"scan_shift: chain {chain:2d} {domain:8s} report {length:4d}, netlist {structural:>4s}, "
              f"measured {measured:>4s} {polarity}: {result}")

    # Check that every scan flop sits on a chain
    scan_flops = {name for name, (cell, _, _) in netlist.instances.items() if cell.startswith("SDFH")}
    chained = set()
    for flops, _ in traced.values():
        chained.update(flops)
    outside = sorted(scan_flops - chained)
    print(f"scan_shift: {len(chained)} of {len(scan_flops)} scan flops are on the chains")
    if outside:
        failures += 1
        print(f"scan_shift: FAIL, {len(outside)} scan flops are on no chain, first {outside[0]}")

    # Write the table
    table = work / "scan_chains.txt"
    with open(table, "w") as out:
        out.write("chain domain   report netlist measured output   result\n")
        for chain, domain, length, structural, measured, polarity, result in rows:
            out.write(f"{chain:5d} {domain:8s} {length:6d} {structural:>7s} {measured:>8s} {polarity:8s} {result}\n")
    print(f"scan_shift: table in {table}, {time.time() - started:.0f} s")
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
