#!/usr/bin/env python3
"""Prove by k-induction that a unit's current RTL and a release's copy of it, run side by side from
one reset with the same inputs, give the same outputs in every cycle."""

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
HARNESSES = ROOT / "tests" / "miters"
MODELS = ROOT / "tests" / "formal" / "models.sv"
PACKAGE = "hopacq_pkg"
TIME_LIMIT_S = 600

# the reference copy's modules and packages take this prefix, so that both copies can be read at once
PREFIX = "base_"

# functional mode with the harness's clock and reset, every other input free
TIED = {"clk": "clk", "rst_n": "unit_rst_n", "scan_en": "1'b0", "scan_mode": "1'b0"}

# The memory macros of both copies are one black box: their pins are asserted equal and their
# read words are shared, which is sound only while the pins are equal.
MACRO = re.compile(r"RM_IHPSG13_\w+")
MACRO_WORDS = ["any_word"]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
MEMORIES = {"$mem", "$mem_v2"}

# z3 settles the equal sums of the two copies' butterflies in seconds by rewriting words, where
# yices takes minutes on chz_fft
ENGINE = "smtbmc z3"

# A table that the front end reads as a ROM would be state that the induction starts from any
# value, so it is made logic. The front end drives an undriven variable from x, and the solver
# takes each use of an x as a value of its own, so each x is given one free value per step, and an
# input or a shared word reads the same at every use.
PREPARE = "memory_map -rom-only; setundef -anyseq"


@dataclass
class Miter:
    name: str
    unit: str
    # folder of copies, where a module without a copy is read from rtl/, or a commit
    reference: str
    # harness in tests/miters, which includes the generated miter.svh
    top: str
    # modules of the unit below the package, read from rtl/ and from the reference
    files: list
    # induction depth in steps of the global clock, two to a clock cycle
    depth: int
    # instance name suffix and parameters, one pair of copies for each
    instances: dict = field(default_factory=lambda: {"": {}})
    # changes to both copies of a module: (module, old text, new text)
    cuts: list = field(default_factory=list)
    # undriven signals that a cut leaves in both copies, each assumed equal in both while the
    # signals that it stands for a function of are asserted equal
    shared: dict = field(default_factory=dict)


# Uncut, the induction gets no answer within the time limit, since a held product has to equal the
# multiplier's result for operands that it held a cycle earlier. The product is cut into an
# undriven signal that both copies read and the harness holds while the operands hold, as the
# multiplier does.
PRODUCT_CUT = [
    ("fft_multiply", "  logic signed [31:0]       product;\n",
     "  logic signed [31:0]       product;\n  logic signed [31:0]       product_cut;\n"),
    ("fft_multiply", "operand_a * operand_w", "product_cut"),
]

PRODUCT_SHARED = {"product_cut": ["operand_a", "operand_w"]}

FFT_LEVELS = {"_level0": {"LEVEL": 0, "WIDTH": 16}, "_level1": {"LEVEL": 1, "WIDTH": 18}}

MITERS = [
    Miter("smp_in", "smp_in", "rtl/base", "smp_in_miter",
          ["clock_gate", "sram_2p_256x32", "smp_in"], depth=8),
    Miter("fft_multiply", "fft_multiply", "rtl/base", "fft_multiply_miter",
          ["clock_gate", "fft_twiddle", "fft_multiply"], depth=8,
          instances=FFT_LEVELS, cuts=PRODUCT_CUT, shared=PRODUCT_SHARED),
    Miter("chz_fft", "chz_fft", "rtl/base", "chz_fft_miter",
          ["clock_gate", "fft_twiddle", "fft_butterfly1", "fft_butterfly2", "fft_multiply", "chz_fft"],
          depth=8, cuts=PRODUCT_CUT, shared=PRODUCT_SHARED),
    Miter("corr_ctrl", "corr_ctrl", "rtl/base", "corr_ctrl_miter",
          ["clock_gate", "corr_ctrl"], depth=8),
]


class ProofError(Exception):
    pass


