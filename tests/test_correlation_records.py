import hashlib
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "correlation_records.py"
RC_FIT = ROOT / "scripts" / "rc_fit.py"
COMPARE = ROOT / "scripts" / "compare_slack.py"
LEVELS = ["hopacq_corr", "hopacq"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CAPACITANCE = {"Metal2": 1.55e-4, "Metal3": 1.65e-4, "Metal4": 1.70e-4, "Metal5": 1.90e-4}


def write_rc_inputs(folder, level, seed, nets=300):
    rng = random.Random(seed)
    lengths = [f"tool net total_wl #pins #vias {' '.join(layer + '_wl' for layer in LAYERS)}"]
    spef = ["*SPEF \"ieee 1481-1999\"", "*C_UNIT 1 PF", "*NAME_MAP"]
    spef += [f"*{number} n{number}" for number in range(1, nets + 1)]
    for number in range(1, nets + 1):
        row = {layer: 0.0 for layer in LAYERS}
        for layer in rng.sample(sorted(CAPACITANCE), rng.randint(1, 4)):
            row[layer] = round(rng.uniform(2.0, 300.0), 2)
        capacitance = sum(row[layer] * value for layer, value in CAPACITANCE.items()) * rng.gauss(1.0, 0.02)
        lengths.append(f"drt: n{number} {sum(row.values()):.2f} 3 6 " + " ".join(f"{row[layer]:g}" for layer in LAYERS))
        spef += [f"*D_NET *{number} {capacitance:.6g}", "*END"]
    (folder / f"{level}.lengths").write_text("\n".join(lengths) + "\n")
    (folder / f"{level}.spef").write_text("\n".join(spef) + "\n")


def write_endpoints(path, slacks):
    path.write_text("".join(f"slack\tmax\tsetup\t0\t{slack:.6f}\t{pin}\tstart\n"
                            f"split\t{pin}\t1.000000\t{6.5 - slack:.6f}\t7.000000\n" for pin, slack in slacks.items())
                    + "end\n")


def make_tree(tmp_path, shift=None, pending=""):
    build = tmp_path / "build"
    layout_checks = build / "checks" / "layout"
    timing_checks = build / "checks" / "timing"
    layout_checks.mkdir(parents=True)
    timing_checks.mkdir(parents=True)
    layer_rc = tmp_path / "layer_rc.tcl"
    layer_rc.write_text("".join(f"set_layer_rc -layer {layer} -resistance 4.4e-04 -capacitance {value:.5e}\n"
                                for layer, value in CAPACITANCE.items()))
    (tmp_path / "pending").write_text(pending)
    for seed, level in enumerate(LEVELS):
        (build / level).mkdir()
        layout = build / level / "9_finish.def"
        layout.write_text(f"DESIGN {level} ;\n")
        groute = build / level / "7_groute.odb"
        groute.write_text("routes\n")
        os.utime(groute, (1000, 1000))
        folder = build / "signoff" / f"{level}-final"
        folder.mkdir(parents=True)
        (folder / "report.json").write_text(json.dumps(
            {"verdict": "PASS", "inputs": {str(layout): hashlib.sha256(layout.read_bytes()).hexdigest()}}))

        write_rc_inputs(layout_checks, level, seed)
        subprocess.run([sys.executable, str(RC_FIT), "--layer-rc", str(layer_rc), "--pending", str(tmp_path / "pending"),
                        "--level", level, str(layout_checks / f"{level}.lengths"), str(layout_checks / f"{level}.spef"),
                        "--out", str(layout_checks / f"rc_correlation_{level}.txt")], capture_output=True, check=True)

        rng = random.Random(seed)
        estimate = {f"u_core.r[{index}]$_DFF_PP0_/D": 0.1 + 0.01 * index for index in range(240)}
        final = {pin: slack + rng.uniform(-0.05, 0.05) for pin, slack in estimate.items()}
        for pin, value in (shift or {}).get(level, {}).items():
            final[pin] = estimate[pin] + value
        (timing_checks / "correlation" / level).mkdir(parents=True)
        write_endpoints(timing_checks / "correlation" / level / "groute.tsv", estimate)
        write_endpoints(timing_checks / "correlation" / level / "final.tsv", final)
        write_endpoints(folder / "sta.tsv", final)
        subprocess.run([sys.executable, str(COMPARE), "correlation", "--level", level,
                        "--estimate", str(timing_checks / "correlation" / level / "groute.tsv"),
                        "--final", str(timing_checks / "correlation" / level / "final.tsv"),
                        "--signoff", str(folder / "sta.tsv"), "--report-json", str(folder / "report.json"),
                        "--layout", str(layout), "--groute-db", str(groute), "--pending", str(tmp_path / "pending"),
                        "--out", str(timing_checks / f"slack_correlation_{level}.txt")], capture_output=True)
    return build


def run(tmp_path, run_name="R9"):
    build = tmp_path / "build"
    out = tmp_path / "correlation.rst"
    command = [sys.executable, str(SCRIPT), "--run", run_name, "--build-dir", str(build),
               "--rc-dir", str(build / "checks" / "layout"), "--slack-dir", str(build / "checks" / "timing"),
               "--out", str(out)]
    for level in LEVELS:
        command += ["--level", level, str(build / "signoff" / f"{level}-final")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout, out


def rows(text):
    return [re.split(r"\s{2,}", line.strip()) for line in text.splitlines() if line.startswith(("   partition", "   top"))]


def test_record_is_written(tmp_path):
    make_tree(tmp_path)
    status, output, out = run(tmp_path)
    assert status == 0, output
    text = out.read_text()
    assert text.startswith(".. generated by scripts/correlation_records.py through make correlation-records")
    assert ".. table:: Wire capacitance per layer, run R9, signed off in ``hopacq_corr-final`` and ``hopacq-final``" in text
    assert ".. table:: Slack at global route against sign-off's extraction, run R9" in text
    layers = [row for row in rows(text) if row[1].startswith("Metal")]
    assert len(layers) == 8
    assert all(abs(float(row[5].rstrip("%"))) < 5 and row[6] == "pass" for row in layers)
    endpoints = [row for row in rows(text) if "``" in " ".join(row)]
    assert len(endpoints) == 20
    assert [row[1] for row in endpoints if "of 200" in row[1]] == ["0 of 200", "0 of 200"]


def test_miss_over_the_bound_is_recorded(tmp_path):
    make_tree(tmp_path, shift={"hopacq": {"u_core.r[5]$_DFF_PP0_/D": 0.4}},
              pending="slack_correlation.hopacq  one endpoint over the bound\n")
    status, output, out = run(tmp_path)
    assert status == 0, output
    top = next(row for row in rows(out.read_text()) if row[0] == "top" and row[1].endswith("of 200"))
    assert top[1] == "1 of 200" and top[3] == "+400.0 ps" and top[4] == "open"
    assert top[5] == "``u_core.r[5]$_DFF_PP0_/D``" and top[8] == "+400 ps"


def test_missing_slack_result_fails(tmp_path):
    build = make_tree(tmp_path)
    (build / "checks" / "timing" / "slack_correlation_hopacq.txt").unlink()
    status, output, out = run(tmp_path)
    assert status == 1 and "cannot read" in output
    assert not out.exists()


def test_missing_rc_result_fails(tmp_path):
    build = make_tree(tmp_path)
    (build / "checks" / "layout" / "rc_correlation_hopacq_corr.txt").unlink()
    status, output, out = run(tmp_path)
    assert status == 1 and "cannot read" in output


def test_unfinished_rc_check_fails(tmp_path):
    build = make_tree(tmp_path)
    (build / "checks" / "layout" / "rc_correlation_hopacq.txt").write_text("FAIL cannot read build/hopacq.spef\n")
    status, output, out = run(tmp_path)
    assert status == 1 and "did not finish" in output


def test_cut_slack_result_fails(tmp_path):
    build = make_tree(tmp_path)
    path = build / "checks" / "timing" / "slack_correlation_hopacq_corr.txt"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("PASS")))
    status, output, out = run(tmp_path)
    assert status == 1 and "no verdict" in output


