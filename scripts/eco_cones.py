#!/usr/bin/env python3
"""Cones that a functional ECO copies into the released layout.

Endpoints (register, clock gate and SRAM inputs, output ports) are compared
by simulation of both synthesis netlists from the same random words at the
registers and ports. Inside a changed cone, a net that computes the same
word as a released net is taken from the layout.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
from collections import defaultdict

CELL_RE = re.compile(r"^([A-Z][A-Za-z0-9]*?)(x\d+\w*|xp\d+\w*)?_ASAP7_75t_(R|L|SL)$")


def lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-F]+|\d+|\S)")
    while True:
        match = pattern.match(text, position)
        if not match:
            return
        position = match.end()
        token = match.group(1)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self.parse(path)
        self.directions = directions
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: {path}: no LEF pins for {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)

    def parse(self, path):
        stream = list(tokens(open(path).read()))
        index = 0

        def bits(start):
            """A net reference at start: name, name[i] or a constant."""
            name = stream[start]
            if stream[start + 1] == "[":
                return name + "[" + stream[start + 2] + "]", start + 4
            return name, start + 1

        widths = {}
        while index < len(stream):
            token = stream[index]
            if token in ("input", "output", "wire", "inout"):
                end = stream.index(";", index)
                body = stream[index + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if token in ("input", "output", "inout"):
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                    widths[name] = width
                index = end + 1
            elif token == "assign":
                left, after = bits(index + 1)
                if stream[after] != "=":
                    raise SystemExit(f"eco_cones: {path}: unread assign near {left}")
                right, after = bits(after + 1)
                self.aliases[left] = right
                index = stream.index(";", after) + 1
            elif token in ("module", "endmodule"):
                index = stream.index(";", index) + 1 if token == "module" else index + 1
            elif re.match(r"[A-Za-z]", token) and index + 2 < len(stream) and stream[index + 2] == "(":
                master, name = token, stream[index + 1]
                index += 3
                pins = {}
                while stream[index] != ")":
                    if stream[index] == ",":
                        index += 1
                        continue
                    if stream[index] != ".":
                        raise SystemExit(f"eco_cones: {path}: unread connection in {name}")
                    pin = stream[index + 1]
                    if stream[index + 2] != "(":
                        raise SystemExit(f"eco_cones: {path}: unread pin {pin} of {name}")
                    if stream[index + 3] == ")":
                        index += 4
                        continue
                    if stream[index + 3] == "{":
                        members = []
                        after = index + 4
                        while stream[after] != "}":
                            if stream[after] == ",":
                                after += 1
                                continue
                            net, after = bits(after)
                            members.append(net)
                        after += 1
                        for position, net in enumerate(members):
                            pins[f"{pin}[{len(members) - 1 - position}]"] = net
                    else:
                        net, after = bits(index + 3)
                        pins[pin] = net
                    if stream[after] != ")":
                        raise SystemExit(f"eco_cones: {path}: unread net on {name}/{pin}")
                    index = after + 1
                if stream[index + 1] != ";":
                    raise SystemExit(f"eco_cones: {path}: unread end of {name}")
                self.cells[name] = (master, pins)
                index += 2
            else:
                raise SystemExit(f"eco_cones: {path}: unread text at '{token}'")

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def function(master):
    """A cell's logic function, without its size and threshold flavour."""
    match = CELL_RE.match(master)
    return match.group(1) if match else master


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def register_name(instance):
    """The RTL register of a flop instance, without synthesis's cell suffix."""
    return instance.split("$")[0]


