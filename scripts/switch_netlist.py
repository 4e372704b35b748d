#!/usr/bin/env python3
"""Copy the routed netlist for the clock switch simulation.

Filler cells have no pins and no model, so they are left out. With
--break-interlock the copy loses the clock switch's interlock: the first flop
of each branch's synchronizer of the other branch's enable takes a constant 0,
so each branch turns on without waiting for the other to turn off. The
negative run uses that copy and must see short clk_core phases.
"""

import argparse
import re
import sys

FILLER = re.compile(r"^\s*FILLER(xp5)?_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\);\s*$")
INTERLOCK = re.compile(r"^\s*DFFHQNx\d_ASAP7_75t_(R|L|SL)\s+\\u_clk_mux\.u_interlock_sync_[ab]\.stage\$_DFF_P_\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--break-interlock", action="store_true")
    args = parser.parse_args()

    fillers = 0
    broken = []
    inside = None
    lines = []
    with open(args.netlist) as source:
        for line in source:
            if FILLER.match(line):
                fillers += 1
                continue
            if args.break_interlock and INTERLOCK.match(line):
                inside = line.split()[1]
            if inside is not None:
                line, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", line)
                if count:
                    broken.append(inside)
                    inside = None
                elif line.rstrip().endswith(");"):
                    sys.exit(f"switch netlist: no D pin found on {inside}")
            lines.append(line)

    if fillers == 0:
        sys.exit("switch netlist: no filler cell found, so the netlist is not the routed one")
    if args.break_interlock and len(broken) != 2:
        sys.exit(f"switch netlist: {len(broken)} interlock synchronizer flops rewired, 2 expected")

    with open(args.copy, "w") as copy:
        copy.writelines(lines)
    print(f"switch netlist: {fillers} filler cells left out")
    for name in broken:
        print(f"switch netlist: interlock broken, {name} D tied to 0")


if __name__ == "__main__":
    main()
