"""scripts/check_flow.py on flow reports and pending lists written here."""

import subprocess
import sys
from pathlib import Path

import pytest

import check_flow

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_flow.py"

SETUP_ROW = ("flow.daejeon_attn.setup     the routed top reads setup at the slow corner (SS) -21.5 ps "
             "on in_tdata[54] to u_ingress.pin_data[54] at 667 ps by the flow's own extraction")
HOLD_ROW = ("flow.daejeon_attn.hold      the routed top reads hold at the fast corner (FF) -1.0 ps "
            "on in_tuser[8] to u_ingress.pin_user[8] by the flow's own extraction")
SIGNOFF_ROW = "daejeon_attn:slack          a row of the sign-off command, never read as a flow row"

SETUP_PATH = ("in_tdata[54]", r"u_ingress.pin_data\[54\]$_DFF_P_/D")
HOLD_PATH = ("in_tuser[8]", r"u_ingress.pin_user\[8\]$_DFF_P_/D")


def write_report(tmp_path, failing_paths=None, stage="6_final", slacks=None, counts=None):
    """A clean report of the routed top; failing_paths maps (kind, corner) to (start, end, slack)."""
    failing_paths = failing_paths or {}
    drc = tmp_path / "5_route_drc.rpt"
    drc.write_text("")
    lines = ["unmatched_constraints 0", "timing_setup_findings 0", "tied_spare_clocks 0", "parasitics extracted"]
    for corner in check_flow.CORNERS:
        for kind in ("setup", "hold"):
            paths = sorted(failing_paths.get((kind, corner), []), key=lambda path: path[2])
            slack = (slacks or {}).get((kind, corner), paths[0][2] if paths else 12.5)
            lines.append(f"{kind}_slack_{corner} {slack}")
            lines.append(f"{kind}_failing_endpoints_{corner} {(counts or {}).get((kind, corner), len(paths))}")
            lines += [f"  {corner} {kind} {start} -> {end} {value:.2f}" for start, end, value in paths]
    lines += ["setup_tns 0.0", "unconnected_supplies 0", "macros 16", "illegal_macros 0", "illegal_placement 0",
              "unrouted_nets 0", f"drc_report {drc}", "cells 412000", "cell_area_um2 98000",
              "spare_groups 40", "spare_cells 400", "spare_incomplete_groups 0", "spare_loaded_outputs 0",
              "spare_reach_um 21.0", "  farthest cell from a spare group: u_core/x", f"stage {stage}"]
    path = tmp_path / "flow_check.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_pending(tmp_path, *rows):
    path = tmp_path / "pending"
    path.write_text("# open items\n" + "".join(f"{row}\n" for row in rows))
    return path


