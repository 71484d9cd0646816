#!/usr/bin/env python3
# Items of each level L, as signoff/pending names them to keep a fault open:
#   route_drc.L            router violations of the last routed stage (drt::check_drc)
#   route_antenna.L        nets over the antenna rule after that stage
#   route_open.L           nets without wire (design_is_routed) or wiring faults of the route-check hook
#   route_setup.L.CORNER   negative setup slack of the final stage at the slow or fast corner
#   route_hold.L.CORNER    negative hold slack of the final stage at the slow or fast corner
# Every pending key that starts with route_ must name one of these, and a listed item that
# passes is a fault of the list.
import argparse
import os
import re
import sys
from collections import Counter

NUMBER = r"[-+]?\d+(?:\.\d+)?"
CORNERS = ("slow", "fast")
ROUTE_LINE = re.compile(r"router violations (\d+), antenna nets (\d+), all nets routed (yes|no)")
WIRING_LINE = re.compile(r"wiring faults (\d+)")
CORNER_LINE = re.compile(rf"\s+(\w+) ({NUMBER}) ({NUMBER}) \((\d+)\) ({NUMBER}) ({NUMBER}) \((\d+)\)")
ENDPOINT_LINE = re.compile(rf"(\S.*?) \(([^()]*)\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)")
GROUP_LINE = re.compile(r"(max|min)_delay/(setup|hold) group \S.*")
# the report gives slack to 10 ps, the stage report to 1 ps
ROUNDING = 0.0051


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_route(path, wiring):
    found = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if (match := ROUTE_LINE.fullmatch(line)) and "violations" not in found:
            found.update(violations=int(match.group(1)), antenna=int(match.group(2)), routed=match.group(3) == "yes")
        elif (match := WIRING_LINE.fullmatch(line)) and "wiring" not in found:
            found["wiring"] = int(match.group(1))
        else:
            raise ReadError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if "violations" not in found:
        raise ReadError(f"{path}: no line of router violations, antenna nets and routed nets")
    if wiring and "wiring" not in found:
        raise ReadError(f"{path}: no line of wiring faults from the route-check hook")
    return found


# Indented markers are counted too, so that a change of format shows as a count that differs
# from the stage's own.
def read_drc(path):
    return Counter(line.split(":", 1)[1].strip() for line in read_text(path).splitlines()
                   if line.lstrip().startswith("violation type:"))


def read_corners(path, level, stage):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or not lines[0].startswith(f"level {level}, stage {stage},"):
        raise ReadError(f"{path}:1: not the report of {level} at {stage}")
    heading = "slack at each corner (corner, setup WNS and TNS ns, hold WNS and TNS ns)"
    if heading not in lines:
        raise ReadError(f"{path}: no section '{heading}'")
    corners = {}
    for number, line in enumerate(lines[lines.index(heading) + 1:], lines.index(heading) + 2):
        if not line.startswith("  "):
            break
        match = CORNER_LINE.fullmatch(line)
        if not match or match.group(1) in corners:
            raise ReadError(f"{path}:{number}: unparsed corner line '{line.strip()[:80]}'")
        corners[match.group(1)] = {"setup": (float(match.group(2)), int(match.group(4))),
                                   "hold": (float(match.group(5)), int(match.group(7)))}
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise ReadError(f"{path}: no slack at the {' and '.join(missing)} corner")
    return corners


# worst slack and the count of violated endpoints of a report_checks -format end report
def read_endpoints(path, check):
    worst = None
    violated = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if (not stripped or stripped.startswith("---") or stripped in ("Required  Actual", "No paths found.")
                or re.fullmatch(r"Endpoint\s+Delay\s+Delay\s+Slack", stripped)):
            continue
        if match := GROUP_LINE.fullmatch(stripped):
            if match.group(2) != check:
                raise ReadError(f"{path}:{number}: a {match.group(2)} group in the {check} report")
            continue
        match = ENDPOINT_LINE.fullmatch(stripped)
        if not match:
            raise ReadError(f"{path}:{number}: unparsed line '{stripped[:80]}'")
        slack = float(match.group(5))
        # the report rounds to 10 ps, so a slack printed as 0.00 may carry either mark
        if abs(slack) >= ROUNDING and (match.group(6) == "VIOLATED") != (slack < 0):
            raise ReadError(f"{path}:{number}: slack {match.group(5)} marked {match.group(6)}")
        violated += match.group(6) == "VIOLATED"
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise ReadError(f"{path}: no endpoints")
    return worst, violated


