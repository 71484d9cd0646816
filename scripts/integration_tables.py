#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"integration-tables: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def bits(names):
    """fe_i[0] .. fe_i[31] as fe_i[31:0], with runs kept apart"""
    groups = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    out = sorted(singles)
    for base in sorted(groups):
        indices = sorted(groups[base])
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            out.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return out


# pins of the final DEF

def def_pins(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(2).split("\n    - ")[0:]:
        entry = entry.lstrip(" -")
        if not entry.strip():
            continue
        head = re.match(r"(\S+) \+ NET \S+", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        if not (head and direction and placed and layers):
            fail(f"cannot parse the pin entry of {path}: {entry[:80]!r}")
        x, y = int(placed.group(1)), int(placed.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = (y - y0 if edge in ("west", "east") else x - x0) / dbu
        pins.append({"name": head.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1) if use else "SIGNAL", "edge": edge, "along": along,
                     "layers": sorted(set(layers))})
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and {len(pins)} were parsed")
    return pins, (x1 - x0) / dbu, (y1 - y0) / dbu


def pin_map(pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        groups[(pin["edge"], base, pin["direction"])].append(pin)
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (edge, base, direction), members in sorted(
            groups.items(), key=lambda item: (order[item[0][0]], min(pin["along"] for pin in item[1]), item[0][1])):
        low = min(pin["along"] for pin in members)
        high = max(pin["along"] for pin in members)
        layers = defaultdict(int)
        for pin in members:
            for layer in pin["layers"]:
                layers[layer] += 1
        layer_text = ", ".join(f"{layer} ({count})" if len(layers) > 1 else layer for layer, count in sorted(layers.items()))
        names = bits([pin["name"] for pin in members])
        ports = ", ".join(f"``{name}``" for name in names)
        rows.append([edge, ports, direction, len(members), layer_text,
                     f"{low:.1f} to {high:.1f}" if high > low else f"{low:.1f}"])
    return rows


# insertion delay of the clock pins in the Liberty models

def insertion_delays(corner, path):
    text = read(path)
    index = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        match = re.search(r'index_1\("([^"]*)"\)', body)
        if match:
            index[name] = [float(value) for value in match.group(1).split(",")]
    rows = []
    for pin in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', text):
        start = text.index(f'pin("{pin}")')
        end = text.find("\n    pin(", start + 1)
        body = text[start:end if end > 0 else len(text)]
        values = {}
        for kind in ("min", "max"):
            match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]*)\"\)", body)
            if not match:
                fail(f"{path} has no {kind}_clock_tree_path on {pin}")
            template, numbers = match.groups()
            values[kind] = float(numbers.split(",")[0])
            first = index.get(template, [0.0])[0]
        rows.append([f"``{pin}``", corner, f"{values['min']:.3f}", f"{values['max']:.3f}"])
    if not rows:
        fail(f"{path} has no clock pin")
    return rows, first


# scan chains as the scan stage wrote them: chain, position or lockup, instance, clock

def chain_lengths(specs):
    lengths = defaultdict(int)
    clocks = defaultdict(set)
    for spec in specs:
        path, _, placement = spec.partition("@")
        instance, offset = (placement.split(":") + ["0"])[:2] if placement else ("", "0")
        for line in read(path).splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit():
                fail(f"cannot parse the chain line of {path}: {line!r}")
            if not fields[1].isdigit():
                continue
            port = int(fields[0]) + int(offset)
            lengths[port] += 1
            clocks[port].add(fields[3])
            owners = instance or "top"
            clocks[port].add(f"@{owners}")
    rows = []
    for port in sorted(lengths):
        owner = next(name[1:] for name in clocks[port] if name.startswith("@"))
        clock = "/".join(sorted(name for name in clocks[port] if not name.startswith("@")))
        rows.append([f"``scan_in[{port}]`` to ``scan_out[{port}]``", owner, lengths[port], clock])
    if not rows:
        fail("no scan chain was read")
    return rows


# spare clusters as the spare check wrote them: cluster, centre x and y, spares, ties,
# logic cells nearest to it, farthest of them, spares used by a metal-only change

