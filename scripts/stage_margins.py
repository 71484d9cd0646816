#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

STAGE_REPORTS = {
    "synthesis": None,
    "placement": "5_place",
    "clock tree": "6_cts",
    "global route": "7_groute",
    "detailed route": "8_droute",
}
FINISH_REPORT = "9_finish"
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class ReadError(Exception):
    pass


def read_margins(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    try:
        start = next(i for i, line in enumerate(lines[:-1])
                     if line.strip() == "Stage margins" and re.fullmatch(r"-{3,}", lines[i + 1].strip()))
    except StopIteration:
        raise ReadError(f"{path}: no section 'Stage margins'")
    borders = [i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) < 3:
        raise ReadError(f"{path}: no table in section 'Stage margins'")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[begin:end if k < len(spans) - 1 else None].strip() for k, (begin, end) in enumerate(spans)]

    header = cells(lines[borders[0] + 1])
    if header[:2] != ["Stage exit", "Setup margin"]:
        raise ReadError(f"{path}: the stage margin table has no columns 'Stage exit' and 'Setup margin'")
    margins = {}
    for line in lines[borders[1] + 1:borders[2]]:
        stage, margin = cells(line)[:2]
        if not stage:
            continue
        if stage not in STAGE_REPORTS:
            raise ReadError(f"{path}: no stage report is known for the stage '{stage}'")
        match = re.fullmatch(rf"({NUMBER})\s*ns", margin)
        if not match:
            raise ReadError(f"{path}: margin '{margin}' of '{stage}' is not in ns")
        margins[stage] = float(match.group(1))
    if not margins:
        raise ReadError(f"{path}: the stage margin table is empty")
    return margins