def check_level(level, folder, route_stage, timing_stage, wiring):
    reports = os.path.join(folder, "reports")
    items = {}
    route = read_route(os.path.join(reports, f"{route_stage}_route.rpt"), wiring)
    drc_path = os.path.join(reports, f"{route_stage}_check.rpt")
    kinds = read_drc(drc_path)
    if sum(kinds.values()) != route["violations"]:
        raise ReadError(f"{drc_path}: violations listed {sum(kinds.values())}, "
                        f"counted in {route_stage}_route.rpt {route['violations']}")
    listed = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(5))
    items[f"route_drc.{level}"] = (route["violations"] == 0,
                                   f"{route['violations']} router violations at {route_stage}"
                                   + (f" ({listed})" if listed else ""))
    items[f"route_antenna.{level}"] = (route["antenna"] == 0, f"{route['antenna']} antenna nets at {route_stage}")
    wiring_text = f", {route['wiring']} wiring faults" if "wiring" in route else ""
    items[f"route_open.{level}"] = (route["routed"] and route.get("wiring", 0) == 0,
                                    f"{'every net' if route['routed'] else 'not every net'} routed at "
                                    f"{route_stage}{wiring_text}")

    corners = read_corners(os.path.join(reports, f"{timing_stage}.rpt"), level, timing_stage)
    for check in ("setup", "hold"):
        path = os.path.join(reports, f"{timing_stage}_{check}.rpt")
        worst, violated = read_endpoints(path, check)
        corner_worst = min(corners[corner][check][0] for corner in CORNERS)
        if abs(worst - corner_worst) > ROUNDING:
            raise ReadError(f"{path}: worst {check} slack {worst:+.2f} ns, but {timing_stage}.rpt gives "
                            f"{corner_worst:+.3f} ns over both corners")
        for corner in CORNERS:
            slack, count = corners[corner][check]
            items[f"route_{check}.{level}.{corner}"] = (slack >= 0, f"{check} WNS {slack:+.3f} ns at the {corner} "
                                                                  f"corner, {count} endpoints below zero")
    return items


def read_pending(path):
    try:
        with open(path) as stream:
            return {line.split()[0] for line in stream if line.strip().startswith("route_")}
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="router violations, open nets and slack of the routed levels")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "FOLDER", "ROUTE_STAGE", "TIMING_STAGE"),
                        help="a level's build folder, its last routed stage and its final stage")
    parser.add_argument("--wiring", action="store_true", help="the route-check hook's wiring faults are required")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()

    lines = []
    faults = []
    items = {}
    for level, folder, route_stage, timing_stage in options.level:
        try:
            items.update(check_level(level, folder, route_stage, timing_stage, options.wiring))
        except ReadError as error:
            faults.append(f"{level}: {error}")
    try:
        pending = read_pending(options.pending)
    except ReadError as error:
        faults.append(str(error))
        pending = set()

    width = max([len(key) for key in items] + [20])
    for key, (passed, text) in items.items():
        if key in pending and passed:
            lines.append(f"FAIL {key:<{width}} {text}, but listed as pending")
            faults.append(f"{key} is listed as pending but passes")
        elif key in pending:
            lines.append(f"OPEN {key:<{width}} {text} (pending)")
        else:
            lines.append(f"{'PASS' if passed else 'FAIL'} {key:<{width}} {text}")
            if not passed:
                faults.append(f"{key}: {text}")
    known = {f"route_{kind}.{level[0]}" for kind in ("drc", "antenna", "open") for level in options.level}
    known |= {f"route_{check}.{level[0]}.{corner}" for check in ("setup", "hold") for level in options.level
              for corner in CORNERS}
    for key in sorted(pending - known):
        faults.append(f"{key} in {options.pending} names no item of this check")

    if faults:
        lines.append(f"FAIL routed layouts, {len(faults)} faults:")
        lines += [f"  {fault}" for fault in faults]
    elif pending:
        lines.append("OPEN routed layouts, every fault listed as pending")
    else:
        lines.append("PASS routed layouts")
    text = "\n".join(lines) + "\n"
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
