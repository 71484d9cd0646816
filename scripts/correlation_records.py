#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
LABELS = {"hopacq_corr": "partition", "hopacq": "top"}


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def check_layout(folder, build_dir, level):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict):
        raise ReadError(f"{path}: no inputs recorded")
    recorded = [digest for name, digest in inputs.items()
                if name == f"{level}/9_finish.def" or name.endswith(f"/{level}/9_finish.def")]
    if len(recorded) != 1:
        raise ReadError(f"{path} does not record the digest of {level}/9_finish.def")
    layout = Path(build_dir) / level / "9_finish.def"
    try:
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    except OSError as error:
        raise ReadError(f"cannot read {layout}: {error}")
    if digest != recorded[0]:
        raise ReadError(f"{folder} signed off another layout than {layout}")


def read_rc(path, level):
    lines = read_lines(path)
    for line in lines:
        if line.startswith("FAIL ") and not re.match(rf"FAIL {re.escape(level)} \S+: estimate", line):
            raise ReadError(f"{path}: the capacitance check did not finish: {line[5:]}")
    start = next((i for i, line in enumerate(lines) if re.match(rf"{re.escape(level)}: \d+ nets fitted", line)), None)
    if start is None or start + 1 >= len(lines):
        raise ReadError(f"{path}: no fit of {level}")
    header = lines[start + 1].split()
    if header[:1] != ["layer"] or "C est pF/um" not in lines[start + 1] or "C fit pF/um" not in lines[start + 1]:
        raise ReadError(f"{path}:{start + 2}: not the layer table's header")
    layers = {}
    total = None
    for number, line in enumerate(lines[start + 2:], start + 3):
        words = line.split()
        if words[:1] == ["total"]:
            total = number
            break
        if len(words) != 9:
            raise ReadError(f"{path}:{number}: unreadable layer line '{line}'")
        try:
            share, estimate, fitted, difference = (float(words[k]) for k in (2, 3, 4, 8))
        except ValueError:
            raise ReadError(f"{path}:{number}: unreadable layer line '{line}'")
        layers[words[0]] = {"share": share, "estimate": estimate, "fitted": fitted, "difference": difference,
                            "result": "-"}
    if total is None or not layers:
        raise ReadError(f"{path}: the layer table of {level} has no rows or no total")
    summary = next((re.match(rf"estimate ({NUMBER}) pF against the SPEF's ({NUMBER}) pF: ({NUMBER})%$", line)
                    for line in lines[total:] if line.startswith("estimate ")), None)
    if not summary:
        raise ReadError(f"{path}: no total of {level} against the extraction")
    limit = None
    for line in lines[total:]:
        match = re.match(rf"(PASS|FAIL|OPEN) {re.escape(level)} (\S+): estimate .*\(at most ({NUMBER})%\)", line)
        if not match:
            continue
        if match.group(2) not in layers:
            raise ReadError(f"{path}: a result for {match.group(2)}, which the table lacks")
        layers[match.group(2)]["result"] = match.group(1).lower()
        limit = match.group(3)
    if limit is None:
        raise ReadError(f"{path}: no layer of {level} was judged")
    return {"layers": layers, "total": float(summary.group(3)), "limit": limit}