def spare_clusters(path):
    rows = []
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or not re.fullmatch(r"c\d+", fields[0]):
            fail(f"cannot parse the cluster line of {path}: {line!r}")
        try:
            x, y, far = float(fields[1]), float(fields[2]), float(fields[6])
            spares, ties, served, used = int(fields[3]), int(fields[4]), int(fields[5]), int(fields[7])
        except ValueError:
            fail(f"cannot parse the cluster line of {path}: {line!r}")
        if used > spares:
            fail(f"cluster {fields[0]} of {path} has {used} spares used of {spares}")
        rows.append([fields[0], f"{x:.1f}", f"{y:.1f}", spares, spares - used, ties, served, f"{far:.1f}"])
    if not rows:
        fail(f"{path} lists no spare cluster")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--chains", action="append", default=[], help="PATH or PATH@INSTANCE:OFFSET")
    parser.add_argument("--spares", action="append", default=[], help="LEVEL=PATH of the spare check's cluster table")
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, width, height = def_pins(args.def_path)
    lines = [f".. Generated by ``make {args.target}`` (scripts/integration_tables.py) from run {args.run}.",
             "   Do not edit; regenerate after the final run.", ""]

    lines += [".. _pin-map:", "", "Pin map", "~~~~~~~", "",
              f"The ports of the final layout of run {args.run} by edge and layer, read from its DEF. "
              f"Positions are the pin centres along the edge in um, from the south-west corner "
              f"of the {width:.1f} x {height:.1f} um outline (west and east edges count north, "
              "north and south edges count east).", ""]
    lines += table(["Edge", "Ports", "Direction", "Pins", "Layers (pins)", "Position (um)"], pin_map(pins))

    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    lines += [f"Supply ports in run {args.run}: " + ", ".join(
        f"``{pin['name']}`` ({pin['use'].lower()}, {'/'.join(pin['layers'])})" for pin in supplies) + ".", ""]

    rows = []
    first_points = []
    for spec in args.liberty:
        corner, _, path = spec.partition("=")
        corner_rows, first = insertion_delays(corner, path)
        rows += corner_rows
        first_points.append(f"{first:g}")
    rows.sort(key=lambda row: row[0])
    lines += [".. _clock-insertion:", "", "Clock insertion delay", "~~~~~~~~~~~~~~~~~~~~~", "",
              f"The minimum and maximum clock tree paths of the hand-off Liberty of run {args.run}, "
              "rising edge, at the first input transition of the model's table "
              f"({', '.join(sorted(set(first_points)))} ns). The chip balances its own sinks of "
              "each clock against these and keeps the two pins within 0.25 ns of each other "
              "(Clocks and resets).", ""]
    lines += table(["Clock pin", "Corner", "Min (ns)", "Max (ns)"], rows)

    if args.chains:
        lines += [".. _scan-chains:", "", "Scan chains", "~~~~~~~~~~~", "",
                  f"Scan flops on each chain of run {args.run}, from the scan stage's chain lists "
                  "(lockup latches not counted).", ""]
        lines += table(["Chain", "Level", "Flops", "Clock"], chain_lengths(args.chains))

    if args.spares:
        lines += [".. _spare-cells:", "", "Spare cells", "~~~~~~~~~~~", "",
                  f"Spare clusters of each level in run {args.run}, from the spare check's cluster tables. "
                  "Centres are those of the cluster's bounding box in the level's own coordinates. "
                  "Each logic cell is counted at its nearest cluster, and the last column gives the "
                  "farthest of them. Spares left are those that no metal-only change has joined.", ""]
        for spec in args.spares:
            level, _, path = spec.partition("=")
            if not path:
                fail(f"--spares takes LEVEL=PATH, not {spec!r}")
            rows = spare_clusters(path)
            spares = sum(row[3] for row in rows)
            left = sum(row[4] for row in rows)
            ties = sum(row[5] for row in rows)
            farthest = max(float(row[7]) for row in rows)
            lines += [f"``{level}`` holds {spares} spare cells and {ties} tie cells in {len(rows)} clusters, "
                      f"{left} of the spares left, and its farthest logic cell is {farthest:.1f} um from a "
                      "cluster centre.", ""]
            lines += table(["Cluster", "x (um)", "y (um)", "Spares", "Left", "Ties", "Logic cells", "Farthest (um)"],
                           rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
