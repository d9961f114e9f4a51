#!/usr/bin/env python3
"""Compares a Liberty model's port slacks with the routed layout's, port by port.

Usage: compare_port_timing.py MODEL.tsv LAYOUT.tsv SIGNOFF_STA.tsv SDC [TOLERANCE_PS]
(the first two from timing_model.tcl and port_timing.tcl, the third the sign-off run's timing facts)
"""
import fnmatch
import re
import sys

# Sign-off reports and the session round to the femtosecond, so they must agree to this.
SESSION_AGREEMENT_PS = 0.01


def read_ports(path):
    """{port: (direction, {'max': ns or None, 'min': ns or None})} and other lines by key."""
    ports = {}
    facts = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            if len(fields) != 5:
                sys.exit(f"compare_port_timing: FAIL: cannot read {path}: {line.strip()}")
            name, direction, setup, hold = fields[1:]
            ports[name] = (direction, {side: None if value == "inf" else float(value)
                                       for side, value in (("max", setup), ("min", hold))})
        else:
            facts.setdefault(fields[0], []).append(fields[1:])
    if not ports:
        sys.exit(f"compare_port_timing: FAIL: no port lines in {path}")
    return ports, facts


def read_signoff(path):
    """Sign-off worst slack by side, each output port's own slack, and each input's listed worst start.

    The facts hold one line for each end of a path. An output port is an end of its own, but an
    input shows only where it starts the worst path of some end, which need not be its own
    worst path, so inputs are compared with the OpenROAD session on the same layout instead.
    """
    ends = {}
    starts = {}
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"compare_port_timing: FAIL: cannot read {path}: {line.strip()}")
        side, _, is_port, slack, end, start = fields[1:]
        slack = float(slack)
        if is_port == "1":
            ends[(end, side)] = min(slack, ends.get((end, side), slack))
        if "/" not in start:
            starts[(start, side)] = min(slack, starts.get((start, side), slack))
    if not ends or not worst:
        sys.exit(f"compare_port_timing: FAIL: no slack or worst lines in {path}")
    return ends, starts, worst


def latency_free(sdc_path, names):
    """Ports that a set_max_delay -ignore_clock_latency names, from or to.

    A model holds the block's clock latency inside its arcs and cannot leave it out of such a
    bound, so these ports are listed apart.
    """
    found = set()
    for line in open(sdc_path):
        if not line.startswith("set_max_delay") or "-ignore_clock_latency" not in line:
            continue
        for pattern in re.findall(r"-(?:from|to|through) \[get_ports \{?([^\]}]+)\}?\]", line):
            for word in pattern.split():
                found.update(fnmatch.filter(names, word))
    return found


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__.strip().splitlines()[-1])
    model_path, layout_path, signoff_path, sdc_path = sys.argv[1:5]
    tolerance = float(sys.argv[5]) if len(sys.argv) == 6 else 3.0
    model, _ = read_ports(model_path)
    layout, facts = read_ports(layout_path)
    ends, starts, worst = read_signoff(signoff_path)
    failures = []

    # The layout session must read what the sign-off run read.
    for side, label in (("max", "setup"), ("min", "hold")):
        session = [float(fields[1]) for fields in facts.get("worst", []) if fields[0] == label]
        if len(session) != 1 or abs(session[0] - worst[side]) * 1000 > SESSION_AGREEMENT_PS:
            failures.append(f"reference session worst {label} {session} against sign-off {worst[side]:.6f} ns")
    session_checked = 0
    for (name, side), slack in ends.items():
        value = layout.get(name, (None, {}))[1].get(side)
        session_checked += 1
        if value is None or abs(value - slack) * 1000 > SESSION_AGREEMENT_PS:
            failures.append(f"reference session reads {name} {side} {value} against sign-off {slack:.6f} ns")
    listed_equal = listed = 0
    for (name, side), slack in starts.items():
        value = layout.get(name, (None, {}))[1].get(side)
        if value is None or value - slack > SESSION_AGREEMENT_PS / 1000:
            failures.append(f"reference session reads input {name} {side} {value}, later than the sign-off "
                            f"path that starts there ({slack:.6f} ns)")
            continue
        listed += 1
        listed_equal += abs(value - slack) * 1000 <= SESSION_AGREEMENT_PS

    # Model against the references
    apart = latency_free(sdc_path, list(layout))
    rows = []
    set_aside = []
    for name, (direction, slacks) in sorted(layout.items()):
        if name not in model:
            failures.append(f"port {name} is in the layout, not in the model")
            continue
        if direction == "clock":
            continue
        for side in ("max", "min"):
            reference = ends.get((name, side)) if direction == "output" else slacks[side]
            if direction == "output" and reference is None and slacks[side] is not None:
                failures.append(f"port {name} {side}: the session times it, the sign-off run does not")
                continue
            value = model[name][1][side]
            if reference is None and value is None:
                continue
            if reference is None or value is None:
                text = f"port {name} {side}: model {value}, reference {reference}"
                (set_aside if name in apart else failures).append(text)
                continue
            difference = (value - reference) * 1000
            row = (abs(difference), difference, name, direction, side, reference, value)
            (set_aside if name in apart else rows).append(row)
    for name in model:
        if name not in layout:
            failures.append(f"port {name} is in the model, not in the layout")

    label = {"max": "setup", "min": "hold"}
    source = {"output": "sign-off", "input": "session"}
    print(f"compare_port_timing: {len(rows)} port slacks compared, outputs with the sign-off run, inputs with "
          f"the OpenROAD session, which agrees with the sign-off run at all {session_checked} output slacks "
          f"and at {listed_equal} of {listed} inputs' listed paths")
    for direction in ("input", "output"):
        for side in ("max", "min"):
            group = [row for row in rows if row[3] == direction and row[4] == side]
            beyond = [row for row in group if row[0] > tolerance]
            spread = f", worst {max(group)[1]:+.2f} ps" if group else ""
            print(f"  {direction} {label[side]}: {len(group)} ports, {len(beyond)} beyond {tolerance:g} ps{spread}")
    print("worst differences (model minus reference, ps):")
    for row in sorted(rows, reverse=True)[:10]:
        _, difference, name, direction, side, reference, value = row
        print(f"  {difference:+8.2f}  {name} {direction} {label[side]}: model {value:.4f} ns, "
              f"{source[direction]} {reference:.4f} ns")
    if set_aside:
        print(f"left out, bounded by set_max_delay -ignore_clock_latency ({len(apart)} ports):")
        for row in set_aside:
            if isinstance(row, str):
                print(f"  {row}")
            else:
                print(f"  {row[1]:+8.2f}  {row[2]} {label[row[4]]}: model {row[6]:.4f} ns, reference {row[5]:.4f} ns")
    for row in rows:
        if row[0] > tolerance:
            failures.append(f"port {row[2]} {label[row[4]]}: model {row[6]:.4f} ns against {row[5]:.4f} ns "
                            f"({row[1]:+.2f} ps)")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"PORT TIMING FAIL ({len(failures)} ports or facts beyond {tolerance:g} ps or unmatched)")
        return 1
    print(f"PORT TIMING PASS (every port within {tolerance:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