def read_slack(path, level, signoff_folder):
    lines = read_lines(path)
    text = "\n".join(lines)
    head = re.match(rf"Slack at global route against slack on sign-off's extraction, {re.escape(level)}, "
                    rf"the (\d+) worst setup endpoints at global route\.", text)
    if not head:
        raise ReadError(f"{path}: not the slack correlation of {level}")
    matched = re.search(r"^Matched (\d+) of (\d+) endpoints by pin name\.$", text, re.MULTILINE)
    spread = re.search(rf"^Final minus global route: mean ({NUMBER}) ps, mean absolute ({NUMBER}) ps, "
                       rf"largest absolute ({NUMBER}) ps; bound ({NUMBER}) ps\.$", text, re.MULTILINE)
    over = re.search(r"^Over the bound: (\d+) of (\d+) endpoints\.$", text, re.MULTILINE)
    if not (matched and spread and over):
        raise ReadError(f"{path}: no matched count, differences or count over the bound")
    split = re.search(r"^Where the worst path of both stages starts at the same point \((\d+) of \d+\), the "
                      r"difference splits into: launch clock ([+-]\d+), data path ([+-]\d+), capture clock "
                      r"([+-]\d+), the rest ([+-]\d+) \(mean, ps", text, re.MULTILINE)
    if not split and int(matched.group(1)) > 0:
        raise ReadError(f"{path}: no split of the differences into clocks and data path")

    # the final timing must read the sign-off run named for this level
    own = re.search(r"^Sign-off's own slack \((.+)\) is within", text, re.MULTILINE)
    if own and not Path(os.path.abspath(own.group(1))).is_relative_to(os.path.abspath(signoff_folder)):
        raise ReadError(f"{path}: compared with {own.group(1)}, which is not of {signoff_folder}")

    start = next((i for i, line in enumerate(lines) if line.startswith("Largest differences")), None)
    if start is None or start + 1 >= len(lines) or lines[start + 1].split()[:1] != ["endpoint"]:
        raise ReadError(f"{path}: no table of the largest differences")
    endpoints = []
    for number, line in enumerate(lines[start + 2:], start + 3):
        if not line.strip():
            break
        words = line.split()
        if len(words) != 8 or not all(re.fullmatch(r"[+-]\d+|-", word) for word in words[4:7]):
            raise ReadError(f"{path}:{number}: unreadable endpoint line '{line}'")
        try:
            endpoints.append((words[0], float(words[1]), float(words[2]), float(words[3]), words[4:7]))
        except ValueError:
            raise ReadError(f"{path}:{number}: unreadable endpoint line '{line}'")
    if len(endpoints) < min(10, int(matched.group(1))):
        raise ReadError(f"{path}: {len(endpoints)} endpoints in the table of the largest differences")

    verdict = re.search(rf"^(PASS|FAIL) slack correlation of {re.escape(level)}(?:, \d+ faults:)?$", text, re.MULTILINE)
    if not verdict:
        raise ReadError(f"{path}: no verdict")
    faults = []
    if verdict.group(1) == "FAIL":
        for line in lines[text[:verdict.end()].count("\n") + 1:]:
            if not line.startswith("  "):
                break
            faults.append(line.strip())
    others = [fault for fault in faults if not re.fullmatch(r"\d+ endpoints differ by more than \d+ ps", fault)]
    if others:
        raise ReadError(f"{path}: the comparison has faults besides endpoints over the bound: {'; '.join(others)}")
    result = "pass" if verdict.group(1) == "PASS" else "fail"
    if result == "fail" and re.search(r"^OPEN the faults above are listed as pending", text, re.MULTILINE):
        result = "open"
    return {"count": int(head.group(1)), "matched": int(matched.group(1)), "mean": float(spread.group(1)),
            "largest": float(spread.group(3)), "bound": spread.group(4), "over": int(over.group(1)),
            "endpoints": endpoints[:10], "result": result,
            "split": split.groups() if split else None}


def table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return ["   " + line for line in lines + [border]]


# a literal is never broken across lines
def paragraph(words):
    words = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), words)
    return textwrap.fill(words, width=79, break_on_hyphens=False, break_long_words=False).replace("\0", " ")


