#!/usr/bin/env python3
"""Holds a level's last flow stage to CI's rules, from the report of flow/common/flow_check.tcl."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# figures that must be zero, whatever signoff/pending says
ZERO = {
    "unmatched_constraints": "constraints that match nothing",
    "timing_setup_findings": "unconstrained endpoints, unclocked registers or loops",
    "unconnected_supplies": "supply pins without a net",
    "illegal_macros": "illegal macros",
    "illegal_placement": "illegal standard cell placement",
    "unrouted_nets": "unrouted nets",
    "spare_incomplete_groups": "spare groups that lack a cell",
    "spare_loaded_outputs": "spare cell outputs that drive a net",
}
CORNERS = ("slow", "fast")
# every standard cell has a spare group's centre within this distance
SPARE_REACH_UM = 30.0


def read_report(path):
    figures = {}
    details = []
    with open(path) as report:
        for line in report:
            if line.startswith("  "):
                details.append(line.strip())
                continue
            words = line.split(maxsplit=1)
            if len(words) != 2:
                raise ValueError(f"{path}: unreadable line {line!r}")
            figures[words[0]] = words[1].strip()
    return figures, details


def read_pending(path):
    """Keys of signoff/pending rows; a missing file lists nothing."""
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def count_drc(path):
    with open(path) as report:
        return sum(1 for line in report if re.match(r"\s*violation type:", line))


def number(figures, key):
    if key not in figures:
        raise KeyError(f"the report has no {key}")
    value = figures[key]
    if value == "none":
        raise ValueError(f"{key} has no path to judge")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--report", help="default: build/LEVEL/reports/flow_check.txt")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    arguments = parser.parse_args()

    report = arguments.report or os.path.join(ROOT, "build", arguments.level, "reports", "flow_check.txt")
    pending = read_pending(arguments.pending)
    failures = []
    listed = []

    def miss(key, text):
        if key in pending:
            listed.append(f"{text} (listed as {key})")
        else:
            failures.append(text)

    try:
        figures, details = read_report(report)
        stage = figures.get("stage", "?")
        for key, text in ZERO.items():
            if key == "unrouted_nets" and "drc_report" not in figures:
                continue
            value = number(figures, key)
            if value != 0:
                failures.append(f"{value:g} {text}")

        # Hold is repaired behind the clock tree, so ideal clocks before it are not judged.
        tree_built = re.match(r"[456]_", stage) is not None
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                slack = number(figures, f"{kind}_slack_{corner}")
                print(f"{arguments.level} {stage}: {kind} slack at {corner} {slack:.1f} ps")
                if kind == "hold" and not tree_built:
                    print(f"{arguments.level} {stage}: hold is not judged before the clock tree")
                    continue
                if slack < 0:
                    miss(f"flow.{arguments.level}.{kind}", f"{kind} slack {slack:.1f} ps at {corner}")

        if "drc_report" in figures:
            drc = count_drc(figures["drc_report"])
            print(f"{arguments.level} {stage}: {drc} router DRC violations")
            if drc:
                miss(f"flow.{arguments.level}.drc", f"{drc} router DRC violations")
        print(f"{arguments.level} {stage}: {figures.get('cells')} cells, {figures.get('cell_area_um2')} um2")
        groups = number(figures, "spare_groups")
        reach = number(figures, "spare_reach_um")
        print(f"{arguments.level} {stage}: {groups:g} spare groups, {figures.get('spare_cells')} spare cells, "
              f"farthest cell {reach:.1f} um from a group")
        if groups < 1:
            failures.append("no spare groups")
        elif reach > SPARE_REACH_UM:
            failures.append(f"a cell stands {reach:.1f} um from the nearest spare group, more than {SPARE_REACH_UM:g} um")
    except (OSError, KeyError, ValueError) as error:
        failures.append(f"no verdict: {error}")
        details = []

    # a pending row of this check under which nothing fails must go
    own = {key for key in pending if key.startswith(f"flow.{arguments.level}.")}
    used = {re.search(r"listed as (\S+)\)", text).group(1) for text in listed}
    for key in sorted(own - used):
        failures.append(f"signoff/pending lists {key}, but it does not fail")

    for text in listed:
        print(f"pending: {text}")
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        for line in details[:30]:
            print(f"  {line}")
    print(f"{arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
