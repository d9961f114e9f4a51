#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check: outputs taken off, physical cells dropped."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--physical", default=r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)",
                    help="masters without logic, as a regular expression")
args = parser.parse_args()

physical = re.compile(args.physical)
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$", re.S)
output = re.compile(r"^\s*output\b")

with open(args.netlist) as source:
    text = source.read()

match = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
if not match:
    sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
if re.search(r"^module\s", text[match.end():], re.M):
    sys.exit(f"equiv_netlist: {args.netlist} holds more than one module")

# Port list and declarations
header_end = text.index(");", match.end())
ports = [port.strip() for port in text[match.end():header_end].split(",")]
for port in args.remove_port:
    if port not in ports:
        sys.exit(f"equiv_netlist: {args.top} has no port {port}")
kept_ports = [port for port in ports if port not in args.remove_port]
header = text[:match.end()] + ",\n    ".join(kept_ports)
body = text[header_end:].split("\n")

lines = []
dropped = Counter()
kept = Counter()
removed = set()
statement = ""
for line in body:
    # Statements are taken whole, since an instance spans several lines.
    statement = f"{statement}\n{line}" if statement else line
    if not statement.rstrip().endswith(";") and not statement.lstrip().startswith(("endmodule", ");")):
        continue
    whole, statement = statement, ""
    if output.match(whole):
        name = whole.rstrip().rstrip(";").split()[-1]
        if name in args.remove_port:
            lines.append(whole.replace("output", "wire", 1))
            removed.add(name)
            continue
    found = instance.match(whole)
    if found and found.group(1) not in ("module", "assign", "input", "output", "inout", "wire"):
        master = found.group(1)
        if physical.fullmatch(master):
            if not re.fullmatch(r"\s*\)\s*;\s*", found.group(3)):
                sys.exit(f"equiv_netlist: {master} {found.group(2)} has connections")
            dropped[master] += 1
            continue
        kept[master] += 1
    lines.append(whole)

if statement.strip():
    sys.exit(f"equiv_netlist: {args.netlist} ends inside a statement")
missing = set(args.remove_port) - removed
if missing:
    sys.exit(f"equiv_netlist: no output declaration of {', '.join(sorted(missing))}")

with open(args.out, "w") as copy:
    copy.write(header + "\n".join(lines) + "\n")

print(f"{args.netlist}: {sum(kept.values())} cells kept, {sum(dropped.values())} physical cells dropped "
      f"({', '.join(f'{count} {master}' for master, count in dropped.most_common())}); "
      f"outputs taken off: {', '.join(args.remove_port) or 'none'}")