def reference_source(reference, module, unit):
    """Text of a module in the reference, and where it was read. A folder may leave out a module
    that is unchanged since its release, but never the unit itself."""
    folder = ROOT / reference
    if folder.is_dir():
        path = folder / f"{module}.sv"
        if not path.is_file() and module == unit:
            raise ProofError(f"{reference} holds no copy of {unit}")
        if not path.is_file():
            path = ROOT / "rtl" / f"{module}.sv"
        return path.read_text(), str(path.relative_to(ROOT))
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{reference}:rtl/{module}.sv"],
                            capture_output=True, text=True)
    if result.returncode:
        raise ProofError(f"reference {reference} has no rtl/{module}.sv: {result.stderr.strip()}")
    return result.stdout, f"{reference}:rtl/{module}.sv"


def apply_cuts(text, module, cuts, copy):
    for target, old, new in cuts:
        if target != module:
            continue
        if old not in text:
            raise ProofError(f"{copy} {module}: {old.strip()!r} is not found")
        text = text.replace(old, new)
    return text


def write_copies(miter, out_dir):
    """Copies of the current RTL and of the reference, the latter with every module and package
    renamed. Returns both file lists and a record of the sources."""
    modules = [PACKAGE] + miter.files
    current, reference, record = [], [], []
    for name in ("current", "reference"):
        folder = out_dir / name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.sv"):
            old.unlink()

    texts = {}
    for module in modules:
        path = ROOT / "rtl" / f"{module}.sv"
        if not path.is_file():
            raise ProofError(f"{path} is missing")
        copy = out_dir / "current" / path.name
        copy.write_text(apply_cuts(path.read_text(), module, miter.cuts, "current"))
        current.append(copy)
        text, source = reference_source(miter.reference, module, miter.unit)
        texts[module] = apply_cuts(text, module, miter.cuts, "reference")
        record.append(f"{module:16s} rtl/{module}.sv  {source}")

    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for module, text in texts.items():
        copy = out_dir / "reference" / f"{module}.sv"
        copy.write_text(pattern.sub(lambda match: PREFIX + match[1], text))
        reference.append(copy)
    return current, reference, record


def yosys_json(read, out_path):
    out_path = Path(out_path)
    log = out_path.with_suffix(".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", f"{read}; write_json {out_path}"],
                                capture_output=True, text=True, cwd=ROOT)
    except OSError as error:
        raise ProofError(f"yosys could not run: {error}")
    if result.returncode:
        errors = [line.strip() for line in log.read_text().splitlines() if "error" in line.lower()]
        raise ProofError(f"yosys failed, see {log}: " + " | ".join(errors[:4]))
    return json.loads(out_path.read_text())


def slang(top, files, parameters=None, includes=None):
    words = ["read_slang", "--top", top]
    words += [f"-G {key}={value}" for key, value in (parameters or {}).items()]
    if includes:
        words += ["-I", str(includes)]
    return " ".join(words + [str(path) for path in files])


def unit_ports(top, files, parameters, out_path):
    design = yosys_json(slang(top, files + [MODELS], parameters), out_path)
    tops = [module for module in design["modules"].values() if module["attributes"].get("top")]
    if len(tops) != 1:
        raise ProofError(f"{top}: {len(tops)} top modules after elaboration")
    return {name: (port["direction"], len(port["bits"])) for name, port in tops[0]["ports"].items()}


def connection(port, suffix):
    return TIED.get(port, f"{port}{suffix}")


def instance_text(module, name, parameters, ports, suffix):
    lines = [f"  {module}"]
    if parameters:
        values = ",\n".join(f"    .{key} ({value})" for key, value in parameters.items())
        lines[0] += f" #(\n{values}\n  )"
    lines[0] += f" {name} ("
    width = max(len(port) for port in ports)
    pins = []
    for port, (direction, _) in ports.items():
        signal_name = connection(port, suffix) if direction == "input" else ""
        pins.append(f"    .{port:{width}s} ({signal_name})")
    lines.append(",\n".join(pins))
    lines.append("  );")
    return "\n".join(lines)


def check_block(kind, pairs):
    body = "\n".join(f"    {kind} ({left} == {right});" for left, right in pairs)
    return f"  always_comb begin\n{body}\n  end\n"


