#!/usr/bin/env python3
"""Bad timing model: flush_valid's late clock-to-output arc 25 ps slower than the layout.

Usage: make_bad.py GOOD.lib BAD.lib (the top's model of one corner)
"""
import re
import sys

SLOWER_PS = 25.0

good, bad = sys.argv[1:3]
text = open(good).read()
start = text.index('pin("flush_valid") {')
end = text.index("\n    pin(", start)
block = text[start:end]


def slower(arc):
    if "timing_type : rising_edge;" not in arc or "sdf_cond" in arc:
        return arc

    def table(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + SLOWER_PS:g}", match.group(2))
        return match.group(1) + numbers

    return re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", table, arc)


arcs = re.split(r"(?=      timing\(\) \{)", block)
changed = "".join(slower(arc) for arc in arcs)
if changed == block:
    sys.exit("make_bad: no late rising_edge arc of flush_valid")
open(bad, "w").write(text[:start] + changed + text[end:])
