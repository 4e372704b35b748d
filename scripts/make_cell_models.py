#!/usr/bin/env python3
"""Write zero-delay Verilog models of the kit cells that a netlist uses, from the kit's Liberty files.

The models go into the build folder at run time and are never committed.
"""

import argparse
import glob
import gzip
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    return names


def read_cells(paths, wanted):
    """Pins, functions and state groups of each wanted cell."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            cell = None
            depth = 0
            group = None
            group_depth = 0
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"pins": [], "state": None, "icg": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    depth += stripped.count("{") - stripped.count("}")
                    continue
                if cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch)\s*\(\s*([^)]*)\)\s*\{", stripped)
                    if match:
                        kind, args = match.groups()
                        group = {"kind": kind, "args": [a.strip().strip('"') for a in args.split(",")]}
                        group_depth = depth
                        if kind == "pin":
                            cell["pins"].append(group)
                        else:
                            cell["state"] = group
                    match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell["icg"] = match.group(1)
                if cell is not None and group is not None and depth == group_depth + 1:
                    match = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*$", stripped)
                    if match:
                        group[match.group(1)] = match.group(2).strip('"')
                depth += stripped.count("{") - stripped.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "1":
        return "1'b1"
    if text.strip() == "0":
        return "1'b0"
    return text


def edge(signal):
    signal = signal.strip()
    if signal.startswith("!"):
        return "negedge " + signal[1:].strip(" ()")
    return "posedge " + signal.strip(" ()")


def model(name, cell):
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    inputs = [pin["args"][0] for pin in pins if pin["direction"] == "input"]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    ports = [pin["args"][0] for pin in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in outputs:
        lines.append(f"  output {pin['args'][0]};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    state = cell["state"]
    if cell["icg"] is not None:
        if not cell["icg"].startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate of kind {cell['icg']}")
        clock = next(p["args"][0] for p in cell["pins"] if p.get("clock_gate_clock_pin") == "true")
        enables = [p["args"][0] for p in cell["pins"]
                   if p.get("clock_gate_enable_pin") == "true" or p.get("clock_gate_test_pin") == "true"]
        gated = next(p["args"][0] for p in cell["pins"] if p.get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines.append(f"  always @({' or '.join([clock] + enables)})")
        lines.append(f"    if (!{clock}) enable_latch = {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & enable_latch;")
    elif state is not None:
        stored, complement = state["args"]
        lines.append(f"  reg {stored};")
        lines.append(f"  wire {complement} = ~{stored};")
        if state["kind"] == "ff":
            events = [edge(state["clocked_on"])]
            clear = state.get("clear")
            preset = state.get("preset")
            for level in (clear, preset):
                if level is not None:
                    events.append(edge(level))
            lines.append(f"  always @({' or '.join(events)})")
            body = []
            if clear is not None and preset is not None:
                both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": stored}[state.get("clear_preset_var1", "X")]
                body.append(f"if (({expression(clear)}) && ({expression(preset)})) {stored} <= {both};")
            if clear is not None:
                body.append(f"if ({expression(clear)}) {stored} <= 1'b0;")
            if preset is not None:
                body.append(f"if ({expression(preset)}) {stored} <= 1'b1;")
            body.append(f"{stored} <= {expression(state['next_state'])};")
            lines.append("    " + "\n    else ".join(body))
        else:
            lines.append(f"  always @*")
            lines.append(f"    if ({expression(state['enable'])}) {stored} = {expression(state['data_in'])};")
    for pin in outputs:
        if cell["icg"] is not None:
            continue
        if "function" not in pin:
            raise ValueError(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"  assign {pin['args'][0]} = {expression(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = netlist_cells(arguments.netlist)
    if not wanted:
        sys.exit(f"make_cell_models: no kit cell found in {arguments.netlist}")
    paths = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(arguments.lib_dir, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                sys.exit(f"make_cell_models: no TT Liberty file for {family} {flavour}")
            paths.append(found[-1])
    cells = read_cells(paths, wanted)

    modules = []
    for name in sorted(wanted):
        if name in cells:
            modules.append(model(name, cells[name]))
        elif PHYSICAL_ONLY.match(name):
            modules.append(f"module {name};\nendmodule")
        else:
            sys.exit(f"make_cell_models: {name} is in no Liberty file")

    with open(arguments.out, "w") as handle:
        handle.write("// generated by scripts/make_cell_models.py from the kit's Liberty files\n")
        handle.write("`timescale 1ps/1ps\n")
        handle.write("\n\n".join(modules) + "\n")
    print(f"make_cell_models: {len(modules)} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