def run(report, pending, level="daejeon_attn"):
    result = subprocess.run([sys.executable, str(SCRIPT), level, "--report", str(report), "--pending", str(pending)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def fails(report, pending, *texts):
    code, output = run(report, pending)
    assert code == 1, output
    assert output.rstrip().endswith("daejeon_attn: FAIL"), output
    for text in texts:
        assert text in output, output
    return output


def passes(report, pending):
    code, output = run(report, pending)
    assert code == 0, output
    assert output.rstrip().endswith("daejeon_attn: pass"), output
    return output


# the rows' own paths, within their figures
def within_rows():
    return {("setup", "slow"): [(*SETUP_PATH, -21.3)], ("hold", "fast"): [(*HOLD_PATH, -0.8)]}


def test_clean_report_passes_with_no_rows(tmp_path):
    passes(write_report(tmp_path), write_pending(tmp_path, SIGNOFF_ROW))


def test_within_the_rows_figures_and_paths_passes(tmp_path):
    output = passes(write_report(tmp_path, within_rows()), write_pending(tmp_path, SETUP_ROW, HOLD_ROW, SIGNOFF_ROW))
    assert "pending: setup slack -21.3 ps at slow" in output
    assert "pending: hold slack -0.8 ps at fast" in output


def test_far_worse_slack_on_other_paths_fails_on_both(tmp_path):
    report = write_report(tmp_path, {
        ("setup", "slow"): [(r"u_rope.s2_cos\[0\]\[13\]$_DFF_P_/CLK", r"u_kv_store.slot\[3\]$_DFF_P_/D", -60.0)],
        ("hold", "fast"): [(r"u_score.acc\[7\]$_DFF_P_/CLK", r"u_softmax.max\[2\]$_DFF_P_/D", -40.0)],
    })
    output = fails(report, write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
                   "FAIL: setup slack -60.0 ps at slow, below the -21.5 ps of flow.daejeon_attn.setup",
                   "FAIL: hold slack -40.0 ps at fast, below the -1.0 ps of flow.daejeon_attn.hold",
                   "outside the paths of flow.daejeon_attn.setup",
                   "outside the paths of flow.daejeon_attn.hold")
    assert "pending:" not in output


def test_failing_endpoint_outside_the_named_paths_fails(tmp_path):
    paths = within_rows()
    paths[("setup", "slow")].append(("in_tdata[53]", r"u_ingress.pin_data\[53\]$_DFF_P_/D", -3.0))
    fails(write_report(tmp_path, paths), write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          r"setup at slow fails on in_tdata[53] -> u_ingress.pin_data\[53\]$_DFF_P_/D (-3.00 ps), "
          "outside the paths of flow.daejeon_attn.setup")


@pytest.mark.parametrize("slack, verdict", [(-21.9, "pass"), (-22.1, "fail")])
def test_figure_is_held_to_the_tolerance(tmp_path, slack, verdict):
    paths = within_rows()
    paths[("setup", "slow")] = [(*SETUP_PATH, slack)]
    report, pending = write_report(tmp_path, paths), write_pending(tmp_path, SETUP_ROW, HOLD_ROW)
    if verdict == "pass":
        passes(report, pending)
    else:
        fails(report, pending, f"setup slack {slack:.1f} ps at slow, below the -21.5 ps of flow.daejeon_attn.setup "
                               f"by more than {check_flow.TOLERANCE_PS:g} ps")


def test_glob_row_takes_a_family_of_paths(tmp_path):
    row = ("flow.daejeon_attn.setup     the routed top reads setup at the slow corner (SS) -21.5 ps "
           "on in_tdata[*] to u_ingress.pin_data[*] or in_tvalid to u_ingress.pin_valid by the flow's own extraction")
    paths = within_rows()
    paths[("setup", "slow")] = [(f"in_tdata[{bit}]", rf"u_ingress.pin_data\[{bit}\]$_DFF_P_/D", -20.0 + bit / 10)
                                for bit in range(64)]
    paths[("setup", "slow")].append(("in_tvalid", "u_ingress.pin_valid$_DFF_P_/D", -4.0))
    passes(write_report(tmp_path, paths), write_pending(tmp_path, row, HOLD_ROW))

    paths[("setup", "slow")].append(("in_tuser[0]", r"u_ingress.pin_data\[0\]$_DFF_P_/D", -2.0))
    fails(write_report(tmp_path, paths), write_pending(tmp_path, row, HOLD_ROW),
          "setup at slow fails on in_tuser[0] -> ")


@pytest.mark.parametrize("endpoint", [r"u_ingress.pin_data[54]/D", r"u_ingress.pin_data\[54\]$_DFF_P_/D"])
def test_row_may_name_the_register_pin(tmp_path, endpoint):
    row = SETUP_ROW.replace("to u_ingress.pin_data[54]", f"to {endpoint}")
    passes(write_report(tmp_path, within_rows()), write_pending(tmp_path, row, HOLD_ROW))
    fails(write_report(tmp_path, within_rows()), write_pending(tmp_path, row.replace("/D", "/CLK"), HOLD_ROW),
          "outside the paths of flow.daejeon_attn.setup")


def test_glob_does_not_take_brackets_as_a_set(tmp_path):
    # pin_data[54] must not match pin_data5 or pin_data4
    paths = within_rows()
    paths[("setup", "slow")].append(("in_tdata[54]", "u_ingress.pin_data5$_DFF_P_/D", -2.0))
    fails(write_report(tmp_path, paths), write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "outside the paths of flow.daejeon_attn.setup")


@pytest.mark.parametrize("reason", [
    "the routed top reads setup at SS -21.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the typical corner -21.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the slow corner (FF) -21.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the slow corner (SS) −21.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the slow corner (SS) +1.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the slow corner (SS) -21.5 ps on in_tdata[54] u_ingress.pin_data[54]",
    "the routed top reads hold at the slow corner (SS) -21.5 ps on in_tdata[54] to u_ingress.pin_data[54]",
    "the routed top reads setup at the slow corner (SS) -21.5 ps on in_tdata[54] to u_ingress.pin_data[54], "
    "and setup at the slow corner (SS) -3.0 ps on in_tlast to u_ingress.pin_last",
    "the routed top reads setup at the slow corner (SS) -21.5 ps on in_tdata[54] to u_ingress.pin_data[54], "
    "and setup at the fast corner -3.0ps on in_tlast to u_ingress.pin_last",
    "",
])
def test_unreadable_row_fails(tmp_path, reason):
    output = fails(write_report(tmp_path, within_rows()),
                   write_pending(tmp_path, f"flow.daejeon_attn.setup     {reason}", HOLD_ROW),
                   "FAIL: no verdict: signoff/pending flow.daejeon_attn.setup")
    assert "pending: setup" not in output


def test_unreadable_row_fails_on_a_clean_report(tmp_path):
    fails(write_report(tmp_path), write_pending(tmp_path, "flow.daejeon_attn.hold      hold at FF -1.0 ps"),
          "FAIL: no verdict: signoff/pending flow.daejeon_attn.hold")


def test_row_listed_twice_fails(tmp_path):
    fails(write_report(tmp_path, within_rows()), write_pending(tmp_path, SETUP_ROW, SETUP_ROW, HOLD_ROW),
          "FAIL: no verdict: signoff/pending lists flow.daejeon_attn.setup 2 times")


@pytest.mark.parametrize("pending", ["empty", "missing"])
def test_without_rows_any_negative_slack_fails(tmp_path, pending):
    pending_path = write_pending(tmp_path) if pending == "empty" else tmp_path / "missing"
    fails(write_report(tmp_path, within_rows()), pending_path,
          "FAIL: setup slack -21.3 ps at slow", "FAIL: hold slack -0.8 ps at fast")
    report = write_report(tmp_path, {("setup", "fast"): [("in_tlast", "u_ingress.pin_last$_DFF_P_/D", -0.1)]})
    fails(report, pending_path, "FAIL: setup slack -0.1 ps at fast")


def test_corner_the_row_does_not_name_fails(tmp_path):
    paths = within_rows()
    paths[("setup", "fast")] = [(*SETUP_PATH, -0.5)]
    fails(write_report(tmp_path, paths), write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "FAIL: setup slack -0.5 ps at fast, a corner that flow.daejeon_attn.setup does not name")


def test_row_naming_two_corners(tmp_path):
    row = ("flow.daejeon_attn.setup     the routed top reads setup at the slow corner (SS) -21.5 ps on "
           "in_tdata[54] to u_ingress.pin_data[54], and setup at the fast corner (FF) -0.5 ps on "
           "in_tdata[54] to u_ingress.pin_data[54] by the flow's own extraction")
    paths = within_rows()
    paths[("setup", "fast")] = [(*SETUP_PATH, -0.4)]
    passes(write_report(tmp_path, paths), write_pending(tmp_path, row, HOLD_ROW))
    del paths[("setup", "fast")]
    fails(write_report(tmp_path, paths), write_pending(tmp_path, row, HOLD_ROW),
          "FAIL: signoff/pending flow.daejeon_attn.setup names the fast corner, but it does not fail there")


def test_row_whose_check_no_longer_fails_fails(tmp_path):
    paths = within_rows()
    del paths[("hold", "fast")]
    fails(write_report(tmp_path, paths), write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "FAIL: signoff/pending lists flow.daejeon_attn.hold, but it does not fail")


def test_endpoints_beyond_the_listed_ones_fail(tmp_path):
    fails(write_report(tmp_path, within_rows(), counts={("setup", "slow"): 1500}),
          write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "FAIL: 1500 endpoints fail setup at slow and the report lists 1, so the rest cannot be held")


@pytest.mark.parametrize("changes", [
    {"counts": {("setup", "slow"): 0}},
    {"slacks": {("hold", "slow"): -0.3}},
    {"counts": {("hold", "fast"): "some"}},
    {"counts": {("hold", "fast"): "inf"}},
])
def test_slack_and_endpoints_that_disagree_give_no_verdict(tmp_path, changes):
    fails(write_report(tmp_path, within_rows(), **changes), write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "FAIL: no verdict:")


def test_unreadable_endpoint_line_gives_no_verdict(tmp_path):
    report = write_report(tmp_path, within_rows())
    text = report.read_text().replace(r"-> u_ingress.pin_user\[8\]$_DFF_P_/D", r"=> u_ingress.pin_user\[8\]$_DFF_P_/D")
    report.write_text(text)
    fails(report, write_pending(tmp_path, SETUP_ROW, HOLD_ROW), "FAIL: no verdict: hold_failing_endpoints_fast")


def test_report_without_endpoint_counts_gives_no_verdict(tmp_path):
    report = write_report(tmp_path, within_rows())
    report.write_text("".join(line for line in report.read_text().splitlines(keepends=True)
                              if "_failing_endpoints_" not in line and not line.startswith("  slow setup")
                              and not line.startswith("  fast hold")))
    fails(report, write_pending(tmp_path, SETUP_ROW, HOLD_ROW),
          "FAIL: no verdict: 'the report has no setup_failing_endpoints_slow'")


def test_hold_before_the_clock_tree_is_not_judged(tmp_path):
    paths = {("hold", "fast"): [("in_tuser[3]", r"u_ingress.pin_user\[3\]$_DFF_P_/D", -30.0)]}
    output = passes(write_report(tmp_path, paths, stage="3_place"), write_pending(tmp_path))
    assert "hold is not judged before the clock tree" in output


def test_committed_rows_are_readable():
    rows = check_flow.read_pending(ROOT / "signoff" / "pending")
    keys = [key for key in rows if key.startswith("flow.") and key.split(".")[-1] in ("setup", "hold")]
    assert keys
    for key in keys:
        assert check_flow.read_slack_row(key, rows[key], key.split(".")[-1])
