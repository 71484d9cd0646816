#!/usr/bin/env python3
"""Prove by k-induction that the held-value assertions of the clock-gated stages hold in every
state reachable from reset."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESSES = ROOT / "tests" / "gate_proofs"
MODELS = ROOT / "tests" / "formal" / "models.sv"
TIME_LIMIT_S = 600


@dataclass
class Proof:
    assertion: str
    unit: str
    harness: str
    rtl: list
    # induction depth in steps of the global clock, two to a clock cycle
    depth: int
    # changes to the copy of a module: (module, old text, new text, times found)
    cuts: list = field(default_factory=list)


# corr_mag is proved in the partition, where its result chain moves only with result_move
PARTITION = json.loads((ROOT / "designs" / "hopacq_corr.json").read_text())
PARTITION_RTL = [Path(name).stem for name in PARTITION["files"] if Path(name).stem != "hopacq_pkg"]

# The solver gives no answer where the product has to equal the multiplier's copy in the next
# cycle. The product is cut into an input of the copy, which the harness holds while the operands
# hold, as any function of them does, so the proof covers the multiplier too.
PRODUCT_CUT = [
    ("fft_multiply", "  input  logic             scan_en,\n",
     "  input  logic             scan_en,\n  input  logic signed [31:0] product_cut,\n", 1),
    ("fft_multiply", "operand_a * operand_w", "product_cut", 2),
]

PROOFS = [
    Proof("held_taps_current", "smp_in", "smp_in_gates",
          ["reset_sync", "clock_gate", "sram_2p_256x32", "smp_in"], depth=12),
    Proof("held_size_current", "corr_mag", "hopacq_corr_gates", PARTITION_RTL, depth=12),
    Proof("held_magnitude_current", "corr_mag", "hopacq_corr_gates", PARTITION_RTL, depth=12),
    Proof("held_product_current", "fft_multiply", "fft_multiply_gates",
          ["reset_sync", "clock_gate", "fft_twiddle", "fft_multiply"], depth=12, cuts=PRODUCT_CUT),
    Proof("held_word_current", "hyp_sweep", "hyp_sweep_gates",
          ["reset_sync", "clock_gate", "sram_2p_256x32", "hyp_sweep"], depth=12),
    Proof("idle_signs_zero", "corr_ctrl", "corr_ctrl_gates",
          ["reset_sync", "clock_gate", "corr_ctrl"], depth=80),
]

ASSERTION = re.compile(
    r"^(?P<indent>[ \t]*)(?:(?P<label>\w+)\s*:\s*)?assert property \(@\(posedge (?P<clock>\w+)\)"
    r" disable iff \((?P<disable>[^()]*)\)\s*(?P<body>.*?)\);[ \t]*\n", re.S | re.M)


class ProofError(Exception):
    pass


def immediate(match):
    indent = match["indent"]
    body = " ".join(match["body"].split())
    condition = f"!({match['disable']})"
    if "|->" in body:
        antecedent, consequent = (part.strip() for part in body.split("|->"))
        condition += f" && ({antecedent})"
    else:
        consequent = body
    return (f"{indent}always_ff @(posedge {match['clock']}) begin\n"
            f"{indent}  if ({condition}) begin\n"
            f"{indent}    {match['label']} : assert ({consequent});\n"
            f"{indent}  end\n"
            f"{indent}end\n")


def formal_copy(source, target, cuts, out_dir):
    """Copy of one RTL file in which the target assertion is an immediate assertion that samples
    at the same clock edge and every other concurrent assertion is left out. The formal front end
    reads no implication in a concurrent assertion, and the others are checked by simulation."""
    found = 0

    def replace(match):
        nonlocal found
        if match["label"] != target:
            return ""
        found += 1
        return immediate(match)

    text = ASSERTION.sub(replace, source.read_text())
    if "assert property" in text:
        raise ProofError(f"{source.name}: an assertion of a form that the copy does not read")
    for old, new, count in cuts:
        if text.count(old) != count:
            raise ProofError(f"{source.name}: {old.strip()!r} is found {text.count(old)} times, not {count}")
        text = text.replace(old, new)
    path = out_dir / source.name
    path.write_text(text)
    return path, found


def sby_file(proof, sources):
    read = ["read_slang", "--top", proof.harness] + [str(path) for path in sources]
    lines = ["[options]", "mode prove", "multiclock on", f"depth {proof.depth}", "",
             "[engines]", "smtbmc yices", "",
             "[script]", " ".join(read),
             # The front end drops the gclk attribute, which would leave the harness's registers
             # on a constant clock and let the design's clock stop. They are put on the global
             # clock by hand, so that every step is a clock edge.
             f"formalff -clk2ff {proof.harness}/w:step %co1:+[CLK] {proof.harness}/t:$dff %i",
             f"setattr -unset replaced_by_gclk {proof.harness}/w:*",
             f"prep -top {proof.harness}", ""]
    return "\n".join(lines)


def run_proof(proof, out_dir, patch=None, time_limit=TIME_LIMIT_S):
    """Status of one proof, PASS, FAIL, UNPROVED, UNDECIDED or ERROR, and where to look. A patch,
    with paths relative to rtl/, is applied to the copies first."""
    out_dir = Path(out_dir).resolve() / proof.assertion
    copies_dir = out_dir / "rtl"
    copies_dir.mkdir(parents=True, exist_ok=True)
    for old in copies_dir.glob("*.sv"):
        old.unlink()

    sources = [ROOT / "rtl" / "hopacq_pkg.sv"]
    found = 0
    for module in proof.rtl:
        path = ROOT / "rtl" / f"{module}.sv"
        if not path.is_file():
            raise ProofError(f"{path} is missing")
        cuts = [cut[1:] for cut in proof.cuts if cut[0] == module]
        copy, count = formal_copy(path, proof.assertion, cuts, copies_dir)
        sources.append(copy)
        found += count
    if found != 1:
        raise ProofError(f"assertion {proof.assertion} found {found} times in the RTL of the proof")
    if patch:
        result = subprocess.run(["patch", "-s", "--no-backup-if-mismatch", "-p0", "-d", str(copies_dir),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode:
            raise ProofError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
    sources += [MODELS, HARNESSES / f"{proof.harness}.sv"]
    for path in sources[-2:]:
        if not path.is_file():
            raise ProofError(f"{path} is missing")

    config = out_dir / f"{proof.assertion}.sby"
    config.write_text(sby_file(proof, sources))
    log = out_dir / "sby.log"
    # the solvers run in sby's own process group, which a time-out ends as a whole
    try:
        with open(log, "w") as stream:
            process = subprocess.Popen(["sby", "-f", "-d", str(out_dir / "work"), str(config)],
                                       stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        return "ERROR", f"sby could not run: {error}"
    try:
        returncode = process.wait(timeout=time_limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "UNDECIDED", f"no answer within {time_limit} s, see {log}"
    done = [line for line in log.read_text().splitlines() if " DONE (" in line]
    if returncode == 0 and done and "DONE (PASS" in done[-1]:
        return "PASS", str(log)
    if returncode == 2 and done and "DONE (FAIL" in done[-1]:
        return "FAIL", f"a run from reset breaks it, see {out_dir / 'work' / 'engine_0'}"
    if returncode == 4 and done and "DONE (UNKNOWN" in done[-1]:
        return "UNPROVED", f"the induction step failed at depth {proof.depth}, see {log}"
    return "ERROR", f"exit code {returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gate-proofs")
    parser.add_argument("--patch", type=Path, help="patch for the RTL copies, paths relative to rtl/")
    parser.add_argument("--expect", choices=["PASS", "FAIL", "UNPROVED"], default="PASS",
                        help="status that every proof must reach")
    parser.add_argument("assertions", nargs="*", help="assertion names, all by default")
    args = parser.parse_args()

    known = {proof.assertion: proof for proof in PROOFS}
    unknown = [name for name in args.assertions if name not in known]
    if unknown:
        print(f"unknown assertion: {' '.join(unknown)}")
        return 2
    met = failed = 0
    for proof in PROOFS:
        if args.assertions and proof.assertion not in args.assertions:
            continue
        start = time.monotonic()
        try:
            status, detail = run_proof(proof, args.out, patch=args.patch)
        except ProofError as error:
            status, detail = "ERROR", str(error)
        seconds = time.monotonic() - start
        expected = "" if args.expect == "PASS" else f", {args.expect} expected"
        print(f"{proof.assertion:24s} {proof.unit:14s} {status:8s} {seconds:6.1f} s  depth {proof.depth}{expected}")
        if status == args.expect:
            met += 1
        else:
            print(f"    {detail}")
            failed += 1
    print(f"proofs: {met} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
