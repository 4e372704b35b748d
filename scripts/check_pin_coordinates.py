#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import edge_of, read_def  # noqa: E402

# pin centres are in um with three decimals in the table and 1 nm steps in the DEF
TOLERANCE = 0.0005
EDGE_PITCH = 1.44
CLOCK_PITCH = 4.32

passed = 0
failed = 0


def report(ok, item, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def figure(name, value):
    print(f"FIGURE {name} {value}")


def summary():
    print(f"SUMMARY check_pin_coordinates: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def head(faults, count=5):
    text = ", ".join(faults[:count])
    if len(faults) > count:
        text += f", ... ({len(faults)} in all)"
    return text


def expand(ports):
    # a north row: one port, a word bit by bit, or two words in turn
    single = re.fullmatch(r"``([^`]+)``", ports)
    if single:
        return [single.group(1)]
    word = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", ports)
    if word and word.group(1) == word.group(3):
        first, last = int(word.group(2)), int(word.group(4))
        step = 1 if last >= first else -1
        return [f"{word.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    pair = re.fullmatch(r"``(\w+)\[k\]`` and ``(\w+)\[k\]`` in turn, k = (\d+) to (\d+)", ports)
    if pair:
        names = []
        for bit in range(int(pair.group(3)), int(pair.group(4)) + 1):
            names += [f"{pair.group(1)}[{bit}]", f"{pair.group(2)}[{bit}]"]
        return names
    raise ValueError(f"cannot read the ports '{ports}'")


def read_table(path):
    text = open(path).read()
    run = re.search(r"from the routed DEF of run ``([^`]+)``", text)
    die = re.search(r"lower left corner of the die \(([0-9.]+) x ([0-9.]+) um\)", text)
    if not run or not die:
        raise ValueError(f"{path} names no run or no die size")
    width, height = float(die.group(1)), float(die.group(2))
    titles = {"West edge": "west", "East edge": "east", "Clock pins, south edge": "south", "North edge": "north"}
    section = None
    table = {"west": [], "east": [], "south": [], "north": []}
    for number, line in enumerate(text.split("\n"), start=1):
        if line in titles:
            section = titles[line]
            continue
        if section is None or not re.match(r"^\d", line):
            continue
        if section == "north":
            row = re.fullmatch(r"(\d+)(?: to (\d+))? +(``.*?) +(M\d+) +([0-9.]+)(?: to ([0-9.]+))? *", line)
            if not row:
                raise ValueError(f"{path} line {number}: cannot read '{line}'")
            first = int(row.group(1))
            last = int(row.group(2) or row.group(1))
            names = expand(row.group(3))
            if len(names) != last - first + 1 or first != len(table["north"]) + 1:
                raise ValueError(f"{path} line {number}: positions {first} to {last} do not match {len(names)} ports")
            x_first = float(row.group(5))
            for index, name in enumerate(names):
                table["north"].append({"name": name, "layer": row.group(4), "x": x_first + index * EDGE_PITCH,
                                       "distance": None})
            x_last = float(row.group(6) or row.group(5))
            if abs(table["north"][-1]["x"] - x_last) > TOLERANCE:
                raise ValueError(f"{path} line {number}: x {x_first} to {x_last} is not a {EDGE_PITCH} um pitch")
            continue
        row = re.fullmatch(r"(\d+) +``([^`]+)`` +(M\d+) +([0-9.]+) +([0-9.]+) *", line)
        if not row:
            raise ValueError(f"{path} line {number}: cannot read '{line}'")
        if int(row.group(1)) != len(table[section]) + 1:
            raise ValueError(f"{path} line {number}: position {row.group(1)} out of order")
        x, y = float(row.group(4)), float(row.group(5))
        distance = {"west": x, "east": width - x, "south": y}[section]
        table[section].append({"name": row.group(2), "layer": row.group(3), "x": x, "y": y, "distance": distance})
    north = re.search(r"numbered from the west, at y = ([0-9.]+)\.", text)
    if not north:
        raise ValueError(f"{path} gives no y for the north pins")
    for pin in table["north"]:
        pin["distance"] = height - float(north.group(1))
    for section, pins in table.items():
        if not pins:
            raise ValueError(f"{path} has no {section} pins")
    return run.group(1), (width, height), table


def edge_distance(pin, die, edge):
    return {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }[edge]


def stray_faults(edge, names, pins, die):
    return [f"{name} on the {edge} edge is not in the table" for name in sorted(pins)
            if edge_of(pins[name], die) == edge and name not in names]


def check_released(edge, rows, pins, die, run):
    # the released position along the edge and distance from it, pin by
    # pin: y on the west and east edges, x on the north and south ones
    axis = "y" if edge in ("west", "east") else "x"
    origin = die[1] if axis == "y" else die[0]
    faults = []
    worst = 0.0
    for row in rows:
        name = row["name"]
        if name not in pins:
            faults.append(f"{name} missing")
            continue
        pin = pins[name]
        along = pin[axis] - origin
        distance = edge_distance(pin, die, edge)
        worst = max(worst, abs(along - row[axis]))
        if edge_of(pin, die) != edge or pin["layer"] != row["layer"] or abs(along - row[axis]) > TOLERANCE \
                or abs(distance - row["distance"]) > TOLERANCE:
            faults.append(f"``{name}`` on {pin['layer']} at {axis} {along:.3f} um, {distance:.3f} um from the "
                          f"{edge_of(pin, die)} edge; released on {row['layer']} at {axis} {row[axis]:.3f} um, "
                          f"{row['distance']:.3f} um from the {edge} edge")
    faults += stray_faults(edge, {row["name"] for row in rows}, pins, die)
    figure(f"{edge}_offset_um", f"{worst:.3f}")
    values = [row[axis] for row in rows]
    report(not faults, f"{edge}_coordinates", head(faults) if faults else
           f"{len(rows)} pins at the coordinates of run {run} ({axis} {min(values):.3f} to {max(values):.3f} um, "
           f"{rows[0]['distance']:.3f} um from the edge)")


def check_spread(edge, rows, pins, die, pitch, run):
    # north and south: the released order at the released pitch, centred
    # on the edge within one pitch, at the released distance from it
    faults = []
    previous = None
    xs = []
    for row in rows:
        name = row["name"]
        if name not in pins:
            faults.append(f"{name} missing")
            continue
        pin = pins[name]
        distance = edge_distance(pin, die, edge)
        if edge_of(pin, die) != edge or pin["layer"] != row["layer"] or abs(distance - row["distance"]) > TOLERANCE:
            faults.append(f"``{name}`` on {pin['layer']} {distance:.3f} um from the {edge_of(pin, die)} edge; "
                          f"released on {row['layer']} {row['distance']:.3f} um from the {edge} edge")
        if previous is not None and abs(pin["x"] - previous[1] - pitch) > TOLERANCE:
            faults.append(f"``{name}`` {pin['x'] - previous[1]:.3f} um after ``{previous[0]}``, planned {pitch:g}")
        previous = (name, pin["x"])
        xs.append(pin["x"])
    faults += stray_faults(edge, {row["name"] for row in rows}, pins, die)
    if xs:
        offset = (min(xs) + max(xs)) / 2 - (die[0] + die[2]) / 2
        figure(f"{edge}_centre_offset_um", f"{offset:.3f}")
        if abs(offset) > pitch:
            faults.append(f"centred {offset:.3f} um off the middle of the {edge} edge, more than one pitch")
    report(not faults, f"{edge}_order", head(faults) if faults else
           f"{len(rows)} pins in the order of run {run} at {pitch:g} um, centred {offset:.3f} um from the middle of the edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table", help="committed pin table of the released layout")
    parser.add_argument("--all-edges", action="store_true",
                        help="hold the north and south pins to the table's coordinates too, on a die of its size")
    arguments = parser.parse_args()

    try:
        run, size, table = read_table(arguments.table)
    except (OSError, ValueError) as error:
        report(False, "read", f"pin table: {error}")
        summary()
    try:
        die, pins = read_def(arguments.def_file)
    except (OSError, SystemExit) as error:
        report(False, "read", f"DEF: {error}")
        summary()
    counts = ", ".join(f"{len(rows)} {edge}" for edge, rows in table.items())
    report(True, "read", f"{arguments.def_file} ({len(pins)} signal pins, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um) "
           f"against {arguments.table} (run {run}: {counts})")

    if arguments.all_edges:
        width, height = die[2] - die[0], die[3] - die[1]
        same = abs(width - size[0]) <= TOLERANCE and abs(height - size[1]) <= TOLERANCE
        report(same, "die", f"{width:g} x {height:g} um, " + ("as" if same else "not the") +
               f" {size[0]:g} x {size[1]:g} um of run {run}")
        for edge in ("west", "east", "north", "south"):
            check_released(edge, table[edge], pins, die, run)
    else:
        check_released("west", table["west"], pins, die, run)
        check_released("east", table["east"], pins, die, run)
        check_spread("north", table["north"], pins, die, EDGE_PITCH, run)
        check_spread("south", table["south"], pins, die, CLOCK_PITCH, run)
    listed = {row["name"] for rows in table.values() for row in rows}
    unlisted = sorted(set(pins) - listed)
    report(not unlisted, "ports_listed", f"not in the table: {head(unlisted)}" if unlisted else
           f"each of the {len(pins)} signal pins is in the table")
    summary()


if __name__ == "__main__":
    main()
