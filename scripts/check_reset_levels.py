#!/usr/bin/env python3
"""Fails if a register, clock gate or macro outside a reset pin's own clock domain reads a level
that the pin asserts asynchronously, unless the register is the first stage of a synchronizer.

Usage: check_reset_levels.py --design designs/zs_top.json [--rtl DIR] --out DIR
"""

import argparse
import json
import os
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "reset_levels.tcl"
CELLS = REPOSITORY / "scripts" / "reset_levels_cells.v"

# Each pin resets every control register of its own domain through that domain's reset tree.
RESET_DOMAINS = {"rst_n": "clk", "reg_rst_n": "reg_clk"}

# Register cells: clock, next-state inputs and asynchronous inputs
REGISTERS = {
    "$dff": ("CLK", ("D",), ()),
    "$dffe": ("CLK", ("D", "EN"), ()),
    "$sdff": ("CLK", ("D", "SRST"), ()),
    "$sdffe": ("CLK", ("D", "EN", "SRST"), ()),
    "$sdffce": ("CLK", ("D", "EN", "SRST"), ()),
    "$adff": ("CLK", ("D",), ("ARST",)),
    "$adffe": ("CLK", ("D", "EN"), ("ARST",)),
    "$aldff": ("CLK", ("D",), ("ALOAD", "AD")),
    "$aldffe": ("CLK", ("D", "EN"), ("ALOAD", "AD")),
    "$dffsr": ("CLK", ("D",), ("SET", "CLR")),
    "$dffsre": ("CLK", ("D", "EN"), ("SET", "CLR")),
    "$dlatch": ("EN", ("D", "EN"), ()),
    "$adlatch": ("EN", ("D", "EN"), ("ARST",)),
    "$dlatchsr": ("EN", ("D", "EN"), ("SET", "CLR")),
    "$sr": (None, (), ("SET", "CLR")),
    "$ff": (None, ("D",), ()),
}

# Kit cells
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
CLOCK_GATE_INPUTS = ("ENA", "SE")
MACROS = {
    "fakeregfile_64x64": {
        "rclk": ("ren_in", "raddr_in"),
        "wclk": ("wen_in", "waddr_in", "wdata_in", "wmask_in"),
    },
}

# Combinational cells
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
BUFFERS = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
COMBINATIONAL = BITWISE | BUFFERS | {
    "$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$tribuf", "$neg",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$bweqx",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$alu", "$fa", "$lcu", "$macc", "$lut", "$sop",
    "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_",
    "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}

# Assertions and prints are simulation only and are not counted as loads.
SIMULATION_ONLY = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}


class CheckError(Exception):
    pass


