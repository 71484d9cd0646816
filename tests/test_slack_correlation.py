import hashlib
import json
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_slack.py"


def write_endpoints(path, slacks, end=True, extra=(), splits=None):
    lines = []
    for pin, slack in slacks.items():
        lines.append(f"slack\tmax\tsetup\t0\t{slack:.6f}\t{pin}\tstart")
        if splits is None:
            # launch at 1 ns, capture at 7 ns, and the data path takes what the slack leaves
            lines.append(f"split\t{pin}\t1.000000\t{6.5 - slack:.6f}\t7.000000")
        elif pin in splits:
            lines.append("split\t{}\t{}\t{}\t{}".format(pin, *splits[pin]))
    lines += list(extra)
    if end:
        lines.append("end")
    path.write_text("\n".join(lines) + "\n")
    return path


def setup(tmp_path, count=260):
    rng = random.Random(7)
    estimate = {f"u_core.r[{index}]$_DFF_PP0_/D": 0.1 + 0.01 * index for index in range(count)}
    final = {pin: slack + rng.uniform(-0.05, 0.05) for pin, slack in estimate.items()}
    groute = tmp_path / "7_groute.odb"
    groute.write_text("routes\n")
    layout = tmp_path / "9_finish.def"
    layout.write_text("DESIGN top ;\n")
    os.utime(groute, (1000, 1000))
    os.utime(layout, (2000, 2000))
    report = tmp_path / "report.json"
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    report.write_text(json.dumps({"verdict": "OPEN", "inputs": {str(layout): digest}}))
    return estimate, final, report, layout, groute


def run(tmp_path, estimate, final, report, layout, groute, signoff=None, pending=None):
    command = [sys.executable, str(SCRIPT), "correlation", "--level", "top",
               "--estimate", str(estimate), "--final", str(final), "--report-json", str(report),
               "--layout", str(layout), "--groute-db", str(groute), "--out", str(tmp_path / "report.txt")]
    if signoff:
        command += ["--signoff", str(signoff)]
    if pending:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_close_slacks_pass(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 0, output
    assert "Matched 200 of 200" in output


def test_one_slack_shifted_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    final["u_core.r[17]$_DFF_PP0_/D"] = estimate["u_core.r[17]$_DFF_PP0_/D"] + 0.3
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "1 endpoints differ by more than 150 ps" in output


def test_renamed_endpoint_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    final["u_core.r[3]$_DFF_PP0_/D_renamed"] = final.pop("u_core.r[3]$_DFF_PP0_/D")
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "Matched 199 of 200" in output


def test_cut_file_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final, end=False), report, layout, groute)
    assert status == 1, output
    assert "no end line" in output


def test_unparsed_line_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate, extra=["slack\tmax\tsetup"]),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "unparsed line" in output


def test_too_few_endpoints_fail(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path, count=150)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "only 150 setup endpoints" in output


def test_other_layout_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    layout.write_text("DESIGN top ;\nEND DESIGN\n")
    os.utime(layout, (2000, 2000))
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "read another" in output


def test_newer_global_route_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    os.utime(groute, (3000, 3000))
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "is newer than" in output


def test_signoff_facts_are_read(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    facts = write_endpoints(tmp_path / "sta.tsv", final, extra=["clock\tclk\t6.51\t\tclk"])
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute, signoff=facts)
    assert status == 0, output
    assert "within 5 ps of the final timing at 200" in output

    write_endpoints(facts, final, end=False)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute, signoff=facts)
    assert status == 1, output


def test_listed_miss_stays_open(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    final["u_core.r[17]$_DFF_PP0_/D"] = estimate["u_core.r[17]$_DFF_PP0_/D"] + 0.3
    pending = tmp_path / "pending"
    pending.write_text("slack_correlation.top  one endpoint apart\n")
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute, pending=pending)
    assert status == 0, output
    assert "OPEN" in output


def test_listed_pass_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    pending = tmp_path / "pending"
    pending.write_text("slack_correlation.top  listed while it passes\n")
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute, pending=pending)
    assert status != 0, output
    assert "listed as pending but passes" in output


def test_missing_split_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    splits = {pin: ("1.000000", f"{6.5 - slack:.6f}", "7.000000") for pin, slack in final.items()}
    del splits["u_core.r[5]$_DFF_PP0_/D"]
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final, splits=splits), report, layout, groute)
    assert status == 1, output
    assert "1 of the matched endpoints have no split record in the final timing" in output


def test_unparsed_split_fails(tmp_path):
    estimate, final, report, layout, groute = setup(tmp_path)
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate,
                                                   extra=["split\tu_core.r[1]$_DFF_PP0_/D\t1.0\tlate\t7.0"]),
                         write_endpoints(tmp_path / "final.tsv", final), report, layout, groute)
    assert status == 1, output
    assert "is no number" in output


def test_split_names_the_launch_clock(tmp_path):
    # the final timing launches one endpoint 0.3 ns earlier with the same data path: global route
    # reads its slack 300 ps the worse, all of it in the launch clock
    estimate, final, report, layout, groute = setup(tmp_path)
    pin = "u_core.r[17]$_DFF_PP0_/D"
    final[pin] = estimate[pin] + 0.3
    splits = {name: ("1.000000", f"{6.5 - slack:.6f}", "7.000000") for name, slack in final.items()}
    splits[pin] = ("0.700000", f"{0.7 + 5.5 - estimate[pin]:.6f}", "7.000000")
    status, output = run(tmp_path, write_endpoints(tmp_path / "groute.tsv", estimate),
                         write_endpoints(tmp_path / "final.tsv", final, splits=splits), report, layout, groute)
    assert status == 1, output
    row = [line for line in output.splitlines() if line.strip().startswith(pin)][0].split()
    assert row[3:7] == ["+300", "+300", "+0", "+0"], row
