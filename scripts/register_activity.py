#!/usr/bin/env python3
"""How often each register bank of the synthesized netlist loads in a simulation.

A bank is a register of the RTL, as the register record of synthesis names its
bits. It loads at a clock edge when one of its kept bits changes in that time
step. The share is the number of such edges over the edges of its clock in the
window, and the clock is the one whose rising edges carry most of its changes.
"""

import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_record(path):
    banks = defaultdict(lambda: {"bits": [], "gated": 0})
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] != "kept":
                continue
            name = fields[0]
            match = BIT.match(name)
            bank = match.group(1) if match else name
            banks[bank]["bits"].append(name)
            if fields[5].startswith("behind the clock gate"):
                banks[bank]["gated"] += 1
    if not banks:
        raise SystemExit(f"{path}: no kept register in the record")
    return banks


def read_window(path):
    window = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (workload_start_ns|workload_end_ns) ([0-9.]+)", line)
            if match:
                window[match.group(1)] = float(match.group(2))
    if len(window) != 2:
        raise SystemExit(f"{path}: no workload window (FIGURE workload_start_ns and workload_end_ns)")
    return window["workload_start_ns"], window["workload_end_ns"]


def read_header(handle):
    variables = {}
    scope = []
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                range_text = words[5].strip("[]").split(":")
                lsb = min(int(value) for value in range_text)
            variables[".".join(scope + [name])] = (code, width, lsb)
        elif words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(handle).strip()
            timescale = text
        elif words[0] == "$enddefinitions":
            break
    scale = {"1 ps": 1e-3, "1ps": 1e-3, "1 ns": 1.0, "1ns": 1.0, "1 fs": 1e-6, "1fs": 1e-6}.get(timescale)
    if scale is None:
        raise SystemExit(f"unsupported VCD timescale {timescale!r}")
    return variables, scale


def locate(bit_name, top, variables):
    """The VCD variable and bit offset of one register bit, or None."""
    full = f"{top}.{bit_name}"
    if full in variables:
        return variables[full][0], None, variables[full]
    match = BIT.match(full)
    if match and match.group(1) in variables:
        code, width, lsb = variables[match.group(1)]
        return code, int(match.group(2)) - lsb, variables[match.group(1)]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--record", required=True, help="register record of synthesis (registers.tsv)")
    parser.add_argument("--log", required=True, help="simulation log with the workload window figures")
    parser.add_argument("--top", default="im2c_tb.dut", help="scope of the design in the VCD")
    parser.add_argument("--clock", action="append", required=True,
                        help="NAME=SIGNAL, a clock of the design in the VCD, below --top")
    args = parser.parse_args()

    banks = read_record(args.record)
    start_ns, end_ns = read_window(args.log)

    with open(args.vcd) as handle:
        variables, scale = read_header(handle)

        clocks = {}
        for text in args.clock:
            name, signal = text.split("=", 1)
            path = f"{args.top}.{signal}"
            if path not in variables:
                raise SystemExit(f"clock {path} is not in {args.vcd}")
            clocks[variables[path][0]] = name

        # every kept bit of a bank must be found, or the bank is not measured
        watch = defaultdict(list)
        missing = []
        for bank, entry in banks.items():
            places = []
            for bit in entry["bits"]:
                place = locate(bit, args.top, variables)
                if place is None:
                    missing.append(bit)
                    break
                places.append(place)
            else:
                entry["places"] = places
                for code, _, _ in places:
                    watch[code].append(bank)
        if missing:
            for bit in missing[:10]:
                print(f"register bit {bit} is not in the VCD", file=sys.stderr)
            raise SystemExit(f"{len(missing)} banks could not be found in {args.vcd}")

        widths = {code: width for code, width, _ in variables.values()}
        values = {}
        edges = defaultdict(int)
        loads = defaultdict(lambda: defaultdict(int))
        changed = set()
        risen = []
        time = 0

        def bit_values(bank):
            out = []
            for code, offset, (_, width, _) in banks[bank]["places"]:
                value = values.get(code, "x" * width)
                if offset is None:
                    out.append(value)
                else:
                    out.append(value[width - 1 - offset] if offset < width else "x")
            return "".join(out)

        sampled = {bank: None for bank in banks}

        def close_step():
            inside = start_ns <= time * scale <= end_ns
            if inside:
                for clock in risen:
                    edges[clock] += 1
            for bank in changed:
                now = bit_values(bank)
                if sampled[bank] is not None and now != sampled[bank] and inside:
                    clock = risen[0] if risen else "none"
                    loads[bank][clock] += 1
                sampled[bank] = now
            changed.clear()
            risen.clear()

        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                close_step()
                time = int(line[1:])
                continue
            if head in "bBrR":
                value, code = line[1:].split()
                if head in "rR":
                    continue
            else:
                value, code = head, line[1:].strip()
            if code in clocks and value == "1" and values.get(code) == "0":
                risen.append(clocks[code])
            if code in watch:
                width = widths[code]
                if len(value) < width:
                    fill = value[0] if value[0] in "xXzZ" else "0"
                    value = fill * (width - len(value)) + value
                values[code] = value.lower()
                changed.update(watch[code])
            elif code in clocks:
                values[code] = value
        close_step()

    for name in clocks.values():
        if edges[name] == 0:
            raise SystemExit(f"no rising edge of {name} in the window {start_ns} to {end_ns} ns")

    print(f"window {start_ns:.1f} to {end_ns:.1f} ns, "
          + ", ".join(f"{name} {edges[name]} edges" for name in sorted(edges)))
    print(f"{'bank':<44} {'bits':>5} {'gated':>5} {'clock':<9} {'loads':>6} {'share':>6}")
    for bank in sorted(banks):
        entry = banks[bank]
        counts = loads.get(bank, {})
        clock = max(counts, key=counts.get) if counts else "-"
        count = counts.get(clock, 0)
        share = count / edges[clock] if clock in edges else 0.0
        print(f"{bank:<44} {len(entry['bits']):>5} {entry['gated']:>5} {clock:<9} {count:>6} {share:>6.3f}")


if __name__ == "__main__":
    main()