def miter_text(miter, ports, found=None):
    """Both copies of every instance with their inputs joined, and the checks: outputs and
    memory macro pins equal, the macros' read words shared, and each register equal to its
    counterpart."""
    parts = []
    declared = set()
    free = []
    for suffix in miter.instances:
        for copy in ("current", "reference"):
            for port, (direction, width) in ports[suffix][copy].items():
                signal_name = connection(port, suffix)
                if direction == "input" and port not in TIED and signal_name not in declared:
                    declared.add(signal_name)
                    free.append(f"  logic [{width - 1}:0] {signal_name};" if width > 1 else f"  logic {signal_name};")
    parts.append("  // inputs, left undriven and so free in every step\n" + "\n".join(free) + "\n")

    for suffix, parameters in miter.instances.items():
        parts.append("  // current RTL\n" + instance_text(miter.unit, f"u_current{suffix}", parameters,
                                                        ports[suffix]["current"], suffix) + "\n")
        parts.append("  // reference RTL\n" + instance_text(PREFIX + miter.unit, f"u_base{suffix}", parameters,
                                                          ports[suffix]["reference"], suffix) + "\n")
        outputs = [port for port, (direction, _) in ports[suffix]["current"].items()
                   if direction == "output" and ports[suffix]["reference"].get(port, ("",))[0] == "output"]
        parts.append("  // outputs\n" + check_block(
            "assert", [(f"u_current{suffix}.{port}", f"u_base{suffix}.{port}") for port in outputs]))

    found = found or {}
    if found.get("macro_pins"):
        parts.append("  // memory macro pins\n" + check_block("assert", found["macro_pins"]))
    if found.get("operands"):
        parts.append("  // operands of the shared words\n" + check_block("assert", found["operands"]))
    if found.get("shared"):
        parts.append("  // shared words\n" + check_block("assume", found["shared"]))
    if found.get("equal"):
        parts.append("  // registers\n" + check_block("assert", found["equal"]))
    return "\n".join(parts)


def instance_prefixes(miter):
    return [(f"u_current{suffix}.", f"u_base{suffix}.") for suffix in miter.instances]


def driven_bits(module):
    """Bits that a cell drives. The front end drives an undriven variable from x, which is free in
    every step, so such a buffer is not counted."""
    bits = set()
    for cell in module["cells"].values():
        inputs = [bit for port, direction in cell.get("port_directions", {}).items() if direction == "input"
                  for bit in cell["connections"][port]]
        if inputs and all(bit == "x" for bit in inputs):
            continue
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                bits.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    return bits


def source_file(cell):
    source = cell["attributes"].get("src", "").split("|")[0].rsplit(":", 1)[0]
    return (ROOT / source).resolve() if source else None


def boundary(miter, design):
    """Memory macro pins and shared words of both copies, by hierarchical name."""
    module = design["modules"][miter.top]
    netnames = module["netnames"]
    driven = driven_bits(module)
    words = set(MACRO_WORDS) | set(miter.shared)
    found = {"macro_pins": [], "shared": [], "operands": []}
    for current_prefix, base_prefix in instance_prefixes(miter):
        for name in sorted(netnames):
            counterpart = base_prefix + name[len(current_prefix):]
            if not name.startswith(current_prefix) or counterpart not in netnames:
                continue
            if name.rsplit(".", 1)[-1] in words and not driven & set(netnames[name]["bits"]) \
                    and not driven & set(netnames[counterpart]["bits"]):
                found["shared"].append((name, counterpart))
                scope, leaf = name.rsplit(".", 1)
                base_scope = counterpart.rsplit(".", 1)[0]
                found["operands"] += [(f"{scope}.{signal_name}", f"{base_scope}.{signal_name}")
                                      for signal_name in miter.shared.get(leaf, [])]
        found["macro_pins"] += macro_pins(netnames, current_prefix, base_prefix)
    return found


