import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
COLLECT = ROOT / "scripts" / "macro_clocks.py"
TIMING = ROOT / "scripts" / "macro_clocks.tcl"

GOOD = ("corner slow\n"
        "pin u_a.u_mem/A_CLK 0.900 1.400 68 0.500 0.45 0.85 PASS\n"
        "pin u_a.u_mem/B_CLK 0.900 1.400 68 0.500 0.45 0.85 PASS\n"
        "end\n")


def collect(tmp_path, text):
    result = tmp_path / "result.txt"
    result.write_text(text)
    return subprocess.run([sys.executable, str(COLLECT), "--out", str(tmp_path / "out.txt"), f"top={result}"],
                          capture_output=True, text=True)


def test_good_result_passes(tmp_path):
    assert collect(tmp_path, GOOD).returncode == 0


def test_cut_result_fails(tmp_path):
    assert collect(tmp_path, GOOD.replace("end\n", "")).returncode == 1


def test_unparsed_line_fails(tmp_path):
    assert collect(tmp_path, GOOD.replace("PASS\nend", "PASS\nlead 0.5\nend")).returncode == 1


def test_late_pin_fails(tmp_path):
    late = GOOD.replace("0.500 0.45 0.85 PASS\nend", "0.300 0.45 0.85 FAIL\nend")
    assert collect(tmp_path, late).returncode == 1


def test_unmatched_pattern_fails(tmp_path):
    assert collect(tmp_path, GOOD.replace("end\n", "pattern u_b.u_mem/A_CLK matches no pin FAIL\nend\n")).returncode == 1


def test_missing_result_fails(tmp_path):
    result = subprocess.run([sys.executable, str(COLLECT), "--out", str(tmp_path / "out.txt"),
                             f"top={tmp_path / 'none.txt'}"], capture_output=True, text=True)
    assert result.returncode == 1


# the partition's own layout against a schedule that asks for more lead than its tree gives
def test_unmet_schedule_fails(tmp_path):
    if not os.environ.get("TEST_PNR"):
        pytest.fail("TEST_PNR, TEST_LIBS, TEST_NETLIST and TEST_SPEF name the layout tool and the routed partition")
    schedule = tmp_path / "schedule.txt"
    schedule.write_text("*.u_mem A_CLK 3.00 4.00 3.00 4.00 3.00 4.00\n")
    out = tmp_path / "slow.txt"
    env = dict(os.environ, LEVEL="hopacq_corr", MACRO_CORNER="slow", MACRO_LIBS=os.environ["TEST_LIBS"],
               MACRO_NETLIST=os.environ["TEST_NETLIST"], MACRO_SPEF=os.environ["TEST_SPEF"],
               MACRO_SDC=str(ROOT / "constraints" / "hopacq_corr.func.sdc"), MACRO_SCHEDULE=str(schedule),
               MACRO_OUT=str(out))
    run = subprocess.run(shlex.split(os.environ["TEST_PNR"]) + [str(TIMING)], cwd=ROOT, env=env,
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stdout[-2000:]
    text = out.read_text()
    assert " FAIL" in text and text.rstrip().endswith("end")
    assert collect(tmp_path, text).returncode == 1
