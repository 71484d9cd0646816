import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "rc_fit.py"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CAPACITANCE = {"Metal2": 1.55e-4, "Metal3": 1.65e-4, "Metal4": 1.70e-4, "Metal5": 1.90e-4}


def write_layer_rc(path, values):
    path.write_text("".join(f"set_layer_rc -layer {layer} -resistance 4.4e-04 -capacitance {value:.5e}\n"
                            for layer, value in values.items()))


def write_level(folder, name, seed, nets=400):
    rng = random.Random(seed)
    lengths = [f"tool net total_wl #pins #vias {' '.join(layer + '_wl' for layer in LAYERS)}"]
    spef = ["*SPEF \"ieee 1481-1999\"", f"*DESIGN \"{name}\"", "*C_UNIT 1 PF", "", "*NAME_MAP"]
    spef += [f"*{number} n\\[{number}\\]" for number in range(1, nets + 1)]
    for number in range(1, nets + 1):
        row = {layer: 0.0 for layer in LAYERS}
        for layer in rng.sample(sorted(CAPACITANCE), rng.randint(1, 4)):
            row[layer] = round(rng.uniform(2.0, 300.0), 2)
        capacitance = sum(row[layer] * value for layer, value in CAPACITANCE.items()) * rng.gauss(1.0, 0.02)
        lengths.append(f"drt: n\\[{number}\\] {sum(row.values()):.2f} 3 6 " + " ".join(f"{row[layer]:g}" for layer in LAYERS))
        spef += [f"*D_NET *{number} {capacitance:.6g}", "*CONN", "*CAP", f"1 *{number}:1 {capacitance:.6g}", "*END", ""]
    (folder / f"{name}.lengths").write_text("\n".join(lengths) + "\n")
    (folder / f"{name}.spef").write_text("\n".join(spef) + "\n")
    return folder / f"{name}.lengths", folder / f"{name}.spef"


def run(tmp_path, layer_rc, levels, pending=None):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending or "")
    command = [sys.executable, str(SCRIPT), "--layer-rc", str(layer_rc), "--pending", str(pending_file)]
    for name, (lengths, spef) in levels.items():
        command += ["--level", name, str(lengths), str(spef)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def setup(tmp_path):
    layer_rc = tmp_path / "layer_rc.tcl"
    write_layer_rc(layer_rc, CAPACITANCE)
    levels = {"part": write_level(tmp_path, "part", 1), "top": write_level(tmp_path, "top", 2)}
    return layer_rc, levels


def test_matching_values_pass(tmp_path):
    layer_rc, levels = setup(tmp_path)
    status, output = run(tmp_path, layer_rc, levels)
    assert status == 0, output
    assert output.count("PASS") == 8


def test_one_layer_raised_ten_percent_fails(tmp_path):
    layer_rc, levels = setup(tmp_path)
    raised = dict(CAPACITANCE, Metal3=CAPACITANCE["Metal3"] * 1.10)
    write_layer_rc(layer_rc, raised)
    status, output = run(tmp_path, layer_rc, levels)
    assert status != 0
    assert "FAIL part Metal3" in output and "FAIL top Metal3" in output
    assert "FAIL part Metal2" not in output


def test_pending_miss_stays_open_and_stale_entry_fails(tmp_path):
    layer_rc, levels = setup(tmp_path)
    write_layer_rc(layer_rc, dict(CAPACITANCE, Metal3=CAPACITANCE["Metal3"] * 1.10))
    listed = "rc_correlation.part.Metal3  miss\nrc_correlation.top.Metal3  miss\n"
    status, output = run(tmp_path, layer_rc, levels, listed)
    assert status == 0, output
    assert "OPEN part Metal3" in output
    write_layer_rc(layer_rc, CAPACITANCE)
    status, output = run(tmp_path, layer_rc, levels, listed)
    assert status != 0
    assert "listed as pending" in output


def test_layer_without_value_fails(tmp_path):
    layer_rc, levels = setup(tmp_path)
    write_layer_rc(layer_rc, {layer: value for layer, value in CAPACITANCE.items() if layer != "Metal5"})
    status, output = run(tmp_path, layer_rc, levels)
    assert status != 0
    assert "no capacitance for Metal5" in output


def test_unreadable_inputs_fail(tmp_path):
    layer_rc, levels = setup(tmp_path)
    lengths, spef = levels["part"]

    spef.write_text("".join(line for line in spef.read_text().splitlines(True) if not line.startswith("*D_NET")))
    status, output = run(tmp_path, layer_rc, levels)
    assert status != 0 and "no *D_NET" in output

    levels["part"] = write_level(tmp_path, "part", 1)
    lines = lengths.read_text().splitlines(True)
    lengths.write_text("".join(lines[:len(lines) // 2]))
    status, output = run(tmp_path, layer_rc, levels)
    assert status != 0 and "do not come from one database" in output

    lengths.unlink()
    status, output = run(tmp_path, layer_rc, levels)
    assert status != 0 and "cannot read" in output
