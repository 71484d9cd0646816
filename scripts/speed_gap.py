#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

CHECKS = {"max": "setup", "min": "hold"}
STAGES = ("groute", "final")
CONTROL_CLOCK = "clk_ctrl"
WORST_TOLERANCE_NS = 0.001
DETAIL_FIELDS = 16

# one-cycle loops: the unit that holds the loop, and its registers (or its SRAM's inputs) that
# the path ends at
LOOPS = [
    ("ranked-list merge", ("hyp_rank",), r"list_\w+"),
    ("lane accumulators", ("corr_lane",), r"sum_re|sum_im|phase"),
    ("dwell read-modify-write", ("corr_dwell",), r"total|sram"),
    ("FFT feedback", ("fft_butterfly1", "fft_butterfly2"), r"line"),
]
CLASS_ORDER = [name for name, _, _ in LOOPS] + [
    "SRAM read", "SRAM address and write", "clock gate enable", "partition ports", "block ports",
    "control clock", "logic depth"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not finite")
    return value


def optional(text, where):
    return None if text == "-" else number(text, where)


# timing run

def read_run(path, expected):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing, so that timing run stopped or never ran (see its log)")
    run = {"endpoints": {"max": {}, "min": {}}, "worst": {}, "min_period": []}
    ended = False
    header = None
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise InputError(f"{where}: a line after the end line")
            if count == 1:
                if fields[0] != "run" or len(fields) != 6:
                    raise InputError(f"{where}: no run line first")
                header = fields[1:]
                if header[:4] != list(expected[:4]) or abs(number(header[4], where) - expected[4]) > 1e-9:
                    raise InputError(f"{where}: run of {' '.join(header)}, expected {' '.join(map(str, expected))}")
                continue
            kind = fields[0]
            if fields == ["end"]:
                ended = True
            elif kind == "endpoint" and len(fields) in (7, DETAIL_FIELDS):
                read_endpoint(fields, where, run)
            elif kind == "worst" and len(fields) == 3 and fields[1] in CHECKS:
                run["worst"][fields[1]] = number(fields[2], where)
            elif kind == "min_period" and len(fields) == 5:
                run["min_period"].append((fields[1], number(fields[3], where), number(fields[4], where)))
            else:
                raise InputError(f"{where}: unparsed line")
    if header is None:
        raise InputError(f"{path}: empty")
    if not ended:
        raise InputError(f"{path}: no end line, so the run stopped early or the file was cut short")
    for side in CHECKS:
        if not run["endpoints"][side]:
            raise InputError(f"{path}: no {CHECKS[side]} endpoint")
        if side not in run["worst"]:
            raise InputError(f"{path}: no worst {CHECKS[side]} slack")
        lowest = min(record["slack"] for record in run["endpoints"][side].values())
        if abs(lowest - run["worst"][side]) > 1e-4:
            raise InputError(f"{path}: worst {CHECKS[side]} slack {run['worst'][side]:.6f} ns is not that of "
                             f"its endpoints, {lowest:.6f} ns")
    return run


def read_endpoint(fields, where, run):
    side, role, port, slack_text, pin, start = fields[1:7]
    if side not in CHECKS or port not in ("0", "1"):
        raise InputError(f"{where}: unparsed line")
    record = {"side": side, "role": role, "port": port == "1", "slack": number(slack_text, where),
              "endpoint": pin, "startpoint": start}
    if len(fields) == DETAIL_FIELDS:
        launch_clock, capture_clock, start_cell, end_cell, depth = fields[7:12]
        if not depth.isdigit():
            raise InputError(f"{where}: logic depth {depth!r} is no count")
        record.update(launch_clock=launch_clock, capture_clock=capture_clock, start_cell=start_cell,
                      end_cell=end_cell, depth=int(depth), cell_ns=number(fields[12], where),
                      wire_ns=number(fields[13], where), launch_ns=optional(fields[14], where),
                      capture_ns=optional(fields[15], where))
    elif record["slack"] < 0:
        raise InputError(f"{where}: a failing endpoint without its path")
    # an endpoint in more than one path group keeps its worst path
    known = run["endpoints"][side].get(pin)
    if known is None or record["slack"] < known["slack"]:
        run["endpoints"][side][pin] = record


# sign-off's report

def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(report, dict) or not report.get("verdict"):
        raise InputError(f"{path}: no verdict, so that sign-off run has not finished")
    if not isinstance(report.get("figures"), dict):
        raise InputError(f"{path}: no figures")
    return report


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off records its inputs relative to the tree it ran in, so a file is found by its folder
# and name.
def check_input(report, report_path, path):
    tail = "/".join(os.path.normpath(path).split(os.sep)[-2:])
    inputs = report.get("inputs") or {}
    keys = [key for key in inputs if key == path or key.endswith("/" + tail) or key == tail]
    if len(keys) != 1:
        raise InputError(f"{report_path} does not list {tail} among its inputs")
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if file_hash(path) != inputs[keys[0]]:
        raise InputError(f"sign-off ({report_path}) read another {keys[0]} than {path}")


# RTL units

def read_units(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if not modules:
        raise InputError("no module in the RTL given")
    children = {}
    for module, body in modules.items():
        found = {}
        pattern = r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?(u_\w+)\s*\("
        for match in re.finditer(pattern, body):
            found[match.group(2)] = match.group(1)
        children[module] = found
    return children


# instance name to the chain of (instance path, module) down from the level, and the rest
def resolve(children, level, instance):
    chain = []
    module = level
    parts = instance.split(".") if instance else []
    used = 0
    for index, part in enumerate(parts):
        child = children.get(module, {}).get(part)
        if child is not None and child in children:
            module = child
            chain.append((".".join(parts[:index + 1]), module))
            used = index + 1
        elif not re.fullmatch(r"g_\w+\[\d+\]", part):
            break
    return chain, ".".join(parts[used:])


def bank(rest):
    name = rest.split(".")[-1] if rest else ""
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def split_pin(pin):
    instance, _, port = pin.rpartition("/")
    return instance, port


def is_sram(cell):
    return cell.startswith("RM_IHPSG13")


def loop_of(chain, rest, end_cell):
    end = "sram" if is_sram(end_cell) else bank(rest)
    modules = {module for _, module in chain}
    for name, units, registers in LOOPS:
        if modules & set(units) and re.fullmatch(registers, end):
            return name
    return None


def classify(children, level, blocks, record):
    end_instance, end_port = split_pin(record["endpoint"])
    chain, rest = resolve(children, level, end_instance)
    unit = "/".join(module for _, module in chain) or level
    loop = loop_of(chain, rest, record["end_cell"])
    if loop:
        return loop, unit
    if is_sram(record["start_cell"]):
        return "SRAM read", unit
    if is_sram(record["end_cell"]):
        return "SRAM address and write", unit
    if re.match(r"sg13g2_s?lgcp", record["end_cell"]) and end_port != "CLK":
        return "clock gate enable", unit
    if record["start_cell"] in blocks or record["end_cell"] in blocks:
        return "partition ports", "-"
    if record["start_cell"] == "port" or record["port"]:
        return ("block ports" if blocks else "partition ports"), "-"
    if CONTROL_CLOCK in (record["launch_clock"], record["capture_clock"]):
        return "control clock", unit
    return "logic depth", unit


def skew(record):
    if record["launch_ns"] is None or record["capture_ns"] is None:
        return None
    return record["capture_ns"] - record["launch_ns"]


# tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def ns(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def ps(value):
    return "-" if value is None else f"{value * 1000:+.0f}"


def class_label(name, unit):
    return f"logic depth, {unit}" if name == "logic depth" else name


def class_key(item):
    name, unit = item
    return (CLASS_ORDER.index(name), unit)


def summarize(records):
    slacks = [record["slack"] for record in records]
    worst = min(records, key=lambda record: (record["slack"], record["endpoint"]))
    depths = [record["depth"] for record in records]
    cells = sum(record["cell_ns"] for record in records)
    wires = sum(record["wire_ns"] for record in records)
    total = cells + wires
    differences = [record["groute"] - record["slack"] for record in records if record["groute"] is not None]
    return {
        "count": len(records), "worst": min(slacks), "tns": sum(slacks), "worst_record": worst,
        "depth_mean": sum(depths) / len(depths), "depth_max": max(depths),
        "cells": 100.0 * cells / total if total > 0 else None,
        "wires": 100.0 * wires / total if total > 0 else None,
        "skew": skew(worst),
        "groute_worst": min((record["groute"] for record in records if record["groute"] is not None), default=None),
        "mean_difference": sum(differences) / len(differences) if differences else None,
        "largest_difference": max(differences, key=abs) if differences else None,
        "groute_pass": sum(1 for record in records if record["groute"] is not None and record["groute"] >= 0),
        "groute_missing": sum(1 for record in records if record["groute"] is None),
    }


CLASS_TEXT = """\
Each failing endpoint is put in the first class of this list that its worst path fits. The first
four are the loops of the design, whose registers take in their own earlier state, so a path that
ends at one of them passes through the loop's logic wherever it starts.

=======================  ===================================================================
Class                    Worst path of the endpoint
=======================  ===================================================================
ranked-list merge        ends at a ranked-list register (``list_*``) of hyp_rank
lane accumulators        ends at ``sum_re``, ``sum_im`` or ``phase`` of a corr_lane
dwell read-modify-write  ends at ``total`` of corr_dwell or at an input of its dwell RAM
FFT feedback             ends at the delay line (``line``) of a butterfly (fft_butterfly1,
                         fft_butterfly2)
SRAM read                starts at an SRAM macro's clock or output pin
SRAM address and write   ends at an SRAM macro's input pin
clock gate enable        ends at the enable of a clock gate cell (sg13g2_lgcp, sg13g2_slgcp)
partition ports          at the top, starts or ends at a pin of a hopacq_corr instance; in the
                         partition, starts or ends at one of its own ports
block ports              starts or ends at a port of hopacq
control clock            launched or captured by clk_ctrl
logic depth              any other register-to-register path, by the RTL unit of its endpoint
=======================  ===================================================================

Logic depth counts the cells on the data path between the launching and the capturing element,
buffers included. The share in cells takes in the launching element's clock-to-output delay and
the effect of each load on its driver's delay, so the wires' share is the interconnect's own
delay alone. Skew is the capture clock's arrival at its element less the launch clock's, for the
worst path of the class, and is left out where either end is a port. The difference to global
route is the endpoint's slack at global route less its slack at sign-off, so a negative value
means that the estimate was the more pessimistic.
"""


def write_doc(args, levels, data, classes, min_periods):
    runs = " and ".join(os.path.basename(os.path.normpath(run)) for _, run in args.level)
    title = f"Timing gap at {1000.0 / args.period:.1f} MHz"
    lines = [
        f".. Generated by ``{args.command}`` (scripts/speed_gap.py)",
        f"   from the sign-off runs {runs} and the global routes in {args.layouts}.",
        "   Do not edit; regenerate with the same command.",
        "",
        title,
        "=" * len(title),
        "",
        f"The layouts are timed at a core clock of {args.period:g} ns and a control clock of {2 * args.period:g} ns. "
        f"Each level is timed on the database and extraction of its sign-off run at that period ({runs}), "
        "with sign-off's constraints, corners and checks and by the timer that sign-off runs. The top is timed "
        "with the partition's Liberty views. Each endpoint is reported once, with its worst path. The slack of "
        "every failing endpoint is compared with the slack that the same layout's global routes give under the "
        "flow's estimate of their parasitics, timed by the router with the same constraints and with the port "
        "budgets counted from the reference registers that sign-off chose.",
        "",
        "Worst and total negative slack",
        "------------------------------",
        "",
        "The worst slack of each run is that of sign-off's own report of the same layout to within "
        f"{WORST_TOLERANCE_NS * 1000:g} ps, which is checked each time the tables are made.",
        "",
    ]
    rows = []
    for level in levels:
        for mode in args.modes:
            for corner in args.corners:
                for side in CHECKS:
                    run = data[level, "final", mode, corner]
                    failing = [record for record in run["endpoints"][side].values() if record["slack"] < 0]
                    rows.append([level, mode, corner, CHECKS[side], ns(run["worst"][side]),
                                 ns(sum(record["slack"] for record in failing), 2), len(failing),
                                 ns(run["signoff"][side]), ns(data[level, "groute", mode, corner]["worst"][side])])
    lines += table(["Level", "Mode", "Corner", "Check", "WNS (ns)", "TNS (ns)", "Failing", "Sign-off WNS (ns)",
                    "Global route WNS (ns)"], rows)

    lines += ["Classes", "-------", "", CLASS_TEXT]

    for key in sorted(classes, key=lambda key: (levels.index(key[0]), args.modes.index(key[1]),
                                                args.corners.index(key[2]), key[3])):
        level, mode, corner, side = key
        groups = classes[key]
        title = f"{level}, {CHECKS[side]}, {mode}, {corner}"
        lines += [title, "-" * len(title), ""]
        rows = []
        for item in sorted(groups, key=class_key):
            summary = summarize(groups[item])
            rows.append([class_label(*item), summary["count"], ns(summary["worst"]), ns(summary["tns"], 2),
                         f"{summary['depth_mean']:.1f}", summary["depth_max"], ns(summary["cells"], 1),
                         ns(summary["wires"], 1), ps(summary["skew"])])
        lines += table(["Class", "Endpoints", "WNS (ns)", "TNS (ns)", "Mean depth", "Max depth", "Cells (%)",
                        "Wires (%)", "Skew (ps)"], rows)
        lines += ["Against global route, by class:", ""]
        rows = []
        for item in sorted(groups, key=class_key):
            summary = summarize(groups[item])
            rows.append([class_label(*item), summary["count"], ns(summary["groute_worst"]),
                         ps(summary["mean_difference"]), ps(summary["largest_difference"]), summary["groute_pass"],
                         summary["groute_missing"]])
        lines += table(["Class", "Endpoints", "Global route WNS (ns)", "Mean difference (ps)",
                        "Largest difference (ps)", "Passing at global route", "Not found"], rows)
        lines += ["Units of the endpoints and worst path of each class:", ""]
        rows = []
        for item in sorted(groups, key=class_key):
            worst = summarize(groups[item])["worst_record"]
            counts = defaultdict(int)
            for record in groups[item]:
                counts[record["unit"]] += 1
            ranked = sorted(counts.items(), key=lambda pair: (-pair[1], pair[0]))
            units = ", ".join(f"{unit} ({count})" for unit, count in ranked)
            rows.append([class_label(*item), units, ns(worst["slack"]), f"``{worst['startpoint']}``",
                         f"``{worst['endpoint']}``"])
        lines += table(["Class", "Units (endpoints)", "Slack (ns)", "Startpoint", "Endpoint"], rows)

    if min_periods:
        lines += ["Minimum period", "--------------", "",
                  "These pins fail a minimum period that their cell's Liberty view sets. They are no endpoints "
                  "and are counted in none of the tables above.", ""]
        rows = [[level, mode, corner, f"``{pin}``", ns(minimum), ns(slack)]
                for level, mode, corner, pin, minimum, slack in min_periods]
        lines += table(["Level", "Mode", "Corner", "Pin", "Minimum period (ns)", "Slack (ns)"], rows)
    return "\n".join(lines).rstrip() + "\n"


def write_tsv(path, endpoints):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    columns = ["level", "mode", "corner", "check", "role", "class", "unit", "slack_ns", "groute_slack_ns", "depth",
               "cell_ns", "wire_ns", "launch_latency_ns", "capture_latency_ns", "skew_ns", "launch_clock",
               "capture_clock", "startpoint", "endpoint"]
    with open(path + ".part", "w") as out:
        out.write("\t".join(columns) + "\n")
        for level, mode, corner, record, name, unit in endpoints:
            out.write("\t".join(str(value) for value in [
                level, mode, corner, CHECKS[record["side"]], record["role"], name, unit, ns(record["slack"], 6),
                ns(record["groute"], 6), record["depth"], ns(record["cell_ns"], 6), ns(record["wire_ns"], 6),
                ns(record["launch_ns"], 6), ns(record["capture_ns"], 6), ns(skew(record), 6),
                record["launch_clock"], record["capture_clock"], record["startpoint"], record["endpoint"]]) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "SIGNOFF_RUN"))
    parser.add_argument("--input", nargs=2, action="append", default=[], metavar=("LEVEL", "FILE"))
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--layouts", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        levels = [level for level, _ in args.level]
        children = read_units(args.rtl)
        for level in levels:
            if level not in children:
                raise InputError(f"no RTL module {level}")
        reports = {}
        for level, run in args.level:
            path = os.path.join(run, "report.json")
            reports[level] = (read_report(path), path)
            period = figure(reports[level][0], path, "period_ns")
            if abs(period - args.period) > 1e-6:
                raise InputError(f"{path}: sign-off timed a period of {period:g} ns, not {args.period:g} ns")
        for level, path in args.input:
            if level not in reports:
                raise InputError(f"--input names {level}, which no --level gives")
            check_input(*reports[level], path)

        data = {}
        for level in levels:
            for stage in STAGES:
                for mode in args.modes:
                    for corner in args.corners:
                        path = os.path.join(args.timing, level, f"{stage}_{mode}_{corner}.tsv")
                        data[level, stage, mode, corner] = read_run(path, (level, stage, mode, corner, args.period))

        faults = []
        for level in levels:
            report, path = reports[level]
            for mode in args.modes:
                for corner in args.corners:
                    run = data[level, "final", mode, corner]
                    run["signoff"] = {}
                    for side in CHECKS:
                        signoff = figure(report, path, f"{CHECKS[side]}_slack_{mode}_{corner}_ns")
                        run["signoff"][side] = signoff
                        if abs(run["worst"][side] - signoff) > WORST_TOLERANCE_NS:
                            faults.append(f"{level} {mode} {corner}: worst {CHECKS[side]} slack {run['worst'][side]:.6f} ns, "
                                          f"sign-off's {signoff:.6f} ns")
        if faults:
            raise InputError("the timing differs from sign-off's:\n  " + "\n  ".join(faults))

        classes = defaultdict(lambda: defaultdict(list))
        endpoints = []
        min_periods = []
        for level in levels:
            blocks = [other for other in levels if other != level and other in children.get(level, {}).values()]
            for mode in args.modes:
                for corner in args.corners:
                    run = data[level, "final", mode, corner]
                    estimate = data[level, "groute", mode, corner]
                    for pin, minimum, slack in run["min_period"]:
                        min_periods.append((level, mode, corner, pin, minimum, slack))
                    for side in CHECKS:
                        failing = sorted((record for record in run["endpoints"][side].values() if record["slack"] < 0),
                                         key=lambda record: (record["slack"], record["endpoint"]))
                        for record in failing:
                            other = estimate["endpoints"][side].get(record["endpoint"])
                            record["groute"] = other["slack"] if other else None
                            name, unit = classify(children, level, blocks, record)
                            record["unit"] = unit
                            classes[level, mode, corner, side][name, unit if name == "logic depth" else "-"].append(record)
                            endpoints.append((level, mode, corner, record, name, unit))

        write_tsv(args.tsv, endpoints)
        text = write_doc(args, levels, data, classes, min_periods)
        with open(args.out + ".part", "w") as out:
            out.write(text)
        os.replace(args.out + ".part", args.out)
    except InputError as error:
        sys.exit(f"speed-gap: {error}")
    for key in sorted(classes):
        level, mode, corner, side = key
        count = sum(len(records) for records in classes[key].values())
        print(f"{level} {mode} {corner} {CHECKS[side]}: {count} failing endpoints in {len(classes[key])} classes")
    print(f"wrote {args.out} and {args.tsv}")


if __name__ == "__main__":
    main()
