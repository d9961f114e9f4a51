#!/usr/bin/env python3
"""Writes a hardened block's supply pins as the segments that its straps feed.

A supply pin of the abstract is one long stripe per row of the block's top
grid. Inside the block, current reaches each stripe from the straps of the
layer below, one strap crossing every strap pitch along it. A drop analysis
of the top that takes the block as one instance gives each pin shape one
node at its centre, so a whole stripe would take its share of the block's
current at one point. Each stripe is therefore written as abutting pieces,
cut midway between the net's straps, so that every piece holds one strap
crossing and the block's current enters where the straps feed it. The
metal described is the same: the pieces cover exactly the stripe.

Usage: abstract_supply.py LEF DEF PIN_LAYER STRAP_LAYER STRAP_WIDTH_UM NET...
(the LEF is rewritten; the straps are the DEF's special wires of each net on
STRAP_LAYER with STRAP_WIDTH_UM, which must cross the pin stripes)
"""
import re
import sys


def fail(text):
    sys.exit("abstract_supply: " + text)


def strap_positions(def_text, net, layer, width):
    """Centres in database units of the net's straps of the given width on the layer."""
    start = def_text.find("\nSPECIALNETS")
    end = def_text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        fail("no SPECIALNETS section in the DEF")
    block = None
    for part in def_text[start:end].split("\n    - ")[1:]:
        if part.split()[0] == net:
            block = part
            break
    if block is None:
        fail(f"no special net {net} in the DEF")
    positions = set()
    for match in re.finditer(r"(?:ROUTED|NEW) " + layer + r" " + str(width)
                             + r" \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        x0, y0, x1, y1 = map(int, match.groups())
        if x0 != x1:
            fail(f"{net} strap on {layer} at ({x0} {y0}) is not vertical")
        positions.add(x0)
    return sorted(positions)


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[-3])
    lef_path, def_path, pin_layer, strap_layer, strap_width = sys.argv[1:6]
    nets = sys.argv[6:]
    lef = open(lef_path).read()
    def_text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    width = round(float(strap_width) * units)
    report = []
    for net in nets:
        straps = strap_positions(def_text, net, strap_layer, width)
        if len(straps) < 2:
            fail(f"{net} has {len(straps)} straps of {strap_width} um on {strap_layer}")
        cuts = [(a + b) // 2 for a, b in zip(straps, straps[1:])]
        head = re.search(r"  PIN " + re.escape(net) + r"\n(?:.*\n)*?  END " + re.escape(net) + r"\n", lef)
        if not head:
            fail(f"pin {net} is not in the abstract")
        pin = head.group(0)
        layer = None
        lines = []
        stripes = pieces = 0
        for line in pin.splitlines(keepends=True):
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not match or layer != pin_layer:
                lines.append(line)
                continue
            indent = match.group(1)
            x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups()[1:])
            if x1 - x0 <= y1 - y0:
                fail(f"{net} shape on {pin_layer} at ({x0 / units} {y0 / units}) is not a horizontal stripe")
            inside = [cut for cut in cuts if x0 < cut < x1]
            crossings = [x for x in straps if x0 < x < x1]
            if not crossings:
                fail(f"no {net} strap crosses the stripe at y {y0 / units}")
            edges = [x0] + inside + [x1]
            for a, b in zip(edges, edges[1:]):
                lines.append(f"{indent}RECT  {a / units:.3f} {y0 / units:.3f} {b / units:.3f} {y1 / units:.3f} ;\n")
            stripes += 1
            pieces += len(edges) - 1
        if stripes == 0:
            fail(f"pin {net} has no shape on {pin_layer}")
        lef = lef.replace(pin, "".join(lines), 1)
        report.append(f"{net} {stripes} stripes in {pieces} pieces ({len(straps)} straps)")
    with open(lef_path, "w") as handle:
        handle.write(lef)
    print("abstract_supply: " + "; ".join(report))


if __name__ == "__main__":
    main()
