#!/usr/bin/env python3
"""Gathers the hand-off set of both levels into one folder with a manifest.

Usage: handoff.py --build BUILD --out FOLDER --work HANDOFF_WORK [--layout-commit HASH]
"""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

# (set path, build path or None for a committed file, what it is, make target)
VIEWS = [
    ("slice/zs_slice.gds", "slice/gds/zs_slice.gds", "GDS of the routed slice", "slice-gds"),
    ("slice/zs_slice.lef", "slice/views/zs_slice.lef", "abstract, pins opened at the edges, supply stripes in pieces", "slice-views"),
    ("slice/zs_slice.v", "slice/views/zs_slice.v", "routed netlist", "slice-views"),
    ("slice/zs_slice.func.sdc", "slice/views/zs_slice.func.sdc", "functional mode constraints from the routed slice at SS", "handoff-views"),
    ("slice/zs_slice.shift.sdc", "slice/views/zs_slice.shift.sdc", "shift mode constraints from the routed slice at SS", "handoff-views"),
    ("top/zs_top.gds", "top/gds/zs_top.gds", "GDS of the routed top with the eight slices", "top-gds"),
    ("top/zs_top.lef", "top/views/zs_top.lef", "abstract, pins opened at the edges", "top-views"),
    ("top/zs_top.v", "top/eco/zs_top.eco.v", "routed netlist after the ECO", "top-eco"),
    ("top/zs_top.spef", "top/views/zs_top.spef", "OpenROAD extraction of the routed top, one for every corner", "handoff-views"),
    ("top/zs_top.func.sdc", "top/views/zs_top.func.sdc", "functional mode constraints from the routed top at SS", "handoff-views"),
    ("top/zs_top.shift.sdc", "top/views/zs_top.shift.sdc", "shift mode constraints from the routed top at SS", "handoff-views"),
]
for corner in ("ss", "ff", "tt"):
    VIEWS += [
        (f"slice/zs_slice_{corner}.lib", f"slice/views/zs_slice_{corner}.lib", f"timing model at {corner.upper()}", "slice-views"),
        (f"slice/zs_slice_{corner}.spef", f"slice/views/zs_slice_{corner}.spef",
         f"extraction of the routed slice for {corner.upper()}", "slice-views"),
        (f"top/zs_top_{corner}.lib", f"top/views/zs_top_{corner}.lib", f"timing model at {corner.upper()}", "top-views"),
    ]
COMMITTED = [
    ("setup/tech_setup.sh", "scripts/tech_setup.sh", "kit copy without fakeregfile_128x64", "kit"),
    ("setup/zs_slice.pins", "flow/pins/zs_slice.pins", "slice pin order", "slice-floorplan"),
    ("setup/zs_top.pins", "flow/pins/zs_top.pins", "top pin order", "top-floorplan"),
    ("setup/integration.rst", "doc/integration.rst", "integration notes", "none (document)"),
]
MACRO = "fakeregfile_64x64"
WITHDRAWN = "fakeregfile_128x64"


def fail(text):
    sys.exit(f"handoff: FAIL: {text}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def components(def_path, master):
    """(name, x, y, orientation) of each component of the master, in um."""
    found = []
    units = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                units = int(match.group(1)) if match else None
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and f" {master} " in line:
                match = re.match(rf"\s*- (\S+) {master} .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"cannot read the component line {line.strip()} of {def_path}")
                name, x, y, orient = match.groups()
                found.append((name, int(x) / units, int(y) / units, orient))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout-commit", default="")
    args = parser.parse_args()

    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
    commit = head + (" (tree dirty)" if dirty else "")

    missing = [f"{source} ({target})" for _, source, _, target in VIEWS
               if not os.path.isfile(os.path.join(args.build, source))]
    missing += [source for _, source, _, _ in COMMITTED if not os.path.isfile(source)]
    if missing:
        fail("missing, made by the make target named: " + ", ".join(missing))

    shutil.rmtree(args.out, ignore_errors=True)
    rows = []
    for name, source, what, target in VIEWS + COMMITTED:
        path = os.path.join(args.build, source) if (name, source, what, target) in VIEWS else source
        destination = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(path, destination)
        rows.append((name, what, target))

    # Clock arrivals, from the sessions on the routed layouts
    for level, corners, what in (("top", ("ss", "ff", "tt"), "the top's clock pins, the slices' clock pins and registers"),
                                 ("slice", ("ss", "ff"), "the slice's clock pin, the macros' clock pins and registers")):
        name = f"{level}/zs_{level}.clock_arrivals.tsv"
        with open(os.path.join(args.out, name), "w") as out:
            out.write("# kind\tcorner\tclock\tpin (registers: count)\tearly ns\tlate ns\t(registers: earliest, latest)\n")
            for corner in corners:
                session = os.path.join(args.work, f"{level}/func_{corner}.tsv")
                if not os.path.isfile(session):
                    fail(f"no session table {session} (handoff-views)")
                for line in open(session):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] in ("arrival", "reference", "registers"):
                        out.write("\t".join([fields[0], corner] + fields[1:]) + "\n")
        rows.append((name, f"clock arrivals at {what}", "handoff-views"))

    # Macro placement and count
    slice_def = os.path.join(args.build, "slice/route/zs_slice.route.def")
    top_def = os.path.join(args.build, "top/eco/zs_top.eco.def")
    macros = components(slice_def, MACRO)
    slices = components(top_def, "zs_slice")
    for name, found in (("slice/zs_slice.macros.tsv", macros), ("top/zs_top.slices.tsv", slices)):
        with open(os.path.join(args.out, name), "w") as out:
            out.write("# instance\tx um\ty um\torientation\n")
            for instance, x, y, orient in found:
                out.write(f"{instance}\t{x:.3f}\t{y:.3f}\t{orient}\n")
    rows.append(("slice/zs_slice.macros.tsv", f"{MACRO} placement in the routed slice", "slice-route"))
    rows.append(("top/zs_top.slices.tsv", "slice placement in the routed top", "top-eco"))
    total = len(macros) * len(slices)
    print(f"handoff: {len(slices)} slices of {len(macros)} {MACRO} each, {total} in the top")
    if len(slices) != 8 or len(macros) != 18:
        fail(f"expected 8 slices of 18 {MACRO}")
    withdrawn = subprocess.run(["bash", "scripts/check_withdrawn.sh", args.out], capture_output=True, text=True)
    print(withdrawn.stdout.strip())
    if withdrawn.returncode != 0:
        fail(withdrawn.stdout.strip() + withdrawn.stderr.strip())

    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as out:
        out.write("# Hand-off set of zs_top and zs_slice, written by scripts/handoff.py (make handoff)\n")
        out.write(f"# Checkout: {commit}\n")
        if args.layout_commit:
            out.write(f"# Layout built at: {args.layout_commit}\n")
        out.write(f"# Macros: {len(slices)} zs_slice of {len(macros)} {MACRO}, {total} in all; "
                  f"{withdrawn.stdout.strip()}\n")
        out.write("file\twhat\tmake target\tcommit\tsha256\n")
        for name, what, target in sorted(rows):
            out.write(f"{name}\t{what}\t{target}\t{commit}\t{digest(os.path.join(args.out, name))}\n")
    print(f"handoff: {len(rows)} files in {args.out}, manifest MANIFEST.tsv")


if __name__ == "__main__":
    main()
