import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "speed_gap.py"
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
PERIOD = 5.787

RTL = {
    "top.sv": """module top (input logic clk);
  hyp_rank u_hyp_rank (.clk(clk));
  alu #(.WIDTH(8)) u_alu (.clk(clk));
endmodule
""",
    "hyp_rank.sv": "module hyp_rank (input logic clk);\nendmodule\n",
    "alu.sv": "module alu #(parameter int WIDTH = 4) (input logic clk);\n  sram_1p u_ram (.clk(clk));\nendmodule\n",
    "sram_1p.sv": "module sram_1p (input logic clk);\n  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (.A_CLK(clk));\nendmodule\n",
}


def detail(start_cell="sg13g2_dfrbpq_1", end_cell="sg13g2_dfrbpq_1", launch="clk_core", depth=12):
    return [launch, "clk_core", start_cell, end_cell, str(depth), "4.100000", "0.300000", "1.200000", "1.150000"]


# endpoint lines of the sign-off stage at the slow functional corner, where all the failures are
FAILING = [
    ("-0.250000", "u_hyp_rank.list_score[3]$_DFF_PP0_/D", "u_hyp_rank.list_used[1]$_DFF_PP0_/Q", detail()),
    ("-0.120000", "u_alu.total[2]$_DFF_PP0_/D", "u_alu.u_ram.u_mem/A_DOUT[2]",
     detail(start_cell="RM_IHPSG13_1P_256x16_c2_bm_bist", depth=1)),
    ("-0.080000", "u_alu.u_gate.u_cell/GATE", "u_alu.count[0]$_DFF_PP0_/Q", detail(end_cell="sg13g2_slgcp_1")),
    ("-0.050000", "u_alu.sum[7]$_DFF_PP0_/D", "u_alu.sum[0]$_DFF_PP0_/Q", detail()),
    ("-0.030000", "u_alu.sum[6]$_DFF_PP0_/D", "u_alu.flag$_DFF_PP0_/Q", detail(launch="clk_ctrl")),
]


def run_lines(stage, mode, corner):
    lines = [f"run\ttop\t{stage}\t{mode}\t{corner}\t{PERIOD}"]
    failing = stage == "final" and mode == "func" and corner == CORNERS[0]
    worst_max = 0.4
    if failing:
        for slack, end, start, fields in FAILING:
            lines.append("\t".join(["endpoint", "max", "setup", "0", slack, end, start, *fields]))
        worst_max = -0.25
    else:
        lines.append(f"endpoint\tmax\tsetup\t0\t{worst_max:.6f}\tu_hyp_rank.list_score[3]$_DFF_PP0_/D\tstart")
    lines.append("endpoint\tmax\tsetup\t0\t1.000000\tu_alu.other$_DFF_PP0_/D\tstart")
    lines.append("endpoint\tmin\thold\t0\t0.100000\tu_alu.other$_DFF_PP0_/D\tstart")
    lines.append(f"worst\tmax\t{worst_max:.6f}")
    lines.append("worst\tmin\t0.100000")
    lines.append("end")
    return lines