def signed(parameters, port):
    value = parameters.get(f"{port}_SIGNED", 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def extended(bits, index, is_signed):
    if index < len(bits):
        return bits[index]
    if is_signed and bits:
        return bits[-1]
    return None


class Reader:
    def __init__(self, name, kind, clock, reads, outputs=()):
        self.name = name
        self.kind = kind
        self.clock = clock
        self.reads = reads
        self.outputs = outputs
        self.asynchronous = ()
        self.domain = None


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"netlist {path} cannot be read: {error}")
        module = data.get("modules", {}).get(top)
        if module is None:
            raise CheckError(f"netlist {path} has no module {top}")

        self.inputs = {}
        self.outputs = set()
        self.ports = {}
        for name, port in module["ports"].items():
            self.ports[name] = [bit for bit in port["bits"] if isinstance(bit, int)]
            for bit in self.ports[name]:
                if port["direction"] == "input":
                    self.inputs[bit] = name
                else:
                    self.outputs.add(bit)

        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                rank = (name.count("."), len(name), label)
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        self.cells = module["cells"]
        self.driver = {}
        self.fanout = defaultdict(set)
        self.fanin = defaultdict(set)
        self.loads = defaultdict(list)
        self.registers = {}
        self.readers = []
        for name, cell in self.cells.items():
            self.add_cell(name, cell)
        for reader in self.readers:
            reader.domain = self.clock_port(reader.clock)

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if kind in SIMULATION_ONLY:
            return
        if kind not in COMBINATIONAL and kind not in REGISTERS and kind != CLOCK_GATE and kind not in MACROS:
            raise CheckError(f"cell {name} is of type {kind}, which this check does not know")
        for port, bits in connections.items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, index)
            else:
                for bit in bits:
                    if isinstance(bit, int):
                        self.loads[bit].append((name, port))

        if kind in COMBINATIONAL:
            for output, sources in self.dependencies(kind, cell):
                if not isinstance(output, int):
                    continue
                for source in sources:
                    if isinstance(source, int):
                        self.fanout[source].add(output)
                        self.fanin[output].add(source)
        elif kind in REGISTERS:
            clock, next_state, asynchronous = REGISTERS[kind]
            display = name[len("$driver$"):] if name.startswith("$driver$") else name
            if display.startswith("$"):
                display = self.name_of(connections["Q"][0], display)
            reader = Reader(display, "register", connections[clock][0] if clock else None,
                            {port: connections[port] for port in next_state if port in connections},
                            connections["Q"])
            reader.asynchronous = [bit for port in asynchronous for bit in connections.get(port, [])]
            self.registers[name] = reader
            self.readers.append(reader)
        elif kind == CLOCK_GATE:
            self.readers.append(Reader(name, "clock gate", connections["CLK"][0],
                                       {port: connections[port] for port in CLOCK_GATE_INPUTS}))
        else:
            for clock, inputs in MACROS[kind].items():
                self.readers.append(Reader(name, "macro", connections[clock][0],
                                           {port: connections[port] for port in inputs}))

    def dependencies(self, kind, cell):
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in BITWISE or kind in ("$mux", "$bwmux"):
            a_signed = signed(parameters, "A")
            b_signed = signed(parameters, "B")
            for index, output in enumerate(connections["Y"]):
                sources = [extended(connections["A"], index, a_signed)]
                if "B" in connections:
                    sources.append(extended(connections["B"], index, b_signed))
                if kind == "$mux":
                    sources += connections["S"]
                elif kind == "$bwmux":
                    sources.append(connections["S"][index])
                yield output, sources
        elif kind == "$pmux":
            width = len(connections["Y"])
            cases = len(connections["S"])
            for index, output in enumerate(connections["Y"]):
                sources = [connections["A"][index]] + list(connections["S"])
                sources += [connections["B"][case * width + index] for case in range(cases)]
                yield output, sources
        else:
            directions = cell.get("port_directions", {})
            inputs = [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for output in bits:
                        yield output, inputs

    def name_of(self, bit, fallback=None):
        if bit in self.names:
            return self.names[bit][1]
        return fallback if fallback is not None else f"net {bit}"

    def clock_port(self, bit):
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            if bit in self.inputs:
                return self.inputs[bit]
            if bit not in self.driver:
                return None
            cell, port, index = self.driver[bit]
            kind = self.cells[cell]["type"]
            connections = self.cells[cell]["connections"]
            if kind == CLOCK_GATE and port == "GCLK":
                bit = connections["CLK"][0]
            elif kind in BUFFERS and index < len(connections["A"]):
                bit = connections["A"][index]
            else:
                return None
        return None

    def closure(self, start):
        found = set(start)
        queue = deque(found)
        while queue:
            for bit in self.fanout.get(queue.popleft(), ()):
                if bit not in found:
                    found.add(bit)
                    queue.append(bit)
        return found


class PinLevels:
    """Levels that one reset pin asserts asynchronously, and the registers it clears."""

    def __init__(self, netlist, pin):
        self.netlist = netlist
        self.pin = pin
        self.roots = {bit: pin for bit in netlist.ports[pin]}
        self.cleared = []

        # A register cleared by any level of the pin falls with it, so its output is a level too.
        while True:
            self.levels = netlist.closure(self.roots)
            new = [register for register in netlist.registers.values()
                   if register not in self.cleared and any(bit in self.levels for bit in register.asynchronous)]
            if not new:
                break
            for register in new:
                self.cleared.append(register)
                for bit in register.outputs:
                    if isinstance(bit, int):
                        self.roots[bit] = register.name
        self.pure = {}

    def read_bits(self, reader):
        return {port: [bit for bit in bits if bit in self.levels] for port, bits in reader.reads.items()
                if any(bit in self.levels for bit in bits)}

    # Nets read, as the nearest named levels, and the pin or cleared registers behind them
    def sources(self, bits):
        roots = set()
        seen = set(bits)
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in self.roots:
                roots.add(self.roots[bit])
            for source in self.netlist.fanin.get(bit, ()):
                if source in self.levels and source not in seen:
                    seen.add(source)
                    queue.append(source)
        named = set()
        queue = deque(bits)
        seen = set(bits)
        while queue:
            bit = queue.popleft()
            if bit in self.netlist.names:
                named.add(self.netlist.name_of(bit))
                continue
            for source in self.netlist.fanin.get(bit, ()):
                if source in self.levels and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return sorted(named), sorted(roots)

    # A level taken with no logic between: the pin or a cleared register, through buffers,
    # inverters and muxes whose data inputs are both such levels (the test-mode bypass)
    def is_pure(self, bit):
        if bit in self.pure:
            return self.pure[bit]
        self.pure[bit] = False
        result = False
        if bit in self.roots:
            result = True
        elif bit in self.netlist.driver:
            cell, port, index = self.netlist.driver[bit]
            kind = self.netlist.cells[cell]["type"]
            connections = self.netlist.cells[cell]["connections"]
            if kind in BUFFERS and index < len(connections["A"]):
                result = self.is_pure(connections["A"][index])
            elif kind in ("$mux", "$_MUX_"):
                result = self.is_pure(connections["A"][index]) and self.is_pure(connections["B"][index])
        self.pure[bit] = result
        return result

    def first_stage(self, reader, reads):
        if reader.kind != "register" or set(reads) != {"D"}:
            return False
        if not all(self.is_pure(bit) for bit in reads["D"]):
            return False
        for bit in reader.outputs:
            if not isinstance(bit, int) or bit in self.netlist.outputs:
                return False
            loads = self.netlist.loads.get(bit, [])
            if not loads:
                return False
            for cell, port in loads:
                load = self.netlist.registers.get(cell)
                if load is None or port != "D" or load.domain != reader.domain:
                    return False
        return True


def elaborate(args, out):
    try:
        design = json.loads(Path(args.design).read_text())
        top = design["top"]
        files = [name for name in design["files"] if not name.startswith("sim/")]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"design file {args.design} cannot be read: {error}")

    rtl = Path(args.rtl)
    lines = [f"-I{REPOSITORY / folder}" for folder in design.get("inc", [])]
    for name in files:
        path = rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else REPOSITORY / name
        if not path.is_file():
            raise CheckError(f"RTL file {path} is missing")
        lines.append(str(path.resolve()))
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")

    netlist = out / f"{top}.json"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, RESET_LEVELS_TOP=top, RESET_LEVELS_FILES=str(file_list.resolve()),
                       RESET_LEVELS_CELLS=str(CELLS), RESET_LEVELS_NETLIST=str(netlist.resolve()))
    log = out / "yosys.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.yosys, "-c", str(SCRIPT)], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError(f"{args.yosys} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"elaboration timed out after {args.timeout} s (log {log})")
    if result.returncode != 0:
        print("\n".join(log.read_text(errors="replace").splitlines()[-20:]))
        raise CheckError(f"elaboration failed with exit code {result.returncode} (log {log})")
    print(f"reset-levels: {top} elaborated from {len(files)} files in {time.monotonic() - start:.1f} s")
    return Netlist(netlist, top)


