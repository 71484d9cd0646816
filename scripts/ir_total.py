#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def ir_drops(folder, rails):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise ReadError(f"{path}: no check 'ir'")
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReadError(f"{path}: check 'ir' has no item drop/{rail}")
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", str(item.get("text", "")))
        if not match:
            raise ReadError(f"{path}: drop/{rail} has no percentage in '{item.get('text')}'")
        drops[rail] = float(match.group(1))
    return drops


def read_pending(path):
    if not path or not Path(path).is_file():
        return set()
    return {match.group(1) for line in Path(path).read_text().splitlines()
            if (match := re.match(r"(ir_total\.\S+)", line))}


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top and a partition together")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels together")
    parser.add_argument("--share", type=float, default=1.5, help="percent of the supply allotted to each level")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = []
    failures = 0
    pending = read_pending(args.pending)

    def say(text=""):
        report.append(text)
        print(text)

    try:
        top = ir_drops(args.top, args.rails)
        partition = ir_drops(args.partition, args.rails)
        say(f"top {args.top}, partition {args.partition}")
        say("The partition's drop is taken with ideal supplies at its own pins, so the sum is the drop "
            "from the top's supply pins to a cell inside a partition.")
        say(f"{'rail':<6} {'top %':>8} {'partition %':>12} {'sum %':>8} {'limit %':>8}")
        for rail in args.rails:
            total = top[rail] + partition[rail]
            say(f"{rail:<6} {top[rail]:>8.4f} {partition[rail]:>12.4f} {total:>8.4f} {args.limit:>8g}")
        for rail in args.rails:
            total = top[rail] + partition[rail]
            ok = total <= args.limit
            key = f"ir_total.{rail}"
            text = f"{rail}: {total:.4f}% of the supply from the top's pins into a partition (at most {args.limit:g}%)"
            if key in pending:
                failures += ok
                say(f"FAIL {text}, but listed as pending ({key})" if ok else f"OPEN {text} (pending: {key})")
            else:
                failures += not ok
                say(f"{'PASS' if ok else 'FAIL'} {text}")
        for rail in args.rails:
            for level, drops in (("top", top), ("partition", partition)):
                used = 100.0 * drops[rail] / args.share
                say(f"share  {rail} {level}: {drops[rail]:.4f}% of its {args.share:g}%, {used:.1f}% used")
    except ReadError as error:
        say(f"FAIL {error}")
        failures += 1

    if args.out:
        Path(args.out).write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