def registers(miter, design):
    """Registers of both copies that reach a check, by hierarchical name. The clock gate cells and
    the memory macros come from the models, and their state is not the unit's."""
    module = design["modules"][miter.top]
    bit_names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                bit_names.setdefault(bit, name)
    models = MODELS.resolve()

    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOPS | MEMORIES or source_file(cell) == models:
            continue
        if name.startswith("$driver$"):
            register = name[len("$driver$"):]
        elif cell["type"] in MEMORIES:
            register = cell["parameters"].get("MEMID", name).lstrip("\\")
        else:
            bits = cell["connections"].get("Q", [])
            register = bit_names.get(bits[0]) if bits else None
            if register is None:
                continue
        flops[register] = cell["type"]

    found = {"equal": [], "current_only": [], "reference_only": [], "memories": []}
    for current_prefix, base_prefix in instance_prefixes(miter):
        current = {name[len(current_prefix):] for name in flops if name.startswith(current_prefix)}
        base = {name[len(base_prefix):] for name in flops if name.startswith(base_prefix)}
        for name in sorted(current & base):
            if flops[current_prefix + name] in MEMORIES:
                found["memories"].append(current_prefix + name)
            else:
                found["equal"].append((current_prefix + name, base_prefix + name))
        found["current_only"] += [current_prefix + name for name in sorted(current - base)]
        found["reference_only"] += [base_prefix + name for name in sorted(base - current)]
    return found


def macro_pins(netnames, current_prefix, base_prefix):
    """Functional input pins of every memory macro in the current copy, each with its counterpart
    in the reference. The front end flattens the design, so a macro is known by its pin names."""
    macros = []
    for match in re.finditer(r"^module (\w+)\s*\((.*?)\);", MODELS.read_text(), re.S | re.M):
        if MACRO.fullmatch(match[1]):
            pins = re.findall(r"input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", match[2])
            macros.append([pin for pin in pins if "BIST" not in pin])
    macros.sort(key=len, reverse=True)

    scopes = {}
    for name in netnames:
        if name.startswith(current_prefix) and "." in name:
            scope, leaf = name.rsplit(".", 1)
            scopes.setdefault(scope, set()).add(leaf)
    pairs = []
    for scope, leaves in sorted(scopes.items()):
        for pins in macros:
            if set(pins) <= leaves:
                base_scope = base_prefix + scope[len(current_prefix):]
                pairs += [(f"{scope}.{pin}", f"{base_scope}.{pin}") for pin in pins
                          if f"{base_scope}.{pin}" in netnames]
                break
    return pairs


def copies_checks(miter):
    """Selection of the copies' own checks, which are left out so that only the harness's and the
    generated miter.svh's are proved."""
    return f"t:$check a:src=*/{miter.top}.sv:* %d a:src=*/miter.svh:* %d"


def sby_file(miter, sources, out_dir, depth):
    read = slang(miter.top, sources, includes=out_dir)
    lines = ["[options]", "mode prove", "multiclock on", f"depth {depth}", "",
             "[engines]", ENGINE, "",
             "[script]", read,
             PREPARE,
             f"chformal -remove {copies_checks(miter)}",
             # The front end drops the gclk attribute, which would leave the harness's registers
             # on a constant clock and let the design's clock stop. They are put on the global
             # clock by hand, so that every step is a clock edge.
             f"formalff -clk2ff {miter.top}/w:step %co1:+[CLK] {miter.top}/t:$dff %i",
             f"setattr -unset replaced_by_gclk {miter.top}/w:*",
             f"prep -top {miter.top}", ""]
    return "\n".join(lines)


