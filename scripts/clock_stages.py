#!/usr/bin/env python3
"""Rise and fall delay of every clock stage from a source pin, read from an SDF.

Both edges of the source are followed through the cells and wires of the clock
path. At each register and SRAM clock pin behind the clock switch the late
arrival of the source's falling edge less that of its rising edge is the
distortion, which lengthens the high phase and shortens the low phase by the
same amount. The simulator rounds every delay to 1 ps, so the phases that it
shows are given from the rounded delays as well.
"""

import argparse
import math
import re
import sys

NEGATIVE = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)|^[AO]\d\w*Ix")
POSITIVE = re.compile(r"^(BUF|HB|AND|OR|AO|OA|ICG)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|fakeram)")
CLOCK_INPUTS = {"CLK", "clk"}


def parse_triple(text, field):
    text = text.strip()
    if text == "":
        return None
    values = text.split(":")
    if len(values) == 1:
        values = values * 3
    pick = {"min": values[0], "typ": values[1], "max": values[-1]}[field]
    if pick == "":
        pick = next(value for value in reversed(values) if value != "")
    return float(pick)


def unescape(name):
    return name.replace("\\", "")


def read_sdf(path, field):
    cells = {}
    wires = {}
    instance = None
    cell_type = None
    condition = None
    iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?")
    interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?")
    with open(path) as sdf:
        for line in sdf:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                if text != "(TIMESCALE 1ps)":
                    sys.exit(f"clock stages: {path}: {text}, only 1ps is read")
            elif text.startswith("(CELLTYPE"):
                cell_type = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].strip(" )"))
                cells.setdefault(instance, {"type": cell_type, "arcs": []})
            elif text.startswith("(COND"):
                condition = text[len("(COND"):].strip()
            elif text.startswith("(INTERCONNECT"):
                match = interconnect.match(text)
                if not match:
                    sys.exit(f"clock stages: {path}: cannot read {text}")
                rise = parse_triple(match.group(3), field)
                fall = parse_triple(match.group(4), field) if match.group(4) is not None else rise
                wires.setdefault(unescape(match.group(1)), []).append((unescape(match.group(2)), rise, fall))
            elif text.startswith("(IOPATH"):
                match = iopath.match(text)
                if not match or instance is None:
                    sys.exit(f"clock stages: {path}: cannot read {text}")
                rise = parse_triple(match.group(3), field)
                fall = parse_triple(match.group(4), field) if match.group(4) is not None else rise
                source = re.sub(r"^\((posedge|negedge)\s+", "", match.group(1))
                cells[instance]["arcs"].append({"condition": condition, "from": source, "to": match.group(2),
                                                "rise": rise, "fall": fall})
                condition = None
    if not cells or not wires:
        sys.exit(f"clock stages: {path}: no cells or no wires read")
    return cells, wires


def sense(cell_type):
    base = cell_type.split("_ASAP7")[0]
    if NEGATIVE.match(base):
        return -1
    if POSITIVE.match(base):
        return 1
    sys.exit(f"clock stages: no unateness known for {cell_type}")


def condition_holds(condition, side):
    """True, False, or None when it depends on a pin that has no value given."""
    expression = condition.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    free = [name for name in names if name not in side]
    outcomes = set()
    for index in range(1 << len(free)):
        values = {name: bool(side[name]) for name in names if name in side}
        values.update({name: bool(index >> bit & 1) for bit, name in enumerate(free)})
        outcomes.add(bool(eval(expression, {}, values)))
    return outcomes.pop() if len(outcomes) == 1 else None


def arc_delays(cell, pin, output, side):
    """Rise and fall delay ranges of one arc, over the conditions that can hold."""
    plain = [arc for arc in cell["arcs"] if arc["from"] == pin and arc["to"] == output and arc["condition"] is None]
    conditional = [arc for arc in cell["arcs"] if arc["from"] == pin and arc["to"] == output
                   and arc["condition"] is not None]
    ranges = {}
    for edge in ("rise", "fall"):
        candidates = [arc[edge] for arc in conditional if arc[edge] is not None
                      and condition_holds(arc["condition"], side) is not False]
        if not candidates:
            candidates = [arc[edge] for arc in plain if arc[edge] is not None]
        if not candidates:
            sys.exit(f"clock stages: no {edge} delay for {pin} to {output} of a {cell['type']}")
        ranges[edge] = (min(candidates), max(candidates))
    return ranges


