#!/usr/bin/env python3
"""Reads a block's LEF abstract back against its GDS, pin by pin.

Usage: check_abstract.py LEF GDS LYT (run with a Python that has klayout)
"""
import re
import sys

import klayout.db as db


def layer_map(lyt_path):
    """{name: (layer, datatype)} of the LEF/DEF reader's map in the kit's KLayout technology."""
    text = open(lyt_path).read()
    lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
    found = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef)
    if not found:
        sys.exit(f"check_abstract: no LEF/DEF layer map in {lyt_path}")
    pairs = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)):
        pairs[name] = (int(layer), int(datatype))
    return pairs


def read_lef(path, dbu):
    """The macro's name, size, pins {name: (use, [(layer, Box)])} and the blockage rectangles by layer."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_abstract: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)

    def box(values):
        x0, y0, x1, y1 = (round(float(value) / dbu) for value in values)
        return db.Box(x0, y0, x1, y1)

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, box(found.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    blockages = {}
    obs = body[body.index("  OBS"):] if "  OBS" in body else ""
    layer = None
    for line in obs.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer:
            blockages.setdefault(layer, []).append(box(found.groups()))
    width, height = (round(float(value) / dbu) for value in size.groups())
    return macro.group(1), db.Box(0, 0, width, height), pins, blockages


def um(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def net_of(layout, shape):
    if not shape.prop_id:
        return None
    return dict(layout.properties(shape.prop_id)).get(1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    lef_path, gds_path, lyt_path = sys.argv[1:]
    names = layer_map(lyt_path)
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    macro, outline, pins, blockages = read_lef(lef_path, dbu)
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"check_abstract: FAIL: no cell {macro} in {gds_path}")
    problems = []

    # Outline
    outline_layer = layout.find_layer(*names["DIEAREA"])
    gds_outline = cell.bbox_per_layer(outline_layer) if outline_layer is not None else db.Box()
    if gds_outline != outline:
        problems.append(f"outline: LEF {um(outline, dbu)} against GDS {um(gds_outline, dbu)}")

    metals = sorted({layer for _, shapes in pins.values() for layer, _ in shapes})
    missing = [metal for metal in metals if f"{metal}.PIN" not in names or f"{metal}.LABEL" not in names]
    if missing:
        sys.exit(f"check_abstract: FAIL: the layer map has no pin or label layer for {', '.join(missing)}")

    # Pin shapes of the GDS, named by their labels
    gds_pins = {}
    pin_nets = {}
    supply_pins = {}
    for metal in metals:
        pin_layer = layout.find_layer(*names[f"{metal}.PIN"])
        label_layer = layout.find_layer(*names[f"{metal}.LABEL"])
        if pin_layer is None:
            continue
        labels = []
        if label_layer is not None:
            labels = [(shape.text.string, shape.text.trans.disp) for shape in cell.shapes(label_layer).each()
                      if shape.is_text()]
        for shape in cell.shapes(pin_layer).each():
            box = shape.bbox()
            inside = sorted({text for text, point in labels if box.contains(point)})
            net = net_of(layout, shape)
            if net in pins and pins[net][0] in ("POWER", "GROUND"):
                supply_pins.setdefault((net, metal), db.Region()).insert(box)
                continue
            if len(inside) != 1:
                problems.append(f"GDS {metal} pin shape {um(box, dbu)} has {len(inside)} labels {inside}")
                continue
            gds_pins.setdefault(inside[0], []).append((metal, box))
            pin_nets.setdefault(inside[0], set()).add(net)

    # Drawn metal of the top cell by net, and flat for coverage
    drawn = {}
    for metal in metals:
        drawn_layer = layout.find_layer(*names[metal])
        if drawn_layer is not None:
            drawn[metal] = drawn_layer

    def net_metal(metal, net, window):
        region = db.Region()
        if metal in drawn:
            for shape in cell.shapes(drawn[metal]).each_overlapping(window):
                if net_of(layout, shape) == net:
                    region.insert(shape.polygon)
        return region

    def flat_metal(metal, window):
        if metal not in drawn:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(layout, cell, drawn[metal], window, False))

    def edge(box):
        sides = [side for side, touches in (("west", box.left == outline.left), ("east", box.right == outline.right),
                                             ("south", box.bottom == outline.bottom), ("north", box.top == outline.top))
                 if touches]
        return ",".join(sides) or "none"

    # Signal pins
    # Each GDS pin shape must stand in the LEF pin with the same layer and rectangle, which also
    # fixes its edge. The abstract adds the pin net's own wiring within the strip where it cuts
    # its blockage back from the pin edges (scripts/abstract_pins.py), so any other LEF shape of
    # the pin must lie outside the layer's blockage, be covered by the layer's metal in the GDS
    # and join the pin's net.
    signal = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    for name in sorted(set(gds_pins) - set(signal)):
        problems.append(f"pin {name}: in the GDS, not in the LEF")
    extra_checked = 0
    for name in signal:
        lef_shapes = pins[name][1]
        if name not in gds_pins:
            problems.append(f"pin {name}: in the LEF, not in the GDS")
            continue
        matched = set()
        for metal, box in gds_pins[name]:
            same = [at for at, (layer, shape) in enumerate(lef_shapes) if layer == metal and shape == box]
            if same:
                matched.update(same)
                continue
            on_layer = [shape for layer, shape in lef_shapes if layer == metal and shape.overlaps(box)]
            if not any(layer == metal for layer, _ in lef_shapes):
                problems.append(f"pin {name}: layer differs, GDS {metal} {um(box, dbu)}, LEF only "
                                f"{sorted({layer for layer, _ in lef_shapes})}")
            elif not on_layer or all(edge(shape) != edge(box) for shape in on_layer):
                problems.append(f"pin {name}: edge differs, GDS {metal} {um(box, dbu)} on {edge(box)}, LEF "
                                + ", ".join(f"{um(shape, dbu)} on {edge(shape)}" for layer, shape in lef_shapes
                                            if layer == metal))
            else:
                problems.append(f"pin {name}: shape differs, GDS {metal} {um(box, dbu)}, LEF "
                                + ", ".join(um(shape, dbu) for shape in on_layer))
        own = db.Region()
        for metal, box in gds_pins[name]:
            own.insert(box)
        for at, (metal, box) in enumerate(lef_shapes):
            if at in matched:
                continue
            extra_checked += 1
            blocked = db.Region()
            for shape in blockages.get(metal, []):
                blocked.insert(shape)
            piece = db.Region(box)
            if not (piece & blocked).is_empty():
                problems.append(f"pin {name}: LEF {metal} shape {um(box, dbu)} lies under the {metal} blockage, "
                                "not in an opened strip")
                continue
            if not (piece - flat_metal(metal, box)).is_empty():
                problems.append(f"pin {name}: LEF {metal} shape {um(box, dbu)} is not covered by {metal} metal of the GDS")
                continue
            # Via metal carries no net name in the GDS, so the piece counts as the net's own when the
            # metal that holds it joins the net's named wires or its pin shape.
            blob = flat_metal(metal, box.enlarged(4000, 4000)).merged().interacting(piece)
            named = db.Region()
            for net in pin_nets[name]:
                named += net_metal(metal, net, blob.bbox())
            for layer, shape in gds_pins[name]:
                if layer == metal:
                    named.insert(shape)
            if blob.interacting(named).is_empty():
                problems.append(f"pin {name}: LEF {metal} shape {um(box, dbu)} touches no {metal} metal of its net "
                                f"{sorted(pin_nets[name])}")

    # Supply pins
    # The abstract cuts each supply stripe into pieces between strap crossings
    # (scripts/abstract_supply.py), so each layer is compared as a merged region: with the GDS pin
    # shapes of the net where there are some, else with the net's drawn metal in the top cell.
    # Vias that a LEF supply pin names are not compared.
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    for name in supplies:
        by_layer = {}
        for metal, box in pins[name][1]:
            by_layer.setdefault(metal, db.Region()).insert(box)
        for metal, lef_region in sorted(by_layer.items()):
            if (name, metal) in supply_pins:
                gds_region, source = supply_pins[(name, metal)], "pin shapes"
            else:
                gds_region, source = net_metal(metal, name, outline), "drawn metal"
            difference = (lef_region.merged() ^ gds_region.merged())
            if not difference.is_empty():
                area = difference.area() * dbu * dbu
                problems.append(f"pin {name}: {metal} differs from the GDS {source} by {area:.3f} um2 in "
                                f"{difference.count()} pieces within {um(difference.bbox(), dbu)}")
            else:
                print(f"check_abstract: {name} {metal} equals the GDS {source} "
                      f"({lef_region.count()} LEF rectangles, {gds_region.merged().count()} GDS shapes)")
        for (net, metal) in supply_pins:
            if net == name and metal not in by_layer:
                problems.append(f"pin {name}: GDS has {metal} pin shapes, the LEF none")

    print(f"check_abstract: {macro}: {len(signal)} signal pins, {sum(len(shapes) for shapes in gds_pins.values())} "
          f"GDS pin shapes, {extra_checked} added LEF shapes of the pins' own wiring, {len(supplies)} supply pins")
    for problem in problems:
        print(f"FAIL: {macro} {problem}")
    if problems:
        print(f"ABSTRACT {macro} FAIL ({len(problems)} differences)")
        return 1
    print(f"ABSTRACT {macro} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
