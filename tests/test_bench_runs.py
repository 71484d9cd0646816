import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ROOT / "tests" / "bench" / "runs.sh"
RUN = ROOT / "tests" / "bench" / "run.sh"


def list_runs(cwd, config=None):
    env = dict(os.environ)
    env.pop("BENCH_CONFIG", None)
    if config:
        env["BENCH_CONFIG"] = str(config)
    result = subprocess.run(["bash", str(RUNS)], cwd=cwd, env=env, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), result.stderr


def bench(tmp_path, name_filter, config=None, more=()):
    env = dict(os.environ, BENCH_BUILD=str(tmp_path / "bench"))
    env.pop("BENCH_CONFIG", None)
    if config:
        env["BENCH_CONFIG"] = str(config)
    result = subprocess.run(["bash", str(RUN), name_filter, *more], cwd=ROOT, env=env, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def project(tmp_path, files):
    shutil.copy(ROOT / "design.json", tmp_path / "design.json")
    for name, text in files.items():
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return tmp_path


EXTRA = '[[extra_bench]]\ntop = "hopacq_tb"\nfiles = ["tb/hopacq_tb.sv"]\nplusargs = ["+test=long_dwell"]\n'


def test_configuration_lists_the_long_run_through_its_include():
    status, runs, errors = list_runs(ROOT)
    assert status == 0, errors
    assert "+test=long_dwell" in runs
    assert "+test=workload" in runs


def test_include_two_levels_down_is_followed(tmp_path):
    root = project(tmp_path, {
        "signoff/hopacq.toml": 'include = "signoff/hopacq.common.toml"\n',
        "signoff/hopacq.common.toml": 'include = "signoff/hopacq.limits.toml"\n',
        "signoff/hopacq.limits.toml": EXTRA,
    })
    status, runs, errors = list_runs(root)
    assert status == 0, errors
    assert runs[-1] == "+test=long_dwell"


def test_configuration_without_its_include_has_no_long_run(tmp_path):
    text = (ROOT / "signoff" / "hopacq.toml").read_text()
    spoiled = tmp_path / "hopacq.toml"
    spoiled.write_text("".join(line for line in text.splitlines(True) if not line.startswith("include")))
    status, runs, errors = list_runs(ROOT, spoiled)
    assert status == 0, errors
    assert "+test=long_dwell" not in runs
    status, output = bench(tmp_path, "long_dwell", spoiled)
    assert status != 0, output
    assert "no bench run matches 'long_dwell'" in output


def test_missing_include_fails(tmp_path):
    spoiled = tmp_path / "hopacq.toml"
    spoiled.write_text('include = "signoff/no_such.toml"\n')
    status, _, errors = list_runs(ROOT, spoiled)
    assert status != 0
    assert "cannot read signoff/no_such.toml" in errors
    status, output = bench(tmp_path, "long_dwell", spoiled)
    assert status != 0, output


def test_include_loop_fails(tmp_path):
    root = project(tmp_path, {
        "signoff/hopacq.toml": 'include = "signoff/hopacq.common.toml"\n',
        "signoff/hopacq.common.toml": 'include = "signoff/hopacq.toml"\n' + EXTRA,
    })
    status, _, errors = list_runs(root)
    assert status != 0
    assert "includes itself" in errors


def test_filter_that_matches_no_run_fails(tmp_path):
    status, output = bench(tmp_path, "no_such_run")
    assert status != 0, output
    assert "no bench run matches 'no_such_run'" in output
    assert not (tmp_path / "bench" / "obj").exists()


def test_second_filter_that_matches_no_run_fails(tmp_path):
    status, output = bench(tmp_path, "long_dwell", more=("no_such_run",))
    assert status != 0, output
    assert "no bench run matches 'no_such_run'" in output
    assert not (tmp_path / "bench" / "obj").exists()
