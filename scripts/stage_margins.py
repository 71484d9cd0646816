#!/usr/bin/env python3
import argparse
import csv
import hashlib
import io
import json
import math
import os
import re
import sys
import textwrap
from pathlib import Path

STAGES = {
    "5_place": "placement",
    "6_cts": "clock tree",
    "7_groute": "global route",
    "8_droute": "detailed route",
    "8_eco": "ECO",
}
OPTIONAL_STAGES = {"8_eco"}
FINISH_REPORT = "9_finish"
LEVELS = {"hopacq_corr": "partition", "hopacq": "top"}
COLUMNS = ["run", "level", "commit", "stage", "stage_setup_ns", "signoff_setup_ns"]
NUMBER = r"[-+]?\d+(?:\.\d+)?"


class ReadError(Exception):
    pass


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
    return match.group(1), corners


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
        slacks[side] = match.group(1)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise ReadError(f"{path}: no inputs recorded")
    return slacks, inputs


# A stage report pairs with a sign-off run only if that run read the build's own routed DEF, which
# its report records by digest.
def check_layout(inputs, folder, build_dir, level):
    recorded = [digest for name, digest in inputs.items()
                if name == f"{level}/9_finish.def" or name.endswith(f"/{level}/9_finish.def")]
    layout = Path(build_dir) / level / "9_finish.def"
    if len(recorded) != 1:
        raise ReadError(f"{folder}/report.json does not record the digest of {level}/9_finish.def")
    try:
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    except OSError as error:
        raise ReadError(f"cannot read {layout}: {error}")
    if digest != recorded[0]:
        raise ReadError(f"{folder} signed off another layout than {layout}")


def read_build(build_dir, signoff_dirs, clock, mode, corner):
    levels = {}
    for level, folder in signoff_dirs.items():
        slacks, inputs = read_signoff(folder, mode, corner)
        check_layout(inputs, folder, build_dir, level)
        stages = {}
        corners = {}
        for stage in list(STAGES) + [FINISH_REPORT]:
            path = Path(build_dir) / level / "reports" / f"{stage}.rpt"
            if stage in OPTIONAL_STAGES and not path.exists():
                continue
            slack, corners[stage] = read_stage(path, clock)
            if stage in STAGES:
                stages[stage] = slack
        levels[level] = {"folder": folder, "signoff": slacks, "stages": stages, "corners": corners}
    return levels


def number(text, path, line, what):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{path}:{line}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise ReadError(f"{path}:{line}: {what} '{text}' is not a number")
    return value


