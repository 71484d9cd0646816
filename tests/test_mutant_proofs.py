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


def test_ranking_that_loads_every_cycle(tmp_path):
    replace = {"hyp_rank_mutant": [("    end else if (cand_valid) begin\n      list_used    <= next_used;",
                                    "    end else begin\n      list_used    <= next_used;")]}
    assert status(tmp_path, "rank_accept", replace=replace) == "FAIL"


def test_sweep_without_a_first_candidate(tmp_path):
    replace = {"hyp_sweep": [("cand_first  <= stage[4] & ~stage[5] & ~clear_mode;", "cand_first  <= 1'b0;")]}
    assert status(tmp_path, "rank_accept", replace=replace) == "UNPROVED"


def test_changed_text_must_be_found(tmp_path):
    replace = {"corr_ctrl": [("no such line", "")]}
    with pytest.raises(mutant_proofs.ProofError):
        mutant_proofs.run_proof(PROOFS["result_parity"], tmp_path, replace=replace)
