#!/usr/bin/env python3
"""Writes a copy of a DEF with one deliberate fault, for the negative cases of the own checks."""

import argparse
import re
import sys


class EditError(Exception):
    pass


def sections(lines):
    """Index of each section's first and last line (COMPONENTS, PINS, NETS, ...)."""
    found = {}
    start = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
        if match:
            start[match.group(1)] = number
        match = re.match(r"^END (COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
        if match and match.group(1) in start:
            found[match.group(1)] = (start[match.group(1)], number)
    return found


def one(matches, what):
    if len(matches) != 1:
        raise EditError(f"{what}: {len(matches)} matches, expected one")
    return matches[0]


def component_line(lines, section, name):
    first, last = section
    prefix = f"    - {name} "
    return one([number for number in range(first + 1, last) if lines[number].startswith(prefix)],
               f"component {name}")


# Edits

def orient(lines, parts, name, orientation):
    number = component_line(lines, parts["COMPONENTS"], name)
    line, count = re.subn(r"(\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )\w+ ;", rf"\g<1>{orientation} ;", lines[number])
    if not count or line == lines[number]:
        raise EditError(f"component {name}: orientation not changed ({lines[number].strip()})")
    lines[number] = line
    return f"{name} turned to {orientation}"


def move(lines, parts, name, dx, dy):
    number = component_line(lines, parts["COMPONENTS"], name)
    match = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", lines[number])
    if not match:
        raise EditError(f"component {name} has no location")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    lines[number] = lines[number][:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + lines[number][match.end():]
    return f"{name} moved by ({dx}, {dy}) to ({x}, {y})"


def remaster(lines, parts, pattern, replacement):
    first, last = parts["COMPONENTS"]
    expression = re.compile(pattern)
    changed = 0
    for number in range(first + 1, last):
        match = re.match(r"^(    - \S+ )(\S+)( .*)$", lines[number], re.S)
        if not match:
            continue
        master = match.group(2)
        if expression.fullmatch(master):
            lines[number] = match.group(1) + expression.sub(replacement, master) + match.group(3)
            changed += 1
    if not changed:
        raise EditError(f"no component master matches {pattern}")
    return f"{changed} components remastered from {pattern} to {replacement}"


def die_box(lines):
    number = one([number for number, line in enumerate(lines) if line.startswith("DIEAREA ")], "DIEAREA")
    match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", lines[number])
    if not match:
        raise EditError(f"DIEAREA is not one rectangle: {lines[number].strip()}")
    return tuple(int(value) for value in match.groups())


def die_extend(lines, deltas):
    box = [value + delta for value, delta in zip(die_box(lines), deltas)]
    number = one([number for number, line in enumerate(lines) if line.startswith("DIEAREA ")], "DIEAREA")
    lines[number] = "DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*box)
    return "die area now ({}, {}) ({}, {})".format(*box)


def pin_to_edge(lines, parts, name, edge):
    """Places a pin of orientation N against another edge of the die, at the same height or
    position along it."""
    first, last = parts["PINS"]
    start = one([number for number in range(first + 1, last) if lines[number].startswith(f"    - {name} ")], f"pin {name}")
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    boxes = []
    for number in range(start, end + 1):
        match = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines[number])
        if match:
            boxes.append(tuple(int(value) for value in match.groups()))
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", lines[end])
    if not boxes or not place:
        raise EditError(f"pin {name}: no shape or no location of orientation N")
    dx0, dy0, dx1, dy1 = die_box(lines)
    x, y = int(place.group(2)), int(place.group(3))
    if edge == "east":
        x = dx1 - max(box[2] for box in boxes)
    elif edge == "west":
        x = dx0 - min(box[0] for box in boxes)
    elif edge == "north":
        y = dy1 - max(box[3] for box in boxes)
    elif edge == "south":
        y = dy0 - min(box[1] for box in boxes)
    else:
        raise EditError(f"no edge {edge}")
    lines[end] = lines[end][:place.start()] + f"+ {place.group(1)} ( {x} {y} ) N ;" + lines[end][place.end():]
    return f"pin {name} placed at ({x}, {y}) on the {edge} edge"


def net_of(lines, parts, instance, pin):
    first, last = parts["NETS"]
    term = f"( {instance} {pin} )"
    return one([number for number in range(first + 1, last)
                if lines[number].startswith("    - ") and term in lines[number]], f"net of {instance} {pin}")


def reconnect(lines, parts, instance, pin, other, other_pin):
    """Takes INSTANCE/PIN off its net and onto the net of OTHER/OTHER_PIN."""
    term = f" ( {instance} {pin} )"
    source = net_of(lines, parts, instance, pin)
    target = net_of(lines, parts, other, other_pin)
    if source == target:
        raise EditError(f"{instance} {pin} is already on the net of {other} {other_pin}")
    lines[source] = lines[source].replace(term, "", 1)
    header = re.match(r"^(    - \S+(?: \( [^)]* \))*)(.*)$", lines[target], re.S)
    lines[target] = header.group(1) + term + header.group(2)
    names = [lines[number].split()[1] for number in (source, target)]
    return f"{instance} {pin} moved from net {names[0]} to net {names[1]}"


def add_wire(lines, parts, instance, pin, layer, length):
    """Adds a wire on LAYER to the net of INSTANCE/PIN, from the first point of its routing."""
    number = net_of(lines, parts, instance, pin)
    routed = number
    while not re.match(r"^\s+\+ ROUTED ", lines[routed]):
        if lines[routed].rstrip().endswith(";") or routed - number > 10:
            raise EditError(f"net of {instance} {pin} has no routing")
        routed += 1
    point = re.search(r"\( (-?\d+) (-?\d+)", lines[routed])
    x, y = int(point.group(1)), int(point.group(2))
    lines.insert(routed + 1, f"      NEW {layer} ( {x} {y} ) ( {x + length} * )\n")
    return f"wire on {layer} from ({x}, {y}), {length} long, added to the net of {instance} {pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--orient", nargs=2, metavar=("COMPONENT", "ORIENTATION"))
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX", "DY"))
    parser.add_argument("--remaster", nargs=2, metavar=("PATTERN", "REPLACEMENT"))
    parser.add_argument("--die-extend", nargs=4, type=int, metavar=("DX0", "DY0", "DX1", "DY1"))
    parser.add_argument("--pin-to-edge", nargs=2, metavar=("PIN", "EDGE"))
    parser.add_argument("--reconnect", nargs=4, metavar=("INSTANCE", "PIN", "OTHER", "OTHER_PIN"))
    parser.add_argument("--add-wire", nargs=4, metavar=("INSTANCE", "PIN", "LAYER", "LENGTH"))
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    parts = sections(lines)
    try:
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in parts:
                raise EditError(f"{args.source} has no {name} section")
        done = []
        if args.orient:
            done.append(orient(lines, parts, *args.orient))
        if args.move:
            done.append(move(lines, parts, args.move[0], int(args.move[1]), int(args.move[2])))
        if args.remaster:
            done.append(remaster(lines, parts, *args.remaster))
        if args.die_extend:
            done.append(die_extend(lines, args.die_extend))
        if args.pin_to_edge:
            done.append(pin_to_edge(lines, parts, *args.pin_to_edge))
        if args.reconnect:
            done.append(reconnect(lines, parts, *args.reconnect))
        if args.add_wire:
            done.append(add_wire(lines, parts, *args.add_wire[:3], int(args.add_wire[3])))
        if not done:
            raise EditError("no edit given")
    except EditError as error:
        print(f"def_edit: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    for line in done:
        print(f"def_edit: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