def read_history(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    reader = csv.reader(io.StringIO(text))
    header = next(reader, None)
    if header != COLUMNS:
        raise ReadError(f"{path}:1: the columns are not {','.join(COLUMNS)}")
    rows = []
    seen = set()
    for row in reader:
        line = reader.line_num
        if not row:
            continue
        if len(row) != len(COLUMNS):
            raise ReadError(f"{path}:{line}: {len(row)} fields, not {len(COLUMNS)}")
        run, level, commit, stage, stage_slack, signoff_slack = (field.strip() for field in row)
        if not run or not commit:
            raise ReadError(f"{path}:{line}: no run or commit")
        if level not in LEVELS:
            raise ReadError(f"{path}:{line}: unknown level '{level}'")
        if stage not in STAGES:
            raise ReadError(f"{path}:{line}: unknown stage '{stage}'")
        if (run, level, stage) in seen:
            raise ReadError(f"{path}:{line}: a second row of {run} {level} {stage}")
        seen.add((run, level, stage))
        rows.append({"run": run, "level": level, "commit": commit, "stage": stage,
                     "stage_text": stage_slack, "signoff_text": signoff_slack,
                     "stage_slack": number(stage_slack, path, line, "stage slack"),
                     "signoff_slack": number(signoff_slack, path, line, "sign-off slack")})
    if not rows:
        raise ReadError(f"{path}: no runs recorded")

    # every run and level has the stages that every flow writes, and one sign-off figure
    for run, level in {(row["run"], row["level"]) for row in rows}:
        own = [row for row in rows if (row["run"], row["level"]) == (run, level)]
        missing = [stage for stage in STAGES if stage not in OPTIONAL_STAGES and stage not in {row["stage"] for row in own}]
        if missing:
            raise ReadError(f"{path}: {run} {level} has no row for {', '.join(missing)}")
        if len({row["signoff_slack"] for row in own}) != 1 or len({row["commit"] for row in own}) != 1:
            raise ReadError(f"{path}: the rows of {run} {level} differ in sign-off slack or commit")
    return rows


def femtoseconds(value):
    return round(value * 1e6)


# the largest excess of stage over sign-off, rounded up to the next 10 ps
def derive_margins(rows):
    margins = {}
    for stage in STAGES:
        own = [row for row in rows if row["stage"] == stage]
        if not own:
            continue
        excess = {(row["run"], row["level"]): femtoseconds(row["stage_slack"] - row["signoff_slack"]) for row in own}
        worst = max(excess.values())
        margins[stage] = {
            "margin": -((-worst) // 10000) / 100,
            "excess": worst / 1e6,
            "recovery": -worst / 1e6,
            "set_by": [key for key, value in excess.items() if value == worst],
            "runs": list(dict.fromkeys(row["run"] for row in own)),
        }
    return margins


def runs_in_order(rows):
    return list(dict.fromkeys(row["run"] for row in rows))


def matching_run(rows, build):
    for run in runs_in_order(rows):
        same = True
        for level, found in build.items():
            own = {row["stage"]: row for row in rows if row["run"] == run and row["level"] == level}
            if set(own) != set(found["stages"]):
                same = False
                break
            for stage, slack in found["stages"].items():
                if abs(own[stage]["stage_slack"] - float(slack)) > 5e-7 \
                        or abs(own[stage]["signoff_slack"] - float(found["signoff"]["setup"])) > 5e-7:
                    same = False
        if same:
            return run
    return None


def write_atomically(path, text):
    path = Path(path)
    temporary = path.with_name(path.name + ".new")
    temporary.write_text(text)
    os.replace(temporary, path)


def add_run(args):
    signoff_dirs = {"hopacq_corr": args.partition_signoff, "hopacq": args.top_signoff}
    commits = {"hopacq_corr": args.partition_commit, "hopacq": args.top_commit}
    history = Path(args.history)
    try:
        rows = read_history(history) if history.exists() else []
        build = read_build(args.build_dir, signoff_dirs, args.clock, args.mode, args.corner)
    except ReadError as error:
        print(f"FAIL {error}")
        return 1
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        print(f"FAIL the run name '{args.run}' is not a plain word")
        return 1

    new = []
    for level, found in build.items():
        for stage, slack in found["stages"].items():
            new.append([args.run, level, commits[level], stage, slack, found["signoff"]["setup"]])
    old = [[row["run"], row["level"], row["commit"], row["stage"], row["stage_text"], row["signoff_text"]] for row in rows]
    order = runs_in_order(rows)
    if args.run not in order:
        order.append(args.run)
    kept = []
    for run in order:
        kept += new if run == args.run else [row for row in old if row[0] == run]

    out = io.StringIO()
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(kept)
    write_atomically(history, out.getvalue())
    verb = "replaced" if any(row[0] == args.run for row in old) else "added"
    print(f"{verb} {len(new)} rows of {args.run} in {history}")
    for row in new:
        print("  " + " ".join(row))
    return 0


def table(rows):
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [border]


def ns(value):
    return "-" if value is None else f"{float(value):+.3f}"


def slack_text(value):
    return "not run" if value is None else f"{float(value):+.3f} ns"


def margin_text(value):
    return f"{value:+.2f} ns" if value else "0 ns"


# a literal is never broken across lines
def paragraph(words):
    words = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), words)
    return textwrap.fill(words, width=79, break_on_hyphens=False, break_long_words=False).replace("\0", " ")


