#!/usr/bin/env python3
"""Sign-off figures of a release, and a change against an earlier release.

  release_figures.py record LEVEL=REPORT.json ...    CSV of the figures, for a release's record
  release_figures.py compare BEFORE.csv LEVEL=REPORT.json ...   reStructuredText table
"""
import csv
import json
import sys

FIGURES = [
    ("placed_cells", "cells", "{:.0f}"),
    ("registers", "registers", "{:.0f}"),
    ("cell_area_um2", "cell area (um2)", "{:.1f}"),
    ("utilisation_pct", "utilization (%)", "{:.2f}"),
    ("wire_length_um", "wire length (um)", "{:.0f}"),
    ("vias", "vias", "{:.0f}"),
    ("setup_slack_func_SS_ns", "setup slack, func SS (ps)", "ps"),
    ("hold_slack_func_FF_ns", "hold slack, func FF (ps)", "ps"),
    ("setup_slack_shift_SS_ns", "setup slack, shift SS (ps)", "ps"),
    ("hold_slack_shift_FF_ns", "hold slack, shift FF (ps)", "ps"),
    ("clock_latency_ns", "clock insertion, SS (ps)", "ps"),
    ("clock_skew_ns", "clock skew (ps)", "ps"),
    ("power_mw", "power (mW)", "{:.2f}"),
    ("leakage_power_mw", "leakage (mW)", "{:.3f}"),
    ("ir_drop_pct", "IR drop (%)", "{:.3f}"),
    ("router_violations", "router violations", "{:.0f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
]
CHANGE_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def fail(message):
    print(f"release_figures: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_reports(arguments):
    reports = {}
    for argument in arguments:
        if "=" not in argument:
            fail(f"{argument}: give LEVEL=REPORT.json")
        level, path = argument.split("=", 1)
        try:
            with open(path) as report:
                reports[level] = json.load(report)["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{path}: {error}")
    return reports


def shown(value, style):
    if style == "ps":
        return f"{value * 1000:.1f}"
    return style.format(value)


def record(arguments):
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["level", "figure", "value"])
    for level, figures in read_reports(arguments).items():
        for name, _, _ in FIGURES:
            if name not in figures:
                fail(f"{level}: no figure {name}")
            writer.writerow([level, name, figures[name]])


def compare(before_path, arguments):
    before = {}
    try:
        with open(before_path) as file:
            for row in csv.DictReader(file):
                before[(row["level"], row["figure"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{before_path}: {error}")
    for level, figures in read_reports(arguments).items():
        print(f".. list-table:: {level}")
        print("   :header-rows: 1")
        print()
        print("   * - figure")
        print("     - before")
        print("     - after")
        for name, label, style in FIGURES:
            if (level, name) not in before or name not in figures:
                fail(f"{level}: no figure {name} before or after")
            print(f"   * - {label}")
            print(f"     - {shown(before[(level, name)], style)}")
            print(f"     - {shown(figures[name], style)}")
        for name in CHANGE_FIGURES:
            if name not in figures:
                fail(f"{level}: no figure {name} from the frozen check")
            print(f"   * - {name.replace('_', ' ')}")
            print("     - ")
            print(f"     - {figures[name]:.0f}")
        print()


if len(sys.argv) >= 3 and sys.argv[1] == "record":
    record(sys.argv[2:])
elif len(sys.argv) >= 4 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3:])
else:
    fail("usage: release_figures.py record LEVEL=REPORT.json ... | compare BEFORE.csv LEVEL=REPORT.json ...")
