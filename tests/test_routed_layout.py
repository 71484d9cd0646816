import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "routed_layout.py"
BUILD = Path(os.environ.get("TEST_BUILD_DIR", ROOT / "build"))
LEVELS = ("hopacq_corr", "hopacq")
ROUTE_STAGE = "8_eco"
TIMING_STAGE = "9_finish"
REPORTS = (f"{ROUTE_STAGE}_route.rpt", f"{ROUTE_STAGE}_check.rpt", f"{TIMING_STAGE}.rpt",
           f"{TIMING_STAGE}_setup.rpt", f"{TIMING_STAGE}_hold.rpt")
PENDING = [line for line in (ROOT / "signoff" / "pending").read_text().splitlines() if line.strip()]


def copy_reports(tmp_path):
    for level in LEVELS:
        folder = tmp_path / level / "reports"
        folder.mkdir(parents=True)
        for name in REPORTS:
            shutil.copy(BUILD / level / "reports" / name, folder / name)
    return tmp_path


def report(tmp_path, level, name):
    return tmp_path / level / "reports" / name


def edit(path, old, new, count=1):
    text = path.read_text()
    changed, done = re.subn(old, new, text, count=count, flags=re.MULTILINE)
    assert done, f"no '{old}' in {path}"
    path.write_text(changed)


def check(tmp_path, pending=(), wiring=os.environ.get("TEST_WIRING") == "1"):
    (tmp_path / "pending").write_text("".join(f"{row}\n" for row in [*PENDING, *pending]))
    command = [sys.executable, str(SCRIPT), "--pending", str(tmp_path / "pending")]
    for level in LEVELS:
        command += ["--level", level, str(tmp_path / level), ROUTE_STAGE, TIMING_STAGE]
    if wiring:
        command.append("--wiring")
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def set_corner(tmp_path, level, corner, check_name, slack, count):
    path = report(tmp_path, level, f"{TIMING_STAGE}.rpt")
    number = r"[-+]?\d+(?:\.\d+)?"
    if check_name == "setup":
        edit(path, rf"^(  {corner}) {number} {number} \(\d+\)", rf"\1 {slack:.3f} -{count * 0.05:.2f} ({count})")
    else:
        edit(path, rf"^(  {corner} {number} {number} \(\d+\)) {number} {number} \(\d+\)$",
             rf"\1 {slack:.3f} -{count * 0.05:.2f} ({count})")


def violate_endpoint(tmp_path, level, check_name, slack):
    edit(report(tmp_path, level, f"{TIMING_STAGE}_{check_name}.rpt"), r"[-+]?\d+\.\d+ \(MET\)$",
         f"{slack:.2f} (VIOLATED)")


def test_routed_levels_pass(tmp_path):
    status, output = check(copy_reports(tmp_path))
    assert status == 0, output
    for level in LEVELS:
        for item in ("route_drc", "route_antenna", "route_open"):
            assert re.search(rf"^(PASS|OPEN) {item}\.{level} ", output, re.MULTILINE), output
        for item in ("route_setup", "route_hold"):
            for corner in ("slow", "fast"):
                assert re.search(rf"^(PASS|OPEN) {item}\.{level}\.{corner} ", output, re.MULTILINE), output


def test_router_violations_fail(tmp_path):
    copy_reports(tmp_path)
    edit(report(tmp_path, "hopacq", f"{ROUTE_STAGE}_route.rpt"), r"router violations \d+", "router violations 2")
    markers = "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = ( 1, 2 ) - ( 3, 4 ) on Layer Metal2\n" * 2
    report(tmp_path, "hopacq", f"{ROUTE_STAGE}_check.rpt").write_text(markers)
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_drc.hopacq" in output
    assert "2 router violations at 8_eco (Short 2)" in output


def test_violations_the_stage_did_not_count_fail(tmp_path):
    copy_reports(tmp_path)
    report(tmp_path, "hopacq_corr", f"{ROUTE_STAGE}_check.rpt").write_text("  violation type: Metal2.Spacing\n")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "violations listed 1, counted in 8_eco_route.rpt 0" in output


def test_unrouted_net_fails(tmp_path):
    copy_reports(tmp_path)
    edit(report(tmp_path, "hopacq_corr", f"{ROUTE_STAGE}_route.rpt"), "all nets routed yes", "all nets routed no")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_open.hopacq_corr" in output
    assert "not every net routed" in output


def test_wiring_faults_fail(tmp_path):
    copy_reports(tmp_path)
    path = report(tmp_path, "hopacq", f"{ROUTE_STAGE}_route.rpt")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("wiring faults")]
    path.write_text("\n".join(lines + ["wiring faults 3"]) + "\n")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_open.hopacq " in output
    assert "3 wiring faults" in output


