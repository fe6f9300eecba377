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
CORNER_LABELS = {"slow": "SS", "fast": "FF"}
# A slack row's figure is written to a tenth of a picosecond. The worst slack
# may stand this far below it before the row no longer holds.
TOLERANCE_PS = 0.5
# every standard cell has a spare group's centre within this distance
SPARE_REACH_UM = 30.0


def read_report(path):
    """Figures by key, every detail line, and the detail lines under each key."""
    figures = {}
    details = []
    sections = {}
    key = None
    with open(path) as report:
        for line in report:
            if line.startswith("  "):
                details.append(line.strip())
                sections.setdefault(key, []).append(line.strip())
                continue
            words = line.split(maxsplit=1)
            if len(words) != 2:
                raise ValueError(f"{path}: unreadable line {line!r}")
            key = words[0]
            figures[key] = words[1].strip()
    return figures, details, sections


def read_pending(path):
    """Reasons of signoff/pending rows by key; a missing file lists nothing."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for line in pending:
            words = line.split(maxsplit=1)
            if words and not words[0].startswith("#"):
                rows.setdefault(words[0], []).append(words[1].strip() if len(words) == 2 else "")
    return rows


# A slack row of signoff/pending states each corner where its check fails as
# "KIND at the CORNER corner (LABEL) FIGURE ps on FROM to TO", with more paths
# joined by "or" or a comma. FROM and TO are pin, port or register names, and
# "*" stands for any run of characters.
NAME = r"[^\s,;]+"
PATH = rf"{NAME} to {NAME}"
CLAUSE = re.compile(rf"\b(setup|hold) at the (\S+) corner(?: \((\S+)\))? ([-+]?\d+(?:\.\d+)?) ps on "
                    rf"({PATH}(?:(?:,| or) {PATH})*)")
LOOSE_CLAUSE = re.compile(r"\b(?:setup|hold) at the \S+ corner\b")


def read_slack_row(key, reasons, kind):
    """Figure and path patterns of each corner that the row names."""
    if len(reasons) != 1:
        raise ValueError(f"signoff/pending lists {key} {len(reasons)} times")
    reason = reasons[0]
    # A clause that only half follows the form makes the whole row unreadable.
    clauses = list(CLAUSE.finditer(reason))
    if not clauses or len(clauses) != len(LOOSE_CLAUSE.findall(reason)):
        raise ValueError(f"signoff/pending {key} does not state its slack as "
                         f"'{kind} at the CORNER corner FIGURE ps on FROM to TO'")
    corners = {}
    for clause in clauses:
        row_kind, corner, label, figure, paths = clause.groups()
        if row_kind != kind or corner not in CORNERS or corner in corners:
            raise ValueError(f"signoff/pending {key} states {clause.group(0)!r}")
        if label is not None and label != CORNER_LABELS[corner]:
            raise ValueError(f"signoff/pending {key} calls the {corner} corner {label}")
        if float(figure) >= 0:
            raise ValueError(f"signoff/pending {key} states a slack of {figure} ps, which does not fail")
        pairs = [re.fullmatch(rf"({NAME}) to ({NAME})", path) for path in re.split(r",? or |, ", paths)]
        if not all(pairs):
            raise ValueError(f"signoff/pending {key} names the paths {paths!r}")
        corners[corner] = (float(figure), [(pattern(pair.group(1)), pattern(pair.group(2))) for pair in pairs])
    return corners


def pattern(text):
    """A row's name as a regular expression, with "*" for any run of characters."""
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in text.replace("\\", "")))


def names(pin):
    """A path's pin and its instance, each also without the register's synthesis suffix ($_DFF_P_)."""
    pin = pin.replace("\\", "")
    if "/" not in pin:
        return [pin]
    instance, terminal = pin.rsplit("/", 1)
    register = re.sub(r"\$_[A-Z0-9_]*_$", "", instance)
    return [pin, instance, register, f"{register}/{terminal}"]


def on_paths(start, end, paths):
    return any(any(first.fullmatch(name) for name in names(start))
               and any(last.fullmatch(name) for name in names(end))
               for first, last in paths)


