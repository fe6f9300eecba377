"""The judges of scripts/check_sta.py and scripts/outline.py on reports written here."""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

import check_sta

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"


def write(path, figures, details=None):
    lines = []
    for key, value in figures.items():
        lines.append(f"{key} {value}")
        lines += [f"  {line}" for line in (details or {}).get(key, [])]
    lines.append("end complete")
    path.write_text("\n".join(lines) + "\n")
    return path


# the top's configuration of each grade, with the period of clk in ps
TOP_CONFIGS = {"daejeon_attn_1500": 667.0, "daejeon_attn": 709.0}
SHIFT_PERIOD = 10000.0


def flat(config, mode, corner, **changes):
    period = SHIFT_PERIOD if mode == "shift" else TOP_CONFIGS[config]
    figures = {"config": config, "mode": mode, "corner": corner, "clk_period": period, "blocks": 16,
               "top_stage": "6_final", "block_stage": "6_final",
               "top_parasitics": "extracted", "clocks": "propagated", "unannotated_drivers": 3,
               "unannotated_listed": 3, "unannotated_nets": 0,
               "setup_wns": 12.5, "setup_tns": 0.0, "hold_wns": 4.0, "hold_tns": 0.0}
    for side in ("in", "out"):
        for check in ("setup", "hold"):
            figures[f"edge_{side}_{check}_wns"] = 30.0
    figures.update(changes)
    return figures


def judge(check, paths, *arguments):
    failures = []
    try:
        getattr(check_sta, f"judge_{check}")([str(path) for path in paths], failures, *arguments)
    except check_sta.Unreadable as error:
        failures.append(str(error))
    return failures


def judge_flat(paths, configs=tuple(TOP_CONFIGS)):
    return judge("flat", paths, list(configs))


# changed: (configuration, mode, corner) of the report that takes the changes
def flat_reports(tmp_path, changed=None, **changes):
    runs = [(config, "func", corner) for config in TOP_CONFIGS for corner in ("ss", "ff")]
    runs += [("daejeon_attn_1500", "shift", corner) for corner in ("ss", "ff")]
    paths = []
    for config, mode, corner in runs:
        figures = flat(config, mode, corner)
        if (config, mode, corner) == changed:
            figures.update(changes)
        paths.append(write(tmp_path / f"flat_{config}_{mode}_{corner}.txt", figures))
    return paths


def test_flat_passes_on_positive_slack(tmp_path):
    assert judge_flat(flat_reports(tmp_path)) == []


@pytest.mark.parametrize("changed, changes", [
    (("daejeon_attn_1500", "func", "ss"), {"setup_wns": -0.5}),
    (("daejeon_attn", "func", "ss"), {"setup_wns": -0.5}),
    (("daejeon_attn", "func", "ff"), {"hold_wns": -1.0}),
    (("daejeon_attn_1500", "shift", "ss"), {"hold_wns": -1.0}),
    (("daejeon_attn_1500", "func", "ss"), {"edge_out_setup_wns": -3.0}),
    (("daejeon_attn_1500", "func", "ss"), {"unannotated_nets": 4}),
    (("daejeon_attn", "func", "ss"), {"unannotated_listed": 2}),
    (("daejeon_attn_1500", "shift", "ff"), {"clocks": "ideal"}),
    (("daejeon_attn_1500", "func", "ss"), {"setup_wns": "none"}),
    # the 1.41 GHz run on the 1.5 GHz constraints, and one without the period
    (("daejeon_attn", "func", "ss"), {"clk_period": 667.0}),
    (("daejeon_attn_1500", "func", "ff"), {"clk_period": "none"}),
    (("daejeon_attn_1500", "shift", "ss"), {"clk_period": 667.0}),
    (("daejeon_attn_1500", "func", "ss"), {"config": "daejeon_attn_span"}),
])
def test_flat_fails(tmp_path, changed, changes):
    assert judge_flat(flat_reports(tmp_path, changed, **changes))


def test_flat_leaves_setup_at_ff_unjudged(tmp_path):
    assert judge_flat(flat_reports(tmp_path, ("daejeon_attn", "func", "ff"), setup_wns=-1.0)) == []


def test_flat_fails_on_a_missing_mode_or_a_cut_report(tmp_path):
    paths = flat_reports(tmp_path)
    assert judge_flat(paths[:2])
    assert judge_flat(paths[:-1])
    assert judge_flat(paths + [tmp_path / "flat_missing.txt"])
    paths[0].write_text("\n".join(paths[0].read_text().splitlines()[:-1]) + "\n")
    assert judge_flat(paths)


