#!/usr/bin/env python3
"""Collect the SRAM clock leads of each level and corner and judge them against the schedule."""

import argparse
import sys
from pathlib import Path


def read_result(path):
    """Rows of one level and corner; raises ValueError on a file that is cut short or unparsed."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("corner "):
        raise ValueError(f"{path}: no corner line")
    if lines[-1] != "end":
        raise ValueError(f"{path}: ends before its last line")
    corner = lines[0].split()[1]
    rows = []
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "pattern" and fields[-1] == "FAIL":
            rows.append({"pin": fields[1], "corner": corner, "verdict": "FAIL", "note": "matches no pin"})
        elif fields[0] == "pin" and len(fields) == 5 and fields[2] == "no-arrival":
            rows.append({"pin": fields[1], "corner": corner, "verdict": "FAIL", "note": "no clock arrival"})
        elif fields[0] == "pin" and len(fields) == 9 and fields[8] in ("PASS", "FAIL"):
            arrival, mean, count, lead, least, most = fields[2:8]
            rows.append({"pin": fields[1], "corner": corner, "verdict": fields[8], "arrival": float(arrival),
                         "mean": float(mean), "registers": int(count), "lead": float(lead),
                         "least": float(least), "most": float(most)})
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    if not rows:
        raise ValueError(f"{path}: no pin")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="LEVEL=FILE, one for each level and corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = ["level          corner  pin                                  arrival  registers  lead   schedule     verdict"]
    failed = 0
    for item in args.results:
        level, _, path = item.partition("=")
        try:
            rows = read_result(path)
        except (OSError, ValueError) as error:
            report.append(f"{level:<14} {error} FAIL")
            failed += 1
            continue
        for row in rows:
            if "lead" in row:
                report.append(f"{level:<14} {row['corner']:<7} {row['pin']:<36} {row['arrival']:7.3f}  "
                              f"{row['mean']:7.3f}    {row['lead']:6.3f} {row['least']:.2f}..{row['most']:.2f}  "
                              f"{row['verdict']}")
            else:
                report.append(f"{level:<14} {row['corner']:<7} {row['pin']:<36} {row['note']}  FAIL")
            failed += row["verdict"] == "FAIL"
    report.append(f"{failed} failed")
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
