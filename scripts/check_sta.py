#!/usr/bin/env python3
"""Judges the reports of the timing, clock and area checks in scripts/checks_sta.mk."""

import argparse
import hashlib
import json
import os
import sys
import tomllib

from check_floorplan import BAND, ROOT, TARGETS

SLVT_SHARE_LIMIT = 28.0


class Unreadable(Exception):
    pass


def read_report(path):
    """Figures ("key value") and the detail lines under each key."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} does not exist")
    figures = {}
    details = {}
    key = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            if line.startswith("  "):
                if key is None:
                    raise Unreadable(f"{path}: detail before any figure: {line.rstrip()}")
                details.setdefault(key, []).append(line.strip())
                continue
            words = line.split(maxsplit=1)
            if len(words) != 2:
                raise Unreadable(f"{path}: unreadable line {line.rstrip()!r}")
            key = words[0]
            figures[key] = words[1].strip()
    if figures.get("end") != "complete":
        raise Unreadable(f"{path} ends early")
    return figures, details


def number(figures, key, path):
    if key not in figures:
        raise Unreadable(f"{path} has no {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise Unreadable(f"{path}: {key} is {figures[key]!r}, not a number")


def configured_period(config, mode, clock="clk"):
    """Period in ps of a clock in one mode, as a sign-off configuration and the files it includes give it."""
    clocks = []
    pending = [f"signoff/{config}.toml"]
    read = set()
    while pending:
        name = pending.pop()
        if name in read:
            continue
        read.add(name)
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            raise Unreadable(f"{name} does not exist")
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
        included = configuration.get("include", [])
        pending += [included] if isinstance(included, str) else included
        clocks += configuration.get("timing", {}).get("clock", [])
    for wanted in (clock, "*"):
        for entry in clocks:
            if entry.get("name") == wanted and mode in entry.get("modes", [mode]):
                return 1000.0 * entry["period_ns"]
    raise Unreadable(f"signoff/{config}.toml gives no period of {clock} in {mode} mode")


def check_period(figures, path, config, mode, failures):
    """The report's constraints must clock clk at the configuration's period."""
    period = configured_period(config, mode)
    timed = number(figures, "clk_period", path)
    if abs(timed - period) > 0.005:
        failures.append(f"{path}: clk is timed at {timed:g} ps, where {config} gives {period:g} ps in {mode} mode")


def judge_flat(paths, failures, configs):
    """Each configuration's functional mode at SS and FF, and shift once, which is the same at every grade."""
    if not configs:
        raise Unreadable("the flat check needs the configurations of the grades")
    expected = [f"{config} func {corner}" for config in configs for corner in ("ss", "ff")]
    expected += [f"shift {corner}" for corner in ("ss", "ff")]
    reports = {}
    for path in paths:
        figures, details = read_report(path)
        mode, corner, config = figures.get("mode"), figures.get("corner"), figures.get("config")
        if config not in configs:
            failures.append(f"{path} times {config}, which is none of {', '.join(configs)}")
            continue
        check_period(figures, path, config, mode, failures)
        run = f"{config} func {corner}" if mode == "func" else f"{mode} {corner}"
        if run in reports:
            failures.append(f"{path} and {reports[run][0]} are both reports of {run}")
        reports[run] = (path, figures, details)
    for run in expected:
        if run not in reports:
            failures.append(f"no report of {run}")
    for run in reports:
        if run not in expected:
            failures.append(f"{reports[run][0]} is a report of {run}, which the check does not know")
    judged = [("setup", "ss"), ("hold", "ss"), ("hold", "ff")]
    print(f"{'run':26} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'edge in':>9} {'edge out':>9}")
    for run, (path, figures, details) in sorted(reports.items()):
        corner = figures["corner"]
        if int(number(figures, "blocks", path)) < 1:
            failures.append(f"{path}: no hardened block was read")
        if figures.get("clocks") != "propagated":
            failures.append(f"{run}: clocks are {figures.get('clocks')}, since the top has no tree at {figures.get('top_stage')}")
        if number(figures, "unannotated_drivers", path) != number(figures, "unannotated_listed", path):
            failures.append(f"{path}: the timer counted {figures['unannotated_drivers']} drivers without parasitics "
                            f"and listed {figures['unannotated_listed']}")
        if int(number(figures, "unannotated_nets", path)):
            examples = details.get("unannotated_nets", [])[:1]
            failures.append(f"{run}: {figures['unannotated_nets']} loaded nets have no parasitics {examples}")
        for check in ("setup", "hold"):
            wns = number(figures, f"{check}_wns", path)
            tns = number(figures, f"{check}_tns", path)
            edges = [number(figures, f"edge_{side}_{check}_wns", path) for side in ("in", "out")]
            mark = "" if (check, corner) in judged else "  (not judged)"
            print(f"{run:26} {check:6} {wns:9.2f} {tns:11.2f} {edges[0]:9.2f} {edges[1]:9.2f}{mark}")
            if (check, corner) in judged and min([wns] + edges) < 0:
                failures.append(f"{run}: {check} slack {min([wns] + edges):.2f} ps")
    for key in ("top_stage", "block_stage", "top_parasitics", "clocks", "clk_period"):
        values = sorted({figures.get(key, "?") for _, figures, _ in reports.values()})
        print(f"{key.replace('_', ' ')}: {', '.join(values)}")

    # worst paths of each judged check, the rest stays in the reports
    for run, (path, figures, details) in sorted(reports.items()):
        for check, judged_corner in judged:
            if figures["corner"] != judged_corner:
                continue
            lines = details.get(f"{check}_tns", [])[:3]
            for side in ("in", "out"):
                lines += details.get(f"edge_{side}_{check}_wns", [])[:3]
            for line in lines:
                print(f"  {run} {line}")