def rounded(value):
    return math.floor(value + 0.5)


class Edge:
    """Arrival of one source edge, as a range, exact and with rounded delays."""

    def __init__(self, transition, low=0.0, high=0.0, low_rounded=0, high_rounded=0):
        self.transition = transition
        self.low = low
        self.high = high
        self.low_rounded = low_rounded
        self.high_rounded = high_rounded

    def step(self, transition, delay):
        return Edge(transition, self.low + delay[0], self.high + delay[1],
                    self.low_rounded + rounded(delay[0]), self.high_rounded + rounded(delay[1]))


def follow(cells, wires, source, sides):
    """Every pin on the clock path with the arrival of both source edges and its parent."""
    reached = {source: (Edge("rise"), Edge("fall"), None, None)}
    pending = [source]
    while pending:
        driver = pending.pop()
        rise_edge, fall_edge, _, _ = reached[driver]
        for load, wire_rise, wire_fall in wires.get(driver, []):
            if load in reached:
                sys.exit(f"clock stages: {load} is reached twice")
            delays = {"rise": (wire_rise, wire_rise), "fall": (wire_fall, wire_fall)}
            reached[load] = (rise_edge.step(rise_edge.transition, delays[rise_edge.transition]),
                             fall_edge.step(fall_edge.transition, delays[fall_edge.transition]),
                             driver, "wire")
            instance, pin = load.rsplit("/", 1)
            cell = cells.get(instance)
            if cell is None:
                sys.exit(f"clock stages: no cell {instance} in the SDF")
            if SEQUENTIAL.match(cell["type"]) or cell["type"].startswith("ICG") and pin not in CLOCK_INPUTS:
                continue
            side = sides.get(instance, {})
            outputs = sorted({arc["to"] for arc in cell["arcs"] if arc["from"] == pin})
            if not outputs:
                sys.exit(f"clock stages: {load} ({cell['type']}) drives nothing on the clock path")
            for output in outputs:
                delays = arc_delays(cell, pin, output, side)
                unate = sense(cell["type"])
                edges = []
                for edge in reached[load][:2]:
                    out = edge.transition if unate > 0 else ("fall" if edge.transition == "rise" else "rise")
                    edges.append(edge.step(out, delays[out]))
                name = f"{instance}/{output}"
                reached[name] = (edges[0], edges[1], load, cell["type"])
                pending.append(name)
    return reached


def distortion(reached, pin):
    """Range of (fall edge - rise edge) at a pin: exact, then rounded."""
    rise_edge, fall_edge, _, _ = reached[pin]
    return ((fall_edge.low - rise_edge.high, fall_edge.high - rise_edge.low),
            (fall_edge.low_rounded - rise_edge.high_rounded, fall_edge.high_rounded - rise_edge.low_rounded))


def chain(reached, pin):
    pins = []
    while pin is not None:
        pins.append(pin)
        pin = reached[pin][2]
    return list(reversed(pins))


def span(low, high):
    return f"{low:7.2f}" if abs(high - low) < 0.005 else f"{low:.2f}..{high:.2f}"


