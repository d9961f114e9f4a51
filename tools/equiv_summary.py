#!/usr/bin/env python3
"""Figures of one eqcheck report: what was compared, what was held and how long it took."""

import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
resources = report.get("resources", {})
golden, candidate = report["designs"]
print(f"compared: {counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} box pins, "
      f"{golden['compare_points']['collected']} points of the reference, {candidate['compare_points']['collected']} "
      f"of the netlist; registers and latches {counted.get('stores')}")
print(f"assumed: {'; '.join(report.get('assumes', [])) or 'nothing'}")
print(f"eqcheck: {report['verdict']}, exit {report['exit_code']}, {resources.get('wall_s', 0):.1f} s wall, "
      f"{resources.get('cpu_s', 0):.1f} s CPU, {resources.get('peak_rss_mb')} MB")
