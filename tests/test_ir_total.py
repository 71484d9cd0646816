import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_total.py"


def write_report(folder, drops):
    folder.mkdir(parents=True, exist_ok=True)
    items = [{"name": f"drop/{rail}", "status": "pass", "text": text} for rail, text in drops.items()]
    report = {"verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items}}}
    (folder / "report.json").write_text(json.dumps(report))


def run(tmp_path, top, partition, pending=""):
    write_report(tmp_path / "top", top)
    write_report(tmp_path / "partition", partition)
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"),
                             "--partition", str(tmp_path / "partition"), "--pending", str(tmp_path / "pending")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def drops(vdd, vss):
    return {"VDD": f"{vdd} % (at most 1.5), 1.36 mV at u_cell (10.0, 20.0)",
            "VSS": f"{vss} % (at most 1.5), 2.11 mV at u_cell (10.0, 20.0)"}


def test_small_drops_pass(tmp_path):
    status, output = run(tmp_path, drops(0.11317, 0.17583), drops(0.064333, 0.0585))
    assert status == 0, output
    assert "PASS VDD: 0.1775%" in output
    assert "PASS VSS: 0.2343%" in output


def test_two_percent_partition_fails(tmp_path):
    status, output = run(tmp_path, drops(1.2, 0.2), drops(2.0, 0.1))
    assert status != 0
    assert "FAIL VDD: 3.2000%" in output
    assert "PASS VSS" in output


def test_pending_miss_stays_open(tmp_path):
    status, output = run(tmp_path, drops(1.2, 0.2), drops(2.0, 0.1), "ir_total.VDD  3.2% on VDD\n")
    assert status == 0, output
    assert "OPEN VDD" in output


def test_missing_item_fails(tmp_path):
    status, output = run(tmp_path, drops(0.1, 0.1), {"VDD": "0.06 % (at most 1.5), 0.7 mV at u_cell (1, 2)"})
    assert status != 0
    assert "no item drop/VSS" in output


def test_unparsed_item_fails(tmp_path):
    status, output = run(tmp_path, drops(0.1, 0.1), dict(drops(0.1, 0.1), VSS="not computed"))
    assert status != 0
    assert "no percentage" in output


def test_missing_check_or_report_fails(tmp_path):
    write_report(tmp_path / "partition", drops(0.1, 0.1))
    (tmp_path / "top").mkdir()
    (tmp_path / "top" / "report.json").write_text(json.dumps({"checks": {"slack": {}}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"),
                             "--partition", str(tmp_path / "partition"), "--pending", "/dev/null"],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "no check 'ir'" in result.stdout

    result = subprocess.run([sys.executable, str(SCRIPT), "--top", str(tmp_path / "absent"),
                             "--partition", str(tmp_path / "partition"), "--pending", "/dev/null"],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "cannot read" in result.stdout
