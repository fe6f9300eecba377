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


def flat(mode, corner, **changes):
    figures = {"mode": mode, "corner": corner, "blocks": 16, "top_stage": "6_final", "block_stage": "6_final",
               "top_parasitics": "extracted", "clocks": "propagated", "unannotated_drivers": 3,
               "unannotated_listed": 3, "unannotated_nets": 0,
               "setup_wns": 12.5, "setup_tns": 0.0, "hold_wns": 4.0, "hold_tns": 0.0}
    for side in ("in", "out"):
        for check in ("setup", "hold"):
            figures[f"edge_{side}_{check}_wns"] = 30.0
    figures.update(changes)
    return figures


def judge(check, paths):
    failures = []
    try:
        getattr(check_sta, f"judge_{check}")([str(path) for path in paths], failures)
    except check_sta.Unreadable as error:
        failures.append(str(error))
    return failures


def flat_reports(tmp_path, changed=None, **changes):
    paths = []
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            figures = flat(mode, corner, **(changes if (mode, corner) == changed else {}))
            paths.append(write(tmp_path / f"flat_{mode}_{corner}.txt", figures))
    return paths


def test_flat_passes_on_positive_slack(tmp_path):
    assert judge("flat", flat_reports(tmp_path)) == []


@pytest.mark.parametrize("changed, changes", [
    (("func", "ss"), {"setup_wns": -0.5}),
    (("func", "ff"), {"hold_wns": -1.0}),
    (("shift", "ss"), {"hold_wns": -1.0}),
    (("func", "ss"), {"edge_out_setup_wns": -3.0}),
    (("func", "ss"), {"unannotated_nets": 4}),
    (("func", "ss"), {"unannotated_listed": 2}),
    (("shift", "ff"), {"clocks": "ideal"}),
    (("func", "ss"), {"setup_wns": "none"}),
])
def test_flat_fails(tmp_path, changed, changes):
    assert judge("flat", flat_reports(tmp_path, changed, **changes))


def test_flat_leaves_setup_at_ff_unjudged(tmp_path):
    assert judge("flat", flat_reports(tmp_path, ("func", "ff"), setup_wns=-1.0)) == []


def test_flat_fails_on_a_missing_mode_or_a_cut_report(tmp_path):
    paths = flat_reports(tmp_path)
    assert judge("flat", paths[:2])
    paths[0].write_text("\n".join(paths[0].read_text().splitlines()[:-1]) + "\n")
    assert judge("flat", paths)


def signed_off(tmp_path, layout=b"DESIGN attn_tile ;\n"):
    layout_path = tmp_path / "6_final.def"
    layout_path.write_bytes(layout)
    digest = hashlib.sha256(layout).hexdigest()
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"name": "attn_tile", "verdict": "PASS",
                                  "inputs": {"build/attn_tile/results/6_final.def": digest}}))
    return report, layout_path, digest


def port_reports(tmp_path, digest, **changes):
    paths = []
    for corner in ("ss", "ff"):
        check = {"ss": "setup", "ff": "hold"}[corner]
        figures = {"def_sha256": digest, "spef": f"{corner.upper()}.spef", "corner": corner, "mode": "func",
                   "unannotated_drivers": 44, "unannotated_nets": 0}
        for port, (flops, gates, launches) in check_sta.PORTS.items():
            figures.update({f"{port}_capture_flops": flops, f"{port}_capture_gates": gates,
                            f"{port}_capture_pins": flops + gates, f"{port}_launch_flops": launches,
                            f"{port}_{check}_in": 20.0})
            if launches:
                figures[f"{port}_{check}_out"] = 30.0
        figures.update(changes.get(corner, {}))
        paths.append(write(tmp_path / f"ports_{corner}.txt", figures))
    return paths


def judge_ports(report, layout, paths):
    failures = []
    try:
        check_sta.judge_ports([str(path) for path in paths], failures, str(report), str(layout))
    except check_sta.Unreadable as error:
        failures.append(str(error))
    return failures


def test_ports_pass(tmp_path):
    report, layout, digest = signed_off(tmp_path)
    assert judge_ports(report, layout, port_reports(tmp_path, digest)) == []


@pytest.mark.parametrize("changes", [
    {"ss": {"wr_update_setup_in": -160.0}},
    {"ff": {"rd_score_hold_out": -2.0}},
    {"ss": {"rd_drain_setup_in": "none"}},
    {"ff": {"rd_update_capture_flops": 0}},
    {"ss": {"wr_load_capture_gates": 23}},
    {"ss": {"unannotated_nets": 3}},
    {"ff": {"mode": "shift"}},
    {"ss": {"def_sha256": "0" * 64}},
])
def test_ports_fail(tmp_path, changes):
    report, layout, digest = signed_off(tmp_path)
    assert judge_ports(report, layout, port_reports(tmp_path, digest, **changes))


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


def test_area(tmp_path):
    tile = write(tmp_path / "tile.txt", area("attn_tile"))
    top = write(tmp_path / "top.txt", area("daejeon_attn"))
    assert judge("area", [tile, top]) == []
    assert judge("area", [write(tmp_path / "slvt.txt", area("attn_tile", cells_slvt=290))])
    assert judge("area", [write(tmp_path / "full.txt", area("attn_tile", cell_area_um2=4100.0))])
    assert judge("area", [write(tmp_path / "empty.txt", area("daejeon_attn", cell_area_um2=6000.0))])
    assert judge("area", [write(tmp_path / "vt.txt", area("attn_tile", cells_unknown_vt=1))])


def clocks(level, **changes):
    figures = {"level": level, "stage": "6_final", "corner": "ss", "clocks": "propagated"}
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


def test_clocks(tmp_path):
    assert judge("clocks", [write(tmp_path / "top.txt", clocks("daejeon_attn"))]) == []
    assert judge("clocks", [write(tmp_path / "ideal.txt", clocks("daejeon_attn", clocks="ideal"))])
    assert judge("clocks", [write(tmp_path / "srams.txt", clocks("daejeon_attn", clk_srams_pins=0))])
    assert judge("clocks", [write(tmp_path / "cut.txt", {"level": "attn_tile", "corner": "ss", "clocks": "propagated"})])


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