def read_stage(path, clock):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if "setup at the slow corner" not in text:
        raise ReadError(f"{path}: no slow-corner setup lines")
    match = re.search(rf"^\s+{re.escape(clock)}\s+({NUMBER})\s", text, re.MULTILINE)
    if not match:
        raise ReadError(f"{path}: no WNS of {clock}")
    corners = {}
    if "slack at each corner" in text:
        tail = text.split("slack at each corner", 1)[1].splitlines()[1:]
        for line in tail:
            found = re.match(rf"^\s+(\w+)\s+({NUMBER})\s+{NUMBER}\s+\(\d+\)\s+({NUMBER})\s+{NUMBER}\s+\(\d+\)\s*$", line)
            if not found:
                break
            corners[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        if not corners:
            raise ReadError(f"{path}: the slack at each corner is unreadable")
    return float(match.group(1)), corners


def read_signoff(folder, mode, corner):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("slack") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise ReadError(f"{path}: no check 'slack'")
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    slacks = {}
    for side in ("setup", "hold"):
        name = f"{side}/{mode}/{corner}"
        item = items.get(name)
        if item is None:
            raise ReadError(f"{path}: check 'slack' has no item {name}")
        match = re.match(rf"\s*({NUMBER})\s*ns", str(item.get("text", "")))
        if not match:
            raise ReadError(f"{path}: {name} has no slack in '{item.get('text')}'")
        slacks[side] = float(match.group(1))
    return slacks, report.get("inputs", {})


# The sign-off report records a digest of each input, so a run of another layout than the one
# whose stage reports are read is told apart and not judged.
def same_layout(inputs, build_dir, level):
    recorded = [digest for name, digest in inputs.items() if name.endswith(f"{level}/9_finish.def")]
    layout = Path(build_dir) / level / "9_finish.def"
    if len(recorded) != 1 or not layout.is_file():
        return None
    return hashlib.sha256(layout.read_bytes()).hexdigest() == recorded[0]


def table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [border]


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="record of each stage's setup margin and whether it held through sign-off")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--margins", default="doc/integration.rst")
    parser.add_argument("--partition", default="hopacq_corr")
    parser.add_argument("--top", default="hopacq")
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--target", default="stage-margins", help="make target named in the generated file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [("partition", args.partition, args.partition_signoff), ("top", args.top, args.top_signoff)]
    try:
        margins = read_margins(args.margins)
        measured = {}
        corners = {}
        signoff = {}
        layout = {}
        for label, level, folder in levels:
            signoff[label], inputs = read_signoff(folder, args.mode, args.corner)
            layout[label] = same_layout(inputs, args.build_dir, level)
            for stage in list(STAGE_REPORTS.values())[1:] + [FINISH_REPORT]:
                path = Path(args.build_dir) / level / "reports" / f"{stage}.rpt"
                measured[label, stage], corners[label, stage] = read_stage(path, args.clock)
    except ReadError as error:
        print(f"FAIL {error}")
        return 1

    rows = [["Stage exit", "Setup margin", "Partition", "Top", "Held at sign-off"]]
    for stage, margin in margins.items():
        report = STAGE_REPORTS[stage]
        if report is None:
            rows.append([stage, f"{margin:g} ns", "-", "-", "-"])
            continue
        held = []
        for label, _, _ in levels:
            ok = measured[label, report] >= margin and signoff[label]["setup"] >= 0
            held.append(f"{label} {('yes' if ok else 'no') if layout[label] else 'not judged'}")
        rows.append([stage, f"{margin:+.2f} ns" if margin else "0 ns",
                     f"{measured['partition', report]:+.3f} ns", f"{measured['top', report]:+.3f} ns", ", ".join(held)])

    layout_names = {True: "as the stage reports", False: "another layout", None: "not recorded"}
    signoff_rows = [["Level", "Sign-off run", "Layout", "Setup (ns)", "Hold (ns)"]]
    for label, level, folder in levels:
        signoff_rows.append([f"{label} ``{level}``", Path(folder).name, layout_names[layout[label]],
                             ns(signoff[label]["setup"]), ns(signoff[label]["hold"])])

    corner_rows = [["Stage report", "Level", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]]
    for stage in list(STAGE_REPORTS.values())[1:] + [FINISH_REPORT]:
        for label, _, _ in levels:
            found = corners[label, stage]
            slow = found.get("slow", (None, None))
            fast = found.get("fast", (None, None))
            corner_rows.append([f"``{stage}``", label, ns(slow[0]), ns(slow[1]), ns(fast[0]), ns(fast[1])])

    def paragraph(words):
        return textwrap.fill(words, width=79)

    text = [
        f".. generated by scripts/stage_margins.py through make {args.target}; edits here are overwritten",
        "",
        "Stage margin record",
        "===================",
        "",
        paragraph(f"Each stage of the flow is held to the setup margin of the integration notes (section "
                  f"Stage margins). The measured figure is the worst setup slack of ``{args.clock}`` at the slow "
                  f"corner in the flow's own report of that stage, for the partition ``{args.partition}`` and the "
                  f"top ``{args.top}``. A stage held at sign-off at a level when it met its margin there and the "
                  f"level's sign-off setup slack is not negative. It is not judged where the sign-off run read "
                  f"another layout than the one whose stage reports are read. Synthesis writes no stage report, "
                  f"so its row is not measured here."),
        "",
        *table(rows),
        "",
        "Sign-off",
        "--------",
        "",
        paragraph(f"The sign-off figures are the worst slack of the mode ``{args.mode}`` at the corner "
                  f"``{args.corner}``. The layout column compares the routed DEF that the run read with the "
                  f"flow's present one."),
        "",
        *table(signoff_rows),
        "",
        "Slack at each corner",
        "--------------------",
        "",
        paragraph("The stage reports from the clock tree on also give the worst setup and hold slack over all "
                  "clocks at the slow and the fast corner, in ns. Placement is timed at the slow corner only, "
                  "with ideal clocks. The finish report is timed on the extraction of the routed database."),
        "",
        *table(corner_rows),
        "",
    ]
    out = Path(args.out)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text("\n".join(text))
    os.replace(temporary, out)

    for row in rows[1:]:
        print(f"{row[0]:<16} {row[1]:>10}  partition {row[2]:>10}  top {row[3]:>10}  {row[4]}")
    for label, _, folder in levels:
        print(f"sign-off {label}: setup {ns(signoff[label]['setup'])} ns, hold {ns(signoff[label]['hold'])} ns, "
              f"{Path(folder).name}, read {layout_names[layout[label]]}")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
