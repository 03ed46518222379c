#!/usr/bin/env python3
# =============================================================================
# test_power.py : grid and bump scripts against bad inputs
# =============================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRID = os.path.join(ROOT, "tests", "cases", "power_grid.def")
KIT = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [os.path.join(KIT, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "fakeram7_256x32.lef")]


def run(script, arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script)] + arguments,
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def report(tmp_path, lane_def, run_name="06"):
    arguments = ["--run", run_name, "--lane-def", lane_def, "--top-def", GRID,
                 "--lane-report", "none.json", "--top-report", "none.json",
                 "--lane-grid", "flow/lane_grid.tcl", "--top-grid", "flow/top_grid.tcl",
                 "--lane-limits", "signoff/vac_lane.limits.toml", "--top-limits", "signoff/vac_top.limits.toml",
                 "--rst", os.path.join(tmp_path, "tables.rst"),
                 "--lane-map", os.path.join(tmp_path, "lane.png"), "--top-map", os.path.join(tmp_path, "top.png")]
    for lef in LEFS:
        arguments += ["--lef", lef]
    return run("power_report.py", arguments)


def variant(tmp_path, name, old, new):
    with open(GRID) as handle:
        text = handle.read()
    assert old in text
    path = os.path.join(tmp_path, name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))
    return path


def expect(tmp_path, outcome, message):
    status, output = outcome
    assert status != 0, f"passed where it must fail:\n{output}"
    assert message in output, f"no '{message}' in:\n{output}"
    assert not any(os.path.exists(os.path.join(tmp_path, name)) for name in ("tables.rst", "lane.png", "top.png"))


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def test_thinned_strap(tmp_path):
    thin = variant(tmp_path, "thin.def", "M5 120 + SHAPE STRIPE ( 492 0 )", "M5 96 + SHAPE STRIPE ( 492 0 )")
    expect(tmp_path, report(tmp_path, thin), "M5 straps of 0.096 um, against 0.120 um in the grid script")


def test_unread_special_net_line(tmp_path):
    garbled = variant(tmp_path, "garbled.def", "NEW M6 288 + SHAPE STRIPE ( 0 897 )", "NEW M6 + SHAPE STRIPE ( 0 897 )")
    expect(tmp_path, report(tmp_path, garbled), "unread special wire")


def test_missing_def(tmp_path):
    expect(tmp_path, report(tmp_path, os.path.join(tmp_path, "absent.def")), "cannot read")


def test_unnamed_run(tmp_path):
    expect(tmp_path, report(tmp_path, GRID, run_name=""), "the run must be named")


def test_bumps_without_top_straps(tmp_path):
    expect(tmp_path, run("bump_map.py", [GRID, "--csv", os.path.join(tmp_path, "bumps.csv")]), "no M9 straps")


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        with tempfile.TemporaryDirectory() as tmp_path:
            try:
                test(tmp_path)
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