# Register-file flops and gates by port at RESIDENT_ROWS = 12: capture flops,
# capture gates, launch flops. A write port captures at its store rows and row
# gates, a read port at its read register and gate, and launches from that register.
RESIDENT_ROWS = 12
PORTS = {
    "rd_score": (32, 1, 32),
    "rd_update": (128, 1, 128),
    "rd_drain": (128, 1, 128),
    "wr_update": (2 * RESIDENT_ROWS * 128, 2 * RESIDENT_ROWS, 0),
    "wr_load": (2 * RESIDENT_ROWS * 32, 2 * RESIDENT_ROWS, 0),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off_layout(signoff_report, def_path, failures):
    """The sign-off run's configuration, verdict and the DEF it read, held to the DEF on disk."""
    if not os.path.exists(signoff_report):
        raise Unreadable(f"{signoff_report} does not exist: the tile has no sign-off run")
    with open(signoff_report) as report:
        run = json.load(report)
    recorded = [digest for name, digest in run.get("inputs", {}).items() if name.endswith(".def")]
    if len(recorded) != 1:
        raise Unreadable(f"{signoff_report} names {len(recorded)} DEF inputs")
    if not os.path.exists(def_path):
        raise Unreadable(f"{def_path} does not exist")
    if sha256(def_path) != recorded[0]:
        failures.append(f"{def_path} is not the layout that {signoff_report} signed off")
    return run.get("name"), run.get("verdict"), recorded[0]


def judge_ports(paths, failures, signoff_report=None, def_path=None):
    if signoff_report is None or def_path is None:
        raise Unreadable("the port check needs the sign-off report and the DEF it read")
    config, verdict, signed_def = signed_off_layout(signoff_report, def_path, failures)
    parasitics = os.path.realpath(os.path.join(os.path.dirname(signoff_report), "parasitics"))
    reports = {}
    for path in paths:
        figures, details = read_report(path)
        reports[figures.get("corner")] = (path, figures, details)
    for corner in ("ss", "ff"):
        if corner not in reports:
            raise Unreadable(f"no port report at {corner}")
    for corner, (path, figures, _) in reports.items():
        if figures.get("mode") != "func":
            failures.append(f"{path}: mode is {figures.get('mode')}, not func")
        if figures.get("def_sha256") != signed_def:
            failures.append(f"{path} timed another layout than the signed-off one")
        if os.path.dirname(os.path.realpath(figures.get("spef", ""))) != parasitics:
            failures.append(f"{path} read {figures.get('spef')}, not the parasitics of {signoff_report}")
        check_period(figures, path, config, "func", failures)
        if int(number(figures, "unannotated_nets", path)):
            failures.append(f"{path}: {figures['unannotated_nets']} loaded nets have no parasitics")
    print(f"sign-off run of {config}: {verdict}, parasitics {', '.join(reports[c][1].get('spef', '?') for c in ('ss', 'ff'))}")
    print(f"{'port':10} {'flops':>5} {'gates':>5} {'setup SS ps':>12} {'hold FF ps':>11}   worst setup, worst hold")
    for port, counts in PORTS.items():
        slacks = []
        worst_paths = []
        for corner, check in (("ss", "setup"), ("ff", "hold")):
            path, figures, details = reports[corner]
            found = [int(number(figures, f"{port}_{key}", path))
                     for key in ("capture_flops", "capture_gates", "launch_flops")]
            if tuple(found) != counts:
                failures.append(f"{path}: {port} has {found} capture flops, capture gates and launch flops, "
                                f"not {list(counts)}")
            keys = [f"{port}_{check}_in"] + ([f"{port}_{check}_out"] if counts[2] else [])
            values = []
            for key in keys:
                if figures.get(key) == "none":
                    failures.append(f"{path}: {port} has no {check} path ({key})")
                    continue
                values.append((number(figures, key, path), key))
            if not values:
                slacks.append(None)
                worst_paths.append("")
                continue
            slack, key = min(values)
            slacks.append(slack)
            worst_paths.append((details.get(key) or ["?"])[0])
            if slack < 0:
                failures.append(f"{port}: {check} slack {slack:.2f} ps at {corner}")
        shown = ["none" if slack is None else f"{slack:.2f}" for slack in slacks]
        print(f"{port:10} {counts[0]:5d} {counts[1]:5d} {shown[0]:>12} {shown[1]:>11}")
        for corner, line in zip(("setup SS", "hold FF"), worst_paths):
            print(f"  {corner}: {line}")


def judge_area(paths, failures):
    print(f"{'level':13} {'stage':8} {'cells':>7} {'SLVT':>6} {'SLVT %':>7} {'by area %':>9} {'utilization %':>14}")
    seen = []
    for path in paths:
        figures, details = read_report(path)
        level = figures.get("level")
        if level not in TARGETS:
            raise Unreadable(f"{path}: unknown level {level!r}")
        if level in seen:
            failures.append(f"{path} is a second area report of {level}")
        seen.append(level)
        cells = int(number(figures, "cells", path))
        slvt = int(number(figures, "cells_slvt", path))
        unknown = int(number(figures, "cells_unknown_vt", path))
        if not cells:
            raise Unreadable(f"{path}: no standard cells")
        if unknown:
            examples = [line for lines in details.values() for line in lines if line.startswith("no Vt")]
            failures.append(f"{level}: {unknown} cells of no known Vt, such as {examples[:1]}")
        share = 100.0 * slvt / cells
        area_share = 100.0 * number(figures, "slvt_area_um2", path) / number(figures, "cell_area_um2", path)
        used = sum(number(figures, key, path) for key in ("cell_area_um2", "tap_area_um2", "sram_area_um2"))
        free = number(figures, "core_area_um2", path) - number(figures, "block_footprints_um2", path)
        utilization = 100.0 * used / free
        target = TARGETS[level]["utilization"]
        print(f"{level:13} {figures['stage']:8} {cells:7d} {slvt:6d} {share:7.1f} {area_share:9.1f} {utilization:14.1f}")
        print(f"  {level}: cells {used - number(figures, 'sram_area_um2', path):.0f} um2 and SRAMs "
              f"{number(figures, 'sram_area_um2', path):.0f} um2 over {free:.0f} um2 of core less blocks")
        # Reports from before the spare cells have no figures for them.
        if "cells_spare" in figures:
            spares = int(number(figures, "cells_spare", path))
            spare_area = number(figures, "spare_area_um2", path)
            print(f"  {level}: {spares} spare cells in {number(figures, 'spare_groups', path):.0f} groups, "
                  f"{spare_area:.1f} um2; without them {cells - spares} cells and "
                  f"{100.0 * (used - spare_area) / free:.1f}% utilization")
        else:
            print(f"  {level}: the report gives no spare cell figures")
        if share > SLVT_SHARE_LIMIT:
            failures.append(f"{level}: SLVT is {share:.1f}% of the cells, above {SLVT_SHARE_LIMIT:.0f}%")
        if abs(utilization - target) > BAND:
            failures.append(f"{level}: utilization {utilization:.1f}% is outside {target:.0f} +- {BAND:.0f}%")
    for level in TARGETS:
        if level not in seen:
            failures.append(f"no area report of {level}")


CLOCK_CORNERS = ("ss", "ff", "tt")


def judge_clocks(paths, failures):
    expected = {
        "attn_tile": {"clk": ["registers"]},
        "daejeon_attn": {"clk": ["registers", "blocks", "srams"], "pclk": ["registers"]},
    }
    print(f"{'level':13} {'corner':6} {'clock':5} {'group':9} {'pins':>6} {'mean ps':>8} {'min ps':>8} {'max ps':>8} {'skew ps':>8} {'to registers':>12}")
    seen = []
    for path in paths:
        figures, details = read_report(path)
        level = figures.get("level")
        corner = figures.get("corner")
        if level not in expected:
            raise Unreadable(f"{path}: unknown level {level!r}")
        if (level, corner) in seen:
            failures.append(f"{path} is a second clock report of {level} at {corner}")
        seen.append((level, corner))
        if figures.get("clocks") != "propagated":
            failures.append(f"{level} at {corner}: no clock tree at {figures.get('stage')}, so there is no insertion delay or skew to judge")
            continue
        for clock, groups in expected[level].items():
            registers = None
            for group in ("registers", "blocks", "srams"):
                key = f"{clock}_{group}"
                pins = int(number(figures, f"{key}_pins", path))
                if not pins:
                    if group in groups:
                        failures.append(f"{level} at {corner}: {clock} reaches no {group}")
                    continue
                values = [number(figures, f"{key}_{name}", path) for name in ("latency_mean", "latency_min", "latency_max", "skew")]
                if group == "registers":
                    registers = values[0]
                offset = "" if registers is None or group == "registers" else f"{values[0] - registers:+12.2f}"
                print(f"{level:13} {corner:6} {clock:5} {group:9} {pins:6d} " + " ".join(f"{value:8.2f}" for value in values) + f" {offset}")
        for lines in details.values():
            for line in lines:
                if ": no arrival at " in line:
                    failures.append(f"{level} at {corner}: {line}")
    for level in expected:
        for corner in CLOCK_CORNERS:
            if (level, corner) not in seen:
                failures.append(f"no clock report of {level} at {corner}")
    print("The specification sets no bound on insertion delay or skew by group, so only their presence is judged.")


def judge_handoff(paths, failures, configs):
    """The top timed from its hand-off views at SS and FF for each configuration."""
    if not configs:
        raise Unreadable("the hand-off check needs the configurations of the grades")
    reports = {}
    for path in paths:
        figures, details = read_report(path)
        config, corner = figures.get("config"), figures.get("corner")
        if config not in configs:
            failures.append(f"{path} times {config}, which is none of {', '.join(configs)}")
            continue
        check_period(figures, path, config, "func", failures)
        if (config, corner) in reports:
            failures.append(f"{path} and {reports[(config, corner)][0]} are both reports of {config} at {corner}")
        reports[(config, corner)] = (path, figures, details)
    for config in configs:
        for corner in ("ss", "ff"):
            if (config, corner) not in reports:
                failures.append(f"no hand-off timing of {config} at {corner}")
    judged = [("setup", "ss"), ("hold", "ss"), ("hold", "ff")]
    print(f"{'configuration':20} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}")
    for (config, corner), (path, figures, details) in sorted(reports.items()):
        for check in ("setup", "hold"):
            mark = "" if (check, corner) in judged else "  (not judged)"
            if (check, corner) not in judged and figures.get(f"{check}_wns") == "none":
                print(f"{config:20} {corner:6} {check:6} {'none':>9} {'':>11}{mark}")
                continue
            wns = number(figures, f"{check}_wns", path)
            tns = number(figures, f"{check}_tns", path)
            print(f"{config:20} {corner:6} {check:6} {wns:9.2f} {tns:11.2f}{mark}")
            if (check, corner) in judged and wns < 0:
                failures.append(f"{config} at {corner}: {check} slack {wns:.2f} ps")
    for (config, corner), (path, figures, details) in sorted(reports.items()):
        for check, judged_corner in judged:
            if corner == judged_corner:
                for line in details.get(f"{check}_tns", [])[:3]:
                    print(f"  {config} {corner} {check} {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["flat", "ports", "area", "clocks", "handoff"])
    parser.add_argument("--signoff", help="sign-off report of the level (ports)")
    parser.add_argument("--def", dest="def_path", help="the level's final DEF (ports)")
    parser.add_argument("--config", dest="configs", action="append", default=[],
                        help="sign-off configuration of a grade, once for each grade (flat, handoff)")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    failures = []
    try:
        if arguments.check == "ports":
            judge_ports(arguments.reports, failures, arguments.signoff, arguments.def_path)
        elif arguments.check in ("flat", "handoff"):
            {"flat": judge_flat, "handoff": judge_handoff}[arguments.check](arguments.reports, failures, arguments.configs)
        else:
            {"area": judge_area, "clocks": judge_clocks}[arguments.check](arguments.reports, failures)
    except Unreadable as error:
        failures.append(str(error))
    for text in failures:
        print(f"FAIL: {text}")
    print(f"{arguments.check}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