def main():
    parser = argparse.ArgumentParser(description="record of the wire capacitance and slack correlation of a run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR"))
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--rc-dir", default="build/checks/layout")
    parser.add_argument("--slack-dir", default="build/checks/timing")
    parser.add_argument("--target", default="correlation-records", help="make target named in the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
            raise ReadError(f"the run name '{args.run}' is not a plain word")
        levels = []
        for level, folder in args.level:
            if level not in LABELS:
                raise ReadError(f"unknown level {level}")
            check_layout(folder, args.build_dir, level)
            levels.append({"name": level, "folder": Path(folder).name,
                           "rc": read_rc(Path(args.rc_dir) / f"rc_correlation_{level}.txt", level),
                           "slack": read_slack(Path(args.slack_dir) / f"slack_correlation_{level}.txt", level, folder)})
    except ReadError as error:
        print(f"FAIL {error}")
        return 1

    folders = " and ".join(f"``{level['folder']}``" for level in levels)
    limits = sorted({level["rc"]["limit"] for level in levels})
    counts = sorted({level["slack"]["count"] for level in levels})
    bounds = sorted({level["slack"]["bound"] for level in levels})

    rc_rows = [["Level", "Layer", "Share of wire", "Estimate (fF/um)", "OpenRCX (fF/um)", "Difference", "Result"]]
    for level in levels:
        for layer, found in level["rc"]["layers"].items():
            rc_rows.append([LABELS[level["name"]], layer, f"{found['share']:.1f}%", f"{found['estimate'] * 1000:.5f}",
                            f"{found['fitted'] * 1000:.5f}", f"{found['difference']:+.2f}%", found["result"]])
    totals = " and ".join(f"{level['rc']['total']:+.2f}% at the {LABELS[level['name']]}" for level in levels)

    slack_rows = [["Level", f"Over {' or '.join(bounds)} ps", "Mean", "Largest", "Result", "Endpoint", "Global route", "Extraction",
                   "Difference", "Launch", "Data", "Capture"]]
    for level in levels:
        found = level["slack"]
        largest_sign = "-" if found["endpoints"] and found["endpoints"][0][3] < 0 else "+"
        for rank, (pin, estimate, final, difference, parts) in enumerate(found["endpoints"]):
            summary = [f"{found['over']} of {found['matched']}", f"{found['mean']:+.1f} ps",
                       f"{largest_sign}{found['largest']:.1f} ps", found["result"]] if rank == 0 else ["", "", "", ""]
            slack_rows.append([LABELS[level["name"]]] + summary
                              + [f"``{pin}``", f"{estimate:+.3f} ns", f"{final:+.3f} ns", f"{difference:+.0f} ps"]
                              + [part if part == "-" else f"{part} ps" for part in parts])
    splits = "; ".join(f"at the {LABELS[level['name']]}, over {level['slack']['split'][0]} endpoints, launch clock "
                       f"{level['slack']['split'][1]} ps, data path {level['slack']['split'][2]} ps, capture clock "
                       f"{level['slack']['split'][3]} ps and the rest {level['slack']['split'][4]} ps"
                       for level in levels if level["slack"]["split"])

    text = [
        f".. generated by scripts/correlation_records.py through make {args.target}; edits here are overwritten",
        "",
        "Correlation record",
        "==================",
        "",
        paragraph(f"This record compares the layout's own parasitic estimates with OpenRCX's extraction, which "
                  f"sign-off times, on the routed levels of run {args.run}. Both levels' routed DEF are the ones "
                  f"that the sign-off runs {folders} read. It is generated by ``make {args.target}`` "
                  f"(``scripts/correlation_records.py``) from the results of ``make rc-correlation`` and "
                  f"``make slack-correlation``, and edits are overwritten."),
        "",
        "Wire capacitance",
        "----------------",
        "",
        paragraph(f"The estimate is the capacitance per um of each layer in the level's own layer file, which "
                  f"the layout uses up to global route. OpenRCX's figure is fitted per layer to the extracted "
                  f"capacitance of every net of the routed database, weighted by the inverse of the net's "
                  f"length. The check allows {' or '.join(limits)}% on a layer, and a dash marks a layer that "
                  f"carries too little of the wire to be judged. Over all layers the estimated capacitance differs "
                  f"from the extracted total by {totals}."),
        "",
        f".. table:: Wire capacitance per layer, run {args.run}, signed off in {folders}",
        "",
        *table(rc_rows),
        "",
        "Slack at global route",
        "---------------------",
        "",
        paragraph(f"The {' or '.join(str(count) for count in counts)} endpoints of each level with the worst "
                  f"setup slack at global route, timed as the flow times them, are timed again on sign-off's "
                  f"netlist and extraction, at the slow corner in the functional mode. A difference is the slack "
                  f"on the extraction less the slack at global route, so a positive one means that global route "
                  f"was pessimistic. The check allows {' or '.join(bounds)} ps, and a miss that stands in the "
                  f"list of open items is marked open. The ten endpoints with the largest differences are given "
                  f"for each level."),
        "",
        paragraph(f"Where an endpoint's worst path starts at the same point at both stages, its difference is "
                  f"split into the launch clock's arrival, the data path and the capture clock's arrival (the "
                  f"rest is setup time, pessimism removal and uncertainty); a part is positive where global route "
                  f"reads it the worse, and a dash marks paths that start apart. The means: {splits}."),
        "",
        f".. table:: Slack at global route against sign-off's extraction, run {args.run}, signed off in {folders}",
        "",
        *table(slack_rows),
        "",
    ]
    out = Path(args.out)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text("\n".join(text))
    os.replace(temporary, out)

    for level in levels:
        found = level["slack"]
        print(f"{level['name']}: {len(level['rc']['layers'])} layers, total {level['rc']['total']:+.2f}%; "
              f"{found['over']} of {found['matched']} endpoints over {found['bound']} ps, mean {found['mean']:+.1f} ps, "
              f"{found['result']}")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
