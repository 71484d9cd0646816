import os
import re
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.tcl"
CASES = ROOT / "tests" / "spare_cases.tcl"


def environment(name):
    value = os.environ.get(name, "")
    assert value, f"{name} is not set: run this test through make test-check-spares"
    return value


def layout_tool():
    return shlex.split(environment("PNR"))


def build(tmp_path, case, level="hopacq_corr"):
    env = dict(os.environ, SPARE_LEFS=environment("SPARE_LEFS"), SPARE_LEVEL=level, SPARE_CASE=case,
               SPARE_WORK=str(tmp_path))
    done = subprocess.run(layout_tool() + [str(CASES)], env=env, capture_output=True, text=True, cwd=ROOT)
    assert done.returncode == 0 and (tmp_path / f"{case}.odb").exists(), done.stdout + done.stderr
    return tmp_path / f"{case}.odb", tmp_path / f"{case}.chains"


def check(tmp_path, database, chains, level="hopacq_corr", change=None, pending=None):
    result = tmp_path / "result.txt"
    clusters = tmp_path / "clusters.txt"
    env = dict(os.environ, SPARE_LEVEL=level, SPARE_ODB=str(database), SPARE_CHAINS=str(chains),
               SPARE_CELLS=environment("SPARE_CELLS"), SPARE_RESULT=str(result), SPARE_CLUSTERS=str(clusters),
               SPARE_CHANGE=str(change) if change else "", SPARE_PENDING=str(pending or tmp_path / "no_pending"))
    done = subprocess.run(layout_tool() + [str(CHECK)], env=env, capture_output=True, text=True, cwd=ROOT)
    verdicts = {}
    for line in done.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|OPEN) (.+?)\s{2,}", line)
        if match:
            verdicts[match.group(2)] = match.group(1)
    return done.returncode, verdicts, done.stdout + done.stderr, clusters


ITEMS = ["spares found", "cluster mix", "spare count", "inputs tied", "tie fanout", "outputs open",
         "spare nets", "placed", "off scan chains", "logic to cluster"]


@pytest.mark.parametrize("level", ["hopacq_corr", "hopacq"])
def test_good_layout_passes(tmp_path, level):
    status, verdicts, output, clusters = check(tmp_path, *build(tmp_path, "good", level), level=level)
    assert status == 0, output
    assert verdicts == {item: "PASS" for item in ITEMS}, output
    rows = [line.split() for line in clusters.read_text().splitlines() if not line.startswith("#")]
    assert [row[0] for row in rows] == ["c00", "c01", "c02", "c03"]
    assert all(row[3:5] == ["13", "5"] and row[7] == "0" for row in rows)
    assert sum(int(row[5]) for row in rows) == 3249


@pytest.mark.parametrize("case, level, failing", [
    ("output_on_logic", "hopacq_corr", {"outputs open", "spare nets"}),
    ("input_untied", "hopacq_corr", {"inputs tied"}),
    ("reset_low", "hopacq_corr", {"inputs tied"}),
    ("tie_overload", "hopacq_corr", {"tie fanout"}),
    ("missing_cell", "hopacq_corr", {"cluster mix"}),
    ("far_cluster", "hopacq_corr", {"logic to cluster"}),
    ("unplaced", "hopacq_corr", {"placed"}),
    ("chained", "hopacq_corr", {"off scan chains"}),
    ("count_low", "hopacq_corr", {"spare count"}),
    ("wrong_mux", "hopacq", {"cluster mix"}),
    ("none", "hopacq_corr", {"spares found"}),
])
def test_spoiled_layout_fails(tmp_path, case, level, failing):
    status, verdicts, output, _ = check(tmp_path, *build(tmp_path, case, level), level=level)
    assert status != 0, output
    assert {item for item, verdict in verdicts.items() if verdict == "FAIL"} == failing, output


def test_change_table_passes(tmp_path):
    database, chains = build(tmp_path, "joined")
    status, verdicts, output, clusters = check(tmp_path, database, chains, change=tmp_path / "joined.change")
    assert status == 0, output
    assert verdicts == {**{item: "PASS" for item in ITEMS}, "change": "PASS"}, output
    assert "5 pins as the table has them, 1 spares used (spare_c00_nand2_0), 51 of 52 left" in output, output
    rows = [line.split() for line in clusters.read_text().splitlines() if not line.startswith("#")]
    assert [row[7] for row in rows] == ["1", "0", "0", "0"], rows