def liberty_functions(paths):
    """Output functions of the combinational cells, by cell name without its flavour."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\((\S+?)\)", line)
                if match:
                    cell = re.sub(r"_(R|L|SL)$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\((\S+?)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_ ()&|~]*", expression):
                        raise SystemExit(f"eco_cones: unread function {text} of {cell}/{pin}")
                    functions.setdefault(cell, {})[pin] = (compile(expression, cell, "eval"), expression)
    return functions


class Simulation:
    """Bit-parallel values of nets from random values at the cone sources.

    Every source (port, register output, SRAM output) takes the same random
    word in each netlist, so two nets of the two netlists that compute the
    same function of the sources carry the same word. Part of the patterns
    are biased towards 0 or 1, so that wide decodes are reached too.
    """

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def source_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        segment = self.width // 8
        word = 0
        for index, depth in enumerate((1, 1, 1, 1, 2, 2, 4, 4)):
            bits = generator.getrandbits(segment)
            for _ in range(depth - 1):
                more = generator.getrandbits(segment)
                bits = bits & more if index % 2 == 0 else bits | more
            word |= bits << (index * segment)
        return word

    def source_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1"):
                return ("const", net[-1])
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = driver
        if name == "<port>":
            return ("port", pin)
        master = self.netlist.cells[name][0]
        if is_register(master):
            return ("register", register_name(name), pin)
        if is_macro(master):
            return ("macro", name, pin)
        if is_gate(master):
            return ("gate", name, pin)
        if master.startswith("TIEHI"):
            return ("const", "1")
        if master.startswith("TIELO"):
            return ("const", "0")
        return None

    def value(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key[0] == "const":
                    self.values[current] = self.mask if key[1] == "1" else 0
                else:
                    self.values[current] = self.source_word(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: self.netlist.net(n) for p, n in pins.items()
                      if self.netlist.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("eco_cones: cone too deep, a combinational loop?")
                stack.extend(missing)
                continue
            cell = re.sub(r"_(R|L|SL)$", "", master)
            if cell not in self.functions or pin not in self.functions[cell]:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.functions[cell][pin][0], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def gate_key(netlist, name, simulation):
    """A clock gate by its function: enable, test enable and clock source."""
    master, pins = netlist.cells[name]
    digest = hashlib.sha1()
    for pin in ("ENA", "SE"):
        digest.update(simulation.value(pins[pin]).to_bytes(simulation.width // 8 + 1, "little"))
    digest.update(repr(clock_source(netlist, {}, pins["CLK"])).encode())
    return "gate_" + digest.hexdigest()[:16]


def clock_source(netlist, keys, net):
    """The gate or port that clocks a pin, through buffers and inverters."""
    net = netlist.net(net)
    inversions = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: clock net {net} has no driver")
        name, pin = driver
        if name == "<port>":
            return ("port", pin, inversions % 2)
        master, pins = netlist.cells[name]
        if is_gate(master):
            return ("gate", keys[name], inversions % 2)
        kind = function(master)
        if kind in ("BUF", "INV"):
            inversions += kind == "INV"
            net = netlist.net(pins["A"])
            continue
        return ("cell", name, pin, inversions % 2)


def endpoints(netlist, simulation, keys):
    """Every endpoint with its value word, keyed by register, gate, SRAM or port."""
    result = {}
    nets = {}
    for name, (master, pins) in netlist.cells.items():
        directions = netlist.directions[master]
        if is_register(master):
            kind, key = "register", register_name(name)
        elif is_gate(master):
            kind, key = "gate", keys[name]
        elif is_macro(master):
            kind, key = "macro", name
        else:
            continue
        for pin, net in pins.items():
            if directions[pin] == "OUTPUT":
                continue
            if pin in ("CLK", "clk"):
                result[(kind, key, pin)] = ("clock", clock_source(netlist, keys, net))
            else:
                result[(kind, key, pin)] = ("data", simulation.value(net))
                nets[(kind, key, pin)] = netlist.net(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port, "")] = ("data", simulation.value(port))
            nets[("port", port, "")] = netlist.net(port)
    return result, nets


def cone_cells(netlist, simulation, net, limit):
    """The cells between a net and its sources, or None past limit cells."""
    cells = set()
    pending = [netlist.net(net)]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if simulation.source_key(current) is not None:
            continue
        name, _ = netlist.drivers[current]
        if name in cells:
            continue
        cells.add(name)
        if len(cells) > limit:
            return None
        master, pins = netlist.cells[name]
        for pin, other in pins.items():
            if netlist.directions[master][pin] != "OUTPUT":
                pending.append(netlist.net(other))
    return cells


def cone_module(module, netlist, simulation, functions, points, sources):
    """A combinational module of the cones: one output for each point."""
    names = {}

    def name(net):
        net = netlist.net(net)
        key = simulation.source_key(net)
        if key is not None:
            if key[0] == "const":
                return "1'b1" if key[1] == "1" else "1'b0"
            word = "s_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
            sources[word] = key
            return word
        if net not in names:
            names[net] = f"{module}_w_{len(names)}"
        return names[net]

    lines = []
    cells = set()
    outputs = []
    for index, (net, limit) in enumerate(points):
        outputs.append((f"e_{index}", name(net)))
        cells |= cone_cells(netlist, simulation, net, limit) or set()
    for cell in sorted(cells):
        master, pins = netlist.cells[cell]
        base = re.sub(r"_(R|L|SL)$", "", master)
        for pin, net in sorted(pins.items()):
            if netlist.directions[master][pin] != "OUTPUT":
                continue
            inputs = {p: name(n) for p, n in pins.items() if netlist.directions[master][p] != "OUTPUT"}
            expression = re.sub(r"\b[A-Z][A-Z0-9]*\b", lambda m: inputs[m.group(0)], functions[base][pin][1])
            lines.append(f"  assign {name(net)} = {expression};")
    wires = [f"  wire {w};" for w in sorted(set(names.values()))]
    body = wires + lines + [f"  assign {e} = {n};" for e, n in outputs]
    return body, [e for e, _ in outputs]


def prove_equal(released, new, released_run, new_run, functions, pairs, work):
    """Pairs of nets (released, new) that a SAT proof finds unequal or leaves open."""
    sources = {}
    gold, outputs = cone_module("gold", released, released_run, functions,
                                [(a, 100000) for a, b in pairs], sources)
    gate, _ = cone_module("gate", new, new_run, functions, [(b, 100000) for a, b in pairs], sources)
    ports = sorted(sources)
    with open(f"{work}/sources.txt", "w") as handle:
        for word, key in sorted(sources.items()):
            handle.write(f"{word} {' '.join(key)}\n")
    with open(f"{work}/cones.v", "w") as handle:
        for module, body in (("gold", gold), ("gate", gate)):
            handle.write(f"module {module} ({', '.join(ports + outputs)});\n")
            for port in ports:
                handle.write(f"  input {port};\n")
            for output in outputs:
                handle.write(f"  output {output};\n")
            handle.write("\n".join(body) + "\nendmodule\n")
    with open(f"{work}/cones.ys", "w") as handle:
        handle.write("read_verilog cones.v\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
                     "equiv_simple -undef\nequiv_status\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", "cones.log", "cones.ys"], cwd=work, timeout=900,
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise SystemExit("eco_cones: the cone proof did not end within 15 minutes")
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: the cone proof did not run: {result.stderr[-400:]}")
    log = open(f"{work}/cones.log").read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not match or int(match.group(1)) != len(pairs):
        raise SystemExit("eco_cones: the cone proof gave no count of its points")
    open_points = set(int(index) for index in re.findall(r"Unproven \$equiv .*: \\e_(\d+)_gold", log))
    if len(open_points) != int(match.group(3)):
        raise SystemExit("eco_cones: the cone proof lists other unproven points than it counts")
    return open_points


def clock_name(value, layout_gates):
    """A clock source as one word: gate:NAME, port:NAME or cell:NAME/PIN, and its polarity."""
    if value[0] == "gate":
        gate = layout_gates.get(value[1])
        name = f"gate:{gate}" if gate else f"new_gate:{value[1]}"
        return f"{name}:{value[2]}"
    if value[0] == "port":
        return f"port:{value[1]}:{value[2]}"
    return f"cell:{value[1]}/{value[2]}:{value[3]}"


def tcl_word(text):
    text = str(text)
    if any(c in text for c in "{}\\"):
        raise SystemExit(f"eco_cones: a name with braces or backslashes: {text}")
    return "{" + text + "}"


def tcl_reference(reference):
    return "{" + " ".join(f"{tcl_word(k)} {tcl_word(v)}" for k, v in reference.items()) + "}"


def write_tcl(edits, path):
    """One Tcl list a line: cell, endpoint, register, gate and twin records."""
    with open(path, "w") as handle:
        for cell in edits["cells"]:
            pins = " ".join(f"{tcl_word(p)} {tcl_reference(r)}" for p, r in cell["pins"].items())
            handle.write(f"cell {tcl_word(cell['name'])} {tcl_word(cell['master'])} {tcl_word(cell['source'])} {{{pins}}}\n")
        for register in edits["registers"]:
            handle.write(f"register {tcl_word(register['name'])} {tcl_word(register['instance'])} "
                         f"{tcl_word(register['master'])}\n")
        for gate in edits["gates"]:
            handle.write(f"gate {tcl_word(gate['key'])} {tcl_word(gate['instance'])} {tcl_word(gate['master'])}\n")
        for entry in edits["endpoints"]:
            target = tcl_reference(entry["clock"]) if "clock" in entry else tcl_reference(entry["net"])
            kind = "clock" if "clock" in entry else "data"
            handle.write(f"endpoint {tcl_word(entry['kind'])} {tcl_word(entry['name'])} "
                         f"{tcl_word(entry.get('layout') or '')} {tcl_word(entry['pin'])} {kind} {target}\n")
        for key, names in edits["twins"].items():
            handle.write(f"twins {tcl_word(key)} {{{' '.join(tcl_word(n) for n in names)}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--proof-cells", type=int, default=400, help="largest cone proved by SAT")
    parser.add_argument("--work", required=True, help="folder for the cone proof")
    parser.add_argument("--prove", nargs="+", default=[],
                        help="instance prefixes whose registers are proved, those of the changed modules")
    parser.add_argument("--out", required=True, help="the edit, as JSON")
    parser.add_argument("--tcl", help="the edit as Tcl lists, for the layout script")
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    functions = liberty_functions(args.liberty)
    released = Netlist(args.released, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    released_run = Simulation(released, functions, args.patterns, args.seed)
    new_run = Simulation(new, functions, args.patterns, args.seed)
    released_keys = {name: gate_key(released, name, released_run)
                     for name, (m, _) in released.cells.items() if is_gate(m)}
    new_keys = {name: gate_key(new, name, new_run) for name, (m, _) in new.cells.items() if is_gate(m)}
    released_points, released_nets = endpoints(released, released_run, released_keys)
    new_points, new_nets = endpoints(new, new_run, new_keys)

    changed = set(key for key, value in new_points.items() if released_points.get(key) != value)

    # Random words seldom reach a wide decode, so the endpoints of the changed
    # modules, the registers of the top and the output ports that they found
    # equal are proved equal too, where their cones are small enough for a
    # SAT proof. The rest rests on the words and on the equivalence check of
    # the finished layout.
    pairs = []
    keys = []
    unproved = 0
    for key, (state, value) in sorted(new_points.items()):
        if key in changed or state != "data":
            continue
        if key not in released_nets:
            continue
        if key[0] == "register" and not key[1].startswith(tuple(args.prove)) and "." in key[1]:
            continue
        released_net, new_net = released_nets[key], new_nets[key]
        if (cone_cells(released, released_run, released_net, args.proof_cells) is None
                or cone_cells(new, new_run, new_net, args.proof_cells) is None):
            unproved += 1
            continue
        pairs.append((released_net, new_net))
        keys.append(key)
    os.makedirs(args.work, exist_ok=True)
    with open(f"{args.work}/points.txt", "w") as handle:
        for index, key in enumerate(keys):
            handle.write(f"e_{index} {' '.join(key)}\n")
    different = prove_equal(released, new, released_run, new_run, functions, pairs, args.work)
    for index in sorted(different):
        changed.add(keys[index])
    print(f"eco_cones: {len(pairs)} endpoints proved by SAT, {len(different)} of them changed; "
          f"{unproved} with cones over {args.proof_cells} cells rest on {args.patterns} random patterns")
    for key in changed:
        if key[0] == "gate" and key not in released_points:
            continue
        if key[0] == "gate" and key[2] == "ENA" and released_points.get(key) == new_points[key]:
            raise SystemExit(f"eco_cones: clock gate {key[1]} changes its enable only in rare cases, which this edit does not handle")
    changed = sorted(changed)
    removed = sorted(key for key in released_points if key not in new_points)
    print(f"eco_cones: {len(changed)} changed endpoints of {len(new_points)}, {args.patterns} patterns")
    for key in changed:
        print("changed:", " ".join(key), "new" if key not in released_points else new_points[key][0])
    if removed:
        for key in removed:
            print("removed endpoint:", " ".join(key))
        raise SystemExit("eco_cones: the new netlist drops endpoints; this edit only adds and changes")

    # released nets by value, driven by a cell that the layout still has with the same function
    reusable = {}
    for net, (name, pin) in released.drivers.items():
        if name == "<port>" or net not in released_run.values:
            continue
        master = released.cells[name][0]
        if released_run.source_key(net) is not None or function(master) == "BUF":
            continue
        if name not in layout.cells or function(layout.cells[name][0]) != function(master):
            continue
        reusable.setdefault(released_run.values[net], (name, pin, net))
    layout_registers = {register_name(name): name for name, (m, _) in layout.cells.items() if is_register(m)}
    new_registers = {register_name(name): name for name, (m, _) in new.cells.items() if is_register(m)}
    layout_gates = {}
    for name, key in released_keys.items():
        if name not in layout.cells:
            raise SystemExit(f"eco_cones: clock gate {name} is not in the layout")
        layout_gates[key] = name

    # A released net is taken for a new one only if both compute the same
    # word, and where both cones are small, a proof must agree; a net whose
    # proof fails is copied, and the edit is built again.
    forbidden = set()
    for attempt in range(20):
        reuse_pairs = []
        edits = {"cells": [], "endpoints": [], "registers": [], "gates": []}
        nets = {}
        reused = set()

        def reference(net):
            """How the edit reaches a net of the new netlist in the layout."""
            net = new.net(net)
            if net in nets:
                return nets[net]
            key = new_run.source_key(net)
            if key is not None:
                kind = key[0]
                if kind == "const":
                    result = {"const": key[1]}
                elif kind == "port":
                    result = {"port": key[1]}
                elif kind == "register":
                    if key[1] in layout_registers:
                        result = {"register": layout_registers[key[1]], "pin": key[2]}
                    else:
                        result = {"new_register": key[1], "pin": key[2]}
                elif kind == "macro":
                    result = {"instance": key[1], "pin": key[2]}
                else:
                    raise SystemExit(f"eco_cones: a data cone reads clock gate {key[1]}")
                nets[net] = result
                return result
            name, pin = new.drivers[net]
            master, pins = new.cells[name]
            value = new_run.value(net)
            if function(master) == "BUF":
                result = reference(pins["A"])
            elif value in reusable and net not in forbidden:
                cell, out, released_net = reusable[value]
                reused.add(cell)
                reuse_pairs.append((released_net, net))
                result = {"instance": cell, "pin": out}
            else:
                cell = f"eco_cone_{len(edits['cells'])}"
                result = {"new_net": f"eco_net_{len(edits['cells'])}"}
                nets[net] = result
                entry = {"name": cell, "master": master, "source": name, "pins": {}}
                edits["cells"].append(entry)
                for p, n in sorted(pins.items()):
                    if new.directions[master][p] == "OUTPUT":
                        if new.net(n) == net:
                            entry["pins"][p] = result
                    else:
                        entry["pins"][p] = reference(n)
                return result
            nets[net] = result
            return result

        for key in changed:
            kind, name, pin = key
            state, value = new_points[key]
            if kind == "register":
                instance = new_registers[name]
            elif kind == "gate":
                instance = next(n for n, k in new_keys.items() if k == name)
            else:
                instance = name
            entry = {"kind": kind, "name": name, "pin": pin}
            if kind == "register":
                entry["layout"] = layout_registers.get(name)
            elif kind == "gate":
                entry["layout"] = layout_gates.get(name)
            elif kind == "macro":
                entry["layout"] = name
            if state == "clock":
                if value[0] == "gate":
                    entry["clock"] = {"gate": layout_gates.get(value[1]), "key": value[1], "inverted": value[2]}
                elif value[0] == "port":
                    entry["clock"] = {"port": value[1], "inverted": value[2]}
                else:
                    entry["clock"] = {"cell": value[1], "pin": value[2], "inverted": value[3]}
            elif kind == "port":
                entry["net"] = reference(name)
            else:
                entry["net"] = reference(new.cells[instance][1][pin])
            edits["endpoints"].append(entry)

        check = [(a, b) for a, b in reuse_pairs
                 if cone_cells(released, released_run, a, args.proof_cells) is not None
                 and cone_cells(new, new_run, b, args.proof_cells) is not None]
        work = f"{args.work}/reuse_{attempt}"
        os.makedirs(work, exist_ok=True)
        different = prove_equal(released, new, released_run, new_run, functions, check, work) if check else set()
        print(f"eco_cones: round {attempt}: {len(reuse_pairs)} released nets taken, {len(check)} proved, "
              f"{len(different)} of them differ")
        if not different:
            break
        forbidden |= {check[index][1] for index in different}
    else:
        raise SystemExit("eco_cones: the reused nets did not settle in 20 rounds")

    for name in sorted(new_registers):
        if name in layout_registers:
            continue
        master, pins = new.cells[new_registers[name]]
        edits["registers"].append({"name": name, "instance": new_registers[name], "master": master})
    for name, key in sorted(new_keys.items()):
        if key in layout_gates:
            continue
        master, pins = new.cells[name]
        edits["gates"].append({"key": key, "instance": name, "master": master})

    # registers of the layout that keep their clock, by the clock that they share
    twins = defaultdict(list)
    changed_set = set(changed)
    for key, (state, value) in new_points.items():
        kind, name, pin = key
        if kind != "register" or state != "clock" or key in changed_set or name not in layout_registers:
            continue
        twins[clock_name(value, layout_gates)].append(layout_registers[name])
    for entry in edits["endpoints"]:
        if "clock" in entry:
            entry["clock"]["id"] = clock_name(new_points[(entry["kind"], entry["name"], entry["pin"])][1], layout_gates)
    edits["twins"] = {key: sorted(names) for key, names in twins.items()
                      if any(e.get("clock", {}).get("id") == key for e in edits["endpoints"])}

    edits["summary"] = {
        "changed_endpoints": len(changed),
        "added_registers": len(edits["registers"]),
        "added_gates": len(edits["gates"]),
        "copied_cells": len(edits["cells"]),
        "reused_cells": len(reused),
    }
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    if args.tcl:
        write_tcl(edits, args.tcl)
    print("eco_cones:", ", ".join(f"{value} {key.replace('_', ' ')}" for key, value in edits["summary"].items()))


if __name__ == "__main__":
    main()