def check(netlist, out):
    violations = defaultdict(list)
    table = []
    for pin, domain in RESET_DOMAINS.items():
        if pin not in netlist.ports or not netlist.ports[pin]:
            raise CheckError(f"the top has no input {pin}")
        if domain not in netlist.ports:
            raise CheckError(f"the top has no clock input {domain}")
        levels = PinLevels(netlist, pin)
        if not levels.cleared:
            raise CheckError(f"no register is cleared asynchronously by {pin}, so no reset synchronizer was found")
        if len(levels.levels) <= len(netlist.ports[pin]):
            raise CheckError(f"{pin} drives no logic, so it has no asynchronous level")

        for register in levels.cleared:
            print(f"cleared by {pin}: {register.name}, domain {register.domain or 'unknown'}")

        own = 0
        stages = []
        for reader in netlist.readers:
            reads = levels.read_bits(reader)
            if not reads:
                continue
            named, roots = levels.sources([bit for bits in reads.values() for bit in bits])
            ports = "/".join(sorted(reads))
            if reader.domain == domain:
                own += 1
                verdict = "own domain"
            elif levels.first_stage(reader, reads):
                stages.append(reader)
                verdict = "first stage"
                print(f"first stage of {pin}: {reader.name} {ports}, domain {reader.domain}, "
                      f"reads {', '.join(named)}")
            else:
                verdict = "violation"
                violations[pin].append(reader)
                print(f"violation: {reader.name} {ports}, domain {reader.domain or 'unknown'}, reads {pin} at "
                      f"{', '.join(named)} (from {', '.join(roots)})")
            table.append(f"{pin:10} {verdict:11} {reader.kind:10} {reader.domain or 'unknown':8} {reader.name} "
                         f"{ports} <- {', '.join(named)}")

        print(f"reset-levels: {pin} (domain {domain}): {len(levels.cleared)} registers cleared, "
              f"{len(levels.levels)} level bits, {own} readers in its own domain, "
              f"{len(stages)} first stages accepted, {len(violations[pin])} violations")

    (out / "readers.txt").write_text("\n".join(table) + "\n")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design file with the RTL file list")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"), help="folder taken for the list's rtl/ files")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the elaboration")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = elaborate(args, out)
        violations = check(netlist, out)
    except CheckError as error:
        print(f"reset-levels: FAIL, the check cannot run: {error}")
        return 1
    count = sum(len(found) for found in violations.values())
    if count:
        split = ", ".join(f"{pin} {len(found)}" for pin, found in violations.items())
        print(f"reset-levels: FAIL, {count} registers, clock gates or macros outside a pin's own domain "
              f"read its asynchronous levels ({split})")
        return 1
    print("reset-levels: PASS, every reader of an asynchronous reset level is in the pin's own domain "
          "or the first stage of a synchronizer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