def check(args):
    signoff_dirs = {"hopacq_corr": args.partition_signoff, "hopacq": args.top_signoff}
    try:
        rows = read_history(args.history)
        build = read_build(args.build_dir, signoff_dirs, args.clock, args.mode, args.corner)
    except ReadError as error:
        print(f"FAIL {error}")
        return 1
    margins = derive_margins(rows)
    current = matching_run(rows, build)
    names = LEVELS
    faults = []

    derived = [["Stage exit", "Stage report", "Setup margin", "Largest excess", "Set by", "Recorded runs"]]
    for stage, label in STAGES.items():
        found = margins.get(stage)
        if found is None:
            derived.append([label, f"``{stage}``", "not run", "-", "-", "none"])
            continue
        set_by = ", ".join(f"{run} {LEVELS[level]}" for run, level in found["set_by"])
        derived.append([label, f"``{stage}``", margin_text(found["margin"]), ns(found["excess"]) + " ns", set_by,
                        ", ".join(found["runs"])])

    history_rows = [["Run", "Level", "Commit", "Sign-off"] + list(STAGES.values())]
    for run in runs_in_order(rows):
        for level in LEVELS:
            own = {row["stage"]: row for row in rows if row["run"] == run and row["level"] == level}
            if not own:
                continue
            first = next(iter(own.values()))
            cells = [run, LEVELS[level], first["commit"], ns(first["signoff_slack"])]
            for stage in STAGES:
                row = own.get(stage)
                cells.append("not run" if row is None else
                             f"{ns(row['stage_slack'])} ({ns(row['stage_slack'] - row['signoff_slack'])})")
            history_rows.append(cells)

    current_rows = [["Stage exit", "Setup margin", "Partition", "Top", "Result"]]
    for stage, label in STAGES.items():
        slacks = [build[level]["stages"].get(stage) for level in signoff_dirs]
        found = margins.get(stage)
        if all(slack is None for slack in slacks):
            current_rows.append([label, margin_text(found["margin"]) if found else "not run", "not run", "not run", "-"])
            continue
        if found is None:
            faults.append(f"{label}: no recorded run has a {stage} report, so the stage has no margin")
            current_rows.append([label, "not run"] + [slack_text(slack) for slack in slacks] + ["no margin"])
            continue
        missed = []
        for level, slack in zip(signoff_dirs, slacks):
            if slack is None:
                faults.append(f"{label}: {level} has no {stage} report, which the other level has")
                missed.append(names[level])
            elif float(slack) < found["margin"]:
                faults.append((f"stage_margins.{level}.{stage}",
                               f"{label}: {level} at {ns(slack)} ns misses its margin of {margin_text(found['margin'])}"))
                missed.append(names[level])
        result = "missed by " + " and ".join(missed) if missed else "met"
        current_rows.append([label, margin_text(found["margin"])] + [slack_text(slack) for slack in slacks] + [result])

    signoff_rows = [["Level", "Sign-off run", "Setup (ns)", "Hold (ns)", "Result"]]
    for level, found in build.items():
        setup = float(found["signoff"]["setup"])
        if setup < 0:
            faults.append(f"sign-off setup slack of {level} is {ns(setup)} ns")
        signoff_rows.append([f"{names[level]} ``{level}``", Path(found["folder"]).name, ns(setup),
                             ns(found["signoff"]["hold"]), "met" if setup >= 0 else "negative"])

    corner_rows = [["Stage report", "Level", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]]
    for stage in list(STAGES) + [FINISH_REPORT]:
        for level, found in build.items():
            if stage not in found["corners"]:
                continue
            slow = found["corners"][stage].get("slow", (None, None))
            fast = found["corners"][stage].get("fast", (None, None))
            corner_rows.append([f"``{stage}``", names[level], ns(slow[0]), ns(slow[1]), ns(fast[0]), ns(fast[1])])

    folders = " and ".join(f"``{Path(found['folder']).name}``" for found in build.values())
    if current:
        origin = (f"The stage reports of the build folder and the sign-off runs {folders} are those of {current} "
                  f"in the run history.")
    else:
        origin = (f"The stage reports of the build folder and the sign-off runs {folders} match no run in the "
                  f"history, so they are judged against margins derived without them.")

    # a negative margin says that sign-off recovered at least that much after the stage
    negative = []
    for stage, found in margins.items():
        if found["margin"] < 0:
            negative.append(paragraph(
                f"The {STAGES[stage]} margin is negative because sign-off setup slack was higher than the "
                f"{STAGES[stage]} slack in every recorded run, by at least {found['recovery']:.3f} ns "
                f"({', '.join(f'{run} {LEVELS[level]}' for run, level in found['set_by'])}). A stage that ends "
                f"at its margin below zero would still have reached non-negative sign-off slack in each of them."))
            negative.append("")

    text = [
        f".. generated by scripts/stage_margins.py through make {args.target}; edits here are overwritten",
        "",
        "Stage margin record",
        "===================",
        "",
        paragraph(f"Each stage's setup margin is derived from the run history ``{args.history}``. A row of the "
                  f"history holds the worst setup slack of ``{args.clock}`` at the slow corner in the flow's "
                  f"report of one stage, and the sign-off setup slack of the same level and run (mode "
                  f"``{args.mode}``, corner ``{args.corner}``). The margin is the largest amount by which the "
                  f"stage's slack exceeded sign-off over every recorded run and both levels, rounded up to the "
                  f"next 10 ps. Synthesis writes no stage report and has no margin."),
        "",
        "Derived margins",
        "---------------",
        "",
        *table(derived),
        "",
        *negative,
        "Run history",
        "-----------",
        "",
        paragraph("Each stage's slack is given in ns, with its excess over the level's sign-off slack in "
                  "parentheses."),
        "",
        *table(history_rows),
        "",
        "Current run",
        "-----------",
        "",
        paragraph(f"{origin} Both sign-off runs read the routed DEF of the build folder, and their slack is "
                  f"given for the mode ``{args.mode}`` at the corner ``{args.corner}``. The check fails when a "
                  f"stage leaves less than its margin at either level, or when a level's sign-off setup slack "
                  f"is negative."),
        "",
        *table(current_rows),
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
    write_atomically(args.out, "\n".join(text))

    for row in derived[1:]:
        print(f"{row[0]:<16} margin {row[2]:>9}  largest excess {row[3]:>10}  {row[4]}")
    print(f"current run: {current or 'not in the history'}")
    for row in current_rows[1:]:
        print(f"  {row[0]:<16} {row[1]:>9}  partition {row[2]:>10}  top {row[3]:>10}  {row[4]}")
    for row in signoff_rows[1:]:
        print(f"  sign-off {row[0]}: setup {row[2]} ns, hold {row[3]} ns, {row[1]}")
    print(f"wrote {args.out}")

    # a listed miss stays open, and a listed miss that no longer occurs is a fault of the list
    listed = set()
    if args.pending:
        try:
            with open(args.pending) as listing:
                listed = {line.split()[0] for line in listing if line.strip().startswith("stage_margins.")}
        except OSError as error:
            faults.append(f"cannot read {args.pending}: {error}")
    keyed = {fault[0] for fault in faults if isinstance(fault, tuple)}
    for key in sorted(listed - keyed):
        faults.append(f"{key} is listed as pending but its stage meets the margin")
    open_faults = [fault for fault in faults if isinstance(fault, tuple) and fault[0] in listed]
    faults = [fault for fault in faults if fault not in open_faults]
    for key, text in open_faults:
        print(f"OPEN {text} (pending: {key})")
    if faults:
        print(f"FAIL stage margins, {len(faults)} faults:")
        for fault in faults:
            print(f"  {fault[1] if isinstance(fault, tuple) else fault}")
        return 1
    print("OPEN stage margins, every miss listed as pending" if open_faults else "PASS stage margins")
    return 0


def main():
    parser = argparse.ArgumentParser(description="stage setup margins derived from the recorded runs")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("add-run", "check"):
        command = commands.add_parser(name)
        command.add_argument("--history", default="runs/stage_slack.csv")
        command.add_argument("--build-dir", default="build")
        command.add_argument("--partition-signoff", required=True)
        command.add_argument("--top-signoff", required=True)
        command.add_argument("--clock", default="clk_core")
        command.add_argument("--mode", default="func")
        command.add_argument("--corner", default="slow_1p08V_125C")
    commands.choices["add-run"].add_argument("--run", required=True)
    commands.choices["add-run"].add_argument("--partition-commit", required=True)
    commands.choices["add-run"].add_argument("--top-commit", required=True)
    commands.choices["check"].add_argument("--target", default="stage-margins", help="make target named in the record")
    commands.choices["check"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--pending", help="list of open items, whose key stage_margins.LEVEL.STAGE keeps a miss open")
    args = parser.parse_args()
    return add_run(args) if args.command == "add-run" else check(args)


if __name__ == "__main__":
    sys.exit(main())
