#!/usr/bin/env python3
"""Timing correlation: ends from the sign-off reports, and the table of the three slacks."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

CORNERS = {"setup": "ss", "hold": "ff"}
SIDES = {"setup": "max", "hold": "min"}


class Failure(Exception):
    pass


# Sign-off reports
def read_signoff(path):
    """Slack rows of one sign-off timing session (sta.tsv), as {side: [(slack_ps, end, start)]}."""
    if not path.is_file():
        raise Failure(f"no sign-off timing report {path}")
    rows = {"max": [], "min": []}
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in rows:
                raise Failure(f"{path}:{number}: unread slack line: {line.rstrip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: unread slack value {fields[4]}")
            rows[fields[1]].append((slack, fields[5], fields[6]))
    if not ended:
        raise Failure(f"{path} has no closing line, so the session did not finish")
    if not rows["max"] or not rows["min"]:
        raise Failure(f"{path} holds no setup or no hold slack")
    return rows


def choose_ends(arguments):
    boundary = re.compile(arguments.boundary)
    lines = ["# level, kind, corner, mode, end, sign-off slack (ps), path through a slice pin"]
    for level_folder in arguments.levels:
        level, _, folder = level_folder.partition("=")
        if not folder:
            raise Failure(f"level '{level_folder}' is not LEVEL=FOLDER")
        for mode in arguments.modes.split():
            for kind, corner in CORNERS.items():
                path = Path(folder) / mode / corner.upper() / "sta.tsv"
                rows = sorted(read_signoff(path)[SIDES[kind]])
                chosen = rows[: arguments.count]
                if level == "top":
                    # The worst ends whose path crosses a slice pin, for the check against flat timing
                    taken = {end for _, end, _ in chosen}
                    crossing = [row for row in rows if boundary.search(row[1]) or boundary.search(row[2])]
                    chosen += [row for row in crossing if row[1] not in taken][: arguments.count]
                for slack, end, start in chosen:
                    through = "yes" if level == "top" and (boundary.search(end) or boundary.search(start)) else "no"
                    lines.append("\t".join([level, kind, corner, mode, end, f"{slack:.3f}", through]))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"correlate: {len(lines) - 1} ends chosen from the sign-off reports, in {arguments.out}")


# Results of the timing sessions
def read_results(paths):
    """{(view, level, kind, corner, mode, end): (slack or None, instance)} from each session's file."""
    results = {}
    for path in paths:
        view = Path(path).name.split("_")[0]
        if view not in ("slice", "top", "flat"):
            raise Failure(f"{path}: the file name does not start with a view (slice, top or flat)")
        if not Path(path).is_file():
            raise Failure(f"no results from the session that writes {path}")
        count = 0
        closed = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                match = re.match(r"^# (\d+) ends timed$", line)
                if match:
                    closed = int(match.group(1))
                    continue
                if line.startswith("#") or not line:
                    continue
                fields = line.split("\t")
                if len(fields) != 7:
                    raise Failure(f"{path}:{number}: unread line: {line}")
                level, kind, corner, mode, end, value, instance = fields
                key = (view, level, kind, corner, mode, end)
                if key in results:
                    raise Failure(f"{path}:{number}: {end} ({kind}, {corner}, {mode}) timed twice in the {view} view")
                if value == "missing":
                    slack = None
                else:
                    try:
                        slack = float(value)
                    except ValueError:
                        raise Failure(f"{path}:{number}: unread slack {value}")
                    if not math.isfinite(slack):
                        raise Failure(f"{path}:{number}: slack {value} is not a number of ps")
                results[key] = (slack, instance)
                count += 1
        if closed is None:
            raise Failure(f"{path} has no closing count, so the session did not finish")
        if closed != count:
            raise Failure(f"{path}: {count} ends listed against a closing count of {closed}")
    return results


def read_ends(path):
    ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: unread line: {line}")
            level, kind, corner, mode, end, signoff, through = fields
            ends.append((level, kind, corner, mode, end, float(signoff), through == "yes"))
    if not ends:
        raise Failure(f"{path} lists no end")
    return ends


def signed(value):
    return f"{value:+.2f}"