def build(miter, out_dir, patch=None):
    """Writes the copies, the generated miter.svh and the sby file, and returns the sby file."""
    current, reference, record = write_copies(miter, out_dir)
    if patch:
        result = subprocess.run(["patch", "-s", "--no-backup-if-mismatch", "-p0", "-d", str(out_dir / "current"),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode:
            raise ProofError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        record.append(f"patch {patch} on the current copies")

    ports = {}
    for suffix, parameters in miter.instances.items():
        ports[suffix] = {
            "current": unit_ports(miter.unit, current, parameters, out_dir / f"ports_current{suffix}.json"),
            "reference": unit_ports(PREFIX + miter.unit, reference, parameters,
                                    out_dir / f"ports_reference{suffix}.json"),
        }

    harness = HARNESSES / f"{miter.top}.sv"
    if not harness.is_file():
        raise ProofError(f"{harness} is missing")
    # the harness's reset pipeline is the current one, unless the unit holds it already
    extra = [] if "reset_sync" in miter.files else [ROOT / "rtl" / "reset_sync.sv"]
    sources = current + reference + extra + [MODELS, harness]

    # The macro pins and shared words are found as read, since the models read no address and
    # a shared word is still undriven. The registers are found as the proof sees them, once the
    # copies' own checks are gone, so that a register that only feeds one of them is left out.
    include = out_dir / "miter.svh"
    include.write_text(miter_text(miter, ports))
    read = slang(miter.top, sources, includes=out_dir)
    found = boundary(miter, yosys_json(read, out_dir / "boundary.json"))
    include.write_text(miter_text(miter, ports, found))
    design = yosys_json(f"{read}; {PREPARE}; chformal -remove {copies_checks(miter)}; opt_clean",
                        out_dir / "registers.json")
    found.update(registers(miter, design))
    include.write_text(miter_text(miter, ports, found))

    report = ["sources, current and reference:"] + [f"  {line}" for line in record]
    report.append("registers equal to their counterpart:")
    report += [f"  {left}" for left, _ in found["equal"]]
    for key, title in (("current_only", "registers of the current copy only"),
                       ("reference_only", "registers of the reference only"),
                       ("memories", "memories, not compared")):
        report.append(f"{title}:")
        report += [f"  {name}" for name in found[key]] or ["  none"]
    report.append("memory macro pins asserted equal: %d" % len(found["macro_pins"]))
    report.append("shared words:")
    report += [f"  {left}" for left, _ in found["shared"]] or ["  none"]
    (out_dir / "registers.txt").write_text("\n".join(report) + "\n")

    config = out_dir / f"{miter.name}.sby"
    config.write_text(sby_file(miter, sources, out_dir, miter.depth))
    return config, found


def failed_check(log, out_dir, miter):
    """Text of the first check that a trace broke."""
    match = re.search(r"failed assertion \S+ at \S*?([\w.]+):(\d+)\.", log.read_text())
    if not match:
        return "a check"
    files = {"miter.svh": out_dir / "miter.svh", f"{miter.top}.sv": HARNESSES / f"{miter.top}.sv"}
    path = files.get(match[1])
    if path is None:
        return f"{match[1]} line {match[2]}"
    return " ".join(path.read_text().splitlines()[int(match[2]) - 1].split()).rstrip(";")


def run_miter(miter, out_dir, patch=None, time_limit=TIME_LIMIT_S):
    """Status of one miter, PASS, FAIL, UNPROVED, UNDECIDED or ERROR, and where to look."""
    out_dir = Path(out_dir).resolve() / miter.name
    out_dir.mkdir(parents=True, exist_ok=True)
    config, _ = build(miter, out_dir, patch)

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
        return "FAIL", f"a run from reset breaks {failed_check(log, out_dir, miter)}, see {out_dir / 'work' / 'engine_0'}"
    if returncode == 4 and done and "DONE (UNKNOWN" in done[-1]:
        return "UNPROVED", f"the induction step failed at depth {miter.depth}, see {log}"
    return "ERROR", f"exit code {returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "miters")
    parser.add_argument("--reference", help="folder or commit that replaces every listed reference")
    parser.add_argument("--patch", type=Path, help="patch for the current copies, paths relative to rtl/")
    parser.add_argument("--expect", choices=["PASS", "FAIL", "UNPROVED"], default="PASS",
                        help="status that every miter must reach")
    parser.add_argument("--depth", type=int, help="induction depth for every miter run")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT_S, help="seconds for each proof")
    parser.add_argument("miters", nargs="*", help="miter names, all by default")
    args = parser.parse_args()

    known = {miter.name: miter for miter in MITERS}
    unknown = [name for name in args.miters if name not in known]
    if unknown:
        print(f"unknown miter: {' '.join(unknown)}")
        return 2
    met = failed = 0
    for miter in MITERS:
        if args.miters and miter.name not in args.miters:
            continue
        if args.reference:
            miter.reference = args.reference
        if args.depth:
            miter.depth = args.depth
        start = time.monotonic()
        try:
            status, detail = run_miter(miter, args.out, patch=args.patch, time_limit=args.time_limit)
        except ProofError as error:
            status, detail = "ERROR", str(error)
        seconds = time.monotonic() - start
        expected = "" if args.expect == "PASS" else f", {args.expect} expected"
        print(f"{miter.name:14s} {miter.reference:10s} {status:9s} {seconds:6.1f} s  depth {miter.depth}{expected}",
              flush=True)
        if status != "PASS":
            print(f"    {detail}")
        if status == args.expect:
            met += 1
        else:
            failed += 1
    print(f"miters: {met} met, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