def test_change_without_table_fails(tmp_path):
    status, verdicts, output, _ = check(tmp_path, *build(tmp_path, "joined"))
    assert status != 0, output
    assert {item for item, verdict in verdicts.items() if verdict == "FAIL"} == \
        {"inputs tied", "outputs open", "spare nets"}, output


def test_change_table_against_layout(tmp_path):
    database, chains = build(tmp_path, "joined")
    table = tmp_path / "joined.change"
    table.write_text(table.read_text().replace("\tn6\tjoined", "\tn9\tjoined"))
    status, verdicts, output, _ = check(tmp_path, database, chains, change=table)
    assert status != 0, output
    assert {item for item, verdict in verdicts.items() if verdict == "FAIL"} == {"change"}, output
    assert "spare_c00_nand2_0/B on 'n6', the table has 'n9'" in output, output
    table.write_text("cell\tpin\tbase net\tnew net\treason\nspare_c00_nand2_0 A n5\n")
    status, _, output, _ = check(tmp_path, database, chains, change=table)
    assert status != 0 and "cannot parse the change line" in output, output
    status, _, output, _ = check(tmp_path, database, chains, change=tmp_path / "absent.change")
    assert status != 0 and "cannot read" in output, output


def test_far_cluster_names_the_worst_cell(tmp_path):
    _, _, output, _ = check(tmp_path, *build(tmp_path, "far_cluster"))
    line = next(line for line in output.splitlines() if line.startswith("FAIL logic to cluster"))
    distance = float(re.search(r"([\d.]+) um at most", line).group(1))
    assert distance > 150 and "u_logic.g[" in line, line


def test_missing_input_fails(tmp_path):
    database, chains = build(tmp_path, "good")
    status, _, output, _ = check(tmp_path, database, tmp_path / "absent.chains")
    assert status != 0 and "cannot read" in output, output
    status, _, output, _ = check(tmp_path, tmp_path / "absent.odb", chains)
    assert status != 0 and "cannot read" in output, output
    chains.write_text("0 0 spare\n")
    status, _, output, _ = check(tmp_path, database, chains)
    assert status != 0 and "cannot parse" in output, output


TINY_DEF = """VERSION 5.8 ;
DESIGN hopacq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 200000 0 ) N ;
END PINS
END DESIGN
"""


def tables(tmp_path, clusters):
    (tmp_path / "tiny.def").write_text(TINY_DEF)
    out = tmp_path / "tables.rst"
    out.unlink(missing_ok=True)
    done = subprocess.run(["python3", str(ROOT / "scripts" / "integration_tables.py"), "--def", str(tmp_path / "tiny.def"),
                           "--spares", f"hopacq_corr={clusters}", "--run", "T", "--target", "integration-tables",
                           "--out", str(out)], capture_output=True, text=True)
    return done.returncode, out.read_text() if out.exists() else done.stderr


def test_cluster_table_reaches_integration_tables(tmp_path):
    status, _, output, clusters = check(tmp_path, *build(tmp_path, "good"))
    assert status == 0, output
    status, text = tables(tmp_path, clusters)
    assert status == 0, text
    assert "``hopacq_corr`` holds 52 spare cells and 20 tie cells in 4 clusters" in text
    assert re.search(r"^c03 +301\.2 +298\.1 +13 +13 +5 ", text, re.M), text
    clusters.write_text(clusters.read_text().replace(" 13 5 ", " 13 ", 1))
    status, text = tables(tmp_path, clusters)
    assert status != 0 and "cannot parse the cluster line" in text, text


def test_listed_miss_stays_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("spares.hopacq_corr.logic_to_cluster  listed for the test\n")
    status, verdicts, output, _ = check(tmp_path, *build(tmp_path, "far_cluster"), pending=pending)
    assert status == 0, output
    assert verdicts["logic to cluster"] == "OPEN", output


def test_listed_item_that_passes_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("spares.hopacq_corr.logic_to_cluster  listed for the test\n")
    status, verdicts, output, _ = check(tmp_path, *build(tmp_path, "good"), pending=pending)
    assert status != 0, output
    assert verdicts["logic to cluster"] == "FAIL", output
    assert "but listed as pending" in output