def table(arguments):
    ends = read_ends(arguments.ends)
    results = read_results(arguments.results)
    rows = {"slice": [], "top": []}
    missing = []
    misses = []
    judged_flat = 0
    for level, kind, corner, mode, end, signoff, through in ends:
        flow, _ = results.get((level, level, kind, corner, mode, end), (None, ""))
        flat, instance = results.get(("flat", level, kind, corner, mode, end), (None, ""))
        label = f"{level} {end} ({kind}, {corner}, {mode})"
        if (level, level, kind, corner, mode, end) not in results or flow is None:
            missing.append(f"{label}: missing in the flow's timing")
        if ("flat", level, kind, corner, mode, end) not in results or flat is None:
            missing.append(f"{label}: missing in flat timing")
        if flow is None or flat is None:
            continue
        flow_difference = flow - signoff
        flat_difference = flat - flow
        flow_check = "pass" if abs(flow_difference) <= arguments.flow_tolerance else "fail"
        if flow_check == "fail":
            misses.append(f"{label}: flow {flow:.2f} ps, sign-off {signoff:.2f} ps, "
                          f"{signed(flow_difference)} ps against {arguments.flow_tolerance:g} ps")
        flat_check = "-"
        if level == "top" and through:
            judged_flat += 1
            flat_check = "pass" if abs(flat_difference) <= arguments.flat_tolerance else "fail"
            if flat_check == "fail":
                misses.append(f"{label}: flat {flat:.2f} ps, top with slice views {flow:.2f} ps, "
                              f"{signed(flat_difference)} ps against {arguments.flat_tolerance:g} ps")
        rows[level].append({
            "end": end, "kind": kind, "corner": corner, "mode": mode, "instance": instance,
            "signoff_ps": f"{signoff:.2f}", "flow_ps": f"{flow:.2f}", "flat_ps": f"{flat:.2f}",
            "flow_minus_signoff_ps": signed(flow_difference), "flat_minus_flow_ps": signed(flat_difference),
            "flow_signoff_check": flow_check, "flat_views_check": flat_check,
        })
    if missing:
        for line in missing:
            print(f"FAIL: {line}")
        raise Failure(f"{len(missing)} ends missing in a source, so no table is written")
    if not judged_flat:
        misses.append("no top end crosses a slice pin, so flat timing is not compared with the slice views")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = ["end", "kind", "corner", "mode", "instance", "signoff_ps", "flow_ps", "flat_ps",
               "flow_minus_signoff_ps", "flat_minus_flow_ps", "flow_signoff_check", "flat_views_check"]
    for level, level_rows in rows.items():
        with (out / f"{level}.csv").open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(level_rows)
    write_rst(out / "correlation.rst", rows, arguments)

    for level, level_rows in rows.items():
        for kind in ("setup", "hold"):
            for mode in sorted({row["mode"] for row in level_rows}):
                chosen = [row for row in level_rows if row["kind"] == kind and row["mode"] == mode]
                if not chosen:
                    continue
                worst = max(chosen, key=lambda row: abs(float(row["flow_minus_signoff_ps"])))
                print(f"{level} {kind} {mode}: {len(chosen)} ends, flow against sign-off at most "
                      f"{worst['flow_minus_signoff_ps']} ps ({worst['end']}), "
                      f"{sum(row['flow_signoff_check'] == 'fail' for row in chosen)} outside "
                      f"{arguments.flow_tolerance:g} ps")
    print(f"top ends through a slice pin: {judged_flat} compared with flat timing, "
          f"{sum(row['flat_views_check'] == 'fail' for row in rows['top'])} outside {arguments.flat_tolerance:g} ps")
    for line in misses:
        print(f"MISS: {line}")
    print(f"correlate: tables in {out}/slice.csv, {out}/top.csv and {out}/correlation.rst")
    if misses and not arguments.report_only:
        print(f"CORRELATION FAIL ({len(misses)} misses)")
        return 1
    if misses:
        print(f"CORRELATION REPORTED ({len(misses)} misses, not judged)")
        return 0
    print("CORRELATION PASS")
    return 0


def write_rst(path, rows, arguments):
    lines = []
    for level, title in (("slice", "zs_slice"), ("top", "zs_top")):
        lines += [
            f".. csv-table:: {title}: slack in ps",
            "   :header: End, Kind, Corner, Mode, Copy, Sign-off, Flow, Flat, Flow minus sign-off, Flat minus flow,"
            f" Flow within {arguments.flow_tolerance:g} ps, Flat within {arguments.flat_tolerance:g} ps",
            "",
        ]
        for row in rows[level]:
            cells = [f"``{row['end']}``", row["kind"], row["corner"].upper(), row["mode"], row["instance"] or "",
                     row["signoff_ps"], row["flow_ps"], row["flat_ps"], row["flow_minus_signoff_ps"],
                     row["flat_minus_flow_ps"], row["flow_signoff_check"], row["flat_views_check"]]
            lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="choose the ends from the sign-off reports")
    ends.add_argument("--out", required=True)
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("--modes", default="func", help="modes, parted by spaces")
    ends.add_argument("--boundary", default=r"^u_slice\d+/", help="names of slice pins at the top")
    ends.add_argument("levels", nargs="+", help="LEVEL=FOLDER of the sign-off command's timing reports")
    check = commands.add_parser("table", help="join the sessions' slacks and judge them")
    check.add_argument("--ends", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--flow-tolerance", type=float, default=2.0)
    check.add_argument("--flat-tolerance", type=float, default=3.0)
    check.add_argument("--report-only", action="store_true")
    check.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "ends":
            choose_ends(arguments)
            return 0
        return table(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("CORRELATION FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