def print_chain(reached, sink, label):
    print(f"{label}: stages from the source pin to {sink}")
    print(f"  {'stage':58s} {'cell':24s} {'rise edge':>20s} {'fall edge':>20s} {'fall-rise':>14s}")
    previous = None
    for pin in chain(reached, sink):
        rise_edge, fall_edge, parent, kind = reached[pin]
        if previous is not None:
            rise_step = (rise_edge.low - previous[0].low, rise_edge.high - previous[0].high)
            fall_step = (fall_edge.low - previous[1].low, fall_edge.high - previous[1].high)
            difference = (fall_step[0] - rise_step[1], fall_step[1] - rise_step[0])
            print(f"  {pin:58s} {kind:24s} {rise_edge.transition[0]} {span(*rise_step):>18s} "
                  f"{fall_edge.transition[0]} {span(*fall_step):>18s} {span(*difference):>14s}")
        previous = (rise_edge, fall_edge)
    exact, whole = distortion(reached, sink)
    rise_edge, fall_edge, _, _ = reached[sink]
    print(f"  arrival: rise edge {span(rise_edge.low, rise_edge.high)} ps, fall edge "
          f"{span(fall_edge.low, fall_edge.high)} ps, distortion {span(*exact)} ps "
          f"({whole[0]}..{whole[1]} ps in whole ps)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--corner", default="")
    parser.add_argument("--source", default="clk_a")
    parser.add_argument("--root", default="u_clk_mux.u_core_test_mux.u_cell/Y",
                        help="switch output; sinks behind it are judged")
    parser.add_argument("--sink", action="append", default=[],
                        help="clock pin whose stages are listed besides the worst one")
    parser.add_argument("--side", action="append", default=[],
                        help="INSTANCE/PIN=VALUE, a static side input of a clock cell")
    parser.add_argument("--half", type=int, default=407, help="source high and low phase in ps")
    parser.add_argument("--field", choices=("min", "typ", "max"), default="max")
    args = parser.parse_args()

    sides = {}
    for item in args.side:
        match = re.fullmatch(r"(.+)/(\w+)=([01])", item)
        if not match:
            sys.exit(f"clock stages: cannot read --side {item}")
        sides.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))

    cells, wires = read_sdf(args.sdf, args.field)
    if args.source not in wires:
        sys.exit(f"clock stages: no wire from {args.source} in {args.sdf}")
    reached = follow(cells, wires, args.source, sides)
    if args.root not in reached:
        sys.exit(f"clock stages: {args.root} is not reached from {args.source}")

    behind = set()
    for pin in reached:
        if args.root in chain(reached, pin):
            behind.add(pin)
    sinks = []
    for pin in behind:
        instance, name = pin.rsplit("/", 1)
        if reached[pin][3] == "wire" and name in CLOCK_INPUTS and SEQUENTIAL.match(cells[instance]["type"]):
            sinks.append(pin)
    if not sinks:
        sys.exit(f"clock stages: no register or SRAM clock pin behind {args.root}")

    # an inverting tree must bring the source's rising edge to every clock pin as a rise
    inverted = sorted(pin for pin in reached if pin.rsplit("/", 1)[-1] in CLOCK_INPUTS
                      and reached[pin][3] == "wire" and reached[pin][0].transition != "rise")
    if inverted:
        sys.exit(f"clock stages: {len(inverted)} clock pins see the inverted source, first {inverted[0]}")
    for sink in args.sink:
        if sink not in reached:
            sys.exit(f"clock stages: {sink} is not reached from {args.source}")

    label = f"{args.corner} " if args.corner else ""
    worst_high = max(sinks, key=lambda pin: distortion(reached, pin)[0][1])
    worst_low = min(sinks, key=lambda pin: distortion(reached, pin)[0][0])
    worst = worst_high if abs(distortion(reached, worst_high)[0][1]) >= abs(distortion(reached, worst_low)[0][0]) \
        else worst_low
    print_chain(reached, worst, f"{label}worst sink")
    for sink in args.sink:
        print_chain(reached, sink, f"{label}named sink")

    def phases(pin):
        exact, whole = distortion(reached, pin)
        return (args.half + exact[0], args.half - exact[1], args.half + whole[0], args.half - whole[1])

    root = phases(args.root)
    print(f"FIGURE {label}switch_output min high {root[0]:.2f} ps, min low {root[1]:.2f} ps; "
          f"in whole ps {root[2]}/{root[3]}")
    for sink in args.sink:
        named = phases(sink)
        print(f"FIGURE {label}{sink} min high {named[0]:.2f} ps, min low {named[1]:.2f} ps; "
              f"in whole ps {named[2]}/{named[3]}")
    every = [phases(pin) for pin in sinks]
    print(f"FIGURE {label}sinks {len(sinks)}: min high {min(p[0] for p in every):.2f} ps, "
          f"min low {min(p[1] for p in every):.2f} ps; in whole ps {min(p[2] for p in every)}/"
          f"{min(p[3] for p in every)}; sinks under {args.half} ps in whole ps: "
          f"{sum(1 for p in every if min(p[2], p[3]) < args.half)}")
    spread = [distortion(reached, pin)[0] for pin in sinks]
    print(f"FIGURE {label}distortion over the sinks {min(s[0] for s in spread):.2f} to "
          f"{max(s[1] for s in spread):.2f} ps")


if __name__ == "__main__":
    main()