FAILING = re.compile(r"(\S+) (setup|hold) (\S+) -> (\S+) ([-+]?\d+(?:\.\d+)?)")


def failing_endpoints(figures, sections, kind, corner):
    """The count of failing endpoints and the listed ones, as (start, end, slack)."""
    key = f"{kind}_failing_endpoints_{corner}"
    count = number(figures, key)
    if not count.is_integer() or count < 0:
        raise ValueError(f"{key} is {figures[key]}")
    endpoints = []
    for line in sections.get(key, []):
        match = FAILING.fullmatch(line)
        if not match or match.group(1) != corner or match.group(2) != kind or float(match.group(5)) >= 0:
            raise ValueError(f"{key}: unreadable path {line!r}")
        endpoints.append((match.group(3), match.group(4), float(match.group(5))))
    if len(endpoints) > count:
        raise ValueError(f"{key} is {count:g}, but {len(endpoints)} paths are listed")
    return int(count), endpoints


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
    used = set()

    def miss(key, text):
        if key in pending:
            listed.append(f"{text} (listed as {key})")
            used.add(key)
        else:
            failures.append(text)

    # slack rows, read whether or not their check fails
    slack_rows = {}
    for kind in ("setup", "hold"):
        key = f"flow.{arguments.level}.{kind}"
        if key in pending:
            try:
                slack_rows[key] = read_slack_row(key, pending[key], kind)
            except ValueError as error:
                failures.append(f"no verdict: {error}")
                used.add(key)

    def slack_miss(kind, corner, slack, count, endpoints):
        key = f"flow.{arguments.level}.{kind}"
        text = f"{kind} slack {slack:.1f} ps at {corner}"
        if key not in pending:
            failures.append(text)
            return
        if key not in slack_rows:
            return
        used.add(key)
        if corner not in slack_rows[key]:
            failures.append(f"{text}, a corner that {key} does not name")
            return
        used.add((key, corner))
        figure, paths = slack_rows[key][corner]
        problems = []
        if slack < figure - TOLERANCE_PS:
            problems.append(f"{text}, below the {figure:.1f} ps of {key} by more than {TOLERANCE_PS:g} ps")
        outside = [(start, end, value) for start, end, value in endpoints if not on_paths(start, end, paths)]
        for start, end, value in outside[:10]:
            problems.append(f"{kind} at {corner} fails on {start} -> {end} ({value:.2f} ps), outside the paths of {key}")
        if len(outside) > 10:
            problems.append(f"{len(outside) - 10} more endpoints fail {kind} at {corner} outside the paths of {key}")
        if count > len(endpoints):
            problems.append(f"{count} endpoints fail {kind} at {corner} and the report lists {len(endpoints)}, "
                            f"so the rest cannot be held to the paths of {key}")
        if problems:
            failures.extend(problems)
        else:
            listed.append(f"{text}, every failing endpoint on its paths (listed as {key})")

    try:
        figures, details, sections = read_report(report)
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
                count, endpoints = failing_endpoints(figures, sections, kind, corner)
                print(f"{arguments.level} {stage}: {kind} slack at {corner} {slack:.1f} ps, "
                      f"{count} failing endpoint{'' if count == 1 else 's'}")
                if (slack < 0) != (count > 0):
                    raise ValueError(f"{kind}_slack_{corner} is {slack:g} ps with {count} failing endpoints")
                if kind == "hold" and not tree_built:
                    print(f"{arguments.level} {stage}: hold is not judged before the clock tree")
                    continue
                if slack < 0:
                    slack_miss(kind, corner, slack, count, endpoints)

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
        judged = True
    except (OSError, KeyError, ValueError) as error:
        failures.append(f"no verdict: {error}")
        details = []
        judged = False

    # a pending row of this check, or a corner of it, under which nothing fails must go
    if judged:
        own = {key for key in pending if key.startswith(f"flow.{arguments.level}.")}
        for key in sorted(own - used):
            failures.append(f"signoff/pending lists {key}, but it does not fail")
        for key, corners in sorted(slack_rows.items()):
            for corner in corners:
                if key in used and (key, corner) not in used:
                    failures.append(f"signoff/pending {key} names the {corner} corner, but it does not fail there")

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