def test_other_faults_of_the_comparison_fail(tmp_path):
    build = make_tree(tmp_path)
    path = build / "checks" / "timing" / "slack_correlation_hopacq.txt"
    text = path.read_text().replace("PASS slack correlation of hopacq",
                                    "FAIL slack correlation of hopacq, 1 faults:\n  build/hopacq/9_finish.def changed since sign-off")
    path.write_text(text)
    status, output, out = run(tmp_path)
    assert status == 1 and "faults besides endpoints over the bound" in output


def test_signoff_of_another_layout_fails(tmp_path):
    build = make_tree(tmp_path)
    (build / "hopacq" / "9_finish.def").write_text("DESIGN hopacq ; changed\n")
    status, output, out = run(tmp_path)
    assert status == 1 and "signed off another layout" in output


def test_missing_split_of_the_differences_fails(tmp_path):
    build = make_tree(tmp_path)
    path = build / "checks" / "timing" / "slack_correlation_hopacq_corr.txt"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if not line.startswith("Where the worst path")))
    status, output, out = run(tmp_path)
    assert status == 1 and "no split of the differences" in output


def test_split_parts_are_recorded(tmp_path):
    # the test's final timing moves only the data path, so every difference is the data path's
    make_tree(tmp_path)
    status, output, out = run(tmp_path)
    assert status == 0, output
    text = " ".join(out.read_text().split())
    assert "at the partition, over 200 endpoints, launch clock +0 ps, data path" in text
    endpoints = [row for row in rows(out.read_text()) if "``" in " ".join(row)]
    assert len(endpoints) == 20
    assert all(row[-3] == "+0 ps" and row[-2] == row[-4] and row[-1] == "+0 ps" for row in endpoints), endpoints[:3]