def setup(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    for name, text in RTL.items():
        (rtl / name).write_text(text)
    timing = tmp_path / "timing" / "top"
    timing.mkdir(parents=True)
    for stage in ("groute", "final"):
        for mode in MODES:
            for corner in CORNERS:
                (timing / f"{stage}_{mode}_{corner}.tsv").write_text("\n".join(run_lines(stage, mode, corner)) + "\n")
    views = tmp_path / "views"
    views.mkdir()
    view = views / "block_slow.lib"
    view.write_text("library (block_slow) { }\n")
    figures = {"period_ns": PERIOD}
    for mode in MODES:
        for corner in CORNERS:
            failing = mode == "func" and corner == CORNERS[0]
            figures[f"setup_slack_{mode}_{corner}_ns"] = -0.2504 if failing else 0.4
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.1
    run = tmp_path / "signoff"
    run.mkdir()
    inputs = {"build/block/views/block_slow.lib": hashlib.sha256(view.read_bytes()).hexdigest()}
    (run / "report.json").write_text(json.dumps({"verdict": "FAIL", "figures": figures, "inputs": inputs}))
    return {"tmp": tmp_path, "rtl": rtl, "timing": timing, "view": view, "run": run}


def run(files, modes=MODES, corners=CORNERS):
    tmp = files["tmp"]
    command = [sys.executable, str(SCRIPT), "--timing", str(tmp / "timing"), "--period", str(PERIOD),
               "--modes", *modes, "--corners", *corners, "--level", "top", str(files["run"]),
               "--input", "top", str(files["view"]), "--rtl", *sorted(str(path) for path in files["rtl"].iterdir()),
               "--layouts", "layouts", "--command", "make speed-gap",
               "--tsv", str(tmp / "out" / "endpoints.tsv"), "--out", str(tmp / "out" / "tables.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def endpoint_classes(files):
    rows = (files["tmp"] / "out" / "endpoints.tsv").read_text().splitlines()
    header = rows[0].split("\t")
    return {fields[header.index("endpoint")]: (fields[header.index("class")], fields[header.index("unit")])
            for fields in (row.split("\t") for row in rows[1:])}


def test_small_input_passes(tmp_path):
    files = setup(tmp_path)
    status, output = run(files)
    assert status == 0, output
    classes = endpoint_classes(files)
    assert classes == {
        "u_hyp_rank.list_score[3]$_DFF_PP0_/D": ("ranked-list merge", "hyp_rank"),
        "u_alu.total[2]$_DFF_PP0_/D": ("SRAM read", "alu"),
        "u_alu.u_gate.u_cell/GATE": ("clock gate enable", "alu"),
        "u_alu.sum[7]$_DFF_PP0_/D": ("logic depth", "alu"),
        "u_alu.sum[6]$_DFF_PP0_/D": ("control clock", "alu"),
    }
    text = (tmp_path / "out" / "tables.rst").read_text()
    assert text.startswith(".. Generated by ``make speed-gap``")
    assert "logic depth, alu" in text


def test_missing_corner_fails(tmp_path):
    files = setup(tmp_path)
    (files["timing"] / f"groute_shift_{CORNERS[1]}.tsv").unlink()
    status, output = run(files)
    assert status == 1, output
    assert "missing" in output


def test_missing_mode_fails(tmp_path):
    files = setup(tmp_path)
    status, output = run(files, modes=MODES + ["scan"])
    assert status == 1, output
    assert "final_scan" in output or "groute_scan" in output


def test_run_of_another_corner_fails(tmp_path):
    files = setup(tmp_path)
    path = files["timing"] / f"final_func_{CORNERS[1]}.tsv"
    path.write_text(path.read_text().replace(CORNERS[1], "typ_1p20V_25C", 1))
    status, output = run(files)
    assert status == 1, output
    assert "expected top final func" in output


def test_unparsed_line_fails(tmp_path):
    files = setup(tmp_path)
    path = files["timing"] / f"final_func_{CORNERS[0]}.tsv"
    lines = path.read_text().splitlines()
    lines.insert(3, "Warning: path group clk_core has no paths")
    path.write_text("\n".join(lines) + "\n")
    status, output = run(files)
    assert status == 1, output
    assert "unparsed line" in output


def test_cut_file_fails(tmp_path):
    files = setup(tmp_path)
    path = files["timing"] / f"final_shift_{CORNERS[0]}.tsv"
    path.write_text("\n".join(path.read_text().splitlines()[:-1]) + "\n")
    status, output = run(files)
    assert status == 1, output
    assert "no end line" in output


def test_failing_endpoint_without_path_fails(tmp_path):
    files = setup(tmp_path)
    path = files["timing"] / f"final_func_{CORNERS[0]}.tsv"
    lines = path.read_text().splitlines()
    lines[1] = "\t".join(lines[1].split("\t")[:7])
    path.write_text("\n".join(lines) + "\n")
    status, output = run(files)
    assert status == 1, output
    assert "without its path" in output


def test_worst_slack_off_signoff_fails(tmp_path):
    files = setup(tmp_path)
    report = json.loads((files["run"] / "report.json").read_text())
    report["figures"][f"setup_slack_func_{CORNERS[0]}_ns"] = -0.2485
    (files["run"] / "report.json").write_text(json.dumps(report))
    status, output = run(files)
    assert status == 1, output
    assert "differs from sign-off" in output


def test_other_view_than_signoff_fails(tmp_path):
    files = setup(tmp_path)
    files["view"].write_text("library (block_slow) { time_unit : 1ns; }\n")
    status, output = run(files)
    assert status == 1, output
    assert "read another" in output


def test_unfinished_signoff_run_fails(tmp_path):
    files = setup(tmp_path)
    report = json.loads((files["run"] / "report.json").read_text())
    del report["verdict"]
    (files["run"] / "report.json").write_text(json.dumps(report))
    status, output = run(files)
    assert status == 1, output
    assert "no verdict" in output
