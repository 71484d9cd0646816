#!/usr/bin/env python3
"""Prove that the surviving mutants of the sign-off mutant check change no output."""

import argparse
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
TIME_LIMIT_S = 900


@dataclass
class Proof:
    name: str
    mutant: str
    rtl: list
    multiclock: bool = False
    # PDR, or k-induction to this depth where the harness gives the invariants
    depth: int = 0
    parameters: dict = field(default_factory=dict)
    # module copies with a change: (source, new module name, [(old, new), ...])
    copies: list = field(default_factory=list)


MAGNITUDE_MUTANT = [
    ("module corr_mag", "module corr_mag_mutant"),
    ("    .enable    (magnitude_move),", "    .enable    (1'b1),"),
]

PROOFS = [
    Proof("dwell_maxima", "corr_dwell: g_parity[1].g_chan[9].value never reset",
          ["reset_sync", "clock_gate", "corr_ctrl", "sram_1p_256x16", "corr_dwell"], multiclock=True,
          parameters={"PARITY": 1, "CHANNEL": 9}),
    Proof("result_parity", "corr_ctrl: result_parity never reset",
          ["reset_sync", "clock_gate", "corr_ctrl"], multiclock=True),
    Proof("coef_read", "sram_1p_256x32 in chz_pfb: read_q stuck at 1",
          ["reset_sync", "clock_gate", "regs_core", "sram_1p_256x32", "sram_2p_256x32", "chz_pfb"], multiclock=True),
    Proof("bank_window", "hyp_sweep: init_active stuck at 0 in window_grant",
          ["reset_sync", "clock_gate", "regs_core", "sram_2p_256x32", "hyp_sweep"], multiclock=True),
    Proof("magnitude_move", "corr_mag: magnitude_move stuck at 1 at the magnitude gate",
          ["reset_sync", "clock_gate", "corr_mag"], multiclock=True, depth=8,
          copies=[("corr_mag", "corr_mag_mutant", MAGNITUDE_MUTANT)]),
]


class ProofError(Exception):
    pass


def changed_copy(source, replacements, out_dir, name):
    text = source.read_text()
    for old, new in replacements:
        if text.count(old) != 1:
            raise ProofError(f"{source.name}: the text to change is found {text.count(old)} times: {old.strip()[:60]!r}")
        text = text.replace(old, new)
    path = out_dir / f"{name}.sv"
    path.write_text(text)
    return path


def sby_file(proof, sources, defines, parameters):
    read = ["read_slang", "--top", proof.name]
    read += [f"-G {key}={value}" for key, value in {**proof.parameters, **parameters}.items()]
    read += [f"-D {define}" for define in defines]
    read += [str(path) for path in sources]
    lines = ["[options]", "mode prove"]
    if proof.multiclock:
        lines.append("multiclock on")
    if proof.depth:
        lines.append(f"depth {proof.depth}")
    engine = "smtbmc yices" if proof.depth else "abc pdr"
    lines += ["", "[engines]", engine, "", "[script]", " ".join(read),
              # the RTL's own assertions are checked by the bench, and only the harness's are proved
              "chformal -remove t:$check a:src=*/tests/formal/* %d",
              f"prep -top {proof.name}", ""]
    return "\n".join(lines)


def run_proof(proof, out_dir, replace=None, defines=(), parameters=None, time_limit=TIME_LIMIT_S):
    """Status of one proof, PASS, FAIL, UNPROVED or ERROR, and where to look. The tests that feed a
    proof a faulty design name an RTL module to change in replace, or give defines and
    parameters of the harness."""
    out_dir = Path(out_dir).resolve() / proof.name
    out_dir.mkdir(parents=True, exist_ok=True)
    copies_dir = out_dir / "rtl"
    copies_dir.mkdir(exist_ok=True)
    sources = [ROOT / "rtl" / "hopacq_pkg.sv"]
    for module in proof.rtl:
        path = ROOT / "rtl" / f"{module}.sv"
        if replace and module in replace:
            path = changed_copy(path, replace[module], copies_dir, module)
        sources.append(path)
    for module, name, replacements in proof.copies:
        replacements = replacements + (replace or {}).get(name, [])
        sources.append(changed_copy(ROOT / "rtl" / f"{module}.sv", replacements, copies_dir, name))
    sources += [FORMAL / "models.sv", FORMAL / f"{proof.name}.sv"]
    for path in sources:
        if not path.is_file():
            raise ProofError(f"{path} is missing")

    config = out_dir / f"{proof.name}.sby"
    config.write_text(sby_file(proof, sources, defines, parameters or {}))
    log = out_dir / "sby.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sby", "-f", "-d", str(out_dir / "work"), str(config)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "ERROR", f"no answer within {time_limit} s, see {log}"
    except OSError as error:
        return "ERROR", f"sby could not run: {error}"
    done = [line for line in log.read_text().splitlines() if " DONE (" in line]
    if result.returncode == 0 and done and "DONE (PASS" in done[-1]:
        return "PASS", str(log)
    if result.returncode == 2 and done and "DONE (FAIL" in done[-1]:
        return "FAIL", str(log)
    if result.returncode == 4 and done and "DONE (UNKNOWN" in done[-1]:
        return "UNPROVED", f"the induction step failed, see {log}"
    return "ERROR", f"exit code {result.returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("proofs", nargs="*", help="proof names, all by default")
    args = parser.parse_args()

    known = {proof.name: proof for proof in PROOFS}
    unknown = [name for name in args.proofs if name not in known]
    if unknown:
        print(f"unknown proof: {' '.join(unknown)}")
        return 2
    failed = 0
    for proof in PROOFS:
        if args.proofs and proof.name not in args.proofs:
            continue
        start = time.monotonic()
        try:
            status, detail = run_proof(proof, args.out)
        except ProofError as error:
            status, detail = "ERROR", str(error)
        seconds = time.monotonic() - start
        print(f"{proof.name:14s} {status:8s} {seconds:5.0f} s  {proof.mutant}", flush=True)
        if status != "PASS":
            print(f"    {detail}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