def test_missing_wiring_line_fails(tmp_path):
    copy_reports(tmp_path)
    path = report(tmp_path, "hopacq", f"{ROUTE_STAGE}_route.rpt")
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("wiring")))
    status, output = check(tmp_path, wiring=True)
    assert status != 0, output
    assert "no line of wiring faults" in output


def test_antenna_nets_fail(tmp_path):
    copy_reports(tmp_path)
    edit(report(tmp_path, "hopacq_corr", f"{ROUTE_STAGE}_route.rpt"), r"antenna nets \d+", "antenna nets 1")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_antenna.hopacq_corr" in output


def test_negative_setup_fails(tmp_path):
    copy_reports(tmp_path)
    set_corner(tmp_path, "hopacq", "slow", "setup", -0.052, 3)
    violate_endpoint(tmp_path, "hopacq", "setup", -0.052)
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_setup.hopacq.slow" in output
    assert "setup WNS -0.052 ns at the slow corner, 3 endpoints below zero" in output


def test_negative_hold_fails(tmp_path):
    copy_reports(tmp_path)
    set_corner(tmp_path, "hopacq_corr", "fast", "hold", -0.011, 1)
    violate_endpoint(tmp_path, "hopacq_corr", "hold", -0.011)
    status, output = check(tmp_path)
    assert status != 0, output
    assert "FAIL route_hold.hopacq_corr.fast" in output


def test_endpoint_report_against_corner_table_fails(tmp_path):
    copy_reports(tmp_path)
    violate_endpoint(tmp_path, "hopacq", "hold", -0.02)
    status, output = check(tmp_path)
    assert status != 0, output
    assert "worst hold slack -0.02 ns" in output


def test_violated_mark_on_positive_slack_fails(tmp_path):
    copy_reports(tmp_path)
    edit(report(tmp_path, "hopacq", f"{TIMING_STAGE}_setup.rpt"), r"\(MET\)$", "(VIOLATED)")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "marked VIOLATED" in output


def test_missing_report_fails(tmp_path):
    copy_reports(tmp_path)
    report(tmp_path, "hopacq", f"{TIMING_STAGE}_hold.rpt").unlink()
    status, output = check(tmp_path)
    assert status != 0, output
    assert "cannot read" in output and "9_finish_hold.rpt" in output


def test_unparsed_line_fails(tmp_path):
    copy_reports(tmp_path)
    with open(report(tmp_path, "hopacq_corr", f"{ROUTE_STAGE}_route.rpt"), "a") as out:
        out.write("router violations unknown\n")
    status, output = check(tmp_path)
    assert status != 0, output
    assert "unparsed line 'router violations unknown'" in output


def test_missing_corner_section_fails(tmp_path):
    copy_reports(tmp_path)
    path = report(tmp_path, "hopacq", f"{TIMING_STAGE}.rpt")
    path.write_text(path.read_text().split("slack at each corner")[0])
    status, output = check(tmp_path)
    assert status != 0, output
    assert "no section 'slack at each corner" in output


def test_report_of_another_level_fails(tmp_path):
    copy_reports(tmp_path)
    shutil.copy(report(tmp_path, "hopacq", f"{TIMING_STAGE}.rpt"), report(tmp_path, "hopacq_corr", f"{TIMING_STAGE}.rpt"))
    status, output = check(tmp_path)
    assert status != 0, output
    assert "not the report of hopacq_corr at 9_finish" in output


def test_pending_row_keeps_a_fault_open(tmp_path):
    copy_reports(tmp_path)
    set_corner(tmp_path, "hopacq", "slow", "setup", -0.052, 3)
    violate_endpoint(tmp_path, "hopacq", "setup", -0.052)
    status, output = check(tmp_path, ["route_setup.hopacq.slow    setup slack open at the slow corner"])
    assert status == 0, output
    assert "OPEN route_setup.hopacq.slow" in output


def test_pending_row_of_a_passing_item_fails(tmp_path):
    copy_reports(tmp_path)
    status, output = check(tmp_path, ["route_drc.hopacq_corr    shorts near the macros"])
    assert status != 0, output
    assert "route_drc.hopacq_corr is listed as pending but passes" in output


def test_pending_row_of_an_unknown_item_fails(tmp_path):
    copy_reports(tmp_path)
    status, output = check(tmp_path, ["route_setup.hopacq.typical    no such corner"])
    assert status != 0, output
    assert "route_setup.hopacq.typical" in output and "names no item of this check" in output
