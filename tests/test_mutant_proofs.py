import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import mutant_proofs  # noqa: E402

PROOFS = {proof.name: proof for proof in mutant_proofs.PROOFS}


def status(tmp_path, name, **faults):
    result, detail = mutant_proofs.run_proof(PROOFS[name], tmp_path, **faults)
    assert result != "ERROR", detail
    return result


def test_every_survivor_has_a_harness():
    for proof in mutant_proofs.PROOFS:
        assert (mutant_proofs.FORMAL / f"{proof.name}.sv").is_file()


def test_reset_of_the_reported_parity_is_needed(tmp_path):
    assert status(tmp_path, "dwell_maxima", parameters={"PARITY": 0}) == "FAIL"


def test_result_strobes_before_the_first_load(tmp_path):
    replace = {"corr_ctrl": [("      result_active <= 1'b0;", "      result_active <= 1'b1;")]}
    assert status(tmp_path, "result_parity", replace=replace) == "FAIL"


def test_coefficient_ram_whose_output_changes_when_idle(tmp_path):
    assert status(tmp_path, "coef_read", defines=["RAM_OUTPUT_UNHELD"]) == "FAIL"


def test_bank_request_during_initialization(tmp_path):
    replace = {"regs_core": [("assign sync_mode = ctrl_in_reset || !core_ready;",
                              "assign sync_mode = ctrl_in_reset;")]}
    assert status(tmp_path, "bank_window", replace=replace) == "FAIL"


def test_magnitude_gate_a_cycle_early(tmp_path):
    # The base case must find the two magnitudes apart, since a failed induction step or a failed
    # supporting invariant alone would not show that the output changes.
    replace = {"corr_mag": [("    .enable    (magnitude_move),", "    .enable    (size_move),")]}
    result, log = mutant_proofs.run_proof(PROOFS["magnitude_move"], tmp_path, replace=replace)
    assert result == "FAIL", log
    harness = (mutant_proofs.FORMAL / "magnitude_move.sv").read_text().splitlines()
    claim = f"magnitude_move.sv:{harness.index('      assert (magnitude == magnitude_mutant);') + 1}."
    failed = [line for line in Path(log).read_text().splitlines() if "failed assertion" in line and " step " in line]
    assert any(claim in line for line in failed), log


def test_changed_text_must_be_found(tmp_path):
    replace = {"corr_ctrl": [("no such line", "")]}
    with pytest.raises(mutant_proofs.ProofError):
        mutant_proofs.run_proof(PROOFS["result_parity"], tmp_path, replace=replace)
