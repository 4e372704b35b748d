#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist for the scan shift testbench, or write a copy with one chain cut.

Run from the repository root, as tools/netsim.mk does.
"""

import argparse
import re
import sys

CHAIN_COUNT = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def cell_outputs(path):
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
            match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", line)
            if match and module is not None:
                outputs[module].add(match.group(1))
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = {"master": master, "pins": pins, "span": match.span(3)}
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
    return text, instances, drivers


def is_scan_flop(master):
    return master.startswith("SDFH")


def trace(chain, instances, drivers):
    """Flops from scan_in to scan_out, and the count of inversions."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == start:
            flops.reverse()
            return flops, inversions
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver and is not {start}")
        name, pin = drivers[net]
        master = instances[name]["master"]
        pins = instances[name]["pins"]
        if is_scan_flop(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"^(BUF|HB)", master):
            net = pins["A"]
        elif re.match(r"^(INV|CKINV)", master):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {master} {name} ({pin}) is on the chain")
    raise ValueError(f"chain {chain}: no end after 100000 steps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("trace", "break"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for the output pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch-log", help="placement log whose stitching lines the lengths must match")
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()

    outputs = cell_outputs(arguments.cells)
    text, instances, drivers = read_netlist(arguments.netlist, outputs)
    scan_flops = {name for name, inst in instances.items() if is_scan_flop(inst["master"])}
    if not scan_flops:
        sys.exit(f"scan_chains: no scan flop in {arguments.netlist}")

    if arguments.command == "break":
        flops, _ = trace(arguments.chain, instances, drivers)
        position = len(flops) // 2
        target = instances[flops[position]]
        wrong = instances[flops[position - 1]]["pins"]["SI"]
        start, end = target["span"]
        body = text[start:end]
        old = f".SI({target['pins']['SI']}"
        if body.count(old) != 1:
            sys.exit(f"scan_chains: cannot find the SI of {flops[position]}")
        body = body.replace(old, f".SI({wrong}")
        with open(arguments.out, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"scan_chains: chain {arguments.chain} cut at flop {position} of {len(flops)} "
              f"({flops[position]}), SI moved to {wrong}, which skips {flops[position - 1]}")
        return

    expected = {}
    if arguments.stitch_log:
        with open(arguments.stitch_log) as handle:
            for line in handle:
                match = re.match(r"scan chain\s+(\d+):\s+(\d+) flops", line)
                if match:
                    expected[int(match.group(1))] = int(match.group(2))
        if sorted(expected) != list(range(CHAIN_COUNT)):
            sys.exit(f"scan_chains: {arguments.stitch_log} lists chains {sorted(expected)}, not 0 to {CHAIN_COUNT - 1}")

    seen = {}
    plusargs = []
    failed = False
    for chain in range(CHAIN_COUNT):
        try:
            flops, inversions = trace(chain, instances, drivers)
        except ValueError as error:
            print(f"FAIL chain {chain}: {error}")
            failed = True
            continue
        for flop in flops:
            if flop in seen:
                print(f"FAIL chain {chain}: {flop} is also on chain {seen[flop]}")
                failed = True
            seen[flop] = chain
        note = ""
        if chain in expected:
            note = f", stitching report {expected[chain]}"
            if expected[chain] != len(flops):
                failed = True
                note += " (differs)"
        print(f"chain {chain:2d}: {len(flops)} flops, {inversions} inversions{note}")
        plusargs.append(f"+chain_length_{chain}={len(flops)}")
        plusargs.append(f"+chain_invert_{chain}={inversions % 2}")
    loose = scan_flops - set(seen)
    if loose:
        print(f"FAIL {len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
        failed = True
    print(f"scan_chains: {len(seen)} of {len(scan_flops)} scan flops on {CHAIN_COUNT} chains")
    if failed:
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
