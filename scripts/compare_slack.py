#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

SETUP_CLASSES = ["setup", "output_setup", "recovery"]
HOLD_CLASSES = ["hold", "output_hold", "removal"]
REQUIRED_ITEMS = ["setup", "output_setup", "hold", "output_hold"]


class ReadError(Exception):
    pass


def endpoint_class(side, role, port):
    if port == "1":
        return "output_setup" if side == "max" else "output_hold"
    if role in ("setup", "latch setup"):
        return "setup"
    if role in ("hold", "latch hold"):
        return "hold"
    return role.replace(" ", "_")


# class to {pin: (slack, start)}, with the worst slack of each endpoint pin
def read_endpoints(path, strict=True):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    classes = {}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ReadError(f"{path}:{number}: a line after the end line")
            if fields == ["end"]:
                ended = True
                continue
            if fields[0] == "split" and strict:
                # read by read_splits
                continue
            if fields[0] != "slack":
                # sign-off's facts file holds other records beside the slacks
                if strict:
                    raise ReadError(f"{path}:{number}: unparsed line")
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ReadError(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReadError(f"{path}:{number}: slack {fields[4]!r} is no number")
            if not math.isfinite(slack):
                raise ReadError(f"{path}:{number}: slack {fields[4]!r} is not finite")
            pins = classes.setdefault(endpoint_class(fields[1], fields[2], fields[3]), {})
            if fields[5] not in pins or slack < pins[fields[5]][0]:
                pins[fields[5]] = (slack, fields[6])
    if not ended:
        raise ReadError(f"{path}: no end line, so the run stopped early or the file was cut short")
    return classes


# pin to (launch clock arrival or None, data arrival, capture clock arrival) in ns, from the split
# records of the correlation's own timing files
def read_splits(path):
    splits = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "split":
                continue
            if len(fields) != 5:
                raise ReadError(f"{path}:{number}: unparsed line")
            values = []
            for index, field in enumerate(fields[2:]):
                if field == "-" and index == 0:
                    values.append(None)
                    continue
                try:
                    value = float(field)
                except ValueError:
                    raise ReadError(f"{path}:{number}: time {field!r} is no number")
                if not math.isfinite(value):
                    raise ReadError(f"{path}:{number}: time {field!r} is not finite")
                values.append(value)
            splits[fields[1]] = tuple(values)
    return splits


def read_run(folder):
    path = os.path.join(folder, "run.tsv")
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing, so the timing run failed (see its log)")
    run = {"folder": folder, "crossing": {}}
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ReadError(f"{path}:{number}: a line after the end line")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "crossing" and len(fields) == 3 and fields[2] == "none":
                run["crossing"][fields[1]] = None
            elif fields[0] == "crossing" and len(fields) == 5:
                try:
                    run["crossing"][fields[1]] = (float(fields[2]), fields[3], fields[4])
                except ValueError:
                    raise ReadError(f"{path}:{number}: unparsed line")
            elif fields[0] == "unannotated" and len(fields) == 2 and fields[1].isdigit():
                run["unannotated"] = int(fields[1])
            elif fields[0] == "reference" and len(fields) == 4:
                run.setdefault("picks", {})[fields[1]] = fields[3]
            elif fields[0] in ("top", "blocks", "mode", "corner", "netlists", "parasitics", "constraints",
                               "references") and len(fields) == 2:
                run[fields[0]] = fields[1]
            else:
                raise ReadError(f"{path}:{number}: unparsed line")
    if not ended:
        raise ReadError(f"{path}: no end line, so the run stopped early")
    for key in ("mode", "corner", "unannotated"):
        if key not in run:
            raise ReadError(f"{path}: no {key} line")
    run["endpoints"] = read_endpoints(os.path.join(folder, "endpoints.tsv"))
    return run


def read_report(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise ReadError(f"{path}: {error}")
    if not report.get("verdict"):
        raise ReadError(f"{path}: no verdict, so that sign-off run has not finished")
    return report


# item name to slack in ns, or to the text where that holds no slack
def signoff_slacks(report, path):
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise ReadError(f"{path}: no items of the check 'slack'")
    slacks = {}
    for item in items:
        text = str(item.get("text", ""))
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b", text)
        slacks[str(item.get("name"))] = float(match.group(1)) if match else text
    return slacks


def signoff_slack(slacks, item, failures):
    value = slacks.get(item)
    if isinstance(value, str):
        failures.append(f"{item}: unparsed text {value!r} at sign-off")
        return None
    return value


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_hash(report, path):
    inputs = report.get("inputs", {})
    if path in inputs:
        return inputs[path]
    ends = [key for key in inputs if key.endswith("/" + path.split("/", 1)[-1])]
    return inputs[ends[0]] if len(ends) == 1 else None


def changed_inputs(report, report_path, paths):
    faults = []
    for path in paths:
        recorded = input_hash(report, path)
        if recorded is None:
            faults.append(f"{report_path} does not list {path}")
        elif not os.path.isfile(path) or file_hash(path) != recorded:
            faults.append(f"sign-off ({report_path}) read another {path} than the one there now")
    return faults


def worst(pins):
    pin, (slack, start) = min(pins.items(), key=lambda item: (item[1][0], item[0]))
    return slack, pin, start


def ps(value):
    return "-" if value is None else f"{round(value * 1000) + 0:+.0f}"


def difference(value, reference):
    return "-" if reference is None else ps(value - reference)


# clock to the set of registers its port delays count from, in constraints written back by the timer
def reference_pins(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    found = {}
    with open(path) as text:
        for line in text:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            pins = found.setdefault(clock.group(1) if clock else "no clock", set())
            pins.add(pin.group(1) if pin else "the clock edge")
    return found


def describe_pins(found):
    return ", ".join(f"{clock} {' and '.join(sorted(pins))}" for clock, pins in sorted(found.items())) or "none"


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def compare_flat(options):
    failures = []
    lines = []

    top_report = block_report = None
    top_slacks = block_slacks = {}
    try:
        top_report = read_report(options.top_report)
        top_slacks = signoff_slacks(top_report, options.top_report)
    except ReadError as error:
        failures.append(str(error))
    if options.block_report:
        try:
            block_report = read_report(options.block_report)
            block_slacks = signoff_slacks(block_report, options.block_report)
        except ReadError as error:
            failures.append(str(error))

    # both sign-off runs must have read the same block
    if top_report and block_report:
        top_inputs = top_report.get("inputs", {})
        for path, digest in sorted(block_report.get("inputs", {}).items()):
            if path in top_inputs and top_inputs[path] != digest:
                failures.append(f"the top's sign-off read another {path} than the block's sign-off")
    if top_report:
        failures += changed_inputs(top_report, options.top_report, options.views)

    runs = {}
    for kind, folders in (("flat", options.flat), ("hier", options.hier)):
        for folder in folders:
            try:
                run = read_run(folder)
            except ReadError as error:
                failures.append(str(error))
                continue
            runs[(kind, run["mode"], run["corner"])] = run
    order = {"slow": 0, "typ": 1, "fast": 2}
    keys = sorted({(mode, corner) for kind, mode, corner in runs},
                  key=lambda key: (key[0] != "func", key[0], order.get(key[1].split("_")[0], 3), key[1]))

    lines.append(f"Flat timing of {options.top} with its blocks expanded, against sign-off of the top "
                 f"({options.top_report}) and of the block ({options.block_report or 'not given'}).")
    lines.append("")
    lines.append("Slack in ns, differences in ps. 'views' is the top timed on the block's views by the same")
    lines.append("timer as the flat run, 'levels' the lower of the two sign-off figures (the top's alone at")
    lines.append(f"ports). Hold and removal are bound against 'levels', output hold against 'views', to "
                 f"{options.hold_bound * 1000:.0f} ps.")
    lines.append("Both runs count the port delays from the registers that the top's sign-off run took as")
    lines.append("reference.")
    lines.append("")
    header = ["mode/corner", "check", "endpoints", "failing", "flat WNS", "flat TNS", "views", "top", "block",
              "flat-top", "flat-levels", "flat-views", "note"]
    rows = []
    ends = []
    for mode, corner in keys:
        flat = runs.get(("flat", mode, corner))
        hier = runs.get(("hier", mode, corner))
        if flat is None:
            failures.append(f"{mode}/{corner}: no flat run")
            continue
        if hier is None:
            failures.append(f"{mode}/{corner}: no run on the views")
        if flat["unannotated"]:
            failures.append(f"{mode}/{corner}: {flat['unannotated']} loaded nets have no parasitics "
                            f"(see {flat['folder']}/unannotated.txt)")
        if hier is not None and hier["unannotated"]:
            failures.append(f"{mode}/{corner}: {hier['unannotated']} loaded nets have no parasitics "
                            f"in the run on the views")
        classes = SETUP_CLASSES + HOLD_CLASSES
        classes += sorted(set(flat["endpoints"]) - set(classes))
        for name in ("setup", "hold"):
            if not flat["endpoints"].get(name):
                failures.append(f"{mode}/{corner}: no {name} paths in the flat run")
        for name in classes:
            pins = flat["endpoints"].get(name, {})
            item = f"{name}/{mode}/{corner}"
            top = signoff_slack(top_slacks, item, failures)
            block = None if name.startswith("output_") else signoff_slack(block_slacks, item, failures)
            levels = min([value for value in (top, block) if value is not None], default=None)
            views = None
            if hier is not None and hier["endpoints"].get(name):
                views = worst(hier["endpoints"][name])[0]
            if not pins:
                if top is not None:
                    failures.append(f"{item}: sign-off has paths that the flat run lacks")
                continue
            slack, pin, start = worst(pins)
            failing = [value for value, _ in pins.values() if value < 0]
            notes = []
            if slack < 0:
                notes.append("negative")
                failures.append(f"{item}: flat WNS {slack:.3f} ns, {pin} from {start}")
            if top is None:
                if name in REQUIRED_ITEMS and top_report:
                    failures.append(f"{item}: no sign-off item to compare with")
                notes.append("no sign-off item")
            if name in ("hold", "removal") and levels is not None and abs(slack - levels) > options.hold_bound:
                notes.append("over bound")
                failures.append(f"{item}: flat WNS {slack:.3f} ns against {levels:.3f} ns at sign-off")
            if name == "output_hold":
                if views is None:
                    failures.append(f"{item}: no run on the views to compare with")
                elif abs(slack - views) > options.hold_bound:
                    notes.append("over bound")
                    failures.append(f"{item}: flat WNS {slack:.3f} ns against {views:.3f} ns on the views")
            rows.append([f"{mode}/{corner}", name, len(pins), len(failing), ns(slack), f"{sum(failing):.3f}",
                         ns(views), ns(top), ns(block), difference(slack, top), difference(slack, levels),
                         difference(slack, views), ", ".join(notes)])
            ends.append(f"  {item}: {pin} from {start}")
    lines += table(header, rows)

    lines.append("")
    lines.append("Worst flat endpoint of each check:")
    lines += ends

    # an output's slack moves with the clock path it shares with its reference register
    lines.append("")
    lines.append("Registers whose clock arrival the port delays count from, and the SDC helper's own pick")
    lines.append("in each run:")
    for mode, corner in keys:
        lines.append(f"  {mode}/{corner}")
        try:
            signoff = reference_pins(os.path.join(os.path.dirname(options.top_report), "timing", mode, corner,
                                                  "effective.sdc"))
        except ReadError as error:
            failures.append(f"{mode}/{corner}: sign-off's constraints as read: {error}")
            signoff = None
        for kind, label in (("flat", "flat"), ("hier", "views")):
            run = runs.get((kind, mode, corner))
            if run is None:
                continue
            try:
                found = reference_pins(os.path.join(run["folder"], "effective.sdc"))
            except ReadError as error:
                failures.append(f"{mode}/{corner}: {error}")
                continue
            picks = run.get("picks", {})
            own = f" (own pick {', '.join(f'{clock} {pin}' for clock, pin in sorted(picks.items()))})" if picks else ""
            lines.append(f"    {label:9s}{describe_pins(found)}{own}")
            if signoff is not None and found != signoff:
                failures.append(f"{mode}/{corner}: the {label} run counts port delays from {describe_pins(found)}, "
                                f"sign-off from {describe_pins(signoff)}")
        if signoff is not None:
            lines.append(f"    {'sign-off':9s}{describe_pins(signoff)}")

    lines.append("")
    lines.append("Worst path through a block's pins (full paths in crossing_max.rpt and crossing_min.rpt "
                 "of each flat run):")
    for mode, corner in keys:
        flat = runs.get(("flat", mode, corner))
        if flat is None:
            continue
        for side, word in (("max", "setup"), ("min", "hold")):
            crossing = flat["crossing"].get(side)
            if crossing is None:
                failures.append(f"{mode}/{corner}: no {word} path through a block's pins")
                continue
            slack, start, end = crossing
            lines.append(f"  {mode}/{corner} {word}: {slack:.3f} ns, {start} to {end}")

    lines.append("")
    if failures:
        lines.append(f"FAIL flat timing, {len(failures)} faults:")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append("PASS flat timing")
    return lines, not failures


def compare_correlation(options):
    failures = []
    lines = [f"Slack at global route against slack on sign-off's extraction, {options.level}, "
             f"the {options.count} worst setup endpoints at global route."]

    try:
        report = read_report(options.report_json)
        # The DEF may be written again with the same geometry, and the GDS again with new dates:
        # either one unchanged since sign-off will do.
        changed = changed_inputs(report, options.report_json, options.layout)
        if len(changed) == len(options.layout):
            failures += changed
        failures += changed_inputs(report, options.report_json, options.views)
    except ReadError as error:
        failures.append(str(error))
    for layout in options.layout:
        if os.path.isfile(options.groute_db) and os.path.isfile(layout) \
                and os.path.getmtime(options.groute_db) > os.path.getmtime(layout):
            failures.append(f"{options.groute_db} is newer than {layout}, so the two are of different runs")

    estimate = final = signoff = None
    estimate_splits = final_splits = {}
    try:
        estimate = read_endpoints(options.estimate)
        final = read_endpoints(options.final)
        estimate_splits = read_splits(options.estimate)
        final_splits = read_splits(options.final)
        if options.signoff:
            signoff = read_endpoints(options.signoff, strict=False)
    except ReadError as error:
        failures.append(str(error))

    rows = []
    if estimate is not None and final is not None:
        def setup_pins(classes):
            pins = dict(classes.get("setup", {}))
            pins.update(classes.get("output_setup", {}))
            return pins
        estimate_pins = setup_pins(estimate)
        final_pins = setup_pins(final)
        signoff_pins = setup_pins(signoff) if signoff is not None else {}
        ranked = sorted(estimate_pins.items(), key=lambda item: (item[1][0], item[0]))[:options.count]
        if len(ranked) < options.count:
            failures.append(f"only {len(ranked)} setup endpoints at global route")
        matched = []
        missing = []
        for pin, (slack, _) in ranked:
            if pin in final_pins:
                matched.append((final_pins[pin][0] - slack, pin, slack, final_pins[pin][0]))
            else:
                missing.append(pin)

        # Where both stages' worst paths start at the same point, the difference in slack splits into
        # the launch clock (arriving earlier gains slack), the data path (shorter gains), the capture
        # clock (arriving later gains) and the rest: setup time, pessimism removal and uncertainty.
        parts = {}
        for name, splits in (("global route", estimate_splits), ("final", final_splits)):
            unsplit = [pin for _, pin, _, _ in matched if pin not in splits]
            if unsplit:
                failures.append(f"{len(unsplit)} of the matched endpoints have no split record in the "
                                f"{name} timing, so the run stopped early or the file was cut short")
        for difference, pin, _, _ in matched:
            if pin not in estimate_splits or pin not in final_splits \
                    or estimate_pins[pin][1] != final_pins[pin][1]:
                continue
            (launch_a, arrival_a, capture_a), (launch_b, arrival_b, capture_b) = \
                estimate_splits[pin], final_splits[pin]
            if launch_a is None or launch_b is None:
                launch_a = launch_b = 0.0
            launch = launch_a - launch_b
            data = (arrival_a - launch_a) - (arrival_b - launch_b)
            capture = capture_b - capture_a
            parts[pin] = (launch, data, capture, difference - launch - data - capture)
        lines.append("")
        lines.append(f"Matched {len(matched)} of {len(ranked)} endpoints by pin name.")
        if missing:
            failures.append(f"{len(missing)} of the worst endpoints at global route are not endpoints "
                            f"of the final netlist (renamed or removed by repair after global route)")
            lines += [f"  not found: {pin}" for pin in missing[:20]]
        if matched:
            absolute = [abs(difference) for difference, *_ in matched]
            mean_difference = sum(difference for difference, *_ in matched) / len(matched)
            lines.append(f"Final minus global route: mean {mean_difference * 1000:+.1f} ps, "
                         f"mean absolute {sum(absolute) / len(absolute) * 1000:.1f} ps, "
                         f"largest absolute {max(absolute) * 1000:.1f} ps; bound {options.bound * 1000:.0f} ps.")
            over = [entry for entry in matched if abs(entry[0]) > options.bound]
            lines.append(f"Over the bound: {len(over)} of {len(matched)} endpoints.")
            if over:
                failures.append(f"{len(over)} endpoints differ by more than {options.bound * 1000:.0f} ps")
            if signoff is not None:
                apart = [pin for _, pin, _, value in matched
                         if pin in signoff_pins and abs(signoff_pins[pin][0] - value) > 0.005]
                lines.append(f"Sign-off's own slack ({options.signoff}) is within 5 ps of the final timing "
                             f"at {len(matched) - len(apart)} of these endpoints.")
            if parts:
                means = [sum(part[index] for part in parts.values()) / len(parts) for index in range(4)]
                lines.append(f"Where the worst path of both stages starts at the same point ({len(parts)} of "
                             f"{len(matched)}), the difference splits into: launch clock {ps(means[0])}, "
                             f"data path {ps(means[1])}, capture clock {ps(means[2])}, the rest {ps(means[3])} "
                             f"(mean, ps; a part is positive where global route reads it the worse).")
            lines.append("")
            lines.append("Largest differences (slack in ns, difference and its parts in ps; - where the "
                         "worst paths start apart):")
            for difference, pin, slack, value in sorted(matched, key=lambda entry: (-abs(entry[0]), entry[1]))[:10]:
                own = signoff_pins.get(pin, (None,))[0]
                split = [ps(part) for part in parts[pin][:3]] if pin in parts else ["-"] * 3
                rows.append([pin, ns(slack), ns(value), ps(difference), *split, ns(own)])
            lines += ["  " + line for line in table(["endpoint", "global route", "final", "difference",
                                                      "launch", "data", "capture", "sign-off"], rows)]

    lines.append("")
    if failures:
        lines.append(f"FAIL slack correlation of {options.level}, {len(failures)} faults:")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append(f"PASS slack correlation of {options.level}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flat")
    flat.add_argument("--top", default="hopacq")
    flat.add_argument("--flat", action="append", default=[], help="folder of a flat run")
    flat.add_argument("--hier", action="append", default=[], help="folder of a run on the block's views")
    flat.add_argument("--top-report", required=True)
    flat.add_argument("--block-report")
    flat.add_argument("--views", nargs="*", default=[])
    flat.add_argument("--hold-bound", type=float, default=0.050)
    flat.add_argument("--pending", help="list of open items, whose key flat_timing.TOP keeps a miss open")
    flat.add_argument("--out", required=True)

    correlation = commands.add_parser("correlation")
    correlation.add_argument("--level", required=True)
    correlation.add_argument("--estimate", required=True)
    correlation.add_argument("--final", required=True)
    correlation.add_argument("--signoff")
    correlation.add_argument("--report-json", required=True)
    correlation.add_argument("--layout", nargs="+", required=True)
    correlation.add_argument("--groute-db", required=True)
    correlation.add_argument("--views", nargs="*", default=[])
    correlation.add_argument("--count", type=int, default=200)
    correlation.add_argument("--bound", type=float, default=0.150)
    correlation.add_argument("--pending", help="list of open items, whose key slack_correlation.LEVEL keeps a miss open")
    correlation.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "flat":
        lines, passed = compare_flat(options)
        key = f"flat_timing.{options.top}"
    else:
        lines, passed = compare_correlation(options)
        key = f"slack_correlation.{options.level}"

    # a listed miss stays open, and a listed check that passes is a fault of the list
    if options.pending:
        try:
            with open(options.pending) as listing:
                listed = key in {line.split()[0] for line in listing if line.strip()}
        except OSError as error:
            lines.append(f"FAIL cannot read {options.pending}: {error}")
            listed, passed = False, False
        if listed and passed:
            lines.append(f"FAIL {key} is listed as pending but passes")
            passed = False
        elif listed:
            lines.append(f"OPEN the faults above are listed as pending ({key})")
            passed = True
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