def test_flat_fails_on_a_missing_grade_or_a_repeated_run(tmp_path):
    paths = flat_reports(tmp_path)
    one_grade = [path for path in paths if "flat_daejeon_attn_func" not in path.name]
    assert judge_flat(one_grade, ["daejeon_attn_1500"]) == []
    assert judge_flat(one_grade)
    assert judge_flat(paths, [])
    shift_again = write(tmp_path / "shift_again.txt", flat("daejeon_attn", "shift", "ss"))
    assert judge_flat(paths + [shift_again])


def run_judge(*arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / "check_sta.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def test_flat_on_the_command_line(tmp_path):
    paths = flat_reports(tmp_path)
    configs = [argument for config in TOP_CONFIGS for argument in ("--config", config)]
    result = run_judge("flat", *configs, *paths)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flat: pass" in result.stdout
    result = run_judge("flat", "--config", "daejeon_attn_1500", *paths)
    assert result.returncode == 1
    assert "flat: FAIL" in result.stdout


def test_configured_period_follows_the_included_limits():
    assert check_sta.configured_period("attn_tile_1500", "func") == pytest.approx(667.0)
    assert check_sta.configured_period("daejeon_attn", "func") == pytest.approx(709.0)
    assert check_sta.configured_period("daejeon_attn", "func", "pclk") == pytest.approx(5000.0)
    assert check_sta.configured_period("attn_tile", "shift") == pytest.approx(10000.0)
    with pytest.raises(check_sta.Unreadable):
        check_sta.configured_period("daejeon_attn_span", "func")


# the tile's configuration of each grade, with the period of clk in ps
TILE_CONFIGS = {"attn_tile_1500": 667.0, "attn_tile": 709.0}


def signed_off(tmp_path, layout=b"DESIGN attn_tile ;\n", config="attn_tile"):
    layout_path = tmp_path / "6_final.def"
    layout_path.write_bytes(layout)
    digest = hashlib.sha256(layout).hexdigest()
    run = tmp_path / "signoff" / config
    (run / "parasitics").mkdir(parents=True, exist_ok=True)
    report = run / "report.json"
    report.write_text(json.dumps({"name": config, "verdict": "PASS",
                                  "inputs": {"build/attn_tile/eco/results/6_final.def": digest}}))
    return report, layout_path, digest


def port_reports(tmp_path, digest, config="attn_tile", **changes):
    paths = []
    for corner in ("ss", "ff"):
        check = {"ss": "setup", "ff": "hold"}[corner]
        spef = tmp_path / "signoff" / config / "parasitics" / f"{corner.upper()}.spef"
        figures = {"def_sha256": digest, "spef": spef, "sdc": f"constraints/{config}.func.sdc",
                   "clk_period": TILE_CONFIGS[config], "corner": corner, "mode": "func",
                   "unannotated_drivers": 44, "unannotated_nets": 0}
        for port, (flops, gates, launches) in check_sta.PORTS.items():
            figures.update({f"{port}_capture_flops": flops, f"{port}_capture_gates": gates,
                            f"{port}_capture_pins": flops + gates, f"{port}_launch_flops": launches,
                            f"{port}_{check}_in": 20.0})
            if launches:
                figures[f"{port}_{check}_out"] = 30.0
        figures.update(changes.get(corner, {}))
        paths.append(write(tmp_path / f"ports_{config}_{corner}.txt", figures))
    return paths


def judge_ports(report, layout, paths):
    failures = []
    try:
        check_sta.judge_ports([str(path) for path in paths], failures, str(report), str(layout))
    except check_sta.Unreadable as error:
        failures.append(str(error))
    return failures


@pytest.mark.parametrize("config", TILE_CONFIGS)
def test_ports_pass(tmp_path, config):
    report, layout, digest = signed_off(tmp_path, config=config)
    assert judge_ports(report, layout, port_reports(tmp_path, digest, config)) == []


@pytest.mark.parametrize("changes", [
    {"ss": {"wr_update_setup_in": -160.0}},
    {"ff": {"rd_score_hold_out": -2.0}},
    {"ss": {"rd_drain_setup_in": "none"}},
    {"ff": {"rd_update_capture_flops": 0}},
    {"ss": {"wr_load_capture_gates": 23}},
    {"ss": {"unannotated_nets": 3}},
    {"ff": {"mode": "shift"}},
    {"ss": {"def_sha256": "0" * 64}},
    {"ff": {"clk_period": 667.0}},
    {"ss": {"spef": "build/signoff/attn_tile_1500/parasitics/SS.spef"}},
])
def test_ports_fail(tmp_path, changes):
    report, layout, digest = signed_off(tmp_path)
    assert judge_ports(report, layout, port_reports(tmp_path, digest, **changes))


def test_ports_fail_on_the_other_grade(tmp_path):
    report, layout, digest = signed_off(tmp_path, config="attn_tile_1500")
    other, _, _ = signed_off(tmp_path, config="attn_tile")
    assert judge_ports(report, layout, port_reports(tmp_path, digest, "attn_tile"))
    assert judge_ports(other, layout, port_reports(tmp_path, digest, "attn_tile_1500"))


def test_ports_fail_without_sign_off_or_on_a_changed_layout(tmp_path):
    report, layout, digest = signed_off(tmp_path)
    paths = port_reports(tmp_path, digest)
    assert judge_ports(tmp_path / "missing.json", layout, paths)
    assert judge_ports(report, layout, paths[:1])
    layout.write_bytes(b"DESIGN attn_tile ;\nROW 1 ;\n")
    assert judge_ports(report, layout, paths)


def area(level, **changes):
    figures = {"level": level, "stage": "6_final", "cells": 1000, "cells_lvt": 500, "cells_rvt": 300,
               "cells_slvt": 200, "cells_sram": 0, "cells_unknown_vt": 0, "cell_area_um2": 3900.0,
               "tap_area_um2": 0.0, "slvt_area_um2": 500.0, "sram_area_um2": 0.0, "sram_height_um": 0.0,
               "blocks": 0, "block_footprints_um2": 0.0, "block_width_um": 0.0, "block_height_um": 0.0,
               "core_area_um2": 5800.0, "core_width_um": 58.0, "core_height_um": 100.0, "die_width_um": 58.4,
               "die_height_um": 100.5, "site_width_um": 0.054, "row_height_um": 0.27}
    if level == "daejeon_attn":
        figures.update({"cell_area_um2": 7800.0, "sram_area_um2": 23174.0, "sram_height_um": 84.0, "blocks": 16,
                        "block_footprints_um2": 92800.0, "block_width_um": 58.0, "block_height_um": 100.0,
                        "core_area_um2": 141708.0, "core_width_um": 482.0, "core_height_um": 294.0,
                        "die_width_um": 500.0, "die_height_um": 312.0})
    figures.update(changes)
    return figures


def area_reports(tmp_path, level=None, **changes):
    return [write(tmp_path / f"area_{name}.txt", area(name, **(changes if name == level else {})))
            for name in ("attn_tile", "daejeon_attn")]


def test_area(tmp_path):
    assert judge("area", area_reports(tmp_path)) == []
    assert judge("area", area_reports(tmp_path, "attn_tile", cells_slvt=290))
    assert judge("area", area_reports(tmp_path, "attn_tile", cell_area_um2=4100.0))
    assert judge("area", area_reports(tmp_path, "daejeon_attn", cell_area_um2=6000.0))
    assert judge("area", area_reports(tmp_path, "attn_tile", cells_unknown_vt=1))


def test_area_fails_on_a_missing_level(tmp_path):
    tile, top = area_reports(tmp_path)
    assert judge("area", [tile])
    assert judge("area", [top, top])
    assert judge("area", [tile, tmp_path / "missing.txt"])


def clocks(level, corner, **changes):
    figures = {"level": level, "stage": "6_final", "corner": corner, "clocks": "propagated"}
    for clock, group in (("clk", "registers"), ("clk", "blocks"), ("clk", "srams"), ("pclk", "registers"),
                         ("pclk", "blocks"), ("pclk", "srams")):
        pins = 0 if level == "attn_tile" and (clock == "pclk" or group != "registers") else 10
        pins = 0 if clock == "pclk" and group != "registers" else pins
        figures[f"{clock}_{group}_pins"] = pins
        if pins:
            figures.update({f"{clock}_{group}_{name}": 300.0 for name in
                            ("latency_min", "latency_mean", "latency_max", "skew", "early_min", "late_max")})
    figures.update(changes)
    return figures


# changed: (level, corner) of the report that takes the changes, or replaced by figures
def clock_reports(tmp_path, changed=None, figures=None, **changes):
    paths = []
    for level in ("attn_tile", "daejeon_attn"):
        for corner in check_sta.CLOCK_CORNERS:
            if (level, corner) == changed and figures is not None:
                report = figures
            else:
                report = clocks(level, corner, **(changes if (level, corner) == changed else {}))
            paths.append(write(tmp_path / f"clocks_{level}_{corner}.txt", report))
    return paths


def test_clocks(tmp_path):
    assert judge("clocks", clock_reports(tmp_path)) == []
    assert judge("clocks", clock_reports(tmp_path, ("daejeon_attn", "ff"), clocks="ideal"))
    assert judge("clocks", clock_reports(tmp_path, ("daejeon_attn", "ss"), clk_srams_pins=0))
    assert judge("clocks", clock_reports(tmp_path, ("attn_tile", "tt"),
                                         figures={"level": "attn_tile", "corner": "tt", "clocks": "propagated"}))


def test_clocks_fail_on_a_missing_level_or_corner(tmp_path):
    paths = clock_reports(tmp_path)
    assert judge("clocks", paths[3:])
    assert judge("clocks", paths[:-1])
    assert judge("clocks", paths[:-1] + [paths[0]])


def outline(tmp_path, **top_changes):
    tile = write(tmp_path / "tile.txt", area("attn_tile"))
    top = write(tmp_path / "top.txt", area("daejeon_attn", **top_changes))
    return subprocess.run([sys.executable, str(SCRIPTS / "outline.py"), "--block", str(tile), "--top", str(top)],
                          capture_output=True, text=True)


def test_outline(tmp_path):
    result = outline(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "die_area_um2" in result.stdout
    assert outline(tmp_path, sram_area_um2=80000.0).returncode == 1
    assert outline(tmp_path, sram_height_um=150.0).returncode == 1
    assert outline(tmp_path, blocks=15).returncode == 1


def handoff(config, corner, **changes):
    figures = {"config": config, "corner": corner, "clk_period": TOP_CONFIGS[config],
               "setup_wns": 12.0, "setup_tns": 0.0, "hold_wns": 1.5, "hold_tns": 0.0}
    figures.update(changes)
    return figures


# changed: (configuration, corner) of the report that takes the changes
def handoff_reports(tmp_path, changed=None, **changes):
    paths = []
    for config in TOP_CONFIGS:
        for corner in ("ss", "ff"):
            figures = handoff(config, corner)
            if (config, corner) == changed:
                figures.update(changes)
            paths.append(write(tmp_path / f"timing_{config}_{corner}.txt", figures))
    return paths


def test_handoff_passes(tmp_path):
    assert judge("handoff", handoff_reports(tmp_path), list(TOP_CONFIGS)) == []
    assert judge("handoff", handoff_reports(tmp_path, ("daejeon_attn", "ff"), setup_wns=-4.0), list(TOP_CONFIGS)) == []


@pytest.mark.parametrize("changed, changes", [
    (("daejeon_attn_1500", "ss"), {"setup_wns": -0.2}),
    (("daejeon_attn", "ff"), {"hold_wns": -0.1}),
    (("daejeon_attn", "ss"), {"hold_wns": -0.1}),
    (("daejeon_attn_1500", "ss"), {"setup_wns": "none"}),
    (("daejeon_attn", "ss"), {"clk_period": 667.0}),
    (("daejeon_attn_1500", "ff"), {"config": "daejeon_attn"}),
])
def test_handoff_fails(tmp_path, changed, changes):
    assert judge("handoff", handoff_reports(tmp_path, changed, **changes), list(TOP_CONFIGS))


def test_handoff_fails_on_a_missing_grade_or_report(tmp_path):
    paths = handoff_reports(tmp_path)
    assert judge("handoff", paths[:2], list(TOP_CONFIGS))
    assert judge("handoff", paths[:-1], list(TOP_CONFIGS))
    assert judge("handoff", paths, [])
    assert judge("handoff", paths + [tmp_path / "timing_missing.txt"], list(TOP_CONFIGS))


def test_handoff_on_the_command_line(tmp_path):
    paths = handoff_reports(tmp_path, ("daejeon_attn", "ss"), setup_wns=-1.0)
    configs = [argument for config in TOP_CONFIGS for argument in ("--config", config)]
    result = run_judge("handoff", *configs, *paths)
    assert result.returncode == 1
    assert "daejeon_attn at ss: setup slack -1.00 ps" in result.stdout
